Design review
=============

The plan was reviewed against the requirements before design work started,
and again later from the plan and requirements alone. Rows T1 to T4 come from
the review of the plan for release 1.1, clock gating at the register enables,
and rows U1 to U6 from the review of the plan for release 1.2, the saturation
report made as a functional ECO on release 1.1's routed database. The rows of
release 1.3 stand in a part of their own below.
Each row gives the failing case that was shown, its severity, the change that
answers it, and the test or run that covers it. A row whose test has not landed
says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Six pivots of multiply-add, reciprocal and multiply plus six
       back-substitution steps come to about 151 solver cycles with hand-offs,
       and the allocation to about 329.
     - high
     - Each next pivot is formed as a(k+1,k+1) - u^2 r(k) with u squared while
       the reciprocal runs, and results are forwarded. The solver schedule is
       listed cycle by cycle; it takes 122 cycles, two over the planned 120,
       which an exact scheduler showed to be the least for one multiply-add
       pipeline and a 7-cycle reciprocal.
     - the specification's Solver and Solver schedule sections; bench run
       ``workload`` (``FIGURE alloc_cycles``)
   * - R2
     - One coil needs 61 to 67 multiplies; at seven multipliers the interval is
       9 cycles and the allocation 332.
     - high
     - A modulo-7 schedule on about ten pipelined multipliers a lane, planned at
       21,000 cells a lane.
     - the specification's Lane schedule section; first synthesis record in
       runs/
   * - R3
     - The planned bands were taller than the core, and the centre band was 98%
       full.
     - high
     - Pose moved to the north band; every region is sized from its own cell
       area, and the floorplan script prints each density and fails when the
       regions do not fit.
     - floorplan stage report (region densities)
   * - R4
     - Two 256x64 memories in one row at 40 um halos leave 54 um for a 330-bit
       dispatch bus; 20 um halos around ten SRAMs failed global route on this
       kit.
     - high
     - 40 um halos, 80 um channels, no two 256x64 in one row, and a central
       dispatch channel of about 200 um reported in tracks.
     - floorplan stage report; global route overflow in runs/
   * - R5
     - At one candidate a cycle lane 0 receives a coil every 4 cycles but starts
       one every 7, so unstarted records pile up.
     - medium
     - Selection deals a coil only to a lane whose input slot is free and holds
       its capture registers otherwise; each lane has its own 96-bit link.
     - bench runs ``workload`` and ``random`` (every word against the model)
   * - R6
     - The latency table left out pipeline fill, so the total was 316 before the
       FP32 conversion.
     - medium
     - The table counts the fill (301 cycles), and the workload measures the
       worst case with the commit word right after the position.
     - bench run ``workload``
   * - R7
     - After a core reset alone the array number is 0, so the instance answers
       array 0's commits; a reset between position and wrench commits at
       position (0, 0, 0).
     - high
     - An enable bit, clear after reset, gates commits, and a received-word mask
       drops and flags an incomplete sample.
     - bench runs ``resets`` and ``traffic``
   * - R8
     - An asynchronous clear reaches about 50 request and payload flops over a
       few hundred picoseconds, and a core edge inside that spread writes a
       partly zeroed word.
     - high
     - Each reset is synchronized in assertion and release, so every clear
       follows a clock edge and is timed; payload flops have no reset.
     - bench run ``resets`` (a reset in each cycle of a register hand-over);
       recovery and removal checks at sign-off
   * - R9
     - A reset of the pass-through register starves the instances to the east
       and can hand them a partly cleared word.
     - high
     - The pass-through register has no reset and keeps forwarding.
     - bench run ``resets`` (forwarding through a core reset)
   * - R10
     - A rank-5 Gram matrix with damping 0 passed the pivot test in 969 of 2,000
       cases, and an allocation with no coil carried no flag.
     - high
     - The pivot fault is raised below lambda / 2, the damping register has a
       floor of 2^41, and an empty allocation sends one word with the empty
       flag and ``cur_last``.
     - bench runs ``traffic`` (rank-deficient, minimum damping) and ``random``
       (empty allocations)
   * - R11
     - A coil record takes ten AXI writes over hundreds of cycles, so an
       allocation in between sees new x with old y.
     - medium
     - A staging register holds the eleven words, and a commit writes every
       memory of the coil in one cycle, between allocations.
     - bench run ``traffic`` (table commits during allocations)
   * - R12
     - With ``cur_ready`` low the output keeps reading the limits memory, so a
       limits commit gets no response for as long as the stall lasts.
     - medium
     - The outcome is specified: the commit and its response wait for the
       allocation to end.
     - bench run ``traffic`` (commit during a stalled stream)
   * - R13
     - A chain that crosses from ``clk`` to ``s_axi_aclk`` shifts only if the
       chip drives both at the same period.
     - medium
     - No chain mixes the clocks.
     - the floorplan and scan check in CI; the scan shift simulation (not
       landed yet)
   * - R14
     - A macro at 2.8% passes 3%, and the chip's straps add their own drop.
     - medium
     - The macro's limit is 2% with the drop taken at the assumed strap
       crossings; the chip keeps 1%.
     - sign-off ``ir`` (not run yet)
   * - R15
     - The 256x48 read access leaves about 0.11 ns at the slow corner.
     - medium
     - Read data goes straight into capture flops at the pins, and the placed
       timing reports every SRAM read path.
     - placement stage timing report
   * - R16
     - At 123,000 cells the nearest-size rule picks three lanes and about 330
       cycles.
     - medium
     - LANES is set from the first synthesis. Four lanes gave 249,116 cells,
       beyond the sign-off capacity, and three would give about 204,000 cells
       and 330 cycles, so LANES is 2 (159,075 cells at first synthesis). The
       allocation then takes 420 cycles, which stays on the pending list.
     - first synthesis record in runs/; bench run ``workload``
   * - S1
     - An early start on the next sample's position overwrites the lane columns
       of the allocation that is still running, so its back-product uses new
       columns with old multipliers.
     - high
     - The early start is removed. Pose and evaluation begin at the accepted
       commit, on working copies taken in that cycle.
     - bench run ``review`` (position words during an allocation)
   * - S2
     - Synchronous clears driven by a reset that asserts asynchronously let the
       core sample a torn register write.
     - high
     - Each reset is synchronized in assertion as well as release, and the
       minimum reset length counts the added cycles.
     - bench runs ``resets`` and ``review``
   * - S3
     - The nearest-size rule picks three lanes, which miss the 320-cycle limit.
     - high
     - Open. Four lanes meet the limit but exceed the sign-off capacity, so
       LANES is 2 and the allocation takes 420 cycles. The miss is listed as
       pending with that reason.
     - bench run ``workload`` (``FIGURE alloc_cycles``)
   * - S4
     - A damping write during a solve changes the fault threshold and mixes two
       damping values in one matrix.
     - medium
     - Every allocation setting is copied at the accepted commit and used until
       the allocation ends.
     - bench run ``review`` (damping write during a solve)
   * - S5
     - Nothing defined the current in a coil that leaves the active set.
     - medium
     - Each frame replaces the instance's previous set, and the amplifier link
       drives to zero any coil absent from every instance's latest frame.
     - the interface document, Current stream section (an integration rule)
   * - T1
     - Release 1.1 gates register enables. With the gates as leaves of the
       main tree, a register behind a gate is clocked later than the gate's pin
       by the gate and its buffers, so skew at the registers grows by that
       delay and fast-corner hold from ungated into gated registers loses it.
     - high
     - The tree passes through the gates: each gate's own tree is built first,
       the trees below the taps take the gate pins as sinks with that depth
       behind them, and the tap and gate-feed branches are balanced on the
       arrivals at register and SRAM clock pins. Insertion and skew are
       reported at those pins, and hold between ungated and gated registers,
       across the clocks and along the chains, at the fast corner.
     - ``make clock-report-final`` and ``make gating-report``; run record
       "Release 1.1: clock gating at the register enables"
   * - T2
     - About 1,665 enabled flops already sit behind the six gates of the RTL.
       An inferred gate on them would put two gates in series on one clock.
     - medium
     - Synthesis gates only registers that no RTL gate passes; those keep their
       multiplexer.
     - ``make clock-gates`` (fails on a gate whose clock passes another gate)
   * - T3
     - Synthesis picks the enables to gate on ideal clocks, before the tree
       exists. An enable from a gated register into a gate whose pin runs about
       0.35 ns earlier loses that lead and its derate.
     - medium
     - Every inferred gate's enable must keep 0.40 ns of slack in synthesis;
       a gate that misses it stops synthesis, and its registers are listed to
       keep their multiplexer. After layout the clock-gating checks are part of
       setup closure in both modes and at every corner.
     - ``make test-gating-margin``; ``make gating-report``
   * - T4
     - Gating was estimated at 159,000 to 161,000 cells, above the sign-off
       capacity of about 150,000 for one level, and one lane was proposed.
     - medium
     - Not adopted. Release 1.0's whole sign-off run completed at 169,951
       synthesized cells, and one lane would take the allocation to about 650
       cycles against the 440-cycle target. Synthesis with gating gave 148,833
       cells.
     - release 1.1 sign-off run
   * - U1
     - Release 1.1's synthesis gates every enable of eight bits or more, so the
       patched copy's report and counters would get new gates. Copying only the
       registers' data cones then loads them every cycle, and copying the gates
       adds tree cells that the frozen clock tree rejects and 0.36 ns after a
       leaf, past the skew limit from a leaf later than 2.59 ns.
     - high
     - The new registers keep their multiplexers in the reference synthesis,
       and their clock pins join ungated ``clk`` leaves with fewer than eight
       sinks, named in ``eco/clock_leaves.tcl``.
     - reference synthesis (1,339 gates, as in release 1.1); ECO sign-off run,
       ``frozen`` ``clock_tree`` and ``make clock-report-final`` on the ECO
   * - U2
     - Loading north-band registers in the cycle after the last transfer puts
       ``cur_ready`` (2.8 ns input delay) into a 2.5 mm path with 3.26 ns left,
       on a database at +0.185 ns where no start cell can move.
     - high
     - The counts are taken as the output unit forms its words, registered
       before they are added, and never from ``cur_ready``. The report
       registers stand beside the output unit and load from a registered pulse;
       only their outputs cross to the read multiplexer.
     - ECO timing: no path from ``cur_ready`` into a new register; slack of the
       report paths in the ECO sign-off run
   * - U3
     - Back to back at 420 cycles, firmware that reads ``ALLOC_COUNT`` and then
       ``SAT_COUNT`` could get the next frame's counts.
     - medium
     - ``SAT_COUNT`` changes in the cycle in which ``ALLOC_COUNT`` counts and
       carries that count's low byte; ``SATURATED`` means that an allocation
       saturated since the last clear.
     - patched testbench, ``SAT_COUNT`` checked after every allocation and read
       in the cycle in which it changes (``+test=saturation``, in
       ``design.json``'s bench list, so sign-off's bench, coverage, mutants and
       gate-level simulation run it)
   * - U4
     - A configuration sharing the name ``spurrite_cfa`` would share the build
       folder, recorded rows, pending keys and ``rebuilt`` views with release
       1.1.
     - medium
     - A configuration ``spurrite_cfa_eco`` that includes the locked
       ``spurrite_cfa_eco.limits.toml``, with its own folder, rows, pending
       keys and views (``views_1.2/``).
     - ``signoff run signoff/spurrite_cfa_eco.toml`` (``lock``, ``record``,
       ``rebuilt``)
   * - U5
     - CI already took 40 min 49 s, and the extra DRC rules, never run on
       release 1.1's GDS, would first show a marker at the end of a long run
       with little room left.
     - medium
     - The extra rules ran once on release 1.1's GDS before the ECO. CI runs
       the patch, the reference, its proof and the ECO configuration's source
       checks; the ECO's layout runs in ``make signoff``, after release 1.1's
       sign-off.
     - run record "Release 1.2: saturation report by ECO"; ``make ci-eco``
   * - U6
     - The register test expects ``SLVERR`` at 0x002C.
     - low
     - The patch changes that check to the new register; the released
       testbench keeps release 1.1's check.
     - patched register test in every bench run of the ECO configuration

Release 1.3
-----------

Release 1.3 lays the macro out again on bands that follow the data flow, with
spare cells for later metal-only changes. Its plan was reviewed from the plan
and the requirements alone, and rows V1 to V5 give what that review showed.
Where a figure can only come from the finished layout, the release run covers
it; release 1.3 has had no release run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - With pose moved south, the north band beside the keep-out held only the
       AXI slave at about 20%, and the south band held the output unit and the
       limits memory at about 34%. The other bands were left 2.65 mm2 of cells
       in 3.45 mm2 (77%), and bands sized at the mean came to about 3,058 um
       against the 2,835 um core.
     - high
     - The solver band stands right over the output strip. The mean density
       is stated, and every band's height and density are given and must add up
       to the core. Pose was kept in the north band as the review asked, which
       left that band at 54.7% against the mean of 60.1%; the first whole run
       then overflowed the table band's column, 106 of whose 823 crossing nets
       were pose's. Pose now shares the selection band, the other bands stay
       within five points of the mean (60.0 to 65.0%), and the north band,
       whose height the keep-out sets, stands at 21.0%. This finding is
       therefore only partly fixed: routability was put ahead of an even north
       band.
     - the band report of ``make floorplan`` (heights and densities, adding up
       to 2,835 um); the specification's Floorplan section; the run record
       "Release 1.3: a floorplan that follows the data flow" (global route of
       both placements)
   * - V2
     - With the pins of both table rows facing south, the channel under the
       upper row was closed at both edges by the row below and opened only into
       the 320 um gap between the memories, up to 780 um from the farthest
       pins. That gap was also the only Metal2 and Metal4 passage for the clock
       trunk and every north-south wire.
     - high
     - ``flow/floorplan.tcl`` places the upper tables mirrored (MX) to face the
       north band and the lower tables facing selection, back to back, and the
       fifth table below selection, facing it. The limits memory stands on the
       output strip facing south instead of flush with the south edge, because
       15 current pins would otherwise have no site within 100 um.
     - ``make check-floorplan``, items ``sram_regions`` and ``unit_*``
   * - V3
     - Each SRAM is clocked 0.22 to 0.28 ns ahead of its capture registers,
       because its read path was at -0.045 ns with ideal clocks. The flops alone
       span 0.385 ns. A 0.35 ns skew over all pins, or SRAMs balanced as
       ordinary sinks, would take the lead away and fail setup on the read
       paths.
     - high
     - ``flow/cts.tcl`` sets the SRAM lead (``lead_sram_clocks``, 0.22 to
       0.28 ns) outside the balancing. The 0.35 ns aim counts flop pins only,
       the 0.6 ns limit still holds over all pins, and the specification
       estimates the clock power of the balancing before the first layout.
     - ``make clock-report`` and ``make clock-report-final`` (each SRAM's lead,
       skew over flop pins against the 0.35 ns aim and over all pins against the
       0.6 ns limit). On the clean-checkout run of commit 4b86407 the leads
       were 0.177 to 0.412 ns at the slow corner and the limit was missed:
       insertion 3.408 ns and skew over all pins 0.689 ns (run record "Release
       1.3: a floorplan that follows the data flow")
   * - V4
     - ``scan_in[7]`` feeds the 94 flops of the ``s_axi_aclk`` chain in the
       north band, about 2.6 mm from its pin, and ``scan_en`` reaches every
       flop, so a first-register rule for every input could not hold. The scan
       chain check counted every scan flop, so the unchained spare flops failed
       it. A spare flop clocked later needs a leaf with room.
     - medium
     - The 100 um rule covers the functional data inputs and the resets, and
       the last register or buffer in front of every functional output. Every
       input but the clocks keeps its buffer within 50 um. The scan checks leave
       the spare flops out by name. Spare flop clocks are tied low, and
       ``flow/spare_leaves.tcl`` keeps one clock leaf of at most six sinks near
       each group, which the spare map names.
     - ``make check-floorplan``, items ``input_buffers``, ``input_registers``,
       ``input_registers_pins`` and ``output_cells``. Three AXI valids
       (``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_arvalid``) have a first
       register that also stands behind another frozen pin over 200 um away,
       so the rule cannot hold for them; the check judges them in
       ``input_registers_pins``, which is listed in ``signoff/pending``; spare flops left out by name in
       ``tools/scan_shift.sh`` and the chain checks; ``make check-spares`` and
       ``make test-check-spares``
   * - V5
     - The goals were release 1.2's own results. +0.185 ns is where the repairs
       stopped, not their aim (0.1 ns, then 0.03 ns in the fix stage), so it
       would be met or missed by chance. The area goal left no room for about
       0.05 mm2 of spare cells, the clock power goal ignored the balancing, and
       the 10% wire goal had no estimate behind it.
     - medium
     - The specification's Release 1.3 estimate sets out each change before the
       first layout, and ``signoff/spurrite_cfa.toml`` takes its goals from it:
       cell area at most 2,893,000 um2 (release 1.2's 2.833 mm2 plus the spare
       cells), power at most 83.8 mW, clock power at most 30.0 mW (27.3 mW plus
       the balancing), wire at most 8,800,000 um and setup slack at least
       +0.10 ns.
     - the specification's Release 1.3 estimate; the goals check of the
       clean-checkout whole run of commit 4b86407 (run record "Release 1.3: a
       floorplan that follows the data flow"). The fix stage's setup margin is
       now the goal plus 0.03 ns (0.13 ns) instead of 0.03 ns
