Release 1.1: clock gating at the register enables
==================================================

Release 1.0 gated 6,712 (37.3%) of the 17,996 flop and SRAM clock pins behind
94 gates, and its clock network drew 45.4 mW of 144.9 mW on the workload run.
This run gates the registers that load under an enable, at the frozen outline
and with the RTL still frozen at commit 129692e. Its whole sign-off run is
described at the end (excerpts in ``runs/11/signoff_full.txt``,
``runs/11/scripts.txt`` and ``runs/11/gating_report.txt``).

Synthesis
---------

The synthesis script already asked for clock gates at enables of eight bits or
more, yet gated only 697 bits. Synthesis keeps the multiplexer of an enable
that is read behind an asynchronous clear reached by a path exception, and the
reset ports carry a max-delay and a hold false path whose paths reach every
unit's clear through the test-mode bypass of the reset synchronizers. Timing
the two reset ports as plain inputs for synthesis alone (layout and sign-off
keep the exceptions) gave 1,333 gates for 10,231 bits. Registers behind the
RTL's six gates keep their multiplexer, so no clock passes two gates
(``make clock-gates`` fails on such a gate, ``make test-clock-gates`` shows it).

.. list-table:: Synthesis, release 1.0 against 1.1
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - cells (SRAMs apart)
     - 169,951
     - 148,833
   * - gates (inferred and RTL)
     - 94
     - 1,339
   * - register bits behind a gate
     - 6,712
     - 16,246
   * - least enable slack at an inferred gate
     - -
     - 1.337 ns (margin 1.01 ns)

Synthesis splits each enable's bits into gates of eight, the cells' fanout
limit, so 1,333 inferred gates serve only 213 enable nets. The layout joins the
gates of one enable, clock and test enable into gates of up to 64 registers
(346 gates) before placement, and the tree builder puts buffers behind each.

Layout decisions
----------------

Each change was judged at global route and at the fix stage against the one
before; ``runs/11/experiments.txt`` lists every run. The first layout with the
new netlist was 0.854 ns short at global route against 0.024 ns in release 1.0.
Its failing paths all crossed an SRAM row: the register of a word stood next to
its gate, and the router took the path round the SRAM row between the sine
unit and its product registers, 1.2 mm out of its way (``u_lane[0]``, 0.23 pF on
an ``sg13g2_xnor2_1``).

.. list-table:: Decisions, slow corner at maximum RC
   :header-rows: 1

   * - change
     - global route
     - before the fix stage
     - clock at the registers, tree stage
   * - gates as synthesized (run A)
     - -0.854 ns
     - -0.356 ns
     - 2.558 to 2.969 ns
   * - gates of one enable joined into gates of up to 64 (C)
     - -0.568 ns
     - -
     - 2.854 to 3.204 ns
   * - and gates left out of global placement, then set at the centre of
       their registers (D)
     - -0.381 ns
     - -0.380 ns
     - 2.860 to 3.227 ns
   * - and trees below the taps built without ``sg13g2_buf_16`` (E)
     - -0.267 ns
     - -0.379 ns
     - 2.675 to 3.096 ns
   * - and repair passes routed in place, changed nets below TopMetal1, three
       passes (L)
     - -0.267 ns
     - -0.058 ns
     - 2.675 to 3.096 ns
   * - and four passes, and the tree's idle leaf buffers dropped: the whole
       run
     - -0.400 ns
     - +0.184 ns
     - 2.669 to 3.096 ns

Tried and dropped: timing-driven global placement (-2.057 ns at global route),
input buffers held FIRM on free sites beside their pins (a whole run of commit
de58635: the fourth repair pass went from -0.139 to -0.549 ns and the fix
stage ended at -0.153 ns on 16 endpoints, so commit 45ea50e took it back),
leaf clusters on ``sg13g2_buf_4`` (insertion up to 3.284 ns at the tree stage),
and a fence that held each lane's sine unit in its product registers' strip
(insertion up to 3.589 ns, since the placer treats a fence as a region of its
own and the lanes' other cells crowded round it). The sine stage therefore
still spans the harmonic SRAM row in both lanes; the repair passes buffer the
paths that cross it.

The repair passes used to route the whole design afresh after each pass. The
new routes found other ways round the SRAM rows, and the passes ended where
they began (-0.522, -0.517, then -0.379 ns before the fix stage in run E). Now
every pass keeps unchanged cells locked and routes only the changed nets, held
below TopMetal1: changes routed in place on TopMetal1 over the SRAM rows left
80 to 95 spacing and short markers that four rounds did not clear (run I). A
changed net that must cross an SRAM row then goes round it, and the next pass
repairs that, so in run L the first pass gained nothing (-0.522 to -0.520 ns),
the second reached -0.101 ns and the third -0.058 ns. The flow runs four
passes. In the whole run they went from -0.526 ns to -0.015, +0.184 and +0.184
ns, so the repair passes alone closed setup and the fix stage only mended one
net's slew and one's capacitance.

Power
-----

The specification's section "Clock gating and power" derives the expected
clock power from release 1.0's workload activity (``make gating-estimate``): 31.6
mW with gates of eight and trees as release 1.0 built them, above the 30.2 mW
goal. Run E measured 27.34 mW with the gates joined and the lighter trees below
the taps (sign-off command, ``--only power``), against 34.95 mW in run A.

Repair buffers
--------------

``make repair-buffers`` sorts every cell that layout added by stage and reason
(``runs/11/buffers_release_1.0.txt`` and ``runs/11/buffers_release_1.1.txt``).
The 30,828 insertions that release 1.0's logs count include cells that a later
command of the same stage took out again; 27,327 buffers, inverters and delay
cells were left at the end.

.. list-table:: Buffers, inverters and delay cells left at the end, by reason
   :header-rows: 1

   * - reason
     - release 1.0
     - release 1.1
   * - setup
     - 14,205
     - 9,696
   * - hold
     - 3,627
     - 7,310
   * - capacitance
     - 3,303
     - 3,428
   * - fanout
     - 1,973
     - 1,833
   * - slew
     - 669
     - 633
   * - port
     - 325
     - 327
   * - clock tree
     - 3,225
     - 4,573
   * - total
     - 27,327
     - 27,800

Setup buffers fell by a third with the hold multiplexers gone. Hold cells
doubled: the tree stage repairs hold with 0.15 ns of margin, and 7,377 endpoints
now take paths from ungated registers into gated ones, whose clocks arrive later.

A buffer has a placement cause where it splits a net with up to eight loads
whose driver and loads stand farther apart than 99% of the nets that repair
left alone (300 um in release 1.0, 350 um in 1.1). Release 1.0 had 2,335 such
buffers on 1,753 nets, release 1.1 has 1,805 on 1,379. The largest groups are
within ``u_cmd`` (the command word runs from the west pins to the registers
that feed the north band), from the AXI staging registers to the SRAMs' write
pins across the die, and to the ports; none of these is a placement choice
that a fence could undo without moving the long wire to the next stage. The
597 um hop from lane 1's ``lane_ready`` to ``u_select.head`` of release 1.0
carried two setup buffers. The 472 um capture flop was not found again in
release 1.0's views: every SRAM read capture flop stands within 56 um of its
macro, lined up under its pin.

Input pins
----------

Every input port but the two clocks drives one buffer, ``scan_en`` and
``test_mode`` included (release 1.0 left ``test_mode`` unbuffered at about
0.56 pF). The models give each pin's capacitance, at most 39.5 fF at the slow
corner (integration notes, Timing views). The buffers stand where placement
and the repairs left them, a median of 78 um and up to 299 um from their pins,
and hold repair turned 14 of them into delay cells. Holding them at their pins
cost closure (above), so that is left open.

Whole run
---------

``make signoff`` on a fresh clone of commit bfea94c, with ``build/`` empty,
built the layout, the views and the models. Its sign-off command was ended by
the machine's memory limit (two other layout runs shared the machine), after
its ``rebuilt`` check had found the committed views to be release 1.0's. The
clone was fast-forwarded to commit fe1fc5c, which commits the views just built
and a CI target and changes no input of the flow, and ``make signoff`` ran again
on the same build. No stage of the flow ran again, and the run took 57 minutes.

::

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  slack        42 of 42 items passed, 1854 s
   PASS  power        4 of 4 items passed, 2486 s
   PASS  mutants      2 of 2 items passed, 3390 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS spurrite_cfa: 30 passed; not applicable: frozen, levels, faults, record

Every script of the project passed beside it (``runs/11/scripts.txt``).

Release 1.1 is commit 8c62b9f, which records this run. The clone was
fast-forwarded to it, with no stage of the flow run again, and ``signoff run
signoff/spurrite_cfa.toml --release`` on the same build gave SIGNOFF PASS with
31 checks passed in 51 minutes, ``rebuilt`` 3 of 3 and ``record`` 16 of 16
(``runs/11/release.txt``).

.. list-table:: Slack, sign-off command, ns
   :header-rows: 1

   * - mode
     - slow setup
     - slow hold
     - typical setup
     - typical hold
     - fast setup
     - fast hold
   * - func
     - +0.185
     - +0.221
     - +1.985
     - +0.135
     - +2.466
     - +0.067
   * - shift
     - +9.437
     - +0.155
     - +11.520
     - +0.074
     - +12.672
     - +0.016

TNS is 0 at every corner in both modes. The clock-gating checks (``make
gating-report``) have worst setup slack +0.692 / +1.985 / +2.466 ns in the
main mode and +12.675 / +13.535 / +14.016 ns in shift (slow / typical / fast),
and hold slack +0.657 / +0.379 / +0.228 ns in both modes, TNS 0. At the fast
corner hold is +0.119 ns from ungated into gated registers (7,377 endpoints),
+0.088 ns from gated into ungated (1,032), +0.176 ns from ``clk`` into
``s_axi_aclk`` and +0.162 ns back, and along the chains +0.104 and +0.105 ns.
No gate is on ``s_axi_aclk``, so its gated classes are empty.

.. list-table:: Other figures of the whole run
   :header-rows: 1

   * - figure
     - value
   * - power, clock power (workload, typical)
     - 83.4 mW, 27.2 mW (goals: below 144.9 mW, at most 30.2 mW)
   * - insertion and skew at flop and SRAM pins, slow, maximum RC
     - 2.840 ns, 0.494 ns (``make clock-report-final``)
   * - insertion and skew, fast, minimum RC
     - 1.225 ns, 0.223 ns
   * - sign-off clock figures
     - latency 2.546 ns, skew 0.367 ns, pin slew 55 ps
   * - gated clock pins, gates
     - 16,246 of 17,996 (90.3%), 352 gates, none behind another
   * - cells, synthesized and placed
     - 148,833 and 175,574; utilization 65.1%
   * - DRC, LVS, antenna, router
     - 0, 12 of 12, 0, 0
   * - static IR drop
     - 0.063% (0.76 mV)
   * - model check, seam check
     - worst 6 ps of 1312 arcs; 65 of 65 pins, setup +1.895 ns slow, hold +0.388 ns fast
   * - coverage, mutants, allocation
     - 97.7% / 97.5%, 26 of 30 and 19 of 20, 420 cycles

Noticed and left
----------------

- The layout is chaotic: the same flow with the input buffers held beside
  their pins missed after the fix stage, and one repair pass can lose what the
  one before gained when its changed nets must go round an SRAM row.
- Each lane's sine stage spans a harmonic SRAM row.
- The input buffers stand up to 299 um from their pins; 14 are delay cells.
- Hold cells doubled against release 1.0.
- The estimate of the specification's section "Clock gating and power" is for
  gates of eight registers; the layout joins them, and was measured instead.
