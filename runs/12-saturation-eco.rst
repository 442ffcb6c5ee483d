Release 1.2: saturation report by ECO
======================================

Release 1.2 adds ``SAT_COUNT`` and ``STATUS[11]`` SATURATED (specification,
"Saturation report") as a functional ECO on release 1.1's routed database. The
RTL, model and testbench changes are one patch, ``eco/saturation_report.patch``,
which ``make eco-sources`` applies to a copy under ``build/eco12/src``. The copy
is synthesized with release 1.1's script and settings into the reference
netlist (149,367 cells, 18,027 registers, 1,339 clock gates as in release 1.1),
and the ECO's stages run on ``build/final/spurrite_cfa.odb``, which ``make``
rebuilds from release 1.1's committed flow.

The ECO went through two versions. The first (commit e671527) copied the data
cones of the changed registers as well as the new ones and routed the changed
nets in place; its whole run ended SIGNOFF OPEN on one goal, 2,678 nets routed
again against the estimate's 2,200. The released version (commit 178a25e)
rectifies the changed registers with 32 patch gates instead of copying their
cones, and routes the changed nets with every other wire held; it adds 373
cells, removes none and routes 606 nets again. Both are recorded below, the
first under "First version".

Extra DRC rules on release 1.1
------------------------------

The kit's deck with its extra rules ran once on release 1.1's GDS before the
ECO, through the ECO configuration pointed at release 1.1's layout
(``-D layout=build/final``). It found nothing (``runs/12/drc_extra_release_1.1.txt``)::

  PASS  drc          3 of 3 items passed, 3904 s
  Number of DRC errors for maximum rule set: 0

So the ECO had no marker to fix at its cause.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - what it does
   * - cones
     - ``eco/cones.py``, ``eco/rectify.txt``
     - finds the 39 new and the 22 changed registers (``eco/changed_registers.txt``);
       copies the new registers' data cones from the reference, taking a cone
       net from the start database where one has the same function; rectifies
       the changed registers with the patch gates of ``eco/rectify.txt``,
       checked against the reference on 25 pattern sets (``make test-rectify``
       shows the check refusing a patch with one bit swapped)
   * - copy
     - ``eco/copy_cones.tcl``
     - makes the new registers as scan flops, the cone cells and the patch
       gates, and puts each patch gate between its register's old data net and
       its D pin; no cell is left without a load, so none is swept
   * - place
     - ``eco/place_cells.tcl``
     - places the new cells on free sites with every start cell locked,
       each new register at its named clock leaf and each patch gate at the
       register that it patches
   * - clock and scan
     - ``eco/clock_scan.tcl``
     - joins the new registers to the leaves named in ``eco/clock_leaves.tcl``,
       stitches them into the chains, and gives each its reset and scan enable
       from the nearest buffer of its unit's trees that stays within the fanout
       limit (39 registers on 12 reset nets and 24 scan-enable nets)
   * - route
     - ``eco/route_eco.tcl``, ``eco/route_held.tcl``, ``eco/route_scratch.tcl``
     - routes the changed nets below TopMetal1 with every other wire held: the
       detailed route runs in a scratch session on the stage's DEF, in which
       every other routed net is special; only nets over new pins that have no
       free access point are left free
   * - repair
     - ``eco/repair_pass.tcl``
     - two passes on extracted wires: slew, capacitance, fanout, setup and hold
       on the changed nets, with every start cell and unchanged net held, then
       hold in shift mode; each routes only what it changed, as the route stage
       does
   * - final
     - ``flow/final.tcl``, ``flow/gds_merge.py``, ``flow/extract.tcl``
     - DEF, database, netlist, GDS and SPEF, as in release 1.1

Estimate against measured
-------------------------

The specification's estimate ("Saturation report", Estimate) was made by the
first version of ``eco/cones.py``, which copied every cone cell, before the
first layout run, and was not changed after. The measured figures are
sign-off's ``frozen`` figures of each version's final layout (cells added count
the repair buffers; fill is not counted).

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - bound (goal)
     - first version (e671527)
     - released (178a25e)
   * - registers added
     - 35
     - 35
     - 39 (four more after the count was registered per word, below)
     - 39
   * - cone cells copied
     - 717
     - 717
     - 443 (143, and 10 through an inverter, cone nets taken from the start database)
     - 106 (14, and 5 through an inverter, taken from the start database), and 32 patch gates
   * - repair buffers and resized cells
     - about 150
     - 300
     - 578
     - 196
   * - cells added
     - 902
     - 1,100
     - 1,060
     - 373
   * - cells removed
     - 343
     - 400
     - 313
     - 0
   * - cells moved
     - 0
     - 0
     - 0
     - 0
   * - nets routed again
     - about 1,794
     - 2,200
     - 2,678 (missed)
     - 606

The first version missed on the repairs. Its copied read multiplexer's cells sat
between the registers that they select from, which lie across the north band,
and the report registers beside the output unit drive 2.5 mm to it, so the
first routed pass missed setup by 3 to 5 ns on about 45 endpoints, and the
repairs buffered those nets with 578 cells. The router also moved about 620
neighbouring nets as it routed the changed ones. The released version keeps
release 1.1's read multiplexer whole and adds one gate at each changed
register, so only the report bits' own wires are long, and the router moves
only nets over new pins that it can't otherwise reach (the route stage left 73
nets free and moved 70 of them; the repair pass 39).

Trials
------

Each trial ran the ECO's stages from release 1.1's final database; the figures
are the flow's timer at the slow corner on extracted wires, and sign-off's
``frozen`` figures where it ran. "By the DEFs" is ``eco/net_changes.py``'s
count of the nets whose connections or wires differ between release 1.1's
final DEF and the trial's, new and removed nets included; on the first
version's layout it gave 2,685 where sign-off gave 2,678, and 607 where
sign-off gave 606 on the released one.

.. list-table::
   :header-rows: 1

   * - trial
     - setup after route
     - setup after repair
     - cells added, removed, moved; nets rerouted
     - finding and change
   * - cone copy, counts added straight from the entry multiplexers
     - -4.702 ns
     - not run
     -
     - a 17-level path from ``read_pointer`` through the entry multiplexers
       into the count adders, its cells spread over 800 um: the patch now
       registers each word's counts before adding them, and each cone cell
       is anchored at the middle of the units whose registers it feeds
   * - two repair passes
     - -2.883 ns
     - -0.522 ns
     - 1,299, 343, 9; 3,155
     - the failing path ran through untouched release cells whose nets the
       router had moved (capacitance up by half); the repair now frees the nets
       of paths that still fail for buffering. Nine release buffers moved by
       0.48 um while the repairs legalized their own cells: every start cell
       is now locked through each pass
   * - with those changes
     - -2.883 ns
     - +0.078 ns
     - 1,316, 343, 0; 3,197
     - both estimate bounds missed: the copy is cut down by taking start nets
       of the same function
   * - start nets of the same function, by random simulation
     - -3.701 ns
     - +0.170 ns
     - 1,005, 272, 0; 2,570
     - the new registers' names had bare brackets, so 135 nets read as
       partly unextracted in sign-off; they are now escaped as the database
       keeps names. Sign-off's ``equiv`` then found ``read_data[0]`` and
       ``[4]`` differing: two start nets agreed with the reference on the
       2,048 patterns but not on a further set, so every such net is now
       checked on 24 further sets, sparse and dense as well as even
   * - setup margin 0 and the least loaded start net; then the strong
       buffers only
     - -4.655 ns
     - +0.021 ns
     - 981, 270, 0; 2,589
     - no gain in nets, and less slack; not taken
   * - the check on 24 further pattern sets (the first version)
     - -3.337 ns
     - +0.147 ns
     - 1,060, 313, 0; 2,678
     - 143 start nets taken and 2 refused; sign-off's ``equiv`` passes
   * - the first version's cones, every untouched wire held in the detailed
       route (scratch session), nets over every new pin left free
     - -3.972 ns
     - -0.003 ns after the first pass
     - 1,104 new nets; 2,438 by the DEFs
     - the route stage moved 261 neighbours instead of 433; the repairs still
       added 577 cells
   * - the same, only nets over pins without a free access point left free
     - -3.819 ns
     - +0.074 ns after the first pass
     - 2,554 by the DEFs
     - 223 neighbours moved at the route stage, but the first repair pass left
       150 router markers in the crowded north band, and the rounds that freed
       their nets moved more: holding wires alone does not reach the goal
   * - changed registers rectified with 32 patch gates (``eco/rectify.txt``)
       instead of copied, nothing swept
     - -4.607 ns
     - -0.299 ns after the first pass
     - 425 and 74 repair cells
     - the patch gates sat between their report bit and their register, so
       each start net into them ran about 1 mm; and all 38 new registers of
       the output unit had taken one buf_2's reset net (46 loads, 1.98 ns
       slew). Patch gates now stand at their registers, and each new register
       takes its reset and scan enable from the nearest buffer of the tree
       within the fanout limit
   * - with those changes (the ECO as released)
     - -4.517 ns
     - +0.184 ns
     - 373, 0, 0; 606
     - the repair's first pass added 196 cells and the second none; the
       route stage moved 70 free nets and the repair 39

Released version: checks
------------------------

Sign-off's ``frozen`` check on the released version's layout (commit 178a25e)
passed its 7 items with 373 cells added, 0 removed, 0 resized, 0 moved and 606
nets routed again (``runs/12/frozen.txt``), so every goal of the ECO
configuration is within the estimate and ``signoff/pending`` is empty.

``make signoff`` in a fresh clone of commit 178a25e with ``build/`` empty
built release 1.1's layout and ran its configuration (SIGNOFF PASS, 29 checks
passed) and its scripts, then built the ECO and ran the ECO configuration with
``--record``: **SIGNOFF PASS, 30 checks passed**, among them DRC with the
kit's extra rules (0 markers), LVS, ``rtl``, ``equiv``, ``gatesim``, coverage,
mutants (26 of 30, 19 of 20 in control), power (83.78 mW, clock 27.30 mW) and
drop (0.063%), with ``lock``, ``levels``, ``faults`` and ``record`` not
applicable (the clone has no lock folder beside it, and the run writes the
record). Every project script passed after each run. Wall time 2 h 54 min
38 s, largest process 16.9 GB, exit 0 (``runs/12/clean_checkout.txt``). Its
ECO rows are those of ``runs/signoff.csv``; release 1.1's rows came out
unchanged.

Before it, a whole run at commit 178a25e on this machine's build (``signoff run
signoff/spurrite_cfa_eco.toml --record -j 4``) was started beside a ``make
signoff`` in a clean checkout, and the kernel's out-of-memory killer ended it
after 23 minutes, with its first 16 checks passed (``rebuilt``, ``lock``,
``design``, ``size``, ``structure``, ``crossings``, ``placement``, ``equiv``,
``antenna``, ``frozen``, ``grid``, ``parasitics``, ``electrical``, ``slack``,
``corners``, ``bench``; ``runs/12/signoff_killed.txt``). DRC with the extra
rules, LVS, ``rtl``, gate simulation, coverage, mutants, power and drop did not
run in it. Slack, the same in both runs (``timing/*/sta.tsv``), in ns:

.. list-table::
   :header-rows: 1

   * - mode, check
     - slow, 1.1
     - slow, ECO
     - typical, 1.1
     - typical, ECO
     - fast, 1.1
     - fast, ECO
   * - main, setup
     - +0.185
     - +0.185
     - +1.985
     - +1.982
     - +2.466
     - +2.464
   * - main, hold
     - +0.221
     - +0.219
     - +0.135
     - +0.135
     - +0.067
     - +0.067
   * - shift, hold
     - +0.155
     - +0.152
     - +0.074
     - +0.073
     - +0.016
     - +0.015

Every project script passed on the layout (``make eco-scripts``,
``runs/12/scripts.txt``): clock report (insertion 2.865 ns and skew 0.492 ns at
the slow corner, 1.238 and 0.226 ns at the fast one), scan shift through all
eight chains (2,556, 2,556, 2,558, 2,588, 2,562, 2,556, 2,557 and 94
registers), keep-out, clock gates (90.1%, none in series), gating report (0
rows unmet), repair buffers, model check, hand-off views and abstract check,
seam check, four-state check, the equivalence proof of the final netlist
against the patched RTL, and ``make test-rectify``, in which the rectification
check refused a patch with one report bit swapped. The new registers' clock
leaves are in ``runs/12/clock_leaves.txt`` and their reset and scan-enable nets
in ``runs/12/resets.txt``.

First version: whole run
------------------------

``make signoff-eco`` at commit e671527, on the build that ``make`` rebuilt from
release 1.1's committed files, ended in **SIGNOFF OPEN**: 30 checks passed, and
the goal on nets routed again is open (``runs/12/signoff_full.txt``)::

  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          12 of 12 items passed
  OPEN  goals        5 of 6 items passed
  SIGNOFF OPEN spurrite_cfa_eco (not signed off): 30 passed; open: goals

Every project script passed beside it on the ECO's layout
(``runs/12/scripts.txt``): clock report, scan shift (chains of 2,556, 2,556,
2,558, 2,588, 2,562, 2,556, 2,557 and 94 registers), keep-out, clock gates
(90.1%), gating report (0 rows unmet), repair buffers, model check, hand-off
views, seam check, four-state check and the equivalence proof against the
patched RTL.

.. list-table:: Slack at sign-off, release 1.1 against the ECO (ns)
   :header-rows: 1

   * - mode, check
     - slow, 1.1
     - slow, ECO
     - typical, 1.1
     - typical, ECO
     - fast, 1.1
     - fast, ECO
   * - main, setup
     - +0.185
     - +0.147
     - +1.985
     - +1.975
     - +2.466
     - +2.460
   * - main, hold
     - +0.221
     - +0.214
     - +0.135
     - +0.144
     - +0.067
     - +0.085
   * - shift, hold
     - +0.155
     - +0.134
     - +0.074
     - +0.061
     - +0.016
     - +0.007

Insertion and skew at flop and SRAM pins stay within 3.0 and 0.6 ns: 2.917 and
0.500 ns at the slow corner, 1.258 and 0.225 ns at the fast corner (release
1.1: 2.840 and 0.494, 1.225 and 0.223). Power is 83.8 mW, of which the clock
network takes 27.3 mW (release 1.1: 83.4 and 27.2). The ECO's figures are the
sign-off command's, from ``timing/*/sta.tsv`` of that run; release 1.1's come
from its own whole run.

Not run or not met
------------------

- The first version missed the goal on nets routed again (2,678 against
  2,200); the released version meets it (606).
- The released version's whole sign-off run on this machine's build was ended
  by the out-of-memory killer after 16 checks, as above; the clean checkout's
  run stands for it. The release run (``--release``) was started on commit
  55989bd and had not ended when this was written; v1.2 is not tagged until it
  passes.
- Release 1.1's configuration, run again on the same build after the ECO's
  run, gave SIGNOFF PASS with 31 checks passed and all 16 recorded figures
  found again (``runs/12/signoff_release_1.1.txt``).
- CI passed alone on a fresh clone of commit bc58345 in 41 min 23 s;
  what CI runs has not changed since.
- The fault frame is checked on the model only (no port can make one).
