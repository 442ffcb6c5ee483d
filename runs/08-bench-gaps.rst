Bench gaps: exact race cycles, the multiply-add survivor and the fault bound
============================================================================

The ``races`` run covered the last transfer and the STATUS clear only
loosely. Its last-transfer loop judged the commit word by its offset from the
release of the stalled word, and its STATUS sweep would also have passed an
RTL in which the clear wins. Both are now checked cycle by cycle at the ports,
and the rules they check are written down in the interface document (Command
bus, and Registers, Status flags). The RTL is unchanged.

Commit words at the last transfer
---------------------------------

The bench stalls the last current word, completes the next sample's mask
behind it and then releases the word for one edge. It records the edge of
the last transfer (``cur_valid``, ``cur_ready`` and ``cur_last`` high) and the
edge that samples the commit word, and fails at once if they are not the
planned distance apart. Three named checks then read ``STATUS`` and
``ALLOC_COUNT``:

.. list-table::
   :header-rows: 1

   * - named check
     - commit word sampled
     - expected and seen
   * - commit decoded in the last transfer cycle
     - one edge before the last transfer
     - dropped, ``OVERRUN`` set, ``BUSY`` clear, one allocation counted
   * - commit decoded in the cycle after the last transfer
     - at the edge of the last transfer
     - dropped, ``OVERRUN`` set, ``BUSY`` clear, one allocation counted
   * - commit decoded two cycles after the last transfer
     - one edge after the last transfer
     - accepted, ``BUSY`` set, two allocations counted

STATUS clear in the cycle of a raise
------------------------------------

In the RTL the command unit registers each dropped commit as a one-cycle
flag in the cycle after the decode, and the register file sets the sticky bit
at the end of that cycle with ``flag || (bit && !clear)``, so the raise wins.
A STATUS write clears in the ``clk`` cycle that starts at the ``s_axi_aclk``
edge that accepts its address and data. ``FAULT`` follows the same rule one
cycle after the solver's faulted result.

The bench records the edge that samples the commit word and the edge that
accepts the clear, and computes the clear's cycle less the raise's cycle. It
sweeps a lone commit word over eight delays, once for ``INCOMPLETE`` (idle and
enabled) and once for ``OVERRUN`` (behind a stalled allocation). Every trial
must leave the bit set for an offset of 0 or less and clear for 1 or more,
and the sweep fails unless the offsets -1, 0 and +1 each occurred:

.. code-block:: text

   races: INCOMPLETE clear one cycle after the raise: flag clear
   races: INCOMPLETE clear in the cycle of the raise: flag set
   races: INCOMPLETE clear one cycle before the raise: flag set
   races: OVERRUN clear one cycle after the raise: flag clear
   races: OVERRUN clear in the cycle of the raise: flag set
   races: OVERRUN clear one cycle before the raise: flag set

Patched copies of the RTL, built and run in a scratch folder with
``tb/run.sh`` (``RUNS=+test=races``), show that each new check fails on its own:

.. list-table::
   :header-rows: 1

   * - patched copy
     - first failure of the races run
   * - STATUS clear wins for both flags
     - ``INCOMPLETE: clear 0 cycles from the raise left the flag clear, expected set``
   * - STATUS clear wins for OVERRUN only
     - ``OVERRUN: clear 0 cycles from the raise left the flag clear, expected set``
   * - a commit accepted in the cycle after the last transfer (old loop left
       out)
     - ``commit decoded in the cycle after the last transfer: STATUS 00000101,
       expected OVERRUN 1 and BUSY 0``

The same RTL with the old loop kept fails in that loop instead. The unpatched
races run passes with seeds 1 to 4.

The multiply-add survivor
-------------------------

The survivor in ``cfa_fp_fma`` forces bit 5 of the leading-zero count high on
the path from bits 0 to 32 of the normalisation window, at the mux for bit 33.
The count is then wrong only when the window's magnitude is nonzero and below
2^12, and the result becomes a power of two 32 binades low, or zero. The
window holds the product in bits 48 to 1, so the exact remainder of
``a * b + c`` must be under 2^11 units of the product's last bit. That is a
cancellation of at least 35 bits against a product of at least 2^46 units,
not 32 as read before.

Such a remainder reaches the outputs only through the solve, and in practice
it can't move them:

* In a right-hand side update the operands are at most the wrench, 2^23, so the
  remainder is below 2^-12. Divided by a pivot of at least lambda it changes a
  multiplier by at most ``2^-35 x G(k,i) / d_i``, at most 2^-25.4 of the largest
  one (``G = 1.5 x 2^51``, ``d = 2 lambda`` at the floor). That is below half
  a step of the block-floating mantissas. Where it flips the rounding of the
  largest multiplier, a current moves by one part in 2^24 of its value, under
  2^-9 of a step, so an output changes only where two roundings fall together.
* In a matrix update the remainder is at most 2^16.6 and enters only through a
  multiplier ``l = remainder / d`` below 2^-24, which the later FP32 roundings
  absorbed in every case searched.

A search with the reference model backs this up. The bench package now has a
copy of the solver (``solve_deep``) that counts such cancellations and can lose
their remainders as the mutant does. On about 59,400 tables of saturated and
random coils at the floor damping it found 22 matrix updates with a remainder
under 2^11, and on 402 tables, choosing the first two wrench words for a deep
cancellation at step 0, 58 right-hand side updates with one. In none of the
resulting 7,760 solves did a single bit of y change. No bench run can be
built to kill this mutant with any confidence, so it stays a survivor with
that reading. No patched copy was run for it, since no test tells it apart.

Every bench run now also passes each accepted allocation through the counting
copy, which must give the model's y bit for bit, and prints the count. The
count is 0 in all eight runs.

The other survivors
-------------------

Each survivor read as equivalent was put to the equivalence tool as its
patched module against the original module, starting from the module's reset
where it has one. ``tools/mutant_proof.sh`` makes such a proof from a sed
expression on one line of the RTL. The back-product proof and its control are
reproduced by

.. code-block:: text

   MUTANT_PROOF_RESET=core_reset_n tools/mutant_proof.sh back_product cfa_lane_back_product \
     rtl/cfa_lane_back_product.sv rtl/cfa_lane_back_product.sv \
     "166s/(sum_word_3 == 2'd2)/({sum_word_3[1], 1'b0} == 2'd2)/"
   MUTANT_PROOF_RESET=core_reset_n tools/mutant_proof.sh back_product_control cfa_lane_back_product \
     rtl/cfa_lane_back_product.sv rtl/cfa_lane_back_product.sv \
     "166s/(sum_word_3 == 2'd2)/(sum_word_3 == 2'd1)/"

which end in exit 0 (equal) and exit 1 (not equal). The pose and block-float
proofs were run again the same way, and both ended in exit 2 (no answer) within
the 900 s budget:

.. code-block:: text

   MUTANT_PROOF_RESET=core_reset_n tools/mutant_proof.sh pose_sum_y cfa_pose \
     rtl/cfa_pose.sv rtl/cfa_pose.sv '85a end else begin\nsum_y[9] <= ~sum_y[9];'
   tools/mutant_proof.sh block_float cfa_solver_block_float \
     rtl/cfa_solver_block_float.sv rtl/cfa_solver_block_float.sv \
     "40s/distance > 8'd25 ?/distance > 8'd27 ?/"

The proof of the pose offset capture, with the command unit in front, was run
with a script of the same form that was not kept, so its outcome below rests on
that run alone.

.. list-table::
   :header-rows: 1

   * - survivor
     - outcome
   * - ``cfa_lane_back_product``: ``sum_word_3 == 2'd2`` with bit 0 stuck at 0
       (lane 1 parameters)
     - proved equal from reset in 0.9 s, so the word count never reaches 3.
       The same proof with the compare changed to ``2'd1`` is not equal
   * - ``cfa_pose``: bit 9 of ``sum_y`` inverted on its hold path
     - no answer after 663 s. The bit is inverted in each of the six cycles
       between its load at step 1 and its read at step 8, so it agrees only
       at the read, and the tool found no relation between the two registers.
       Stays a survivor with its reading
   * - ``cfa_solver_block_float``: distance bound 25 read as 27
     - no answer: the module has no reset and the tool found no relation
       between the two ``shifts`` registers (25 against 26 or 27). Stays a
       survivor with its reading
   * - ``cfa_pose``: offset x captured on the inverted ``alloc_start``
     - not equal at the module's ports (``pose_px[0]``), because the proof
       lets ``work_offset_x`` change in any cycle. With the command unit in
       front it still differs (``pose_cm[23]``). There ``alloc_done`` is free,
       so a commit can be accepted in any cycle, while in the macro it comes
       only at the end of an allocation. The reading can hold in the macro
       alone, so it stays a survivor

The fault bound
---------------

The specification (Solver) now derives that no legal damping can fault the
solver: every computed pivot is at least 0.988 lambda against a threshold of
lambda / 2, and y stays below 2^-16. The bench prints the smallest pivot over
the damping of each run. It is exactly 1 in the random and traffic runs,
whose allocations with no or few active coils leave some pivot at lambda
itself, and above 1 in the others (review 1.000001, races 1.00476, precision
1.00741, resets 1.04676, workload 1.05232).

Coverage is unchanged at 97.67% of lines and 97.47% of branches (Results
below). The 19 points
that stay unreached are all behind that bound:

.. list-table::
   :header-rows: 1

   * - points
     - why no legal input reaches them
   * - ``cfa_fp_fma``: infinite product, NaN and infinite results, overflow
       (7 points)
     - every operand is finite, and no product or sum of the solve leaves the
       FP32 range
   * - ``cfa_fp_recip``: NaN, infinite and zero divisor (3)
     - every pivot is finite and at least 0.988 lambda
   * - ``cfa_solver``: the fault branch, ``cfa_output``: the fault current (2)
     - no pivot falls below lambda / 2 and every y is finite
   * - ``cfa_solver_damping``: exponent overflow (1)
     - a Gram sum below 2^52 added to a finite damping stays finite
   * - ``cfa_output``: left shift of 24 or more, and both saturations of the
       shifted value (6)
     - y stays below 2^-16, so the shift is always to the right, and
       ``|a . y| x 2^10`` stays below 2^18, well inside 24 bits

Results
-------

The bench and coverage figures come from ``signoff run
signoff/spurrite_cfa.toml --only bench,coverage -j 3`` on the final bench, and
the mutant scores from ``--only mutants -j 2`` (846 s) on the bench just before
the counting copy of the solver was added, which changes no run's verdict:

.. code-block:: text

   PASS  bench        12 of 12 items passed, 154 s
   PASS  coverage     3 of 3 items passed, 155 s
   PASS  mutants      2 of 2 items passed, 846 s

The mutant report names the races run for 34 of the 45 caught mutants.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - bench runs passing
     - 8 of 8
     - 8 of 8
   * - RTL simulation time, all runs
     - 3.06 s
     - 5.03 s
   * - lines, branches covered
     - 97.67%, 97.47%
     - 97.67%, 97.47%
   * - mutants, all modules
     - 26 of 30
     - 26 of 30, the same four survivors
   * - mutants, control logic
     - 19 of 20
     - 19 of 20, the same survivor

Not checked
-----------

* The ``FAULT`` race can't be produced from the ports, so only its reading of
  the RTL stands behind the interface document.
* The gate-level runs of the bench were not made here.
* The fault bound counts roundings rather than proving a bound for this
  exact schedule; the bench figures are its only measurement.
* The coverage points above are not excluded in the sign-off configuration,
  which this work does not own.
