First full pass
===============

This run took the macro from the frozen RTL through the clock trees, routing,
the repair on extracted wires and the GDS merge, and then through a whole
sign-off run (``make final``, ``make signoff`` at 8 threads, commit of this
record).

Routing the first placement
---------------------------

The placement of the run record "Placed timing within 5% of the period" did
not route. Global routing found a fifth of the die over capacity, up to 618% of
the free tracks, all of it in the upper half. The congestion map showed the
cause. The unit fences cut each lane into strips between the SRAM rows, so the
lanes' wires crossed the rows and the selection column on the few tracks left
between the SRAMs. Dropping the unit fences, and keeping only the capture-flop
fences at the SRAM pins, took most of it away. Three smaller causes followed,
each found on the map or in the router's markers:

* the lane memories faced north, into the same 80 um channel as the fourth
  harmonic memory's pins;
* the SRAM tie cells were placed anywhere, so about 1,500 tie wires crossed
  their macros on TopMetal1, where detailed routing ran out of tracks;
* lane 0's memory sat right under the fourth harmonic memory, which left that
  memory's pins an 80 um channel closed by the die edge. Its routes broke the
  SRAM pins' slew limits (3 ns on an address pin, 299 fF on a read pin).

.. list-table:: Global route overflow at placement (Metal2 0.65, Metal3 0.5, above 0.15)
   :header-rows: 1

   * - floorplan
     - congested gcell edges
     - overflow (tracks)
   * - unit fences, as placed before
     - 20,000 or more (report full)
     - 137,910 or more
   * - capture fences only
     - 2,538
     - 4,797
   * - lane memories facing south
     - 1,734
     - 2,566
   * - tie cells beside their pins (routes clean)
     - 1,442
     - 2,091
   * - lane 0's memory a row lower
     - 772
     - 994

The capture flops are now also lined up under their SRAM read pins, since the
read nets crossed up to 500 um of the macro's width and broke the SRAM's 64 fF
output limit.

Clock trees
-----------

The stock tree builder ran the clk trunk back and forth across the die, about
5 mm of wire to a sink 1.8 mm from the pin, with the large clock gates (the
solver's 2,998 registers, the Gram reductions' 1,134 each) hung at the bottom
of it. The tree stage now places its own trunk: both clocks run from their
north pins down the central column to the die centre on buf_16 repeaters about
every 700 um, then out over a four-level H-tree to 16 taps. Each gate with more
than 100 registers is fed from a higher H-tree node, and s_axi_aclk follows
clk's path node for node. The tree builder then builds the gated trees and the
trees below the taps, delay buffers level the branches, and each SRAM clock is
led by about 0.22 ns ahead of its capture flops. Hold is repaired at both
corners in the same stage.

The project's clock report on the final layout, with the open tool's
extraction (``make clock-report-final``, ``runs/06/clock_report.txt``):

.. code-block:: text

   clock report: slow  clk        flop  17894 sinks, insertion 2.463 to 2.823 ns (limit 3.0) ok
   clock report: slow  skew across both clocks 0.535 ns over 17996 sinks (limit 0.6) ok
   clock report: fast  clk        flop  17894 sinks, insertion 1.134 to 1.318 ns (limit 3.0) ok
   clock report: fast  skew across both clocks 0.256 ns over 17996 sinks (limit 0.6) ok

Repair after routing
--------------------

The router's own extraction gave about a tenth of the capacitance of the open
tool's on long nets (10 fF against 136 fF on the clock root), so the repair
stage reads a SPEF written by OpenROAD's extractor. Routed in place, the
repaired cells left 50 to 100 router markers after four rounds, so the stage
takes up every wire and the route stage routes the repaired design afresh,
which comes out clean in one round. The fresh route moves some wires, so the
repair runs in two passes, each in the main mode (slew, hold, then setup by
sizing and buffering) and in shift mode (hold). A setup repair that was also
allowed to remove buffers resized every cell, and the sign-off timer read the
worst path 0.24 ns later than the layout session's timer did on the same
parasitics, so setup is repaired with 0.3 ns to spare. Even so, sizing alone
closed only part of it.

Sign-off
--------

``signoff run signoff/spurrite_cfa.toml --out build/signoff/full -j 4`` ran on
the layout of commit 0a13668 in 46 minutes. The verdict and failing items are
in ``runs/06/signoff_full.txt``:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 4 unread inputs not listed under [[allow]] ...: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
   FAIL  drc          3 of 4 items passed
           fail rule/NW.b1: 3 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (795.08, 2048.84) ...
   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.2169 ns (at least 0), u_select.x_sin_5[27]$_DFFE_PP_/Q to u_select.turn_x_6[20]$_DFFE_PP_/D; 24 of 36605 endpoints miss, by 1.822 ns in all
   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 225.63 ps (at most 150), u_select.u_harmonic_ram[1].u_ram.read_data[25]$_DFFE_PP_/CLK; 88 of 17988 pins over
   OPEN  goals        0 of 1 items passed
           fail bench_alloc_cycles: 420 (at most 320)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for spurrite_cfa: run once with --record, and commit it
   SIGNOFF FAIL spurrite_cfa (not signed off): 24 passed; failed: structure, drc, slack, clocks, record; open: goals

.. list-table:: Figures of the whole run
   :header-rows: 1

   * - figure
     - value
   * - die, core
     - 1909.44 x 2855.16 um, 1889.28 x 2835.00 um
   * - cells placed (fill aside), synthesized
     - 196,004, 169,951
   * - utilization (cells, taps and SRAMs over the core)
     - 66.7%
   * - setup WNS / TNS, main mode: slow, typical, fast
     - -0.217 / -1.822 ns (24 endpoints), +1.866, +2.368 ns
   * - hold WNS, main mode: slow, typical, fast
     - +0.280, +0.120, +0.044 ns (TNS 0)
   * - setup WNS, shift mode: slow, typical, fast
     - +9.354, +11.459, +12.614 ns
   * - hold WNS, shift mode: slow, typical, fast
     - +0.269, +0.120, +0.044 ns (TNS 0)
   * - clock latency, skew (sign-off, slow)
     - 2.568 ns mean at clk, 0.346 ns
   * - router violations, antenna, LVS
     - 0, clean, 12 of 12 passed
   * - DRC (the kit's deck, extra rules off)
     - 3 markers, NW.b1
   * - power (workload run, typical corner)
     - 147.9 mW (clock 48.6 mW)
   * - static IR drop, feed points at 150 um straps
     - 0.078% (0.94 mV), limit 2%
   * - coverage, mutants
     - 97.7% lines, 97.5% branches, 26 of 30 and 19 of 20
   * - alloc_cycles (workload run)
     - 420, limit 320, pending

The equivalence proof of the final netlist (the target now named ``make
equiv-layout NETLIST=build/final/spurrite_cfa.v``) passed in 300 s, and the scan shift
simulation of the final netlist returned every chain's pattern after exactly
its traced length.

After the run
-------------

Four of the failures had plain causes, and their fixes landed after the run:

* The three NW.b1 markers sat at the lower corners of three SRAMs, where a
  standard cell's well came within 1.8 um of the SRAM's own. The side halos
  now run beside the capture band as well.
* The 88 clock pins over 150 ps at the typical corner were capture flops of
  small clock gates whose buffer the tree stage had taken out, leaving the gate
  to drive up to 8 registers over 270 um. The buffer is now moved up to its
  gate instead.
* The unread inputs are the AXI address bits 1:0, which the interface document
  ignores. They are listed under ``[[allow]]`` with that reason.
* ``runs/signoff.csv`` does not exist, so the record check cannot run until a
  whole run is made with ``--record``. That has not been done.

A layout built from the fixed scripts (6 threads) was put through the
sign-off groups that had failed, plus electrical and parasitics
(``runs/06/signoff_after.txt``):

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.043006 ns (at least 0), u_lane[0].u_unit.u_sine.sine_w[18]$_DFFE_PP_/Q to u_lane[0].u_unit.product_fz_w[13]$_DFFE_PP_/D; 2 of 36605 endpoints miss, by 0.07527 ns in all
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed

.. list-table:: Before and after the fixes (sign-off)
   :header-rows: 1

   * - item
     - whole run
     - after the fixes
   * - setup WNS / TNS, slow corner
     - -0.217 / -1.822 ns, 24 endpoints
     - -0.043 / -0.075 ns, 2 endpoints
   * - hold WNS
     - +0.044 ns
     - +0.057 ns
   * - DRC markers
     - 3 (NW.b1)
     - 0
   * - clock pins over 150 ps (typical)
     - 88
     - 0

The setup figure moves by a tenth of a nanosecond or more from one fresh
route to the next (a tree stage repaired with 0.3 ns to spare gave -0.209 ns
on 20 endpoints), so the change from -0.217 to -0.043 ns is mostly that
spread, not a cure. The paths that miss are single small cells that drive long
wires after the fresh route. Repairing them in place and routing only the
changes is the next step, once that routing comes out clean.

Not run or not checked
----------------------

* No whole sign-off run has been made on the fixed layout. Only the groups
  listed above ran on it, so LVS, routing, IR and the rest were judged on the
  layout of the whole run alone.
* The kit's extra DRC rules and the density rules were left out
  (``[decks] extra_rules = false``, as at a release of this size).
* The repair and the clock report read the open tool's extraction at nominal
  RC, while sign-off widens RC by 12% at the slow and fast corners.
* The IR drop assumes TopMetal2 straps every 150 um for each net. A coarser chip
  grid must be judged again.
* The equivalence proofs leave scan paths, glitches and the clock crossing
  unchecked, and the SRAMs are compared at their pins.
