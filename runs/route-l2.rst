route-l2: our own clock tree to global routing
================================================

The netlist of commit 9077cc2 (the RTL freeze) was placed, resized and
legalized, then taken through our trunk (``flow/clock_trunk.tcl``), the
tree builder below its taps, our repair after the tree
(``flow/post_cts.tcl``) and global routing with repair, at commit 6f79396
(``make route``, base variant, routing on 12 threads).

Clock tree
----------

The trunk halves the 10,622 ``clk_core`` flops by count, four times over,
into 16 groups of about 660, each with a tap at its centre. The tree builder
then builds only the nets below the taps, below the two lane clock gates and
below ``clk_ring``'s own tap. The memories' clock pins leave the clock before
the tree and each gets a copy of the nearest leaf buffer afterwards, so the
builder makes no separate memory tree.

The repair after the tree re-reads the SDC with the tree built, so the port
budgets count from its mean arrival, and leaves ``scan_en`` free
(``constraints/ric_flow.sdc``) so that the shift paths from one scan flop to
the next get hold repair too. With a 20 ps hold margin that found 7,795
endpoints and inserted 9,156 hold buffers, nearly all on scan inputs. Setup
needed nothing.

Global routing
--------------

Repair at global routing added 2,005 buffers and resized 720 cells for
1,140 slew misses (the grade's 80 ps), and 430 hold buffers. There was no
overflow at any step.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Overflow
   * - M2
     - 49.1%
     - 0
   * - M3
     - 37.1%
     - 0
   * - M4
     - 21.7%
     - 0
   * - M5
     - 4.2%
     - 0
   * - M6
     - 11.1%
     - 0
   * - M7
     - 1.1%
     - 0

Timing on the global-routing parasitics, with the grade's derates and
propagated clocks, read in one session with both corners loaded:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Setup WNS (ps)
     - +48.8 (``pkt_last``)
     - 
   * - Hold WNS (ps)
     - +47.9
     - +20.0 (the repair margin)
   * - ``clk_core`` latency, mean (ps)
     - 319.8
     - 219.9
   * - ``clk_core`` latency spread over 10,622 flops (ps)
     - 23.9
     - 18.3
   * - ``clk_ring`` latency, mean and spread (ps)
     - 136.0, 6.3
     - 91.8, 5.3
   * - Worst clock-pin slew (ps)
     - 38.9 of 40, over 11,725 clock pins
     - 

Detailed routing
----------------

Detailed routing ran on 12 threads for 82 minutes at up to 28 GB. It had
been recorded as stopped at the end of a working session, but it finished.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Time (min)
   * - 0
     - 22,435
     - 25
   * - 1
     - 2,810
     - 27
   * - 2
     - 1,811
     - 17
   * - 3
     - 42
     - 7
   * - 4
     - 6
     - 0.4
   * - 6 to 64
     - 1
     - 4 in all

The last marker is an M4 spacing at the corner where the two output banks
meet (``runs/signoff-route-l2.rst``). Signal wire is 479,265 um, none on M1,
M8 or M9.

The trunk-layer check fails on this routing::

    low  clock_trunk_3_0 (clk_core): wire on M5, 21.404 um, from (46.956, 25.744) to (46.956, 47.148)
    TRUNK CHECK: FAIL, wires or vias below M6-M7 beyond pin access: 31, on the 137 clock nets above the leaves

Where a supply strap leaves M6 or M7 no room beside a trunk buffer's pin, the
global router runs the clock net's leg on M4 or M5. The trunk buffers now
keep 0.6 um from the straps on the trunk layers, the tree's cells step off
them after the tree, and global routing gives the trunk layers their whole
capacity for clock nets (commits 4fe6d55 and fcc82e8).
