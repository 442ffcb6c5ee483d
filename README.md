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

![Units of the final layout of release 1.2](doc/images/units_1.2.png)

The picture shows the final layout of release 1.2 with its cells colored by
unit and the cells that the saturation-report ECO added in magenta, the eight
SRAMs, the north-east keep-out and the interface on each edge. It is drawn by
`flow/picture_units.py` with the ECO's list of added cells.

## Status

Release 1.2 adds a saturation report to the register file: `SAT_COUNT` at
0x002C counts the saturated and valid entries of the last allocation that
`ALLOC_COUNT` counted, and `STATUS[11]` SATURATED is a sticky flag (interface
document, Saturation report). It is made as a functional ECO on release 1.1's
routed database: release 1.1's RTL, model, testbench, flow and settings stay as
they are, the changes to the RTL, model and testbench are one patch
(`eco/saturation_report.patch`), and the ECO's stages (`eco/`) copy the new
registers' logic into the database, rectify the 22 changed registers with 32
patch gates (`eco/rectify.txt`) and route only the changed nets, with every
start cell locked and every other wire held (run record "Release 1.2:
saturation report by ECO").

Sign-off's `frozen` check on the ECO's layout at commit 178a25e: **373 cells
added, 0 removed, 0 resized, 0 moved, 606 nets routed again**, within the
specification's estimate (1,100, 400, 0 and 2,200), so `signoff/pending` is
empty. The first version of the ECO (commit e671527), which copied the changed
registers' cones and routed in place, missed the last goal with 2,678 nets.

**`make signoff` from a clean checkout of commit 178a25e, with `build/`
empty, gave SIGNOFF PASS for both releases**: release 1.1's configuration 29
checks passed, then the ECO's configuration (`signoff run
signoff/spurrite_cfa_eco.toml --record`) 30 checks passed, DRC with the kit's
extra rules (0 markers), LVS, `frozen`, `equiv`, `rtl`, `gatesim`, bench,
coverage and mutants among them (`lock`, `levels`, `faults` and `record` not
applicable there, since the clone has no lock folder beside it and the run
writes the record). Every project script passed after each: on the ECO's
layout the clock report, four-state check, scan shift through all eight
chains, equivalence of the final netlist to the patched RTL, keep-out, clock
gates (90.1%), gating report, repair buffers, model check, hand-off views, seam
check and `make test-rectify`. The run took 2 h 55 min on this machine, with a
largest process of 16.9 GB (`runs/12/clean_checkout.txt`), and its rows are the
ones in `runs/signoff.csv`.

| figure | release 1.1 | release 1.2 (ECO) |
|---|---|---|
| function | no `SAT_COUNT` (0x002C answers `SLVERR`) | `SAT_COUNT` and `STATUS[11]` |
| cells, placed (no fill) | 175,574 | 175,947 (373 added, 0 removed, 0 moved) |
| registers | 17,988 | 18,027 (39 added on ungated `clk` leaves) |
| nets routed again | | 606 (estimate at most 2,200) |
| setup WNS, main mode, slow / typical / fast | +0.185 / +1.985 / +2.466 ns | +0.185 / +1.982 / +2.464 ns |
| hold WNS, main mode, slow / typical / fast | +0.221 / +0.135 / +0.067 ns | +0.219 / +0.135 / +0.067 ns |
| hold WNS, shift mode, slow / typical / fast | +0.155 / +0.074 / +0.016 ns | +0.152 / +0.073 / +0.015 ns |
| insertion and skew, slow corner, maximum RC | 2.840 ns, 0.494 ns | 2.865 ns, 0.492 ns |
| insertion and skew, fast corner, minimum RC | 1.225 ns, 0.223 ns | 1.238 ns, 0.226 ns |
| IR drop | 0.063% | 0.063% |
| coverage; mutants | 97.7% / 97.5%; 26 of 30, 19 of 20 | passed; 26 of 30, 19 of 20 (patched copy) |
| power, workload run, typical corner; clock power | 83.4 mW; 27.2 mW | 83.8 mW; 27.3 mW |
| DRC, the kit's deck with its extra rules | 0 markers (run once on its GDS) | 0 markers |
| gated share of the clock pins | 90.3% | 90.1% |
| pins, outline, LEF abstract | | unchanged (`views_1.2/spurrite_cfa.lef` equals `views/`) |

Release 1.2's figures come from the ECO's run in that clean checkout (slack,
power, drop, DRC, `frozen`), its insertion and skew from `make
clock-report-final` on the ECO's layout; release 1.1's figures
from its own whole run (run record "Release 1.1: clock gating at the register
enables"). The extra-rules DRC on release 1.1's GDS ran once before the ECO
(`runs/12/drc_extra_release_1.1.txt`). What stays open for release 1.2:

- the release run (`signoff run signoff/spurrite_cfa_eco.toml --release`) on commit 55989bd gave **SIGNOFF PASS**, 32 checks passed, record 16 of 16 (`runs/12/signoff_release.txt`); v1.2 is tagged there. Left open:
- the testbench can't make a fault frame from the ports (no legal damping
  faults the solver), so the fault frame's zero saturated count is checked on
  the model only, and the bench accepts the old or the new value, whole, for a
  read in the cycle in which `SAT_COUNT` changes, where the interface document
  gives the old one;
- the macro has no spare cells, so a later change is again an ECO on every
  layer.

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
| `views/` | release 1.1's LEF abstract and Liberty models |
| `eco/` | release 1.2's ECO: the patch, the ECO's stages, its design description and the names that it fixes |
| `views_1.2/` | release 1.2's LEF abstract and Liberty models |
| `tools/` | the synthesis script, the tool commands and which tool runs each step, with their versions |
| `signoff/` | the sign-off configurations of both releases, the locked limits and the pending list |
| `runs/` | the run table, a record of each run that decided something, and `signoff.csv` |

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off checks that need only the sources (`lock`, `design`,
`bench`, `coverage`, `mutants`) and the four-state reset check beside the flow
at full size, from synthesis through the repair passes and the fix stage to the
GDS. On the result it runs the floorplan and scan check, the placed-slack check,
the early sign-off run and the keep-out check, and then side by side: the
sign-off routing check, the other sign-off groups on the routed layout
(constraints, placement, macros, supplies, antennas, parasitics and slack;
failures not listed in `signoff/pending` fail CI), the scan shift simulation
and the equivalence proof of the final netlist, and the clock-gate, gating
report, model, hand-off and seam checks. Beside them CI applies the ECO's patch to a copy
of the sources, synthesizes the reference netlist, runs the ECO configuration's
`lock`, `design` and `bench` checks and proves the reference equal to the
patched RTL (`make ci-eco`). The ECO's layout stages run in `make signoff`,
not in CI: they take about 20 minutes and their checks about 40 more, on top of
the 41 minutes that CI takes alone. Each of
the project's own checks has a `test-` target that shows it failing on a bad
input. On a fresh clone of commit bc58345 with an empty HOME, with no
other run on the machine, CI passed in 41 minutes 23 seconds, within the
45 minutes that the ECO's checks allow but over the 30-minute aim. Release 1.0's CI alone took 28 minutes 44
seconds at commit d3a3851.

`make gds` builds release 1.1 from synthesis to `build/final/spurrite_cfa.gds`,
and `make eco-layout` builds release 1.2's ECO from it into `build/eco12/`.
Each stage reruns only when the content of its inputs changes. `make handoff`
builds both releases' hand-off views into `build/handoff/` and
`build/eco12/handoff/` (see the integration notes).
`make signoff` rebuilds what is missing, then runs the whole sign-off command
with `--record`, which writes `runs/signoff.csv`, and beside it the project's
own scripts: the clock report on the final layout, the four-state reset check,
the scan shift simulation, the equivalence proof, the keep-out check, the
clock-gate check (`make clock-gates`: the gated share of the clock pins and no
gate behind another), the gating report (`make gating-report`: clock-gating
checks in both modes at every corner, hold between gated and ungated registers,
insertion, skew and each gate's lead), the repair buffers by stage and reason
(`make repair-buffers`), the power estimate from release 1.0's workload
activity (`make gating-estimate`), the synthesis gating-margin test, the model
check, the hand-off views and their checks, and the seam check. It then runs the ECO's whole sign-off run the same way
(`make signoff-eco`), with the same scripts on the ECO's layout, equivalence
and the four-state check against the patched RTL. `make bench`
runs every testbench run in Verilator.

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD, OpenSTA, Verilator and KLayout, with the IHP SG13G2 kit in
`$PDK_ROOT` and the flow platform in `$FLOW_HOME`. Synthesis, place and route,
simulation and the equivalence proofs run on the tools that `tools/README.rst`
names, with their versions and the step that each runs.
