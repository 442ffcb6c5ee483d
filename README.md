# Spurrite-CFA

Spurrite-CFA is the coil commutation and force allocation macro of a
wafer-stage control ASIC. Each servo sample, it takes the mover position and its
magnet array's six-component target wrench from the command bus, selects the
active coils from a window of 48, evaluates each coil's force and torque per
ampere from the first, third and fifth field harmonics, solves for the
minimum-norm currents through an FP32 LDL-transpose factorization, and sends
the saturated coil currents on a valid/ready stream. It is one flat hard macro,
`spurrite_cfa`, in IHP SG13G2 at 160 MHz, placed four times in an abutted row.
Releases 1.1 and 1.2 are built from commit 41cc7f8, which still holds release
1.2's ECO flow.

![Units of release 1.3's final layout, with the spare cell groups](doc/images/units_f4b7582.png)

The picture shows release 1.3's final layout of commit f4b7582 (clean-checkout
run, drawn by `flow/picture_units.py`) with its cells colored by unit, the
219 spare cell groups in magenta, the eight SRAMs, the north-east keep-out and
the interface on each edge.

## Status

Release 1.3 is a derivative of release 1.2 with the same function, ports, pins,
pin order, outline and keep-out, laid out again from synthesis on a floorplan
that follows the data flow at two lanes, with spare cells for later metal-only
changes. Release 1.2's saturation report is now part of the RTL, model and
testbench. The bands run north to south: AXI slave and register file beside
the keep-out; the geometry and harmonic tables in two rows back to back, the
upper row facing north; selection and pose with the fifth table at its foot;
lane 0 and lane 1, each with its lane memory at its outer edge, and the Gram
reduction between them; the command decode and the solver; and the output unit
along the current pins, with the limits memory standing on it. Each unit has
one fenced region sized at the mean density (specification, Floorplan). Every
pin comes from release 1.2's pin-placement view (`flow/pins_1.2.def`), and
sign-off's `[frozen]` table holds ports, pins, pin order and outline to it.

**Release 1.3 is not signed off.** `make signoff` on a fresh clone of commit
f4b7582 with `build/` empty (8 threads) built the layout from synthesis in 38
minutes and ran the sign-off command with `--record` beside the project's
scripts (run record "Release 1.3: staging reads after a fetch, clock-edge
clears and one layout"). Later commits change documents, the bench, CI and the
clear-path check, and no input of the layout. The command ended with **SIGNOFF
FAIL**: 26 checks passed, `drc` failed, and `slack`, `electrical`, `rebuilt`
and `goals` are open on rows of `signoff/pending`. Every setup and hold check
is met at every corner in both modes (setup +0.023 ns at the slow corner). The
layout misses reset recovery by 0.389 ns at the slow corner, the slew limit at
22 SRAM inputs (up to 1.319 ns against 0.595 ns), and DRC at three NW.b1
markers. The project's clear-path check finds paths through reset clears to
SRAM inputs that miss setup by up to 4.658 ns at the slow corner. No release
run was made, `v1.3` is not tagged, and `views/` still holds the signed-off
views of release 1.1, which release 1.2's LEF equals; `runs/signoff.csv` keeps
release 1.2's figures.

| figure | release 1.2 | release 1.3, clean-checkout run of commit f4b7582 |
|---|---|---|
| standard cells, placed (no fill, no antenna diodes) | 175,947 | 175,901 and 8 SRAMs |
| cell area (no fill) | 2.833 mm2 | 2.875 mm2 (goal 2.893 mm2) |
| utilization, placed, with SRAMs | 65.1% (release 1.1) | 62.3% |
| setup WNS of the clock groups, main mode, slow / typical / fast | +0.185 / +1.982 / +2.464 ns | +0.023 / +1.840 / +2.337 ns |
| hold WNS, main mode, slow / typical / fast | +0.219 / +0.135 / +0.067 ns | +0.037 / +0.048 / +0.038 ns |
| setup WNS, shift mode, slow / typical / fast | | +8.473 / +10.736 / +11.962 ns |
| reset recovery, slow corner | met | **-0.389 ns** (6 of 1192 clear pins) |
| clear paths to SRAM inputs, setup, slow / typical / fast | not checked | **-4.658** / **-0.925** / +1.229 ns; hold and shift mode met; no path into the other clock |
| SRAM inputs over their slew limit | 0 | **22**, up to 1.319 ns against 0.595 ns |
| insertion to flops, slow / fast | 2.865 / 1.238 ns (all pins) | 2.727 to **3.088** / 1.235 to 1.401 ns |
| skew over all pins, slow / fast | 0.492 / 0.226 ns | 0.556 / 0.294 ns (limit 0.6 ns) |
| routed wire, power, clock power | 9.01 m, 83.78 mW, 27.30 mW | 11.65 m, 84.29 mW, 27.59 mW |
| DRC with extra rules | 0 | **3** (NW.b1) |

Release 1.2's figures come from its clean-checkout run of commit 178a25e.
Release 1.3's come from the clean-checkout run of commit f4b7582: the
sign-off command's report and timing reports, `make clock-report-final` and
`make check-floorplan` in the same `make signoff`, and the clear-path sessions
of commit de7e04a run afterwards on the same final layout.

Open for release 1.3, each in `signoff/pending` or the run record:

- reset recovery, -0.389 ns at the slow corner: the core reset leaves its
  synchronizer as one net that repair split into a serial chain of 27
  buffers, so the clear pins in the selection band see it about 4.1 ns after
  the synchronizer;
- clear paths (`make clear-paths`): setup through a clear pin to an SRAM input
  misses at the slow corner on 193 of 536 ends (-4.658 ns) and at the typical
  corner on 67 (-0.925 ns), through the clears of the command unit's busy
  flag, the lanes' step registers, the staging words and two coil counts, on
  the same reset chain. The timer counts a path whatever the logic values, so
  paths that a held value blocks are counted too;
- electrical: 21 write-data pins of harmonic memory 1 and one address pin of
  the geometry memory over their slew limit; repair put the write-data
  drivers in the channel north of the memory, whose pins face south, so each
  net runs round the memory's east end (about 2 mm);
- DRC: three NW.b1 markers along the top edges of the two lane memories and
  harmonic memory 3, which stand flipped: the first standard-cell row above
  each has its NWell 1.57 um from the memory's, against 1.8 um;
- clock: insertion up to 3.088 ns against 3.0 ns at the slow corner (skew
  and the fast corner pass);
- goals: power 84.29 mW against 83.8 mW, routed wire 11.65 m against 8.8 m,
  and the setup-slack goal, which takes the recovery miss;
- the floorplan check's `input_registers_pins` item: three AXI valids have a
  first register that also stands behind another frozen pin over 200 um
  away, so no place is within 100 um of both;
- the north band stands at 21.0% against a mean of 60.1%: the keep-out sets its
  height, and pose, which the plan put there to fill it, moved to the selection
  band because its wires overflowed the table band's column;
- the limits memory stands on the output strip facing south instead of flush
  with the south edge, so that every current pin has a site within 100 um;
- the specification's estimate of the clock balancing (about 900 delay buffers,
  2.7 mW) did not materialize: the tree builder already balances the trees
  behind the gates, and the leaf pass found no early leaf;
- sign-off's `rebuilt` check fails until release 1.3's views are committed,
  which waits for a closed layout;
- the project's own equivalence proof of the final netlist ended without an
  answer within its 3,600 s (listed for that netlist in `signoff/pending`);
  sign-off's `equiv` and `rtl` checks passed on the same netlist;
- `make gating-estimate` fails: its enable table, measured for release 1.1, has
  no row for release 1.2's saturation-report registers;
- `make repair-buffers` counts 435 write-data buffers beside the SRAM pins as
  of no known reason;
- five mutants survive (four of 30, one of 20 in control logic), as in the
  earlier whole runs.

Release 1.2 is signed off and tagged v1.2 at commit 55989bd; releases 1.1 and
1.2 are built from commit 41cc7f8, which still holds release 1.2's ECO flow
(README there).

## Release 1.1

Release 1.1 is signed off. `make signoff` on a fresh clone of commit bfea94c,
with `build/` empty, built the layout and the views, and on the same build at
commit fe1fc5c, which commits those views, its sign-off command gave **SIGNOFF
PASS** (30 checks passed) with every script of the project passing (run record
"Release 1.1: clock gating at the register enables", excerpt in
`runs/11/signoff_full.txt`). The release 1.1 figures below come from that run;
the release 1.0 figures come from its whole run on commit 5f54af4 (run record
"Closure to sign-off").

Release 1.1 gates the clocks of the registers that load under an enable. It
keeps the RTL (frozen at commit 129692e), the outline and every target of
release 1.0.

| figure | release 1.0 | release 1.1 |
|---|---|---|
| cells, synthesized (SRAMs apart) | 169,951 | 148,833 |
| cells, placed (no fill) | 195,172 | 175,574 |
| buffers, inverters and delay cells that repair left (clock tree apart) | 24,102 | 23,227 |
| flop and SRAM clock pins behind a gate | 6,712 of 17,996 (37.3%) | 16,246 of 17,996 (90.3%) |
| clock gates | 94 | 352 (1,339 as synthesized, joined by enable) |
| power, workload run, typical corner | 144.9 mW | 83.4 mW |
| clock power | 45.4 mW | 27.2 mW |
| setup WNS, main mode, slow / typical / fast | +0.037 / +1.769 / +2.289 ns | +0.185 / +1.985 / +2.466 ns |
| hold WNS, main mode, slow / typical / fast | +0.220 / +0.123 / +0.048 ns | +0.221 / +0.135 / +0.067 ns |
| insertion and skew, slow corner, maximum RC | 2.906 ns, 0.473 ns | 2.840 ns, 0.494 ns |
| insertion and skew, fast corner, minimum RC | 1.281 ns, 0.230 ns | 1.225 ns, 0.223 ns |
| utilization | 66.4% | 65.1% |

| target | specification | release 1.1 | run |
|---|---|---|---|
| core clock | 6.25 ns at the slow corner, maximum RC, 5% OCV | setup WNS +0.185 ns, TNS 0 | whole run |
| setup and hold, every mode and corner | met | main mode in the table above; shift mode setup +9.437 / +11.520 / +12.672 ns, hold +0.155 / +0.074 / +0.016 ns; TNS 0 | whole run |
| clock-gating checks, both modes, every corner | met | worst +0.692 ns (main mode, slow), hold +0.228 ns (fast) | `make gating-report` in the whole run |
| clock insertion and skew, through the gates | at most 3.0 ns and 0.6 ns | 2.840 ns and 0.494 ns slow, 1.225 ns and 0.223 ns fast | `make clock-report-final` in the whole run |
| clock pin slew, typical corner | 150 ps | 55 ps | whole run |
| clock power, total power | at most 30.2 mW, below 144.9 mW (goals) | 27.2 mW, 83.4 mW | whole run |
| gated share of the clock pins | at least 85% | 90.3%, no gate behind another | `make clock-gates` in the whole run |
| allocation latency, 48 coils | 440 cycles at two lanes | 420 cycles | testbench `+test=workload` in the whole run |
| size | about 105,000 cells, ceiling 210,000 | 148,833 cells synthesized, 175,574 placed | whole run |
| outline | frozen at 1909.44 x 2855.16 um | die 5,451,757 um2 | whole run |
| routing, antennas, LVS | clean | 0 router violations, 0 antenna violations, LVS 12 of 12 | whole run |
| DRC (the kit's deck, extra rules off) | clean | 0 markers | whole run |
| keep-out, 250 x 250 um north-east | nothing on any layer | nothing but the die outline in the GDS | `make check-keepout` in the whole run |
| static IR drop | 2% for the macro | 0.063% (0.76 mV) with feed points at 150 um straps | whole run |
| testbench, coverage | every output word equal to the model, 90% | 12 of 12 items, 97.7% of lines, 97.5% of branches | whole run |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 | whole run |
| equivalence | the final netlist equal to the RTL | proved (scan held off); sign-off's equiv and rtl checks pass | `make equiv-layout` in the whole run |
| scan | full scan, 8 chains, no clock mixing | 17,988 scan flops, every chain shifts on the final netlist with the gates open | `make scan-shift` in the whole run |
| Liberty models | within 3% of the period of the extracted macro | worst 6 ps of 1312 arcs at each corner | `make model-check` in the whole run |
| abutment seam | setup and hold met, pins meet | 65 of 65 pins meet; setup +1.895 ns slow, hold +0.388 ns fast | `make seam-check` in the whole run |

LANES is 2, not the planned 4: four lanes synthesize to 249,116 cells, beyond
the sign-off capacity for this kit, and two give the count nearest the plan
(see the run record "First synthesis and the lane count").

Nothing is open against the sign-off command. What was not run or stays weak:

- the repair passes alone closed setup in the whole run (+0.184 ns before the fix stage), but the layout is chaotic: a run with the input buffers held at their pins came out of the same passes at -0.549 ns and missed after the fix stage (run record "Release 1.1: clock gating at the register enables");
- each lane's sine stage still spans a harmonic SRAM row, and its paths go round the row; a fence that held it on one side took insertion to 3.589 ns and was dropped (same record);
- the input buffers stand up to 299 um from their pins (integration notes, Timing views), and hold repair turned 14 of them into delay cells;
- hold cells doubled against release 1.0 (7,310 against 3,627), for the paths from ungated into gated registers;
- the kit's extra DRC rules and its density rules were not run (`[decks] extra_rules = false`); check density at chip level;
- four mutants survive (26 of 30), and one in control logic (19 of 20), each with its reading in the run record "Bench gaps: exact race cycles, the multiply-add survivor and the fault bound";
- the solver's fault paths can't be reached from the ports, because no legal damping can make a pivot fault (specification, Solver), so they stay uncovered;
- the IR figure rests on chip straps every 150 um for each net (integration notes, Power).

The integration notes (`doc/integration.rst`) give the row, pins, keep-out,
clocks, resets, power, timing views, seam check and hand-off files.

## Releases

Release 1.1 is commit 8c62b9f (tag v1.1). On the build of the whole run above,
fast-forwarded to that commit with no stage of the flow run again, the release
run (`signoff run signoff/spurrite_cfa.toml --release`) gave **SIGNOFF PASS**
with 31 checks passed, its `rebuilt` check proving the released views under
`views/` equal to the build and its `record` check finding all 16 recorded
figures again (`runs/11/release.txt`).

Release 1.0 is commit 80dec0d, and stays buildable from it: check it out and
run `make signoff` as for any commit. Its release run gave SIGNOFF PASS with 31
checks passed (run record "Release 1.0"). The two releases share the RTL, the
outline and the testbench; they differ in synthesis (clock gates at the
enables), the placement of the gates and the input buffers, the clock tree and
the repair passes.

## Using the repository

| path | contents |
|---|---|
| `doc/` | the specification, the interface document, the integration notes, the review table |
| `rtl/` | the SystemVerilog RTL, one module a file; `rtl/files.f` lists it in order |
| `model/` | the bit-exact reference model, a SystemVerilog package |
| `tb/` | the self-checking testbench, the four-state reset check and the scan shift simulation |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | one script a stage: floorplan, pins, power grid, scan, placement, clock tree, routing, repair, fix stage, final views, GDS merge, models, hand-off views, checks |
| `views/` | the committed hand-off views (LEF abstract, Liberty models, pin-placement view, spare map); they still hold release 1.1's LEF and Liberty until release 1.3 is signed off |
| `eco/` | the stages of a metal-only change on the spare cells: cell placement with the start cells locked, clock leaves, scan stitching and the held route (`eco/README.rst`) |
| `views_1.2/` | release 1.2's LEF abstract and Liberty models, from which `flow/pins_1.2.def` is written |
| `tools/` | the synthesis script, the tool commands and which tool runs each step, with their versions |
| `signoff/` | the sign-off configuration, the locked limits (the ECO limits file is kept for the next change) and the pending list |
| `runs/` | the run table, a record of each run that decided something, and `signoff.csv` |

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off checks that need only the sources (`lock`, `design`,
`bench`, `coverage`, `mutants`), the four-state reset check and `make bench`
beside the flow
at full size, from synthesis through the repair passes and the fix stage to the
GDS. On the result it runs the floorplan and scan check, the pin script's test,
the placed-slack check, the early sign-off run and the keep-out check, and then
side by side: the sign-off routing check, the other sign-off groups on the
routed layout (constraints, placement, macros, supplies, antennas, parasitics
and slack; failures not listed in `signoff/pending` fail CI), the scan shift
simulation and the equivalence proof of the final netlist, and the clock-gate,
gating report, clear-path, model, hand-off, seam and spare checks. Each of the project's
own checks has a `test-` target that shows it failing on a bad input. Release
1.2's CI alone took 41 minutes 23 seconds at commit bc58345. Release 1.3's,
`.ci/run` on a fresh clone of commit f29df48 with an empty `HOME` and nothing
else running, passed in 6,007 s (100 minutes), most of it the flow and the
3,600 s equivalence proof.

`make gds` builds the layout from synthesis to `build/final/spurrite_cfa.gds`.
Each stage reruns only when the content of its inputs changes. `make handoff`
builds the hand-off views into `build/handoff/`, the pin-placement view and the
spare map among them, and `make views` copies the committed ones into `views/`
(see the integration notes). `make signoff` rebuilds what is missing, then runs
the whole sign-off command with `--record`, which writes `runs/signoff.csv`,
and beside it the project's own scripts: the clock report on the final layout,
the four-state reset check, the scan shift simulation, the equivalence proof,
the keep-out check, the clock-gate check, the gating report, the clear-path
check, the repair
buffers by stage and reason, the power estimate, the synthesis gating-margin
test, the model check, the hand-off views and their checks, the seam check, the
floorplan check and the spare check. `make bench` runs every testbench run in
Verilator, with a checker bound into the AXI slave that sign-off's bench, which
also runs on the flat netlists, leaves out.

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD, OpenSTA, Verilator and KLayout, with the IHP SG13G2 kit in
`$PDK_ROOT` and the flow platform in `$FLOW_HOME`. Synthesis, place and route,
simulation and the equivalence proofs run on the tools that `tools/README.rst`
names, with their versions and the step that each runs.
