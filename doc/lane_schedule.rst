Lane schedule
~~~~~~~~~~~~~

A lane starts one coil at most every 7 cycles and runs each coil through a
fixed schedule of 23 cycles. The lane registers the dispatch link, the Gram
beat request, ``sel_done`` and ``alloc_start`` at its input, and the phase
settings are copied from the working registers in the cycle after
``alloc_start``. Cycle 0 of a coil is the cycle after beat 0 of its record was
on the dispatch link, and every step below is given in cycles from there. Each
multiplier serves a given coil in a fixed set of cycles, and no two of those
cycles are equal modulo 7. Several coils are therefore in
flight at once without ever meeting on a multiplier, a register or the lane
memory, however far apart their records arrive.

``lane_ready`` is low from cycle 1 to cycle 5 of a coil and high otherwise,
so records start at least 7 cycles apart. It can still be high in the cycle
after beat 0, which selection does not look at, and the lane tells beats 1 to
3 from a new record by their step. Selection may present beat 0 while
``lane_ready`` is high, and beats 1 to 3 follow in the next three cycles. A
value that a coil needs more than 7 cycles after it was written is copied
forward in cycles 7 and 14, so that the next coil can overwrite the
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
     - beat 2: ``c[6]`` to ``c[11]``; partial products and ``PHASE_OFFSET``
       times 2^24 summed, bits 39 to 24 kept
   * - 3
     - beat 3: ``c[13]`` added, giving ``th1``
   * - 4
     - ``th3`` and ``th5`` formed from ``th1``; square of ``th1[13:0]``
   * - 4 to 6
     - coefficients of the first, third and fifth harmonic paired with S(v)
       and S(w) by quadrant, and negated where the quadrant's sign is
       negative
   * - 4 to 9
     - polynomial for ``th1``, ``th3`` and ``th5`` in successive cycles, four
       stages each
   * - 8 to 10
     - correction products of the first, third and fifth harmonic
   * - 9 to 11
     - sums of ``fp_raw`` and ``fz_raw``; ``fq_raw`` in cycles 9 and 10
   * - 11 to 13
     - force gain: ``fq`` in cycles 11 and 12, ``fp`` and ``fz`` in cycles 12
       and 13; forces written to the column at the end of cycle 13
   * - 14 to 17
     - torques: ``Tx`` in cycles 14 and 15, ``Ty`` in 15 and 16, ``Tz`` in 16
       and 17
   * - 14, 16, 18
     - column words 0, 1 and 2 written to the lane memory
   * - 14 to 22
     - Gram products in cycles 14 to 20, each summed one cycle later and
       added to its chain the cycle after that

The sine polynomial is evaluated for v and for w side by side. The square of w
comes from that of v by the identity (w * w) >> 16 = 65536 - 8t + (v * v) >> 16,
where t = th[13:0] and v = 4t, so a single squarer serves both. S(w) for t = 0
is 65541, which the last stage selects directly.

Multipliers
^^^^^^^^^^^

Every multiplier wider than 17 x 17 registers two partial products in its first
stage and sums them in the second. A correction coefficient carries the sign
of its quadrant, so it is 17 bits wide. The slot of a step is its cycle modulo
7.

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
     - 17 x 17
     - ``fp`` and ``fz`` terms, four a harmonic
     - 8, 9, 10
     - 1, 2, 3
   * - correction 4
     - 17 x 17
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

Each Gram multiplier feeds a chain of seven 54-bit sums. The two partial
products are summed in the cycle after the multiplier stage, and in the cycle
after that the oldest sum of the chain takes the product and moves to the
front, so after the seven products of a coil every sum is back in its own
place. The first coil of an allocation adds to zero instead, which clears the
sums. A product enters only once its operands are in the column: forces from
cycle 14, ``Tx`` from 16, ``Ty`` from 17 and ``Tz`` from 18.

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

The last sum of a coil is complete at the end of cycle 22, so the lane's fill
from beat 0 to its Gram sums is 24 cycles, of which 4 are dispatch beats and
one is the input register. A Gram beat request is registered at the lane input
and answered one cycle later with the three sums of that beat, so a request
reaches the sums two cycles after the reduction sees ``lane_done``.
``lane_done`` therefore rises in the last coil's cycle 21, two cycles before
its sums can be read, or two cycles after ``sel_done`` when the lane has no
coil in flight. It falls in the cycle after ``alloc_start``.

The reduction registers the lanes' partials before adding them, so
``gram_valid`` follows each ``gram_beat_valid`` by four cycles, and Gram beat 0
reaches the solver five cycles after the last lane raises ``lane_done``.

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
will have a place. ``bp_valid`` comes straight from a register, and a take
moves only the queue's read place. The lane thus delivers a coil every 3
cycles, and across four lanes taken in turn the output unit can take a coil
every cycle.
