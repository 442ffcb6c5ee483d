First clock tree
================

The clock tree stage (``make cts``, then ``make clock-report``) ran on the
placement of the run record "Placed timing within 5% of the period", at 8
threads. Both trees are built by the stock tree builder with buf_4, buf_8 and
buf_16, a buf_16 root, leaf clusters of at most 8 sinks (the kit's fanout
limit) and a skew target of 0.2 ns. The SRAM clock pins are sinks of the
register tree. The s_axi_aclk tree, with 94 registers, comes out near 0.5 ns
against about 2.5 ns for clk, so a chain of 22 buf_8 cells at its port brings
it level with the latest clk register. The constraints are then read again
with propagated clocks, and setup and hold are repaired with a hold margin of
0.1 ns.

.. list-table:: Slow corner after the tree, propagated clocks
   :header-rows: 1

   * - group
     - setup WNS (ns)
     - hold WNS (ns)
   * - clk
     - +0.027
     - +0.113
   * - s_axi_aclk
     - +1.669
     - +0.177
   * - SRAM read
     - -0.004
     - +4.514
   * - inputs
     - +1.090
     - +0.107
   * - outputs
     - +1.334
     - +0.254

Before repair the worst setup slack was -0.269 ns and the worst hold slack
-0.513 ns.

.. list-table:: Insertion delay and skew (clock report)
   :header-rows: 1

   * - corner
     - clk flops
     - clk SRAM pins
     - s_axi_aclk flops
     - skew, both clocks
   * - slow
     - 2.412 to 3.176 ns (limit 3.0, miss)
     - 2.349 to 2.800 ns
     - 2.733 to 2.755 ns
     - 0.827 ns (limit 0.6, miss)
   * - fast
     - 1.306 to 1.877 ns
     - 1.316 to 1.748 ns
     - 1.190 to 1.219 ns
     - 0.686 ns (limit 0.6, miss)

Diagnosis
---------

The latest clk registers are the capture flops of a harmonic memory, behind
their inferred clock gate. Their trunk zigzags across the die (for example
from y = 2842 um to 1228, 1867 and 1062 um) at about 0.3 ns a long stage. A
tree built for balance alone, with an option of the router's own that the flow
scripts do not use, gave 3.067 ns and 0.518 ns of skew at the slow corner, so
the timing-driven tree costs about 0.3 ns of skew here. Copying the clock gates, a
200 um buffer distance, a tighter slew and leaf diameter and buf_16 alone did
not help.

The next step is a trunk of its own from the north entry down the central
column to a root near the die centre, as the plan lays out, with the leaf
trees built below its taps. Hold at the fast corner was not judged, because
the stage loads the slow views only, and the delay chain on s_axi_aclk, made
of cells alone, will track clk less well at the fast corner once clk's wires
are routed.
