final-l2: clock tree to GDS, and the sign-off run
=================================================

The netlist of commit 9077cc2 (the RTL freeze) was taken from the placed
database of ``route-l2`` through the clock tree, global routing, detailed
routing, fill, the final report, a slew ECO and the GDS with ``make``, at
commits 75ae628 (tree and names), ce1a1c7 (slew margin at global routing)
and 24f780c (slew ECO). Routing ran on 12 threads.

What changed from route-l2
--------------------------

* Trunk buffers keep 0.6 um from the supply straps on M6 and M7, the tree's
  cells step off them after the tree, and global routing leaves the trunk
  layers their whole capacity (``flow/clock_layers.tcl``), so that no clock
  leg falls below M6.
* Our clock buffers are named ``<net>_buf``, apart from their nets.
* Repair at global routing aims 25% below the 80 ps slew limit.
* A slew ECO after the final report (``flow/eco_slew.tcl``) steps the
  drivers of nets still over 76 ps at SS to a faster flavour of the same
  cell, which needs no rerouting.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - Clock tree and repair
     - 16 taps, 729 clock cells (13 left beside a strap), 9,193 hold buffers
       for 7,805 endpoints
     - 7 min
   * - Global routing and repair
     - no overflow at any step; 5,749 slew misses at the 60 ps aim, 4,790
       buffers in 2,848 nets and 4,899 resized cells; 425 hold buffers
     - 84 min, 65 of them in ``repair_design``
   * - Detailed routing
     - 21,847, 2,521, 1,753, 33, 4 and then 1 marker after iterations 0 to
       6, and 1 at the end (the output banks' corner, as in route-l2)
     - 80 min, 29 GB peak
   * - Slew ECO
     - 8 pins over 76 ps, 4 drivers from R to L (``_092205_`` at 84.2 ps,
       ``_078567_`` at 80.2, ``_083144_`` and ``_078430_`` at 79.5); none
       over after one round
     - 2 min

Global-routing use was 47.8% on M2, 36.1% on M3, 20.9% on M4, 4.2% on M5,
9.3% on M6 and 0.8% on M7. Signal wire is 477,005 um after detailed routing.

Slew at global routing
----------------------

The first sign-off run on this routing, before the ECO, found 6 pins over
the limit at SS (worst ``_092209_/A2`` at 84.3 ps) and none at TT or FF.
route-l2, repaired to the limit itself, had 605 at SS. The ECO then took
the last ones. The cost of the 25% aim is about 4,800 buffers and an hour
of repair.

Trunk layers
------------

The trunk-layer check fails on one net::

    low  clknet_0_clock_tap_13 (clk_core): wire on M5, 3.392 um, from (139.692, 108.240) to (139.692, 111.632)
    TRUNK CHECK: FAIL, wires or vias below M6-M7 beyond pin access: 3, on the 137 clock nets above the leaves

It is the top net of the tree below tap 13, with 3.5 um of M5 and its via,
against 31 shapes and up to 21 um on M5 in route-l2. The leg runs along
the column of one of its pins beside an M7 strap pair. It is left open.

Sign-off
--------

See ``runs/signoff-final-l2.rst``.
