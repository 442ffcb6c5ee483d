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
   * - extra DRC rules on release 1.1's GDS
     - DRC only
     -
     -
     -
     -
     - 0 deck (extra rules on)
     - 175,574 cells
     - Release 1.2: saturation report by ECO
   * - ECO, cone copy, no repair
     - routed ECO
     - -4.702 (flow, slow)
     -
     - +0.040 (fast)
     - none at detailed routing
     - 0 router
     - 752 cells added
     - Release 1.2: saturation report by ECO
   * - ECO, two repair passes, freed nets
     - routed ECO
     - +0.078 (flow, slow)
     - 0
     - +0.089 (fast)
     - none at detailed routing
     - 0 router
     - 1,316 added, 343 removed, 3,197 nets
     - Release 1.2: saturation report by ECO
   * - ECO, start nets of the same function
     - routed ECO
     - +0.170 (flow, slow)
     - 0
     - +0.086 (fast)
     - none at detailed routing
     - 0 router
     - 1,005 added, 272 removed, 2,570 nets
     - Release 1.2: saturation report by ECO
   * - ECO first version, whole run, commit e671527
     - whole sign-off run
     - +0.147 (sign-off, slow)
     - 0
     - +0.007 (fast, shift)
     - none at detailed routing
     - 0 router, 0 deck (extra rules on)
     - 1,060 added, 313 removed, 0 moved, 2,678 nets
     - Release 1.2: saturation report by ECO
   * - ECO, held route on the first version's cones
     - routed ECO
     - -0.003 (flow, slow, first pass)
     - 0
     -
     - none at detailed routing
     - 0 router
     - 2,438 nets by the DEFs
     - Release 1.2: saturation report by ECO
   * - ECO rectified, held route, commit 178a25e (whole run ended by memory)
     - 16 of the whole run's checks
     - +0.185 (sign-off, slow)
     - 0
     - +0.015 (fast, shift)
     - none at detailed routing
     - 0 router; deck not run
     - 373 added, 0 removed, 0 moved, 606 nets
     - Release 1.2: saturation report by ECO
   * - release 1.3 placement trials A to D
     - placement
     - -30.25 to -0.778 (placed, ideal clocks)
     -
     -
     -
     -
     - 150,175 cells synthesized, 218 spare groups in D
     - Release 1.3: a floorplan that follows the data flow
   * - release 1.3 first whole run, pose in the north band
     - first repair pass
     - -4.972 (flow, slow, second pass)
     -
     - -0.101 (flow, slow)
     - 22,109 edges at global route
     - 0 router
     -
     - Release 1.3: a floorplan that follows the data flow
   * - release 1.3 trial E1, upper clock nets on Metal5 and TopMetal1
     - global route
     - -9.964 (global route)
     -
     -
     - 27,170 edges
     -
     -
     - Release 1.3: a floorplan that follows the data flow
   * - release 1.3 whole run, commit f0ecce6, pose in the selection band
     - make signoff in the working build
     - -2.278 (sign-off, slow)
     -
     - +0.020 (fast)
     - 10,393 edges at global route, none at the end
     - 0 router
     - 179,035 cells, 2.845 mm2
     - Release 1.3: a floorplan that follows the data flow
   * - release 1.3 trial T1, commit 8a9e39b (misnamed gate, SRAM ties, first registers)
     - working build, to the final GDS; sign-off slack, electrical, power, clocks
     - +0.084 (sign-off, slow)
     - 0
     - +0.013 (sign-off, typical)
     - 10,123 edges at global route
     - 0 router; 19 to 21 SRAM write-data pins over their slew limit
     - 85.30 mW, clock 28.38 mW
     - Release 1.3: a floorplan that follows the data flow
   * - release 1.3 trial T2, buffers at every far SRAM input
     - working build, stopped before the second repair pass
     - -2.040 (flow, slow, second pass)
     -
     -
     -
     -
     -
     - Release 1.3: a floorplan that follows the data flow
   * - release 1.3 trial T4, glue gates with their output's loads
     - working build, stopped at global route
     - -2.517 (global route)
     -
     -
     -
     -
     -
     - Release 1.3: a floorplan that follows the data flow
   * - release 1.3 clean-checkout run, commit 4b86407
     - make signoff on a fresh clone, build empty (not finished when recorded)
     - -0.637 (sign-off, slow)
     - -7.696 (33 endpoints)
     - +0.005 (fast)
     -
     - 0 router; one SRAM address pin over its slew limit
     - 175,829 cells, 2.873 mm2, 86.59 mW
     - Release 1.3: a floorplan that follows the data flow
   * - release 1.3 clean-checkout run, commit f4b7582 (staging read, clock-edge clears)
     - make signoff on a fresh clone, build empty; sign-off and project scripts finished
     - +0.023 (sign-off, slow, clock groups); recovery -0.389
     - 0 for setup; recovery -1.935 (6 endpoints)
     - +0.037 (sign-off, slow)
     -
     - 0 router; DRC 3 (NW.b1); 22 SRAM inputs over their slew limit
     - 175,901 cells, 2.875 mm2, 84.29 mW
     - Release 1.3: staging reads after a fetch, clock-edge clears and one layout
