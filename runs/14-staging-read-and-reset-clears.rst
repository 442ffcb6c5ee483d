Release 1.3: staging reads after a fetch, clock-edge clears and one layout
==========================================================================

This record covers one layout of release 1.3 from synthesis, made after four
changes: a staging read taken with a table fetch now returns the fetched word,
the AXI requests and the core's activity flag clear at a clock edge, the
saturation and ordering runs are in `design.json`'s bench list, and the pending
rows of three project checks now cover only the corner, figure, ports or
netlist that they name. It also gives the first figures of the new clear-path
check. The floorplan, the flow scripts and their settings are those of the
previous record, "Release 1.3: a floorplan that follows the data flow".

Causes and changes
------------------

**Staging read beside a fetch.** A read was held only behind a register write
that arrived with it, and table requests were not register writes. A fetch is
performed in the cycle in which the slave takes it, but its staging load comes
two `clk` cycles later, when `fetch_wait[1]` is set, so a read taken at the
fetch's edge, or one edge later, sampled the staging words before the load.
The read is now held while `tbl_fetch` or `fetch_wait` is set. A fetch that
waits for an allocation does not hold reads, because `tbl_fetch` is not set
until the allocation ends. The bench run `+test=ordering` takes the fetch and
a read of `STAGE_GEOMETRY0` at one edge and at the three edges after it, and
reads beside a waiting fetch. On the slave before the change it fails::

   BENCH FAIL 1325000 STAGE_GEOMETRY0 read taken 0 s_axi_aclk edges after a
   TABLE_FETCH: read aaaaaaaa response 0, fetch response 0, expected 33334444

**Clears that crossed the domains.** `write_request` and `read_request` were
cleared asynchronously by the synchronized AXI reset, and the core domain uses
them without a register, down to the enables and addresses of every table
memory. `core_active`, which gates the same enables, was cleared by the core
reset. The timer leaves clear-to-output arcs off, so none of these transitions
was timed. The three flops now clear at their clock edge. The core side takes
a request only while both synchronized resets are high, which stops it at the
edge at which the asynchronous clear used to act. A checker bound into the
slave's RTL by `tb/run.sh` (`tb/clear_edge_check.sv`) fails the slave before
the change in `+test=resets` ("core_active cleared at the edge at which the
core reset fell", and with that part disabled, "a request cleared at the edge
at which the AXI reset fell: write 0 (expected 1)").

**Clear-path check.** `make clear-paths` turns the clear-to-output arcs on
and times every path through a driven clear pin to an SRAM input or to a flop
of the other clock, setup and hold, at three corners in both modes. Its
`test-` target fails it with the core clock cut to 1 ns.

**Pending rows.** A `gating-report` row now names `CHECK:CORNER:MODE:VALUE`, a
`check-floorplan` row `PORT:UM` for each fault, a `clear-paths` row
`CHECK:CORNER:MODE:KIND:SLACK`, and an `equiv-layout` row the first 16 hex
digits of the netlist's SHA-256. `test-gating-pending`, `test-equiv-listed` and
a case of `test-check-floorplan` show a worse figure, another corner, a smaller
listed distance and another netlist failing.

Clean-checkout run of commit f4b7582
------------------------------------

`make signoff` ran on a fresh clone of commit f4b7582 with `build/` empty, 8
threads. Commits after it change documents, the bench, CI and the clear-path
check, and no input of the layout. The flow started at 17:28:44 UTC and wrote
the final parasitics at 18:06 (38 minutes). The sign-off command then took
6,261 s beside the project's scripts. ::

   synthesis: 148701 cells, 18027 registers, 1344 clock gates, 2224084 um2 of logic
   route: worst setup slack at global route -0.915 ns, hold -0.503 ns
   eco: before repair, slow corner, setup -1.713 ns, hold -0.455 ns
   eco: before repair, slow corner, setup -0.904 ns, hold -0.023 ns    (second pass)
   eco fix: before, slow corner, setup -0.213 ns, hold 0.036 ns
   eco fix: 89 cells added, 29 cells resized or moved, 218 nets to route again

From the sign-off command's output::

   OPEN  electrical   13 of 19 items passed, 2765 s
   fail slew/func/slow_1p08V_125C: 22 pins over; worst u_select.u_harmonic_ram[1]...A_DIN[5] 1.319 ns (at most 0.5952)
   OPEN  slack        41 of 42 items passed, 2770 s
   fail recovery/func/slow_1p08V_125C: -0.38888 ns (at least 0), u_core_reset_sync.stage[1]$_DFF_P_/Q to
        u_select.beat[1][2]$_DFF_PP0_/RESET_B; 6 of 1192 endpoints miss, by 1.935 ns in all
   FAIL  drc          3 of 4 items passed, 5841 s
   fail rule/NW.b1: 3 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
   PASS  mutants      2 of 2 items passed, 6261 s
   OPEN  goals        4 of 7 items passed, 0 s
   SIGNOFF FAIL spurrite_cfa (not signed off): 26 passed; failed: drc; open: slack, electrical, rebuilt, goals

Every other check passed, among them `bench` (14 of 14 items, with the
saturation and ordering runs), `gatesim`, `coverage`, `rtl`, `equiv`,
`crossings`, `lvs`, `antenna`, `routing`, `ir` and `power`.

.. list-table:: Against the previous clean-checkout run
   :header-rows: 1

   * - figure
     - commit 4b86407
     - commit f4b7582
   * - setup WNS of the clock groups, slow / typical / fast (ns)
     - -0.637 / +1.531 / +2.389
     - +0.023 / +1.840 / +2.337
   * - hold WNS, slow / typical / fast (ns)
     - +0.039 / +0.046 / +0.005
     - +0.037 / +0.048 / +0.038
   * - shift mode setup, slow / typical / fast (ns)
     - +8.895 / +11.053 / +12.225
     - +8.473 / +10.736 / +11.962
   * - reset recovery, slow (ns)
     - -0.175
     - -0.389 (6 of 1192 clear pins)
   * - SRAM inputs over their slew limit, slow
     - 1 (0.617 ns)
     - 22 (up to 1.319 ns)
   * - DRC with the extra rules
     - not finished
     - 3 markers (NW.b1)
   * - clock insertion to flops, slow / fast (ns)
     - up to 3.408 / 1.574
     - 2.727 to 3.088 / 1.235 to 1.401
   * - skew over all pins, slow / fast (ns)
     - 0.689 / 0.348
     - 0.556 / 0.294
   * - power, clock group (mW)
     - 86.59, 29.79
     - 84.29, 27.59
   * - routed wire (m)
     - 11.79 (summed from the DEF)
     - 11.65 (sign-off's figure)
   * - standard cells, no fill or antenna diodes; cell area
     - 175,829; 2.873 mm2
     - 175,901; 2.875 mm2
   * - flow time, synthesis to final parasitics
     - 51 minutes
     - 38 minutes

Power is the sign-off command's `power_mw`, and the clock group is the sum of
its instance table over the instances of its clock groups.

**Recovery.** The core reset leaves its synchronizer's test-mode multiplexer
(`_2871_`) as one net that repair split into a serial chain of 27 buffers, so
the clear pins in the selection band see it about 4.1 ns after the
synchronizer. The worst six miss by up to 0.389 ns.

**Write-data slew.** The 21 write-data pins of `u_select.u_harmonic_ram[1]`
that miss are driven by repair buffers in the channel north of the memory,
while its pins face south, so each net runs round the memory's east end.
`net41982` (`A_DIN[5]`, driver `load_slew51570`, a buf_16, 265 um north of
the pin) runs east to x = 922 um and back, about 2 mm, with 0.41 pF.

**NW.b1.** The three markers are strips 1.57 um high along the top edges of
the two lane memories (y = 738.9 um) and harmonic memory 3 (y = 1993.9 um),
each placed flipped (MX). The first
standard-cell row above each starts 2.18 um above the memory and has its
NWell at the bottom, so the PWell between that NWell and the memory's is
1.57 um wide against 1.8 um.

Clear-path check on the same layout
-----------------------------------

`flow/clear_paths.tcl` of commit de7e04a (the six sessions of
`flow/clear_paths.mk`, run on the final layout of the clean-checkout build)
found 1,199 driven clear pins, paths to 536 SRAM inputs, and no path into the
other clock. ::

   clear paths: slow    func  setup sram     worst  -4.658 ns at u_select.u_harmonic_ram[0]...A_MEN (clk to clk), 193 of 536 ends failing
   clear paths: typical func  setup sram     worst  -0.925 ns at u_select.u_harmonic_ram[0]...A_WEN (clk to clk), 67 of 536 ends failing
   clear paths: fast    func  setup sram     worst   1.229 ns ...

Every hold row and every shift-mode row is met. At the slow corner, 66 of the
failing ends pass the clear of `u_cmd.busy` (the table enables and addresses),
114 the lanes' step registers (lane memory inputs), 9 `u_axi`'s staging words
(table write data) and 4 the lanes' coil counts. The timer reports these
paths whatever the logic values, so paths that a held value blocks are
counted too. The write enables of the table memories are gated by
`write_pending`, which the synchronized core reset now stops along a timed
path. The rows stand in `signoff/pending`.

Project scripts
---------------

.. list-table:: Project scripts in the same make signoff
   :header-rows: 1

   * - target
     - result
   * - clock-report-final
     - FAIL, slow insertion up to 3.088 ns against 3.0 ns; skew 0.556 ns and the fast corner pass
   * - fourstate, scan-shift, check-keepout, clock-gates (90.3%), model-check, handoff views, seam-check (+1.332 / +2.341 ns), check-spares, check-floorplan (one item listed)
     - PASS
   * - gating-report
     - PASS, three insertion rows at the slow corner listed at 3.088 ns
   * - equiv-layout
     - no answer within 3,600 s (netlist e67d7c6f6eae83f0), failed at the time because the row named no digest; listed now
   * - gating-estimate
     - FAIL, release 1.1's enable table has no row for the saturation-report registers
   * - repair-buffers
     - 435 buffers of unknown reason, the write-data buffers beside the SRAM pins
   * - every test- target
     - PASS

Not done or unchecked
---------------------

- The layout misses reset recovery, 22 SRAM slew limits, three DRC markers,
  the clear paths above and the power, wire and setup-slack goals. No ECO was
  made on it.
- The mutants check passed with five survivors (4, 7, 15, 26 and 102), four of
  30 and one of 20 in control logic, the same counts as the earlier whole
  runs. The new runs did not kill them, and none has had a better test here.
- CI: `.ci/run` on a fresh clone of commit f29df48, empty `HOME`, alone on
  the machine, passed in 6,007 s. Its final netlist has the same digest
  (e67d7c6f6eae83f0), its floorplan check, gating report and clear-path check
  gave the same figures, and its proof again ended without an answer, listed.
- `runs/signoff.csv` keeps release 1.2's figures.

Pictures
--------

The final layout of this run, drawn by `flow/picture_units.py` (cells by unit,
spare groups in magenta) and `flow/picture.py` (routed).

.. image:: ../doc/images/units_f4b7582.png
   :width: 60%

.. image:: ../doc/images/final_f4b7582.png
   :width: 45%
