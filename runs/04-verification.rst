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
     - 6 of 6 runs pass, 0.1 to 0.3 s each; every current word equals the model
   * - workload figure
     - ``FIGURE alloc_cycles 420`` (48 coils, two lanes, commit right after the
       position words)
   * - mutants, all modules
     - 23 of 30 caught (76.7%, bar 85%)
   * - mutants, control logic
     - 18 of 20 caught (90%, bar 70%)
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

The RTL changes for timing changed the draw. The seven survivors of the last
run are:

* ``cfa_fp_from_int``: a sticky-bit mask bit of the Gram conversion stuck at 1;
* ``cfa_fp_recip``: one bit of the reciprocal's start remainder stuck at 0;
* ``cfa_fp_fma``: the normalisation shift's bit 5 stuck at 1, which shows only
  after a cancellation of 32 bits or more;
* ``cfa_solver_block_float``: the shift-distance bound 25 changed to 27, where
  the mantissa rounds to zero either way;
* ``cfa_lane_gram_chain``: bit 8 of one Gram partial in lane 1 inverted, which
  the FP32 conversion and the damping floor of 2^41 hide;
* ``cfa_pose``: bit 9 of a partial sum of py inverted;
* ``cfa_lane_back_product``: the push condition of lane 1's result queue.

They stand on the pending list with this figure until better tests land.

What was not run
----------------

Coverage, gate-level simulation and equivalence were not run, because they
follow the routed netlist.
