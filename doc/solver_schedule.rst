Solver schedule
~~~~~~~~~~~~~~~

The solver runs the operations of the Solver section on one multiply-add
pipeline and one reciprocal unit, in a fixed order that a case table in the
sequencer holds. Cycle 0 is the cycle in which Gram beat 0 is on
``gram_data``. The table below is generated from that case table by
``solver_schedule.py``, so you regenerate it whenever the sequencer changes.

The units and their timing are:

.. list-table::
   :header-rows: 1

   * - unit
     - issue to result
     - notes
   * - integer conversion, three lanes
     - 2 cycles
     - beats 0 to 6 in cycles 0 to 6, the wrench in cycles 7 and 8
   * - damping add
     - 2 cycles
     - ``S(i,i) = cvt(G(i,i)) + lambda``, rounded once, which equals
       ``fma(cvt(G(i,i)), 1.0, lambda)``, aligned in the first cycle and
       added and rounded in the second
   * - multiply-add
     - 4 cycles
     - one issue a cycle, single rounding, product negated on request
   * - reciprocal
     - 7 cycles
     - first two radix-4 digits from constant compares in the start cycle,
       then two digits a cycle, exact remainder for the rounding

The working array holds ``S(i,j)`` for ``j >= i`` and ``l(i,k)`` for ``i > k``
in a 6 x 7 grid, and five registers hold ``q(i)``. The reciprocal of pivot k
replaces ``S(k,k)`` in the array, and ``z(k)`` replaces ``S(k,6)``, which then
accumulates the back substitution and ends as ``y(k)``. A result is in the
multiply-add result register 4 cycles after its issue and in the array one
cycle later. An operation issued in exactly that cycle takes it from the
result register ("result reg." in the table). The reciprocal result is
forwarded the same way from its own output register.

Pivot 0 is read from ``S(0,0)`` after the damping add. Every later pivot is
taken from the result register in the cycle in which its last update appears
there, so its reciprocal starts without a cycle of hand-off.

The allocation faults (``y_fault``) when a pivot, tested as its reciprocal
starts, has the sign bit set, an exponent field of 255, or a magnitude below
``lambda / 2``, or when any ``y(i)`` has an exponent field of 255. The fault
flag is cleared by ``alloc_start``.

The block-floating conversion overlaps the end of the back substitution. The
largest exponent of ``y(1)`` to ``y(5)`` is registered in cycle 119, while
``y(0)`` is still in the multiply-add pipeline. In cycle 120 ``y(0)`` is in the
result register, and the shared exponent and the six shift counts are
registered. The mantissas are shifted and rounded in cycle 121, and
``y_valid`` is high for one cycle in cycle 122. ``y_mant``, ``y_exp`` and
``y_fault`` then hold until the next ``alloc_start``.

The schedule issues 101 multiply-adds between cycles 2 and 116. It is the
shortest that this pipeline, the 7-cycle reciprocal and the 2-cycle damping add
allow, because the issue slots saturate after the first reciprocal and the back
substitution is a chain of dependent terms at the end. It ends 2 cycles beyond
the 120 cycles of the latency budget. With the single-cycle damping add the
last issue could move to cycle 115, but that add does not fit the clock.

.. list-table:: Solver schedule, cycle 0 is Gram beat 0
   :header-rows: 1
   :widths: 8 52 40

   * - cycle
     - multiply-add issue
     - conversion, reciprocal and output
   * - 0
     - 
     - Gram beat 0 in
   * - 1
     - 
     - Gram beat 1 in; cvt -> S(0,0), S(0,1), S(0,2)
   * - 2
     - q(2) = S(0,2) \* S(0,2)
     - Gram beat 2 in; cvt -> S(0,3), S(0,4), S(0,5); S(0,0) + lambda, align
   * - 3
     - q(5) = S(0,5) \* S(0,5)
     - Gram beat 3 in; cvt -> S(1,1), S(1,2), S(1,3); S(0,0) + lambda, add and round
   * - 4
     - q(4) = S(0,4) \* S(0,4)
     - Gram beat 4 in; cvt -> S(1,4), S(1,5), S(2,2); S(1,1) + lambda, align; recip d0 start, pivot test; (d0 from S(0,0))
   * - 5
     - q(3) = S(0,3) \* S(0,3)
     - Gram beat 5 in; cvt -> S(2,3), S(2,4), S(2,5); S(2,2) + lambda, align; S(1,1) + lambda, add and round
   * - 6
     - q(1) = S(0,1) \* S(0,1)
     - Gram beat 6 in; cvt -> S(3,3), S(3,4), S(3,5); S(2,2) + lambda, add and round
   * - 7
     - 
     - cvt -> S(4,4), S(4,5), S(5,5); S(3,3) + lambda, align
   * - 8
     - 
     - cvt -> S(0,6), S(1,6), S(2,6); S(4,4) + lambda, align; S(3,3) + lambda, add and round
   * - 9
     - 
     - cvt -> S(3,6), S(4,6), S(5,6); S(5,5) + lambda, align; S(4,4) + lambda, add and round
   * - 10
     - 
     - S(5,5) + lambda, add and round
   * - 11
     - S(1,1) = -q(1) \* r (recip. reg.) + S(1,1)
     - r0 -> S(0,0)
   * - 12
     - l(2,0) = S(0,0) \* S(0,2)
     - 
   * - 13
     - l(1,0) = S(0,0) \* S(0,1)
     - 
   * - 14
     - l(5,0) = S(0,0) \* S(0,5)
     - 
   * - 15
     - S(2,2) = -q(2) \* S(0,0) + S(2,2)
     - recip d1 start, pivot test; (d1 from result reg.)
   * - 16
     - S(2,3) = -result reg. \* S(0,3) + S(2,3)
     - 
   * - 17
     - S(5,5) = -q(5) \* S(0,0) + S(5,5)
     - 
   * - 18
     - S(1,2) = -l(1,0) \* S(0,2) + S(1,2)
     - 
   * - 19
     - S(5,6) = -l(5,0) \* S(0,6) + S(5,6)
     - 
   * - 20
     - S(1,4) = -l(1,0) \* S(0,4) + S(1,4)
     - 
   * - 21
     - l(4,0) = S(0,0) \* S(0,4)
     - 
   * - 22
     - l(2,1) = r (recip. reg.) \* result reg.
     - r1 -> S(1,1)
   * - 23
     - S(1,5) = -l(1,0) \* S(0,5) + S(1,5)
     - 
   * - 24
     - S(4,4) = -q(4) \* S(0,0) + S(4,4)
     - 
   * - 25
     - S(3,3) = -q(3) \* S(0,0) + S(3,3)
     - 
   * - 26
     - S(2,5) = -l(2,0) \* S(0,5) + S(2,5)
     - 
   * - 27
     - q(2) = S(1,2) \* S(1,2)
     - 
   * - 28
     - l(3,0) = S(0,0) \* S(0,3)
     - 
   * - 29
     - S(1,3) = -l(1,0) \* S(0,3) + S(1,3)
     - 
   * - 30
     - q(4) = S(1,4) \* S(1,4)
     - 
   * - 31
     - S(2,2) = -result reg. \* S(1,1) + S(2,2)
     - 
   * - 32
     - q(5) = S(1,5) \* S(1,5)
     - 
   * - 33
     - S(3,5) = -l(3,0) \* S(0,5) + S(3,5)
     - 
   * - 34
     - S(4,5) = -l(4,0) \* S(0,5) + S(4,5)
     - 
   * - 35
     - S(4,4) = -q(4) \* S(1,1) + S(4,4)
     - recip d2 start, pivot test; (d2 from result reg.)
   * - 36
     - l(3,1) = S(1,1) \* S(1,3)
     - 
   * - 37
     - S(2,4) = -l(2,0) \* S(0,4) + S(2,4)
     - 
   * - 38
     - l(4,1) = S(1,1) \* S(1,4)
     - 
   * - 39
     - S(4,6) = -l(4,0) \* S(0,6) + S(4,6)
     - 
   * - 40
     - S(2,3) = -l(2,1) \* S(1,3) + S(2,3)
     - 
   * - 41
     - S(2,4) = -l(2,1) \* S(1,4) + result reg.
     - 
   * - 42
     - S(3,5) = -l(3,1) \* S(1,5) + S(3,5)
     - r2 -> S(2,2)
   * - 43
     - S(4,5) = -l(4,1) \* S(1,5) + S(4,5)
     - 
   * - 44
     - q(3) = S(1,3) \* S(1,3)
     - 
   * - 45
     - S(1,6) = -l(1,0) \* S(0,6) + S(1,6)
     - 
   * - 46
     - q(3) = S(2,3) \* S(2,3)
     - 
   * - 47
     - l(4,2) = S(2,2) \* S(2,4)
     - 
   * - 48
     - S(3,3) = -result reg. \* S(1,1) + S(3,3)
     - 
   * - 49
     - S(3,4) = -l(3,0) \* S(0,4) + S(3,4)
     - 
   * - 50
     - S(2,5) = -l(2,1) \* S(1,5) + S(2,5)
     - 
   * - 51
     - l(3,2) = S(2,2) \* S(2,3)
     - 
   * - 52
     - S(2,6) = -l(2,0) \* S(0,6) + S(2,6)
     - 
   * - 53
     - S(3,4) = -l(3,1) \* S(1,4) + result reg.
     - 
   * - 54
     - S(3,3) = -q(3) \* S(2,2) + S(3,3)
     - 
   * - 55
     - S(4,5) = -l(4,2) \* S(2,5) + S(4,5)
     - 
   * - 56
     - S(2,6) = -l(2,1) \* S(1,6) + result reg.
     - 
   * - 57
     - S(3,6) = -l(3,0) \* S(0,6) + S(3,6)
     - 
   * - 58
     - q(4) = S(2,4) \* S(2,4)
     - recip d3 start, pivot test; (d3 from result reg.)
   * - 59
     - S(3,5) = -l(3,2) \* S(2,5) + S(3,5)
     - 
   * - 60
     - l(5,1) = S(1,1) \* S(1,5)
     - 
   * - 61
     - S(3,4) = -l(3,2) \* S(2,4) + S(3,4)
     - 
   * - 62
     - l(5,2) = S(2,2) \* S(2,5)
     - 
   * - 63
     - S(4,4) = -q(4) \* S(2,2) + S(4,4)
     - 
   * - 64
     - S(5,5) = -q(5) \* S(1,1) + S(5,5)
     - 
   * - 65
     - q(4) = result reg. \* result reg.
     - r3 -> S(3,3)
   * - 66
     - l(4,3) = S(3,3) \* S(3,4)
     - 
   * - 67
     - S(4,6) = -l(4,1) \* S(1,6) + S(4,6)
     - 
   * - 68
     - q(5) = S(2,5) \* S(2,5)
     - 
   * - 69
     - S(4,4) = -result reg. \* S(3,3) + S(4,4)
     - 
   * - 70
     - S(4,5) = -result reg. \* S(3,5) + S(4,5)
     - 
   * - 71
     - q(5) = S(3,5) \* S(3,5)
     - 
   * - 72
     - S(5,5) = -result reg. \* S(2,2) + S(5,5)
     - 
   * - 73
     - S(4,6) = -l(4,2) \* S(2,6) + S(4,6)
     - recip d4 start, pivot test; (d4 from result reg.)
   * - 74
     - S(3,6) = -l(3,1) \* S(1,6) + S(3,6)
     - 
   * - 75
     - q(5) = S(4,5) \* S(4,5)
     - 
   * - 76
     - S(5,6) = -l(5,1) \* S(1,6) + S(5,6)
     - 
   * - 77
     - S(5,5) = -q(5) \* S(3,3) + S(5,5)
     - 
   * - 78
     - S(3,6) = -l(3,2) \* S(2,6) + result reg.
     - 
   * - 79
     - l(5,3) = S(3,3) \* S(3,5)
     - 
   * - 80
     - S(5,6) = -l(5,2) \* S(2,6) + result reg.
     - r4 -> S(4,4)
   * - 81
     - S(5,5) = -q(5) \* S(4,4) + result reg.
     - 
   * - 82
     - l(5,4) = S(4,4) \* S(4,5)
     - 
   * - 83
     - S(4,6) = -l(4,3) \* S(3,6) + S(4,6)
     - 
   * - 84
     - S(5,6) = -l(5,3) \* S(3,6) + result reg.
     - 
   * - 85
     - S(1,6) = S(1,1) \* S(1,6)
     - recip d5 start, pivot test; (d5 from result reg.)
   * - 86
     - S(3,6) = S(3,3) \* S(3,6)
     - 
   * - 88
     - S(5,6) = -l(5,4) \* S(4,6) + result reg.
     - 
   * - 89
     - S(2,6) = S(2,2) \* S(2,6)
     - 
   * - 91
     - S(0,6) = S(0,0) \* S(0,6)
     - 
   * - 92
     - S(5,6) = r (recip. reg.) \* result reg.
     - r5 -> S(5,5)
   * - 93
     - S(4,6) = S(4,4) \* S(4,6)
     - 
   * - 96
     - S(2,6) = -l(5,2) \* result reg. + S(2,6)
     - 
   * - 97
     - S(4,6) = -l(5,4) \* S(5,6) + result reg.
     - 
   * - 98
     - S(3,6) = -l(5,3) \* S(5,6) + S(3,6)
     - 
   * - 99
     - S(1,6) = -l(5,1) \* S(5,6) + S(1,6)
     - 
   * - 100
     - S(0,6) = -l(5,0) \* S(5,6) + S(0,6)
     - 
   * - 101
     - S(2,6) = -l(4,2) \* result reg. + S(2,6)
     - 
   * - 102
     - S(3,6) = -l(4,3) \* S(4,6) + result reg.
     - 
   * - 103
     - S(1,6) = -l(4,1) \* S(4,6) + result reg.
     - 
   * - 104
     - S(0,6) = -l(4,0) \* S(4,6) + result reg.
     - 
   * - 106
     - S(2,6) = -l(3,2) \* result reg. + S(2,6)
     - 
   * - 107
     - S(1,6) = -l(3,1) \* S(3,6) + result reg.
     - 
   * - 108
     - S(0,6) = -l(3,0) \* S(3,6) + result reg.
     - 
   * - 111
     - S(1,6) = -l(2,1) \* S(2,6) + result reg.
     - 
   * - 112
     - S(0,6) = -l(2,0) \* S(2,6) + result reg.
     - 
   * - 116
     - S(0,6) = -l(1,0) \* S(1,6) + result reg.
     - 
   * - 119
     - 
     - largest exponent of y1 to y5
   * - 120
     - 
     - y0 in result reg., y test, shared exponent
   * - 121
     - 
     - y mantissas
   * - 122
     - 
     - y_valid
