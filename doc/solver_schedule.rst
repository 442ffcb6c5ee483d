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
     - beats 0 to 6 in cycles 0 to 6, the wrench in cycles 7 and 8, then one
       cycle in the converter register before the array write
   * - damping add
     - 2 cycles
     - ``S(i,i) = cvt(G(i,i)) + lambda``, rounded once, which equals
       ``fma(cvt(G(i,i)), 1.0, lambda)``, aligned in the first cycle and
       added and rounded in the second, then one cycle in the damping
       register before the array write
   * - multiply-add
     - 4 cycles
     - one issue a cycle, operands selected in the cycle before issue,
       single rounding, product negated on request
   * - reciprocal
     - 7 cycles
     - first two radix-4 digits from constant compares in the start cycle,
       then two digits a cycle, exact remainder for the rounding

The working array holds ``S(i,j)`` for ``j >= i`` and ``l(i,k)`` for ``i > k``
in a 6 x 7 grid, and five registers hold ``q(i)``. The reciprocal of pivot k
replaces ``S(k,k)`` in the array, and ``z(k)`` replaces ``S(k,6)``, which then
accumulates the back substitution and ends as ``y(k)``.

The operands of an issue are selected from the array in the cycle before it
and held in operand registers, so the multiplier sees registered values. A
value that the array takes at the end of that selection cycle is selected
from its source register instead, and the table marks it "(sel.)". These
sources are the multiply-add result register, the reciprocal output register,
the three converter registers and the damping register. A multiply-add result
is in the result register 4 cycles after its issue and in the array one cycle
later. An operation issued in exactly that cycle takes it from the result
register at issue ("result reg." in the table), and the reciprocal result is
forwarded the same way from its own output register. A converted or damped
entry can be used at the earliest in the cycle after it reaches its register.

Pivot 0 is read from the damping register. Every later pivot is taken from the
result register in the cycle in which its last update appears there, so its
reciprocal starts without a cycle of hand-off.

The allocation faults (``y_fault``) when a pivot has the sign bit set, an
exponent field of 255, or a magnitude below ``lambda / 2``, or when any
``y(i)`` has an exponent field of 255. The pivot is registered as its
reciprocal starts and tested in the next cycle, and the fault flag is set one
cycle after that. The fault flag is cleared by ``alloc_start``, at which the
solver also takes its own copy of the damping ``lambda``.

The block-floating conversion overlaps the end of the back substitution. The
largest exponent of ``y(1)`` to ``y(5)`` is registered in cycle 119, while
``y(0)`` is still in the multiply-add pipeline. In cycle 120 ``y(0)`` is in the
result register, and the shared exponent and the six shift counts are
registered. The mantissas are shifted and rounded in cycle 121, and
``y_valid`` is high for one cycle in cycle 122. ``y_mant``, ``y_exp`` and
``y_fault`` then hold until the next ``alloc_start``.

The schedule issues 101 multiply-adds between cycles 3 and 116. It is the
shortest that this pipeline, the 7-cycle reciprocal, the converter and damping
registers and the selection cycle allow, because the issue slots saturate
after the first reciprocal and the back substitution is a chain of dependent
terms at the end. It ends 2 cycles beyond the 120 cycles of the latency
budget.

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
     - Gram beat 1 in
   * - 2
     - 
     - Gram beat 2 in; cvt reg. -> S(0,0), S(0,1), S(0,2); S(0,0) + lambda, align
   * - 3
     - q(1) = cvt reg. 1 (sel.) \* cvt reg. 1 (sel.)
     - Gram beat 3 in; cvt reg. -> S(0,3), S(0,4), S(0,5); S(0,0) + lambda, add and round
   * - 4
     - q(5) = cvt reg. 2 (sel.) \* cvt reg. 2 (sel.)
     - Gram beat 4 in; cvt reg. -> S(1,1), S(1,2), S(1,3); S(1,1) + lambda, align; damping reg. -> S(0,0); recip d0 start, pivot held for the test; (d0 from damping reg.)
   * - 5
     - q(3) = S(0,3) \* S(0,3)
     - Gram beat 5 in; cvt reg. -> S(1,4), S(1,5), S(2,2); S(2,2) + lambda, align; S(1,1) + lambda, add and round
   * - 6
     - 
     - Gram beat 6 in; cvt reg. -> S(2,3), S(2,4), S(2,5); S(2,2) + lambda, add and round; damping reg. -> S(1,1)
   * - 7
     - 
     - cvt reg. -> S(3,3), S(3,4), S(3,5); S(3,3) + lambda, align; damping reg. -> S(2,2)
   * - 8
     - q(2) = S(0,2) \* S(0,2)
     - cvt reg. -> S(4,4), S(4,5), S(5,5); S(4,4) + lambda, align; S(3,3) + lambda, add and round
   * - 9
     - q(4) = S(0,4) \* S(0,4)
     - cvt reg. -> S(0,6), S(1,6), S(2,6); S(5,5) + lambda, align; S(4,4) + lambda, add and round; damping reg. -> S(3,3)
   * - 10
     - 
     - cvt reg. -> S(3,6), S(4,6), S(5,6); S(5,5) + lambda, add and round; damping reg. -> S(4,4)
   * - 11
     - l(4,0) = r (recip. reg.) \* S(0,4)
     - damping reg. -> S(5,5); r0 -> S(0,0)
   * - 12
     - l(1,0) = r (sel.) \* S(0,1)
     - 
   * - 13
     - S(3,3) = -q(3) \* S(0,0) + S(3,3)
     - 
   * - 14
     - l(2,0) = S(0,0) \* S(0,2)
     - 
   * - 15
     - S(4,6) = -result reg. \* S(0,6) + S(4,6)
     - 
   * - 16
     - S(1,4) = -result reg. \* S(0,4) + S(1,4)
     - 
   * - 17
     - S(1,2) = -result reg. (sel.) \* S(0,2) + S(1,2)
     - 
   * - 18
     - S(2,4) = -result reg. \* S(0,4) + S(2,4)
     - 
   * - 19
     - S(1,1) = -q(1) \* S(0,0) + S(1,1)
     - 
   * - 20
     - S(1,3) = -l(1,0) \* S(0,3) + S(1,3)
     - 
   * - 21
     - S(2,5) = -l(2,0) \* S(0,5) + S(2,5)
     - 
   * - 22
     - q(2) = result reg. (sel.) \* result reg. (sel.)
     - 
   * - 23
     - S(2,2) = -q(2) \* S(0,0) + S(2,2)
     - recip d1 start, pivot held for the test; (d1 from result reg.)
   * - 24
     - S(2,6) = -l(2,0) \* S(0,6) + S(2,6)
     - 
   * - 25
     - S(4,5) = -l(4,0) \* S(0,5) + S(4,5)
     - 
   * - 26
     - S(2,3) = -l(2,0) \* S(0,3) + S(2,3)
     - 
   * - 27
     - l(3,0) = S(0,0) \* S(0,3)
     - 
   * - 28
     - S(1,6) = -l(1,0) \* S(0,6) + S(1,6)
     - 
   * - 29
     - S(4,4) = -q(4) \* S(0,0) + S(4,4)
     - 
   * - 30
     - l(2,1) = r (recip. reg.) \* S(1,2)
     - r1 -> S(1,1)
   * - 31
     - q(4) = S(1,4) \* S(1,4)
     - 
   * - 32
     - l(4,1) = S(1,1) \* S(1,4)
     - 
   * - 33
     - S(2,2) = -q(2) \* S(1,1) + S(2,2)
     - 
   * - 34
     - S(2,4) = -result reg. \* S(1,4) + S(2,4)
     - 
   * - 35
     - S(2,3) = -result reg. (sel.) \* S(1,3) + S(2,3)
     - 
   * - 36
     - S(5,5) = -q(5) \* S(0,0) + S(5,5)
     - 
   * - 37
     - S(3,6) = -l(3,0) \* S(0,6) + S(3,6)
     - recip d2 start, pivot held for the test; (d2 from result reg.)
   * - 38
     - S(4,4) = -q(4) \* S(1,1) + S(4,4)
     - 
   * - 39
     - q(3) = S(1,3) \* S(1,3)
     - 
   * - 40
     - S(3,4) = -l(3,0) \* S(0,4) + S(3,4)
     - 
   * - 41
     - S(3,5) = -l(3,0) \* S(0,5) + S(3,5)
     - 
   * - 42
     - q(4) = S(2,4) \* S(2,4)
     - 
   * - 43
     - S(4,6) = -l(4,1) \* S(1,6) + S(4,6)
     - 
   * - 44
     - l(3,2) = r (recip. reg.) \* S(2,3)
     - r2 -> S(2,2)
   * - 45
     - l(5,0) = S(0,0) \* S(0,5)
     - 
   * - 46
     - S(1,5) = -l(1,0) \* S(0,5) + S(1,5)
     - 
   * - 47
     - S(2,6) = -l(2,1) \* S(1,6) + S(2,6)
     - 
   * - 48
     - q(3) = S(2,3) \* S(2,3)
     - 
   * - 49
     - l(3,1) = S(1,1) \* S(1,3)
     - 
   * - 50
     - S(3,3) = -q(3) \* S(1,1) + S(3,3)
     - 
   * - 51
     - S(5,6) = -l(5,0) \* S(0,6) + S(5,6)
     - 
   * - 52
     - S(2,5) = -l(2,1) \* S(1,5) + S(2,5)
     - 
   * - 53
     - S(3,6) = -result reg. \* S(1,6) + S(3,6)
     - 
   * - 54
     - S(3,3) = -q(3) \* S(2,2) + result reg.
     - 
   * - 55
     - q(5) = S(1,5) \* S(1,5)
     - 
   * - 56
     - S(3,4) = -l(3,1) \* S(1,4) + S(3,4)
     - 
   * - 57
     - S(4,5) = -l(4,1) \* S(1,5) + S(4,5)
     - 
   * - 58
     - l(4,2) = S(2,2) \* S(2,4)
     - recip d3 start, pivot held for the test; (d3 from result reg.)
   * - 59
     - S(4,4) = -q(4) \* S(2,2) + S(4,4)
     - 
   * - 60
     - S(5,5) = -result reg. (sel.) \* S(1,1) + S(5,5)
     - 
   * - 61
     - S(3,4) = -l(3,2) \* S(2,4) + result reg. (sel.)
     - 
   * - 62
     - S(4,6) = -result reg. \* S(2,6) + S(4,6)
     - 
   * - 63
     - S(3,5) = -l(3,1) \* S(1,5) + S(3,5)
     - 
   * - 64
     - S(4,5) = -l(4,2) \* S(2,5) + S(4,5)
     - 
   * - 65
     - q(4) = result reg. \* result reg.
     - r3 -> S(3,3)
   * - 66
     - q(5) = S(2,5) \* S(2,5)
     - 
   * - 67
     - S(3,5) = -l(3,2) \* S(2,5) + result reg.
     - 
   * - 68
     - l(5,1) = S(1,1) \* S(1,5)
     - 
   * - 69
     - l(4,3) = S(3,3) \* S(3,4)
     - 
   * - 70
     - S(4,4) = -result reg. (sel.) \* S(3,3) + S(4,4)
     - 
   * - 71
     - q(5) = result reg. \* result reg.
     - 
   * - 72
     - S(5,5) = -q(5) \* S(2,2) + S(5,5)
     - 
   * - 73
     - S(4,5) = -result reg. \* S(3,5) + S(4,5)
     - 
   * - 74
     - S(5,6) = -l(5,1) \* S(1,6) + S(5,6)
     - recip d4 start, pivot held for the test; (d4 from result reg.)
   * - 75
     - l(5,2) = S(2,2) \* S(2,5)
     - 
   * - 76
     - S(5,5) = -result reg. (sel.) \* S(3,3) + result reg.
     - 
   * - 77
     - q(5) = result reg. \* result reg.
     - 
   * - 78
     - S(3,6) = -l(3,2) \* S(2,6) + S(3,6)
     - 
   * - 79
     - S(5,6) = -result reg. \* S(2,6) + result reg. (sel.)
     - 
   * - 80
     - l(5,3) = S(3,3) \* S(3,5)
     - 
   * - 81
     - S(5,5) = -result reg. \* r (recip. reg.) + result reg. (sel.)
     - r4 -> S(4,4)
   * - 82
     - l(5,4) = r (sel.) \* S(4,5)
     - 
   * - 83
     - S(4,6) = -l(4,3) \* result reg. (sel.) + S(4,6)
     - 
   * - 84
     - S(5,6) = -result reg. \* S(3,6) + result reg. (sel.)
     - 
   * - 85
     - S(0,6) = S(0,0) \* S(0,6)
     - recip d5 start, pivot held for the test; (d5 from result reg.)
   * - 86
     - S(3,6) = S(3,3) \* S(3,6)
     - 
   * - 88
     - S(5,6) = -l(5,4) \* result reg. (sel.) + result reg.
     - 
   * - 89
     - S(2,6) = S(2,2) \* S(2,6)
     - 
   * - 90
     - S(4,6) = S(4,4) \* S(4,6)
     - 
   * - 92
     - S(5,6) = r (recip. reg.) \* result reg.
     - r5 -> S(5,5)
   * - 93
     - S(1,6) = S(1,1) \* S(1,6)
     - 
   * - 96
     - S(4,6) = -l(5,4) \* result reg. + S(4,6)
     - 
   * - 97
     - S(0,6) = -l(5,0) \* result reg. (sel.) + S(0,6)
     - 
   * - 98
     - S(3,6) = -l(5,3) \* S(5,6) + S(3,6)
     - 
   * - 99
     - S(2,6) = -l(5,2) \* S(5,6) + S(2,6)
     - 
   * - 100
     - S(1,6) = -l(5,1) \* S(5,6) + S(1,6)
     - 
   * - 101
     - S(0,6) = -l(4,0) \* result reg. (sel.) + result reg.
     - 
   * - 102
     - S(3,6) = -l(4,3) \* S(4,6) + result reg.
     - 
   * - 103
     - S(2,6) = -l(4,2) \* S(4,6) + result reg.
     - 
   * - 104
     - S(1,6) = -l(4,1) \* S(4,6) + result reg.
     - 
   * - 106
     - S(0,6) = -l(3,0) \* result reg. + result reg. (sel.)
     - 
   * - 107
     - S(2,6) = -l(3,2) \* result reg. (sel.) + result reg.
     - 
   * - 108
     - S(1,6) = -l(3,1) \* S(3,6) + result reg.
     - 
   * - 111
     - S(0,6) = -l(2,0) \* result reg. + result reg. (sel.)
     - 
   * - 112
     - S(1,6) = -l(2,1) \* result reg. (sel.) + result reg.
     - 
   * - 116
     - S(0,6) = -l(1,0) \* result reg. + result reg. (sel.)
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
