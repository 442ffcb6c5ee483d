Liberty models and the abutment seam
====================================

This run wrote the slow and fast Liberty models of the macro, checked every
port arc of each against the extracted macro, and timed two abutted instances
across their shared edge from the models alone. The input was the layout built
from commit 8f4605a: its final DEF and netlist, and the parasitics that the
sign-off command extracted from it (maximum RC for the slow corner, minimum RC
for the fast one). Those files stood in for the flow's own
``spurrite_cfa_max.spef`` and ``spurrite_cfa_min.spef``, which are the same
nominal extraction with the same capacitance scaling. The figures below come
from one run of

.. code-block:: text

   make models model-check test-model-check seam-check test-seam-check

with ``flow/models.mk`` included, the final views held with ``-o``, and
``SEAM_LEF`` set to a scratch abstract written by ``write_abstract_lef`` from
the same DEF, because the hand-off abstract did not exist yet. The run took
82 s with two threads.

Models
------

The models are written by the router's ``write_timing_model``, one corner to a
session (see ``tools/README.rst`` for the tool). OpenROAD's command of the same
name was tried on the slow corner and gave one clock-to-output table per
output, with no early and late pair, and input checks that do not follow the
slew, so the router's writer was kept. ``flow/timing_model.tcl`` derives the
model constraints from the main mode with three changes:

* the clock ports get no driving cell, since the writer would count it into
  every arc. ``set_drive 0`` after ``set_driving_cell`` left the cell in place
  (clk arrival at a capture flop 2.41 ns with it, 2.36 ns without), so the
  script edits the line itself.
* ``scan_en`` and ``test_mode`` are left free, so that they get arcs.
* the A1 to X arc of the two reset bypass muxes is disabled. That arc passes
  only while ``test_mode`` is high, and without it the reset ports would get
  paths through the whole reset tree. The writer drops exceptions with
  ``-through``, so a false path could not serve.

``rst_n`` and ``s_axi_aresetn`` are asynchronous inputs, each read only by the
first flop of its two-flop synchronizer. They get a setup arc against their own
clock, which bounds the wire, and no hold arc, as in the main-mode constraints.
A comment on each pin in the model says so. The four address bits
``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]`` reach nothing inside and have
no arcs. Every other port has its capacitance and arcs, 664 arcs on 333 pins
(``build/models/*.arcs``). The cell area is set to the die, 5451756.7 um2.

Cause and fix
-------------

The first model check failed on every output at the slow corner. The writer
puts the derate on its input checks but leaves it off the clock-to-output
arcs, and writes the nominal delay into both the early and the late table.
Writing with every derate at 0.95, 1.0 and then 1.05 gave the same output
tables, while the setup arc of ``cmd_in_valid`` (zero slews) went from -1.198
to -1.289 and -1.379 ns. Because the main mode derates every cell and net
delay by the same 5%, the script now multiplies the late tables by 1.05 and the
early ones by 0.95.

.. list-table:: Worst output arc at the slow corner, 0.1 ns input slew
   :header-rows: 1

   * - group
     - as written
     - derated
   * - cmd_out
     - +0.251 ns (``cmd_out_data[19]`` hold)
     - -0.006 ns
   * - cur
     - +0.243 ns (``cur_last`` setup)
     - -0.004 ns
   * - failing arcs
     - 383
     - 0

Two of the 383 were a fault of the check itself. Recovery and removal paths
stand in a group of their own across both clocks, so the macro side lost the
``test_mode`` removal checks on clk. Each capture clock now has a path group
that holds them. Asking ``find_timing_paths`` for a clock with ``-to`` instead
crashed OpenSTA on the model side.

Model check
-----------

``flow/model_check.tcl`` times every port on two sides with the same clocks,
input slew (0.1 ns), loads and zero port delays. The macro side is the final
netlist with the corner's parasitics and the main-mode derates, in the router.
The model side is the model alone in OpenSTA (``sta``), since openroad needs a
LEF to link an instance. Slacks are compared arc by arc, for each edge and
capture clock, against 3% of the port's clock period.

.. list-table:: Worst difference, model minus macro, by port group (ns)
   :header-rows: 1

   * - group
     - arcs
     - slow_1p08V_125C
     - fast_1p32V_m40C
     - limit
   * - cmd_in
     - 260
     - +0.001
     - +0.001
     - 0.1875
   * - cmd_out
     - 260
     - -0.006
     - -0.002
     - 0.1875
   * - cur_*
     - 268
     - -0.004
     - +0.002
     - 0.1875
   * - s_axi inputs
     - 276
     - -0.008
     - -0.004
     - 0.375
   * - s_axi outputs
     - 164
     - -0.004
     - -0.002
     - 0.375
   * - scan
     - 80
     - -0.004
     - +0.004
     - 0.1875 (0.375 on chain 7)
   * - resets
     - 4
     - 0.000
     - 0.000
     - 0.1875 (rst_n), 0.375

Both corners passed with all 1312 arcs:

.. code-block:: text

   model check: slow_1p08V_125C: s_axi_in   276 arcs, worst {s_axi_awaddr[11]} setup rise s_axi_aclk macro  13.753 ns, model  13.745 ns, difference -0.008 ns (limit 0.3750)
   model check: slow_1p08V_125C: PASS 1312 arcs within 3% of their clock period
   model check: fast_1p32V_m40C: PASS 1312 arcs within 3% of their clock period

Each side also writes the full paths of nine sample ports
(``build/models/check/*_paths.rpt``). Read side by side at the slow corner,
they agree to a few picoseconds: ``cmd_in_valid`` setup slack 7.376 ns on the
macro and 7.377 ns on the model, ``cmd_out_valid`` setup 2.458 ns on both,
``scan_en`` setup -5.126 and -5.124 ns.

A second run of both sides at 0.5 ns input slew (``FLOW_CHECK_SLEW=0.5``) also
passed. Its worst difference was ``test_mode`` at +0.065 ns on both corners,
and every other group stayed within 0.008 ns. The macro side was also run in
OpenROAD, the timer of the sign-off command (``MACRO_TIMER='$(OPENROAD)'``,
2.5 minutes a corner against 25 s). Both corners passed again, with the worst
difference on ``s_axi_wvalid`` hold: -0.033 ns at the slow corner and
-0.014 ns at the fast one.

Seam check
----------

``flow/seam_check.tcl`` first compares the abstract's pins. All 65 pairs of
``cmd_in_*`` on the west edge and ``cmd_out_*`` on the east edge touch their
edge on Metal3 with the same span along it. It then times a netlist of two
instances, ``west`` driving ``east`` over zero-length wires, from both models
in one session.

The chip's clock is taken as ideal up to each instance's clk pin (0 ns, with a
0.1 ns slew), and the two pins may lie up to 0.2 ns apart. That skew is
charged as clock uncertainty on top of the macro's own 0.19 ns (setup) and
0.05 ns (hold). Each instance's tree latency comes from its model. The models
already carry the macro's 5% OCV, so you must not derate their arcs again at
the chip.

.. list-table:: Seam slack at 6.25 ns with 0.2 ns skew (ns)
   :header-rows: 1

   * - corner
     - setup
     - hold
   * - slow_1p08V_125C
     - 1.913
     - 1.284
   * - fast_1p32V_m40C
     - 4.458
     - 0.294

Hold at the fast corner binds, so the seam holds with up to 0.49 ns of skew
between neighbouring clk pins.

Failing runs on bad inputs
--------------------------

``test-model-check`` raised the setup arc of ``cmd_in_data[5]`` by 0.25 ns
(``tests/cases/model_moved_arc.tcl``), and the check failed on exactly that
arc:

.. code-block:: text

   model check: slow_1p08V_125C: over the limit: {cmd_in_data[5]} setup fall clk: macro 7.602 ns, model 7.353 ns, difference -0.250 ns (limit 0.1875)
   model check: slow_1p08V_125C: FAIL 2 arcs differ or are missing

``test-seam-check`` moved ``cmd_out_data[5]`` 0.42 um north
(``tests/cases/lef_moved_pin.tcl``), and then shortened the period to 4.0 ns
with the good abstract. Both runs failed:

.. code-block:: text

   seam check: pin cmd_in_data[5] (Metal3 y 554.300 to 554.500) and cmd_out_data[5] (Metal3 y 554.720 to 554.920) differ
   seam check: slow setup worst slack  -0.337 ns over 65 pins FAIL

Not checked, and weaknesses
---------------------------

* The figures above rest on a scratch abstract. A second run on a first
  hand-off abstract from ``flow/abstract.tcl``, of the same layout, gave the
  same 65 matching pairs and the same slacks, and the moved-pin test failed on
  it too. Run ``make seam-check`` again on the final hand-off LEF.
* The model check compares one load per port (the main-mode loads) and two
  input slews. Other table points are not compared, nor are the clock pins' own
  arcs. The s_axi_aclk tree latency in the model has almost no early to late
  spread (2.53 and 2.54 ns at the slow corner, against 2.27 and 2.70 ns for
  clk), which was not traced.
* The clk ``minimum_period`` in the slow model is 6.293 ns, above the
  6.25 ns period. It carries the internal setup miss of 0.043 ns that stands
  in ``signoff/pending`` for this layout.
* One model covers both modes. ``scan_en`` fans out to every flop and needs
  about 11.4 ns of setup at the slow corner, so the chip must hold it constant
  in its main mode and time it at the 40 MHz shift clock.
* ``test_mode`` runs unbuffered to its two muxes and loads its driver with
  0.558 pF at the slow corner.
* 7449 drivers have no parasitics in the SPEF, in the DEF and the netlist
  reading alike. They drive no load: 7430 unused Q_N outputs, the four
  address inputs, six clock leaf buffers and a few logic cells.
