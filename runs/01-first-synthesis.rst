First synthesis and the lane count
==================================

The whole RTL was synthesized at the slow corner with registers kept and clock
gating inferred, once at four lanes and once at two, with the synthesis script
in tools/ and constraints/func.sdc (runs ``build/trial/l4`` and
``build/trial/l2`` of the integration checkout of 2026-12-22). Slack is the
synthesis estimate with ideal clocks and fan-out wire loads, before any repair.

.. list-table:: Cells per unit
   :header-rows: 1

   * - unit
     - LANES = 4
     - LANES = 2
     - plan
   * - ``u_axi``
     - 3,569
     - 3,552
     - 5,000
   * - ``u_cmd``
     - 962
     - 1,027
     - 2,000
   * - ``u_pose``
     - 8,832
     - 9,150
     - 4,000
   * - ``u_select``
     - 16,424
     - 16,545
     - 6,000
   * - ``u_lane[i]``, each
     - 44,445
     - 43,891 and 44,089
     - 21,000
   * - ``u_gram``
     - 2,994
     - 1,535
     - 4,000
   * - ``u_solver``
     - 31,163
     - 33,103
     - 14,000
   * - ``u_output``
     - 4,914
     - 4,920
     - 4,000
   * - top level
     - 2,478
     - 1,263
     -
   * - total
     - 249,116
     - 159,075
     - 123,000
   * - logic area
     - 3.27 mm2
     - 2.11 mm2
     -
   * - registers
     - 20,966
     - 13,990
     -
   * - worst slack (estimate)
     - -3.32 ns
     - -2.85 ns
     -

The lanes are twice the plan's estimate. The kit has no full-adder cell, so a
partial-product bit costs about four cells, and one coil needs about 28,000
partial-product bits in 7 cycles. The solver and selection are also about
twice their estimates.

Choice of LANES
---------------

Four lanes give 249,116 cells. That is within the size check (1.5 times the
210,000-cell ceiling) but far beyond the sign-off capacity of about 150,000
cells that the requirements give for this kit, where the sizing parameter may
go below its planned value. Three lanes would give about 204,000 cells and an
allocation of about 330 cycles, which misses both. Two lanes give 159,075
cells, the count nearest 105,000, at the bottom of the accepted range, and an
allocation of about 430 cycles, which the requirements foresee for two lanes.

LANES is therefore set to 2. The 320-cycle goal applies at four lanes, so the
workload's figure at two lanes stays on the pending list with that reason.

The worst path of both runs is in the solver's block-floating conversion of y
(9.1 ns of logic), which is reworked before placement.
