Metal-only changes
==================

Release 1.3 carries groups of spare cells, so a later change to its function can be made in metal alone on
its final database, with the base layers unchanged. The spare map, ``views/spurrite_cfa_spares.txt``, names
every group with its place, its cells and the clock leaf buffer beside it. You write the change itself as a
script of your own, and the stages in this folder legalize, clock, stitch and route what it touched.

Making a change
---------------

Your change script reads the start database (``ECO_START``, by default ``build/final/spurrite_cfa.odb``). It
cuts the inputs of the spare cells that it takes from their tie cells and wires those inputs and outputs to
the nets of the change. It must add, move and resize no cell. It writes three files into its ``FLOW_OUT``:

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
   * - ``ECO_START``
     - start database
   * - ``ECO_SCRIPT``
     - your change script
   * - ``ECO_CELLS``
     - changed cells list, by default the one that the change wrote
   * - ``ECO_CLOCK_LEAVES``
     - pairs of a spare flop and its group's clock leaf, taken from the spare map
   * - ``ECO_RESET_PEERS``
     - pairs of a spare flop and a start register of its clock domain, whose reset and scan enable trees it joins

Every file is read one entry a line, and a line that starts with ``#`` is skipped.

Clocks and scan
---------------

A spare flop's clock pin is tied low and its reset held inactive, so it is no sink of the tree until a change
takes it. The clock stage cuts those ties and connects the flop to the leaf that ``ECO_CLOCK_LEAVES`` names.
Each leaf next to a group keeps at most six sinks, and the stage fails when a leaf would drive more than eight.
A flop that the change takes joins a scan chain, so take it off the scan checks' list of spare flops and
state the chains' new lengths, which the stage writes to ``chains.txt``.

Routing
-------

The router, when it routes changed nets in place, also rips up and moves neighbouring wires, and neither
fixed nor don't-touch marks stop it. The held route therefore routes the touched nets in a second session
(``route_scratch.tcl``) in which every other net is a special net, and replays only the new wires into the
database. It takes the fill out and places it again, which gives the same fill when no cell has moved. In its
later rounds it mends an antenna violation with a new diode, which changes the base layers. In a metal-only
change, wire the group's ``sg13g2_antennanp`` to the net instead.

A metal-only change cannot add buffers, so a path that fails after routing is mended by taking nearer spare
cells, not by repair. Give the change a sign-off configuration of its own, with a ``[frozen]`` table that
keeps the base layers, placement, clock tree, pins and outline against the start layout and lists the spare
cells that it took, with its reason.
