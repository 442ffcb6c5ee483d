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
     - @COPIED@ (@TAKEN@ cone nets taken from the start database)
   * - repair buffers
     - about 150
     - 300
     - @REPAIR@
   * - cells added
     - 902
     - 1,100
     - @ADDED@
   * - cells removed
     - 343
     - 400
     - @REMOVED@
   * - cells moved
     - 0
     - 0
     - 0
   * - nets routed again
     - about 1,794
     - 2,200
     - @NETS@ (missed, listed in ``signoff/pending``)

The estimate missed on the repairs. The copied read multiplexer's cells sit
between the registers that they select from, which lie across the north band,
and the report registers beside the output unit drive 2.5 mm to it, so the
first routed pass missed setup by 3 to 5 ns on about 45 endpoints, and the
repairs buffered those nets with about 580 cells. The router also moved about
590 neighbouring nets as it routed the changed ones.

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
