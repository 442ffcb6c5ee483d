First placement at two lanes
============================

The whole flow ran at LANES = 2 to placement with the RTL of the first
integration (synthesis, outline, floorplan, scan swap, global placement, chain
stitching, repair of drive and fanout, detailed placement), with no timing
repair. Timing is at the slow corner with ideal clocks, 5% derates, 190 ps of
uncertainty and the scan flops in.

The outline derived from the unit report is a core of 1799.04 x 2698.92 um
(die 1819.20 x 2719.08 um) at 62.9% planned utilization. Region densities ran
from 58 to 84%, with the south band at 23%, because the limits memory and the
keep-out fix the heights of the south and north bands.

.. list-table:: Placed timing by group
   :header-rows: 1

   * - group
     - WNS (ns)
     - TNS (ns)
   * - clk
     - -4.84
     - -4,792
   * - s_axi_aclk
     - +3.24
     - 0
   * - SRAM read
     - -0.12
     - -1.5
   * - inputs
     - -2.83
     - -21.5
   * - outputs
     - +1.57
     - 0

The worst paths, read from the report, fell in five classes:

* ``u_solver.step`` through the operand multiplexer into the first stage of the
  multiply-add's multiplier (-4.84 ns), because the schedule was decoded from
  the step counter in the same cycle;
* ``u_cmd`` working copies crossing the die into the lanes' phase multiplier in
  one cycle (-5.6 ns in an earlier run);
* ``u_pose`` sin and cos straight into selection's partial products (-4.1 ns);
* selection's queue pointer through the dispatch multiplexer into the lane
  (-3.9 ns);
* ``cur_ready`` from the south pin through logic into the allocation counter
  (-2.8 ns, the inputs group).

Each class was then fixed in the RTL of its unit: local copies of stable
inputs at the receiving unit, operand selects decoded a cycle ahead into
registers, multipliers cut into registered slices, and ``cur_ready`` driving
only the stream register and a skid register. The record of the next run
gives the result.
