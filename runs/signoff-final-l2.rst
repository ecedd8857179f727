signoff-final-l2: the full sign-off run on the routed GDS
=========================================================

``signoff run signoff/ric.toml -j 8 --record`` ran on the final database
and GDS of ``final-l2`` (commit 24f780c) in both modes, ``func`` and
``shift``, at SS, TT and FF, with every check, in 41 minutes. Our own
checks ran beside it on the same database (``make handoff check-outline
reset-x scan-shift lockstep check-trunk check-slvt check-aging``).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack (36 items)
     - pass. Setup +57.4 ps at SS, +291.6 at TT, +380.6 at FF (``func``),
       +5,201.1 ps at SS (``shift``); hold +44.8 ps at SS and +17.8 ps at
       FF in both modes
   * - electrical
     - pass (before the slew ECO: 6 pins over 80 ps at SS, worst 84.3 ps)
   * - clocks
     - pass. ``clk_core`` latency 303.8 ps at SS, skew 21.9 ps, port skew
       5.8 ps, worst clock slew 22.9 ps
   * - power
     - pass. 56.6 mW on the 17.8 us workload (1,007.8 nJ), 28.3 mW in the
       memories as the limits give them, 12.4 mW clock, 1.1 mW leakage
   * - ir
     - pass. VDD 1.93% (13.5 mV), VSS 1.90% (13.3 mV), fed at the M9 straps
   * - drc
     - pass on 60 of 299 windows, 27,259 markers in 16 rules that stock
       blocks break too
   * - lvs
     - pass, by tracing the GDS's metal to the cells' pins (the kit has no
       deck)
   * - routing
     - **fail**: one M4 spacing marker at the output banks' corner
   * - rtl
     - **fail**: 4,937 of 11,072 registers and 166 of 866 memory inputs
       unproved, 98 RTL registers with no partner (``tool:`` rows)
   * - goals
     - **error** on the locked ``aspect_ratio``, which reads ``width_um``;
       our ``die_aspect_ratio`` is 1.8000 and passes, and
       ``column_cycles_x_lanes`` is 768
   * - record
     - 18 figures written to ``runs/signoff.csv``
   * - every other check
     - pass (lock, design, bench, coverage, mutants 26 of 30 and 18 of 20,
       gatesim, size, equiv, structure, crossings, placement, macros, grid,
       parasitics, corners, sdc, constrained, exceptions); antenna, frozen,
       rebuilt, levels and faults have nothing to judge

The pending list was written while this run was going, so its verdict was
``SIGNOFF FAIL ... failed: rtl, routing, goals``. A second full run on the
same layout, with the list in place and without ``--record``, gave the same
figures and ended::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN ric (not signed off): 26 passed; open: rtl, routing, goals; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``handoff``
     - LEF, Liberty at SS and FF (each corner in its own session), netlist,
       SPEF, GDS and SDC in ``build/handoff``, 4 min
   * - ``check-outline``
     - ``clean, die 227.934 x 126.630 um at 1.8000:1, starting utilization
       51.89%``
   * - ``reset-x``
     - ``PASS: 9 outputs known after reset, handshakes low in reset``
   * - ``scan-shift``
     - ``8 chains, 10966 flops, 2028 shift cycles at 10 ns ... total 195 s;
       pass``
   * - ``lockstep``
     - ``LOCKSTEP PASS: 4 seeds, 816079 clk_core cycles, 1836164 edges
       compared equal``, 331 s
   * - ``check-trunk``
     - ``FAIL, wires or vias below M6-M7 beyond pin access: 3`` (one tree
       net, ``runs/final-l2.rst``)
   * - ``check-slvt``
     - ``clean, SLVT on 8.6% of 95945 cells, within 35%``
   * - ``check-aging``
     - ``clean at the slow corner, cells 1.113 and memories 1.166 late``,
       and 1.050 and 1.100 at the fast corner

Not run here: ``make signoff`` as one command from a clean checkout. The
layout came from ``make gds`` on the placed database of ``route-l2``. The
finish stage ran before the slew ECO joined it, so the ECO then ran on its
output with the Makefile's own command, and the finish stamp was written by
hand to the hashes that make gives it. The checks above ran as separate
targets side by side with the sign-off run.
