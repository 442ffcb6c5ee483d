Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - first synthesis, LANES = 4
     - synthesis
     - -3.32 (estimate)
     - -6,274
     -
     -
     -
     - 249,116 cells, 3.27 mm2 logic
     - First synthesis and the lane count
   * - first synthesis, LANES = 2
     - synthesis
     - -2.85 (estimate)
     - -4,905
     -
     -
     -
     - 159,075 cells, 2.11 mm2 logic
     - First synthesis and the lane count
   * - first placement, LANES = 2
     - placement
     - -4.84
     - -4,792
     -
     -
     -
     - 159,891 cells
     - First placement at two lanes
   * - placement with repair, LANES = 2
     - placement
     - -0.054
     - -0.38
     -
     -
     -
     - 169,959 cells, 64.3% placed
     - Placed timing within 5% of the period
   * - first clock tree
     - clock tree
     - +0.027 (SRAM read -0.004)
     - -0.004
     - +0.107
     -
     -
     - 169,959 cells before the tree
     - First clock tree
   * - trunk and H-tree, first full pass
     - whole sign-off run
     - -0.217 (sign-off, slow)
     - -1.822
     - +0.044 (fast)
     - none at detailed routing
     - 0 router, 3 deck (NW.b1)
     - 196,004 cells, 66.7%
     - First full pass
   * - Liberty models and seam check, layout of 8f4605a
     - models and seam check
     - -
     - -
     - -
     - -
     - -
     - -
     - Liberty models and the abutment seam
   * - testbench gaps
     - testbench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - Bench gaps: exact race cycles, the multiply-add survivor and the fault bound
   * - repair at sign-off's RC, fix stage, whole run
     - whole sign-off run
     - +0.037 (sign-off, slow)
     - 0
     - +0.048 (fast)
     - none at detailed routing
     - 0 router, 0 deck
     - 195,172 cells, 66.4%
     - Closure to sign-off
   * - release 1.0, commit 80dec0d
     - release sign-off run
     - +0.037 (sign-off, slow)
     - 0
     - +0.048 (fast)
     - none at detailed routing
     - 0 router, 0 deck
     - 195,172 cells, 66.4%
     - Release 1.0
   * - clock gates at the register enables, whole run
     - whole sign-off run
     - +0.185 (sign-off, slow)
     - 0
     - +0.067 (fast)
     - none at detailed routing
     - 0 router, 0 deck
     - 175,574 cells, 65.1%
     - Release 1.1: clock gating at the register enables
   * - release 1.1, commit 8c62b9f
     - release sign-off run
     - +0.185 (sign-off, slow)
     - 0
     - +0.067 (fast)
     - none at detailed routing
     - 0 router, 0 deck
     - 175,574 cells, 65.1%
     - Release 1.1: clock gating at the register enables
