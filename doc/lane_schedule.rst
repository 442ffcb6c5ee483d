Lane schedule
~~~~~~~~~~~~~

A lane starts one coil at most every 7 cycles and runs each coil through a
fixed schedule of 22 cycles. Cycle 0 of a coil is the cycle in which beat 0 of
its record is on the dispatch link, and every step below is given in cycles
from there. Each multiplier serves a given coil in a fixed set of cycles, and
no two of those cycles are equal modulo 7. Several coils are therefore in
flight at once without ever meeting on a multiplier, a register or the lane
memory, however far apart their records arrive.

``lane_ready`` is high when no record has started in the last six cycles.
Selection may then present beat 0, and beats 1 to 3 follow in the next three
cycles. A value that a coil needs more than 7 cycles after it was written is
copied forward in cycles 7 and 14, so that the next coil can overwrite the
first copy.

Steps of one coil
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - beat 0: offset ``u``, gain, orient, ``lx``, ``ly``; coil number stored
   * - 1
     - beat 1: ``c[0]`` to ``c[5]``; ``u`` times the low and high 12 bits of
       ``PHASE_GAIN``
   * - 2
     - beat 2: ``c[6]`` to ``c[11]``; partial products summed, bits 39 to 24
       plus ``PHASE_OFFSET``
   * - 3
     - beat 3: ``c[13]`` added as it arrives, giving ``th1``, ``th3`` and
       ``th5``
   * - 4
     - coefficients paired with S(v) and S(w) by quadrant; square of
       ``th1[13:0]``
   * - 4 to 9
     - polynomial for ``th1``, ``th3`` and ``th5`` in successive cycles, four
       stages each
   * - 8 to 10
     - correction products of the first, third and fifth harmonic
   * - 9 to 11
     - signed sums of ``fp_raw`` and ``fz_raw``; ``fq_raw`` in cycles 9 and 10
   * - 11 to 13
     - force gain: ``fq`` in cycles 11 and 12, ``fp`` and ``fz`` in cycles 12
       and 13; forces written to the column at the end of cycle 13
   * - 14 to 17
     - torques: ``Tx`` in cycles 14 and 15, ``Ty`` in 15 and 16, ``Tz`` in 16
       and 17
   * - 14, 16, 18
     - column words 0, 1 and 2 written to the lane memory
   * - 14 to 21
     - Gram products in cycles 14 to 20, each added one cycle later

The sine polynomial is evaluated for v and for w side by side. The square of w
comes from that of v by the identity (w * w) >> 16 = 65536 - 8t + (v * v) >> 16,
where t = th[13:0] and v = 4t, so a single squarer serves both. S(w) for t = 0
is 65541, which the last stage selects directly.

Multipliers
^^^^^^^^^^^

Every multiplier wider than 16 x 16 registers two partial products in its first
stage and sums them in the second. The slot of a step is its cycle modulo 7.

.. list-table::
   :header-rows: 1

   * - multiplier
     - size
     - products
     - cycles
     - slots
   * - phase, two halves
     - 28 x 12, twice
     - ``u * PHASE_GAIN``
     - 1
     - 1
   * - squarer
     - 14 x 14
     - ``t * t`` of each harmonic
     - 4, 5, 6
     - 4, 5, 6
   * - constant, v and w
     - 4710 x 16
     - ``A5 * v2``, ``A5 * w2``
     - 5, 6, 7
     - 5, 6, 0
   * - polynomial p1, v and w
     - 16 x 16
     - ``p3 * v2``, ``p3 * w2``
     - 6, 7, 8
     - 6, 0, 1
   * - polynomial S, v and w
     - 17 x 14
     - ``p1 * t``, ``p1 * (16384 - t)``
     - 7, 8, 9
     - 0, 1, 2
   * - correction 0 to 3
     - 16 x 17
     - ``fp`` and ``fz`` terms, four a harmonic
     - 8, 9, 10
     - 1, 2, 3
   * - correction 4
     - 16 x 17
     - ``c[14] * cos1``, ``c[15] * sin1``
     - 8, 9
     - 1, 2
   * - general 0
     - 26 x 18, split
     - gain of ``fq``, ``fp``; ``ly*Fz``, ``hz*Fx``, ``lx*Fy``
     - 11, 12, 14, 15, 16
     - 4, 5, 0, 1, 2
   * - general 1
     - 26 x 18, split
     - gain of ``fz``; ``hz*Fy``, ``lx*Fz``, ``ly*Fx``
     - 12, 14, 15, 16
     - 5, 0, 1, 2
   * - Gram 0 to 2
     - 24 x 25, split
     - the 21 Gram products
     - 14 to 20
     - all

Gram products
^^^^^^^^^^^^^

Each Gram multiplier feeds a chain of seven 54-bit sums. In the cycle after a
product, the oldest sum of the chain takes the product and moves to the front,
so after the seven products of a coil every sum is back in its own place. The
first coil of an allocation adds to zero instead, which clears the sums. A
product enters only once its operands are in the column: forces from cycle 14,
``Tx`` from 16, ``Ty`` from 17 and ``Tz`` from 18.

.. list-table::
   :header-rows: 1

   * - slot
     - cycle
     - Gram 0
     - Gram 1
     - Gram 2
   * - 0
     - 14
     - G(0,0)
     - G(0,1)
     - G(0,2)
   * - 1
     - 15
     - G(1,1)
     - G(1,2)
     - G(2,2)
   * - 2
     - 16
     - G(0,3)
     - G(1,3)
     - G(2,3)
   * - 3
     - 17
     - G(3,3)
     - G(0,4)
     - G(1,4)
   * - 4
     - 18
     - G(4,4)
     - G(2,4)
     - G(3,4)
   * - 5
     - 19
     - G(0,5)
     - G(1,5)
     - G(2,5)
   * - 6
     - 20
     - G(3,5)
     - G(4,5)
     - G(5,5)

The last sum of a coil is complete at the end of cycle 21, so the lane's fill
from beat 0 to its Gram sums is 22 cycles, of which 4 are dispatch beats.
``lane_done`` rises in the cycle after the last coil's cycle 21, or one cycle
after ``sel_done`` when the lane has no coil in flight. A Gram beat request is
answered in the next cycle with the three sums of that beat.

Column store and back-product
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The k-th coil of a lane occupies words 3k, 3k + 1 and 3k + 2 of its lane memory.
Word 0 holds ``Fx`` and ``Fy``, word 1 ``Fz`` and ``Tx``, word 2 ``Ty`` and
``Tz``, with the even entry in bits 23 to 0.

After ``y_valid`` the lane reads each stored coil in three consecutive cycles.
The data of a read arrives two cycles after it, the partial products of both
entries of the word are registered one cycle later on Gram multipliers 0 and 1,
and the next cycle adds them to the coil's sum. A coil's ``acc`` is therefore
ready 6 cycles after its first read. The results wait in a queue of two coils
(three with fewer than four lanes), and a coil is read only when its result
will have a place. The lane thus delivers a coil every 3 cycles, and across
four lanes taken in turn the output unit can take a coil every cycle.
