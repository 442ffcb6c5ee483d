Metal-only changes
==================

Release 1.3 carries groups of spare cells, so a later change to its function can be made in metal alone on
its final database, with the base layers unchanged. You write the change itself as a script of your own, and
the stages in this folder clock, stitch and route what it touched and write the final views. The spare cells
themselves are described in the integration notes, section Spare cells.

Spare map
---------

The spare map, ``views/spurrite_cfa_spares.txt``, is written by ``make spare-map`` (``flow/spare_map.tcl``)
from the final layout, and only when that layout passes ``make check-spares``. Lines that start with ``#``
are comments. The first other line names the columns, and every further line is one group, with these
tab-separated columns:

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - ``group``
     - ``spare_NNN``, numbered from south-west to north-east
   * - ``x_um``, ``y_um``
     - the mean of the centres of the group's cells
   * - ``leaf``
     - the clock leaf buffer nearest to the group with at most six sinks, one under no clock gate where there
       is one within reach
   * - ``distance_um``
     - from the group's place to the leaf's centre, along x plus along y (at most 120 um)
   * - ``sinks``
     - the leaf's clock sinks in the released layout
   * - ``clock``
     - the clock port above the leaf
   * - ``gate``
     - the first clock gate between the port and the leaf, or ``-``
   * - ``cells``
     - each cell as ``name:kit_cell``, separated by spaces, such as ``spare_017_nand2_a:sg13g2_nand2_2``

Each group's inputs are on its own tie nets, ``spare_NNN_low`` (from ``spare_NNN_tielo``) and
``spare_NNN_high`` (from ``spare_NNN_tiehi``, on the flops' ``RESET_B`` alone). Its outputs are open.

Making a change
---------------

Your change script runs in the router with ``ECO_START`` (by default ``build/final/spurrite_cfa.odb``) and
``FLOW_OUT`` set. It reads the start database and wires the spare cells that it takes into the nets of the
change. It must add, move and resize no cell.

The gates, the tie cells and the tie nets of every group are marked don't-touch to keep them from repair,
and the database refuses to cut a pin of a don't-touch cell or off a don't-touch net. Clear the mark
(``setDoNotTouch 0``) on each spare cell that the change takes, on its group's two tie cells and on their
nets before you cut a pin. The route stage also needs a pin of a cell without the mark on every touched net,
which the tie cells then give. Then cut each input that gets a new driver off its tie net, connect it to the new net, and connect
the outputs to the nets that they drive.

Of a spare flop, wire only ``D`` and the outputs. Leave ``CLK``, ``RESET_B``, ``SCD`` and ``SCE`` on their
ties. The clock stage finds the change's flops by their tied clock pins, and it connects those four pins
itself.

The script prints at least one line that starts with ``eco change:`` and writes three files into its
``FLOW_OUT``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``change.odb``
     - the start database with the change wired in
   * - ``changed_cells.txt``
     - the changed cells list: every spare cell that the change wired, one name a line
   * - ``touched_nets.txt``
     - every net that the change connected or cut, one name a line

List the group's ``spare_NNN_low`` and ``spare_NNN_high`` among the touched nets whenever the change takes a
spare flop. The clock stage cuts the flop's pins off those nets but does not list them, and a tie net that
is not routed again keeps its wire to the cut pins.

Then run the stages in order, or ``make eco-layout`` for all of them:

.. code-block:: sh

   make eco-layout ECO_SCRIPT=eco/my_change.tcl ECO_CLOCK_LEAVES=eco/my_leaves.txt ECO_RESET_PEERS=eco/my_peers.txt

.. list-table::
   :header-rows: 1

   * - target
     - script
     - what it does
   * - ``eco-change``
     - your own
     - wires the change on the start database into ``build/change/change/``
   * - ``eco-place``
     - ``place_cells.tcl``
     - places the listed cells that have no place, with every other cell locked; in a metal-only change every
       listed cell already stands in its group, so nothing moves
   * - ``eco-clock``
     - ``clock_scan.tcl``
     - joins each spare flop of the change to its clock leaf, its reset and scan enable to the buffer trees of
       a start register, and its scan input into a chain behind a chained register of the same leaf
   * - ``eco-route``
     - ``route_eco.tcl``, ``route_held.tcl``, ``route_scratch.tcl``
     - the held route: routes only the touched nets, with every other wire held
   * - ``eco-layout``
     - ``flow/final.tcl``, ``flow/gds_merge.py``
     - writes the final views and GDS into ``build/change/final/``
   * - ``eco-net-changes``
     - ``net_changes.py``
     - counts the nets that differ between the start and the changed DEF

Inputs
------

.. list-table::
   :header-rows: 1

   * - variable
     - meaning
     - form of a line
   * - ``ECO_START``
     - start database
     -
   * - ``ECO_SCRIPT``
     - your change script
     -
   * - ``ECO_CELLS``
     - changed cells list, by default the one that the change wrote
     - a cell name
   * - ``ECO_CLOCK_LEAVES``
     - the clock leaf of every spare flop that the change takes
     - a flop and a leaf buffer, separated by white space
   * - ``ECO_RESET_PEERS``
     - a start register of each flop's clock domain, whose reset and scan enable trees the flop joins
     - a flop and a register, separated by a tab

In every file a line that starts with ``#`` is skipped. The clock stage fails on a line of
``ECO_CLOCK_LEAVES`` that is not a pair, on a taken flop that either list leaves out, and on a register that
the database does not hold.

Clocks and scan
---------------

A spare flop's clock pin is tied low and its reset held inactive, so it is no sink of the tree until a change
takes it. The clock stage cuts those ties and connects the flop to the leaf that ``ECO_CLOCK_LEAVES`` names.
It takes only leaf buffers of the ungated ``clk`` tree, and fails on any other. Name the leaf of the group's
row in the spare map where its clock is ``clk`` and its gate is ``-``. For any other group, name the nearest
leaf of the ungated ``clk`` tree with room. A flop on ``s_axi_aclk`` or behind a clock gate is beyond these
stages. Each leaf next to a group keeps at most six sinks, and the stage fails when a leaf already drives
eight or would drive more than eight after the change.

The stage then joins the flop's ``RESET_B`` and ``SCE`` to the net, among the buffer trees of the register
that ``ECO_RESET_PEERS`` names, whose driver is nearest and stays within a fanout of eight. It puts the flop
into the chain of a chained register on the same leaf, or else of the nearest chained register on an ungated
leaf. It writes ``clock_leaves.txt``, ``chains.txt`` (each chain's length before and after), ``resets.txt``
and its own ``touched_nets.txt`` into ``build/change/clock/``.

The scan shift simulation, the scan stitcher and the ``scan_chains`` item of the floorplan check leave out
every cell whose name starts with ``spare_``, and so do the clock report's skew over flop pins and the
clock-gate count. A chain that runs through a taken flop will therefore break the scan trace. Narrow that
pattern to the flops that the change leaves unused, and state the chains' new lengths from ``chains.txt``.

Routing
-------

The router, when it routes changed nets in place, also rips up and moves neighbouring wires, and neither
fixed nor don't-touch marks stop it. The held route therefore routes the touched nets in a second session
(``route_scratch.tcl``) in which every other net is a special net, and replays only the new wires into the
database. Signal nets are kept below TopMetal1. The fill is placed again after the global route, which leaves
it as it was when no cell has moved.

The held route runs up to three more rounds for the nets of router markers and for antenna violations. It
mends an antenna violation with a new diode, which changes the base layers. In a metal-only change, wire the
group's ``sg13g2_antennanp`` to a long net instead, and see that every round in ``build/change/route/route.log``
reports 0 cells added.

A metal-only change cannot add buffers, so a path that fails after routing is mended by taking nearer spare
cells, not by repair. Give the change a sign-off configuration of its own, with a ``[frozen]`` table that
keeps the base layers, placement, clock tree, pins and outline against the start layout and lists the spare
cells that it took, with its reason.
