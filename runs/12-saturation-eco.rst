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
     - ``eco/cones.py``
     - finds the 39 new and the 22 changed registers (``eco/changed_registers.txt``)
       and the data cones to copy from the reference, and the old cone cells
       that the sweep removes
   * - copy
     - ``eco/copy_cones.tcl``
     - makes the new registers as scan flops and the cone cells, rewires the
       changed registers' data pins, sweeps the cells that drive nothing
   * - place
     - ``eco/place_cells.tcl``
     - places the new cells on free sites with every start cell locked,
       each new register at its named clock leaf
   * - clock and scan
     - ``eco/clock_scan.tcl``
     - joins the new registers to the leaves named in ``eco/clock_leaves.tcl``
       and stitches them into the chains
   * - route
     - ``eco/route_eco.tcl``
     - routes the changed nets in place, below TopMetal1
   * - repair
     - ``eco/repair_pass.tcl``
     - two passes on extracted wires: slew, capacitance, fanout, setup and hold
       on the changed nets, with every start cell and unchanged net held, then
       hold in shift mode; each routes only what it changed
   * - final
     - ``flow/final.tcl``, ``flow/gds_merge.py``, ``flow/extract.tcl``
     - DEF, database, netlist, GDS and SPEF, as in release 1.1

Estimate against measured
-------------------------

The specification's estimate ("Saturation report", Estimate) was made by the
first version of ``eco/cones.py``, which copied every cone cell. The measured
figures are sign-off's ``frozen`` figures of the final layout.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - bound (goal)
     - measured
   * - registers added
     - 35
     - 35
     - 39 (four more after the count was registered per word, below)
   * - cone cells copied
     - 717
     - 717
     - 443 (143, and 10 through an inverter, cone nets taken from the start database)
   * - repair buffers
     - about 150
     - 300
     - 578
   * - cells added
     - 902
     - 1,100
     - 1,060
   * - cells removed
     - 343
     - 400
     - 313
   * - cells moved
     - 0
     - 0
     - 0
   * - nets routed again
     - about 1,794
     - 2,200
     - 2,678 (missed, listed in ``signoff/pending``)

The estimate missed on the repairs. The copied read multiplexer's cells sit
between the registers that they select from, which lie across the north band,
and the report registers beside the output unit drive 2.5 mm to it, so the
first routed pass missed setup by 3 to 5 ns on about 45 endpoints, and the
repairs buffered those nets with 578 cells. The router also moved about
700 neighbouring nets as it routed the changed ones.

Trials
------

Each trial ran the ECO's stages from release 1.1's final database; the figures
are the flow's timer at the slow corner on extracted wires, and sign-off's
``frozen`` figures where it ran.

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
   * - the check on 24 further pattern sets (the ECO as released)
     - -3.337 ns
     - +0.147 ns
     - 1,060, 313, 0; 2,678
     - 143 start nets taken and 2 refused; sign-off's ``equiv`` passes

Whole run
---------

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

- The goal on nets routed again is missed (2,678 against 2,200) and listed in
  ``signoff/pending``, so the release run of the ECO configuration can't pass.
- Release 1.1's configuration, run again on the same build after the ECO's
  run, gave SIGNOFF PASS with 31 checks passed and all 16 recorded figures
  found again (``runs/12/signoff_release_1.1.txt``).
- No ``make signoff`` from a clean checkout was run in this record. CI passed
  alone on a fresh clone of commit bc58345 in 41 min 23 s.
- The fault frame is checked on the model only (no port can make one).
