Placed timing within 5% of the period
=====================================

This run placed the design after the RTL fixes that the first placement called
for, with two changes to the placement script, and with the outline derived
again from the current synthesis report (``make outline``, then ``make place``
at 8 threads, commit of this record).

Cause and fix
-------------

After the RTL fixes the placed design still missed by about 2.5 ns before any
repair. Opening the paths showed that most of the rest was a single small cell
driving a long wire (0.09 to 0.16 pF, 1 to 1.5 ns), which the placement script
never repaired. Setup repair was added after global placement. The first try
legalised the repair buffers inside the full unit fences, which moved cells up
to 2.3 mm and left -15.9 ns, so the unit fences are now released once global
placement has set each unit's area. The small fences at the SRAM pins stay,
and the SRAM read nets are kept unbuffered: a run without that had a repair
buffer between a harmonic memory and its capture flop, and the read path at
-0.52 ns.

.. list-table:: Placed timing by group (slow corner, ideal clocks)
   :header-rows: 1

   * - group
     - first placement (WNS / TNS, ns)
     - this run (WNS / TNS, ns)
   * - clk
     - -4.84 / -4,792
     - -0.054 / -0.13
   * - s_axi_aclk
     - +3.24 / 0
     - +2.35 / 0
   * - SRAM read
     - -0.12 / -1.5
     - -0.045 / -0.25
   * - inputs
     - -2.83 / -21.5
     - +1.29 / 0
   * - outputs
     - +1.57 / 0
     - +1.53 / 0

Slack before repair was -2.56 ns and after it -0.058 ns. The three failing
``clk`` endpoints lie in lane 0, and the twelve failing read paths in the
geometry and harmonic memories, all within 5% of the period (-0.31 ns).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells (LANES = 2)
     - 169,959, of which 17,988 registers
   * - die
     - 1909.44 x 2855.16 um
   * - planned utilization
     - 62.9% of the core less the keep-out
   * - placed utilization
     - 64.3%, repair buffers included
   * - region densities at the floorplan
     - 58 to 73% in the unit regions, 33% in the south band
   * - dispatch channel
     - 240 um straight, 500 tracks each on Metal2 and Metal4
   * - scan chains
     - seven of about 2,556 flops on ``clk``, one of 94 on ``s_axi_aclk``

Excerpts
--------

::

  place: worst setup slack before repair -2.561 ns
  place: worst setup slack after repair -0.058 ns
  place: group clk          worst   -0.054 ns, tns     -0.128 ns, 3 failing endpoints
  place: group sram_read    worst   -0.045 ns, tns     -0.251 ns, 12 failing endpoints
  check: ok   scan_chains            8 chains hold all 17988 flops
  check: ok   keepout_empty          nothing inside

What was not checked
--------------------

Hold, the fast corner, the shift mode's timing and routability were not
judged at this stage, because there is no clock tree or global route yet.
The chains are 2,556 flops long on ``clk`` and 94 on ``s_axi_aclk``, because
no chain mixes the clocks.
