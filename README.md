# Spurrite-CFA

Spurrite-CFA is the coil commutation and force allocation macro of a
wafer-stage control ASIC. Each servo sample, it takes the mover position and its
magnet array's six-component target wrench from the command bus, selects the
active coils from a window of 48, evaluates each coil's force and torque per
ampere from the first, third and fifth field harmonics, solves for the
minimum-norm currents through an FP32 LDL-transpose factorization, and sends
the saturated coil currents on a valid/ready stream. It is one flat hard macro,
`spurrite_cfa`, in IHP SG13G2 at 160 MHz, placed four times in an abutted row.

![Units of the final layout](doc/images/units.png)

The picture shows the final layout of commit 5f54af4 with its cells colored
by unit, the eight SRAMs, the north-east keep-out and the interface on each
edge. It is drawn by `flow/picture_units.py` (`make picture-units`).

## Status

The macro is **signed off**. A whole `make signoff` on a fresh clone of commit
5f54af4, with `build/` empty, ended in **SIGNOFF PASS** at the slow, typical and
fast corners in both modes, and every script of the project passed in the same
run (run record "Closure to sign-off", excerpt in `runs/09/signoff_full.txt`).
The run wrote `runs/signoff.csv`, and `signoff/pending` is empty. Every figure
below comes from that run unless the run column names another.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 6.25 ns at the slow corner, maximum RC, 5% OCV | setup WNS +0.037 ns, TNS 0 | whole run |
| setup, every mode and corner | met | func +0.037 / +1.769 / +2.289 ns, shift +9.224 / +11.405 / +12.589 ns (slow / typical / fast) | whole run |
| hold, every mode and corner | met | func and shift +0.220 / +0.123 / +0.048 ns, TNS 0 | whole run |
| clock insertion and skew | at most 3.0 ns and 0.6 ns | 2.906 ns and 0.473 ns slow, 1.281 ns and 0.230 ns fast, at sign-off's RC | `make clock-report-final` in the whole run |
| clock pin slew, typical corner | 150 ps | 79 ps | whole run |
| allocation latency, 48 coils | 440 cycles at two lanes | 420 cycles | testbench `+test=workload` in the whole run |
| size | about 105,000 cells, ceiling 210,000 | 169,951 cells synthesized, 195,172 placed | whole run |
| outline | frozen at 1909.44 x 2855.16 um | die 5,451,757 um2, 66.4% utilization | whole run |
| routing, antennas, LVS | clean | 0 router violations, 0 antenna violations, 12 of 12 | whole run |
| DRC (the kit's deck, extra rules off) | clean | 0 markers | whole run |
| keep-out, 250 x 250 um north-east | nothing on any layer | nothing but the die outline in the GDS | `make check-keepout` in the whole run |
| static IR drop | 2% for the macro | 0.097% (1.16 mV) with feed points at 150 um straps | whole run |
| power | | 144.9 mW on the workload run, 45.4 mW of it in the clock network | whole run |
| testbench, coverage | every output word equal to the model, 90% | 12 of 12 items, 97.7% of lines, 97.5% of branches | whole run |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 | whole run |
| equivalence | the final netlist equal to the RTL | proved (scan held off); sign-off's equiv and rtl checks pass | whole run |
| scan | full scan, 8 chains, no clock mixing | 17,988 scan flops, every chain shifts on the final netlist | `make scan-shift` in the whole run |
| Liberty models | within 3% of the period of the extracted macro | worst 8 ps of 1312 arcs at each corner | `make model-check` in the whole run |
| abutment seam | setup and hold met, pins meet | 65 of 65 pins meet; setup +1.906 ns slow, hold +0.279 ns fast, with 0.2 ns between instances | `make seam-check` in the whole run |

LANES is 2, not the planned 4: four lanes synthesize to 249,116 cells, beyond
the sign-off capacity for this kit, and two give the count nearest the plan
(see the run record "First synthesis and the lane count"). The RTL is frozen at
commit 129692e; no change to it was needed for closure.

Nothing is open against the sign-off command. What was not run or stays weak:

- the kit's extra DRC rules and its density rules (`[decks] extra_rules = false`); check density at chip level;
- the fix stage closes misses of about 0.1 ns; a layout that comes out of the repair passes 0.4 ns short is beyond it (run record "Closure to sign-off");
- four mutants survive (26 of 30), and one in control logic (19 of 20), each with its reading in the run record "Bench gaps: exact race cycles, the multiply-add survivor and the fault bound";
- the solver's fault paths can't be reached from the ports, because no legal damping can make a pivot fault (specification, Solver), so they stay uncovered;
- the IR figure rests on chip straps every 150 um for each net (integration notes, Power).

The integration notes (`doc/integration.rst`) give the row, pins, keep-out,
clocks, resets, power, timing views, seam check and hand-off files.

## Release

Release 1.0 is commit 80dec0d. On the build of the whole run above, the
release run (`signoff run signoff/spurrite_cfa.toml --release`) gave
**SIGNOFF PASS** with 31 checks passed, its `rebuilt` check proving the
released views under `views/` equal to the build and its `record` check
finding every recorded figure again (run record "Release 1.0"). The other
hand-off views are built by `make handoff`, as the integration notes list.

## Using the repository

| path | contents |
|---|---|
| `doc/` | the specification, the interface document, the integration notes, the review table |
| `rtl/` | the SystemVerilog RTL, one module a file; `rtl/files.f` lists it in order |
| `model/` | the bit-exact reference model, a SystemVerilog package |
| `tb/` | the self-checking testbench, the four-state reset check and the scan shift simulation |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | one script a stage: floorplan, pins, power grid, scan, placement, clock tree, routing, repair, fix stage, final views, GDS merge, models, hand-off views, checks |
| `views/` | the released LEF abstract and Liberty models |
| `tools/` | the synthesis script, the tool commands and which tool runs each step, with their versions |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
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
and the equivalence proof of the final netlist, and the model, hand-off and
seam checks. Each of the project's own checks has a `test-` target that shows
it failing on a bad input. On a fresh clone of commit d3a3851 with an empty HOME, CI passed in 28
minutes 44 seconds. At commit d092aed, with a whole sign-off run on four more
cores beside it, it took 33 minutes 46 seconds.

`make gds` builds everything from synthesis to `build/final/spurrite_cfa.gds`.
Each stage reruns only when the content of its inputs changes. `make handoff`
builds the hand-off views into `build/handoff/` (see the integration notes).
`make signoff` rebuilds what is missing, then runs the whole sign-off command
with `--record`, which writes `runs/signoff.csv`, and beside it the project's
own scripts: the clock report on the final layout, the four-state reset check,
the scan shift simulation, the equivalence proof, the keep-out check, the
clock-gate count, the model check, the hand-off views and their checks, and
the seam check. `make bench` runs every testbench run in Verilator.

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD, OpenSTA, Verilator and KLayout, with the IHP SG13G2 kit in
`$PDK_ROOT` and the flow platform in `$FLOW_HOME`. Synthesis, place and route,
simulation and the equivalence proofs run on the tools that `tools/README.rst`
names, with their versions and the step that each runs.
