Release 1.3: a floorplan that follows the data flow
====================================================

Release 1.3 lays the macro out again from synthesis on bands that follow the
data flow at two lanes, with 218 spare cell groups, on release 1.2's outline,
pins and keep-out. The sources are release 1.2's patched RTL, model and
testbench, now locked. The specification's "Floorplan", "Spare cells" and
"Release 1.3 estimate" sections give the plan and the estimate, written before
the first routed layout. This record gives each floorplan trial, the whole run
and the estimate against the measured figures.

Floorplan trials
----------------

Each trial was judged at placement, from the unit picture, the placed timing
(ideal clocks, slow corner) and the floorplan check's region shares. The
netlist is the same in every trial (150,175 cells, 18,027 registers, 2.239 mm2
of logic before scan).

.. list-table:: Placement trials
   :header-rows: 1

   * - trial
     - change
     - placed setup WNS
     - what the picture and the paths showed
   * - A
     - every unit fenced at the mean density, added cells left out of the
       groups
     - -30.25 ns, 641 endpoints
     - the legalizer keeps a cell of no group out of every region, so repair
       and port buffers were carried to the column between the tables, the one
       free place (grey there in the picture); output buffers stood 2.3 mm from
       their pins
   * - B
     - added cells moved to the group of the region where they stand before
       legalization, the top's own cells unfenced
     - -0.729 ns, 68 endpoints
     - two steps led here: joining only the cells of no group left -6.76 ns,
       since the repairs put a new buffer into its driver's group and the reset
       tree ran north and south eight times; with the top's cells fenced in the
       north band, a glue gate between the output unit and the lanes stood
       there (-3.89 ns). What was left came from lane 0's column register
       inverter, a wrapper gate fenced at the lane memory, on the multiplier
       path
   * - C
     - only a wrapper's registers fenced at its SRAM, its gates in the unit
     - +0.287 ns, none failing
     - every unit in one piece; port buffers 50 to 100 um from their pins,
       carried off by the legalizer into rows full of the unit's cells
   * - D
     - spare groups, port buffers packed on the rows at their pins, first
       registers moved to their pins, regions cut around other units' SRAMs,
       the top's cells given to their neighbours' unit
     - -0.778 ns, 4 endpoints (reset recovery, repaired after the tree)
     - floorplan check passes every item but ``input_registers``

.. image:: ../doc/images/release_1.3_trial_a.png
   :width: 45%
.. image:: ../doc/images/release_1.3_trial_b.png
   :width: 45%
.. image:: ../doc/images/release_1.3_trial_c.png
   :width: 45%
.. image:: ../doc/images/release_1.3_trial_d.png
   :width: 45%

Two faults of the first whole run were found on the way. With every cell of
the netlist in a group, global placement found no rows for the two tie cells
(GPL-0303) once the column had a region, and with the column's region in
place during placement's repairs, the tie fan-out repair found no free rows
for 1,456 SRAM tie pins and left them on 11 tie cells across the die. The
column's region is therefore made only at the first legalization.

Trial D's floorplan check (``make check-floorplan``) on its placed DEF::

   check: ok   unit_north             1 box in 1 piece, 99.6% of 11643 cells inside
   check: ok   unit_lane0             4 boxes in 1 piece, 100.0% of 38283 cells inside
   check: ok   sram_regions           8 SRAMs clear of other units' regions
   check: ok   lane0_pipeline         423 of 423 sine and product registers north of u_lane[0].u_unit.u_column_ram
   check: ok   input_buffers          147 buffers, median 13 um, largest 14 um
   check: FAIL input_registers        137 ports, worst 805 um (s_axi_awvalid to u_axi.aw_held$_DFFE_PP0P_)
   check: ok   output_cells           172 ports, worst 14 um (cmd_out_data[11] from output148)

The first registers of trial D were moved to the pin of the last port that
traced them. A register behind several ports, such as the AXI handshake
registers behind ``s_axi_awvalid`` and ``s_axi_bready`` 819 um apart, was then
far from the others. The whole run moves such a register to the middle of its
ports' pins instead.

Congestion
----------

Global routing of the first whole run (commit c4e2bbe's floorplan with the
tie fix) reported 22,109 overflowed edges, 4.4% of the die above 100%, most of
them where the north band's wires converge on the column between the tables
and on the selection band's upper edge. 823 nets cross the table band, through
the 240 um column on Metal2 and Metal4 or on TopMetal1 over the tables. Detailed
routing nevertheless ended with 0 violations and 0 antenna violations. The
worst paths at global route, -4.63 ns before the repair passes, ran from the
register file's settings in the north band to the command unit's working copies
at the west edge, 2.5 mm apart, and the command pass-through to the east pins.

First whole run
---------------

The first whole run (the floorplan of commit c4e2bbe with the tie fix, in the
working build, 8 threads) placed at -1.665 ns on 16 endpoints of ``u_select``,
and the tree stage ended at +0.069 ns setup with propagated clocks. Detailed
routing ended clean. The repair passes then did not converge::

   route: worst setup slack at global route -4.192 ns, hold -0.876 ns
   route: 0 router DRC violations, 0 antenna violations
   eco: before repair, slow corner, setup -4.625 ns, hold -0.746 ns
   eco: 5497 cells added, 3969 cells resized or moved, 15722 nets to route again
   eco: before repair, slow corner, setup -4.972 ns, hold -0.101 ns   (second pass)
   eco: before repair, fast corner, setup -0.433 ns, hold -0.012 ns

The first pass took 51 minutes. The run was stopped at the start of the second
pass. Its worst paths, read from the first pass's extracted layout:

.. list-table:: Worst setup paths after the first repair pass, slow corner
   :header-rows: 1

   * - slack
     - path
     - cause
   * - -4.972 ns
     - ``u_axi.offset_x[23]`` to ``u_cmd.work_offset_x[23]``
     - register file (north band) to the command unit's working copies (west
       edge of the solver band), 2.5 mm through the column between the tables
   * - -4.440 ns
     - ``u_axi.stage[4][24]`` to ``harmonic_ram[1]`` ``A_DIN[24]``
     - staging register to a lower table's write data, round the table band
   * - -3.643 ns
     - ``u_cmd.work_rz[1]`` to ``u_pose.rz[1]``
     - the command unit's copy of the pose inputs back up to the north band
   * - -3.581 ns
     - ``u_output.cur_data[54]`` to ``cur_data[54]``
     - four hold delay cells (2.5 ns) on the output path, put there because the
       port budgets are taken at the mean clock arrival and the north half of
       the tree arrived late

The clock tree's upper nets were routed on the lower layers with the signal
nets. The trunk's second stage went 1,859 um for a span of 705 um, round the
table band, one H-tree branch to the north-west took 0.50 ns at the fast corner,
and the core reset synchronizer, in the north band, was clocked at 4.31 ns. The
reset tree from it was a chain of 40 slew buffers. Two trials followed, each
judged at global route:

- trial E1 kept the upper clock nets (trunk, H-tree and the tree levels that
  reach no register) on Metal5 and TopMetal1 (``set_routing_layers -clock``).
  Metal5 is as thin as the layers below, and the tree stage already read
  3.080 to 3.447 ns of insertion and -3.424 ns of setup; global routing gave
  27,170 overflowed edges and -9.964 ns. It was taken back;
- trial E2 moves pose into the selection band (below), since 106 of the 823
  nets across the table band come from pose and the command unit's copies of
  the pose inputs cross it once more.

The clean-checkout ``make signoff`` of commit 127c68a, started beside this run,
was stopped in its first repair pass for the same reason.

.. list-table:: Global route, first whole run against the trials
   :header-rows: 1

   * - run
     - overflowed edges
     - die above 100%
     - wire at global route
     - setup at global route
     - tree-stage insertion
   * - first whole run, pose in the north band
     - 22,109
     - 4.4%
     - 16.27 m
     - -4.192 ns
     - 2.946 to 3.298 ns
   * - E1, upper clock nets on Metal5 and TopMetal1
     - 27,170
     - not read
     - 16.24 m
     - -9.964 ns
     - 3.080 to 3.447 ns
   * - E2, pose in the selection band
     - 10,393
     - 1.4%
     - 15.06 m
     - -2.005 ns
     - 2.835 to 3.202 ns

E2 moves pose, 127,000 um2 with scan, into the selection band, which grows from
351.5 to 446.0 um while the lane band shrinks from 1,326.1 to 1,258.1 um. The
selection, lane and solver regions go to 64 to 65%, within five points of the
mean, and the north band, which the keep-out holds at 241.2 um, falls to 21%.
Its tightest spot moved from the column between the tables to the corner of
lane 0's memory (504, 634 um). Commit f0ecce6 takes E2 into the floorplan.

.. image:: ../doc/images/release_1.3_trial_e2.png
   :width: 45%

Whole run of commit f0ecce6
---------------------------

The layout of commit f0ecce6 (trial E2's floorplan) was built in the working
build: floorplan, scan swap, placement, tree and route in the trial's folder
with the committed scripts, then the two repair passes, the fix stage, the
final views, the models and ``make signoff`` by make. It is not a clean-checkout
run. Detailed routing left 379 markers on TopMetal1 over the lane 0 memory and
the west tables, which the first repair pass's routing rounds cleared.

::

   eco: before repair, slow corner, setup -1.739 ns, hold -0.069 ns
   eco: 731 cells added, 690 cells resized or moved, 2645 nets to route again
   eco: before repair, slow corner, setup -1.658 ns, hold 0.020 ns   (second pass)
   eco: 1900 cells added, 1244 cells resized or moved, 5551 nets to route again
   eco fix: before, slow corner, setup -2.675 ns, hold 0.087 ns
   eco fix: 0 router DRC violations, 0 antenna violations
   final: 0 unrouted nets

The repair passes still do not converge: each pass's new buffers are routed
round the table band and the lane memories and lose what they gained. The
worst paths of the final layout run from ``u_axi.fetch_wait[1]`` (north band)
to the address and enable pins of all five tables (-2.279 ns): the table-fetch
select reaches both rows of tables and harmonic 3, on both sides of the table
band. The core reset, from its synchronizer in the north band, runs through a
chain of about 40 slew buffers to the south.

.. list-table:: Clock report on the final layout (``make clock-report-final``)
   :header-rows: 1

   * - corner
     - insertion, flops
     - skew over flop pins (aim 0.35 ns)
     - skew over all pins (limit 0.6 ns)
     - gated against ungated flops, mean
   * - slow, maximum RC
     - 2.487 to 3.180 ns (limit 3.0 ns, missed)
     - 0.693 ns
     - 0.752 ns (missed)
     - 2.772 ns against 2.829 ns
   * - fast, minimum RC
     - 1.061 to 1.473 ns
     - 0.412 ns
     - 0.446 ns
     - 1.183 ns against 1.239 ns

.. list-table:: Repair cells left at the end (``make repair-buffers``)
   :header-rows: 1

   * - reason
     - release 1.2 (release 1.1's layout)
     - release 1.3, this run
   * - setup buffers and inverters
     - 9,696
     - 13,481
   * - hold buffers and delay cells
     - 7,310
     - 4,150
   * - buffers with a placement cause (nets over the 99th percentile span with
       at most eight loads)
     - 1,805 (over 350 um)
     - 2,559 (over 500 um)
   * - spare cells
     - none
     - 219 groups, 3,723 cells

Sign-off of the whole run
-------------------------

``make signoff`` in the working build, on the layout above, ran the sign-off
command with ``--record`` beside the project's scripts. From the command's
timing reports, the main mode misses setup at the slow corner (-2.278 ns) and
the typical corner (-0.044 ns) and meets hold at every corner (+0.087, +0.050
and +0.020 ns), and the shift mode meets both. Of the checks that had finished
when this record was written, ``lock``, ``design``, ``size``, ``structure``,
``equiv``, ``crossings``, ``placement``, ``grid``, ``antenna``, ``frozen``
(ports, pins, pin order and outline against release 1.2's pin-placement view)
``coverage``, ``lvs`` (12 of 12, spare cells included), ``parasitics`` and
``corners`` passed. ``rebuilt`` failed, since release 1.3's views are not
committed, and so did these::

   fail slew/func/slow_1p08V_125C: 39 pins over; worst u_select.u_harmonic_ram[0].u_ram.g_256x64.u_macro/A_BM[32] 1.773 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_cap8014/X 371.1 fF (at most 300)
   fail recovery/func/slow_1p08V_125C: -0.12276 ns, u_core_reset_sync.stage[1]$_DFF_P_/Q to u_cmd.flag_overrun$_DFF_PP0_/RESET_B
   fail setup/func/slow_1p08V_125C: -2.2783 ns, u_axi.fetch_wait[1]$_DFF_PP0_/Q_N to u_select.u_geometry_ram.g_256x64.u_macro/A_MEN
   fail setup/func/typ_1p20V_25C: -0.044394 ns, u_axi.fetch_wait[1]$_DFF_PP0_/Q_N to u_select.u_geometry_ram.g_256x64.u_macro/A_ADDR[7]

The SRAM pins over their slew limit are the tables' write data and bit masks,
driven from the staging register in the north band across the table band.

``exceptions``, ``constrained``, ``clocks``, ``sdc``, ``bench`` (12 of 12),
``power``, ``macros`` and ``gatesim`` passed later in the same run. ``drc``
(the kit's deck with its extra rules), ``ir``, ``routing``, ``rtl``,
``mutants`` and ``goals`` had not finished when this record was committed, so
the routed wire, the power figures and the extra-rules DRC count of release 1.3
are not given here, and ``runs/signoff.csv`` keeps release 1.2's recorded
figures. The project's scripts gave:

.. list-table:: Project scripts on the layout of commit f0ecce6
   :header-rows: 1

   * - script
     - result
   * - ``make clock-report-final``
     - FAIL: insertion 3.180 ns and skew over all pins 0.752 ns at the slow
       corner; fast corner met
   * - ``make fourstate``
     - PASS, no control output unknown after reset
   * - ``make scan-shift`` (final netlist)
     - PASS, every chain returned its pattern after exactly its traced length,
       the 438 spare flops left out by name
   * - ``make equiv-layout``
     - FAIL in the run (the checker refused unread registers, the spare flops);
       PASS after commit a0c538f, which proves a copy without the spare cells
       (692 s)
   * - ``make check-keepout``
     - PASS
   * - ``make clock-gates``
     - PASS, 90.2% of the flop and SRAM clock pins behind a gate, none behind
       another, 438 spare flops left out
   * - ``make gating-report``
     - FAIL on the insertion and skew rows at the slow corner; every
       clock-gating setup and hold check met
   * - ``make model-check``
     - PASS, 1,312 arcs within 3% of the period at each corner
   * - ``make check-floorplan``
     - FAIL on ``input_registers`` (58 AXI inputs, worst 442 um); every other
       item passes after commit 760c3be counts pose in the selection band
   * - ``make check-spares``
     - PASS, 219 groups whole, tied and open, each with a clock leaf of at
       most six sinks within 120 um

Every ``test-`` target of these scripts saw its check fail on its bad input.

Estimate against measured
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - estimate
     - measured, commit f0ecce6
   * - setup buffers and inverters
     - 9,696
     - 6,800
     - 13,481
   * - hold buffers and delay cells
     - 7,310
     - 3,700
     - 4,150
   * - buffers with a placement cause
     - 1,805
     - 1,000
     - 2,559 (threshold 500 um, against 350 um in release 1.2)
   * - input buffers' distance to their pins
     - median 78 um, up to 299 um
     - within 50 um
     - median 13 um, up to 16 um
   * - spare cells
     - none
     - 0.060 mm2
     - 0.064 mm2 (219 groups, 3,723 cells)
   * - cell area
     - 2.833 mm2
     - 2.83 mm2
     - 2.845 mm2
   * - clock balancing
     -
     - about 900 delay buffers, 2.7 mW
     - none: no ungated leaf was early, since the tree builder already
       balances the trees behind the gates
   * - setup WNS, slow corner
     - +0.185 ns
     - +0.10 ns or more
     - -2.278 ns

The estimate assumed that a floorplan following the data flow would shorten the
distance-set paths. It did within the lanes and selection, but it did not
foresee that the table band, with its two rows of two memories and a 240 um
column, would carry every wire between the north band and the rest of the die,
so setup buffers rose instead of falling and the repair passes lost their
gains to detours. The next floorplan must bring less traffic through the
table band or give it more room than the column, for example with the AXI
slave's table-fetch and write registers at the column's mouth, so that one
buffered wire a signal crosses the band, and the reset synchronizer and the
tree's trunk routed through the column ahead of the signal nets.
