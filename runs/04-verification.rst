Testbench, mutants and the four-state check
===========================================

These runs judged the RTL of the placement in runs record 03 with the
sign-off command's source checks (``signoff run --only
lock,design,bench,mutants -j 5``) and the project's own four-state check
(``make fourstate``).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design
     - pass (2 and 14 items)
   * - bench
     - 7 of 7 runs pass, 0.1 to 2.3 s each; every current word equals the model
   * - workload figure
     - ``FIGURE alloc_cycles 420`` (48 coils, two lanes, commit right after the
       position words)
   * - mutants, all modules
     - 24 of 30 caught (80%, bar 85%); 23 before the precision run
   * - mutants, control logic
     - 19 of 20 caught (95%, bar 70%); 18 before the precision run
   * - four-state reset check
     - no control output unknown after reset; fails with the resets left off

The reference model was checked on its own before the RTL ran: its FP32
operations against an exact rational checker on 40,000 operations of each
kind, and whole allocations against a second model written from the
specification on 1,500 random allocations. Both checkers failed on one changed
result.

Survivors
---------

An earlier draw left a mutant that held the AXI reset synchronizer's test-mode
input low; no run raised ``test_mode``. The resets run now raises it, reads the
ID register and runs one allocation, and the same fault stops the run.

The RTL changes for timing changed the draw, which then left seven survivors
over all modules and two in control logic. Their currents differ from the
model's by well under one output step, so a run was added that picks each
sample, out of 100 candidates, for the current nearest a rounding point
(``+test=precision``). It catches the reciprocal's start-remainder bit and a
converter's leading-zero bit, each confirmed by a patched copy of the RTL
failing the run. Reading the RTL around the rest gives:

.. list-table::
   :header-rows: 1

   * - survivor
     - reading
   * - ``cfa_pose``: bit 9 of the py partial sum on its hold path
     - flips back before its only read, so it looks equivalent
   * - ``cfa_solver_block_float``: distance bound 25 changed to 27
     - shifts of 25 to 27 all clear the significand, so it looks equivalent
   * - ``cfa_lane_back_product``: push term with the word count at 3
     - the count never passes 2, so it looks equivalent
   * - ``cfa_lane_gram_chain``: bit 8 of a Gram partial in lane 1
     - about 256 in a sum that the damping of at least 2^41 swamps
   * - ``cfa_fp_from_int``: a sticky-mask bit of a Gram conversion
     - needs an exact tie on a small off-diagonal sum, also under the damping
   * - ``cfa_fp_fma``: normalisation shift bit 5
     - needs a cancellation of 32 bits, whose result the block-float step drops
   * - control: pose offset capture on the inverted commit pulse
     - the captured value differs only in a cycle in which it is not read

The prover left the first three undecided within its time, so they count as
survivors. The score stays on the pending list.

What was not run
----------------

Coverage, gate-level simulation and equivalence were not run, because they
follow the routed netlist.
