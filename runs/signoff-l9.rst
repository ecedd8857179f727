Release 1.2: run ``signoff-l9`` (run B) and its release run
===========================================================

``signoff-l9`` is the second clean ``make signoff`` of the repeatable flow
(``runs/repeat-grt.rst``). It ran at commit bf52d40, which holds the views
of ``signoff-l8`` (run A, ``runs/signoff-l8.rst``), committed before it
began. It builds the layout of release 1.2.

The layout run
--------------

Commit bf52d40, one ``make signoff`` (no flag) on a new clone with its
build folder linked to an emptied folder under ``/var/cache`` (nothing
reused, no stamp written by hand). It took 2 h 04 min, from 12:26:45 to
14:30:45, and the GDS was written after 1 h 32 min. The CI check of bf52d40
ran beside its first 10 minutes, at lower priority; nothing else ran beside
it.

Make ended with status 0. The sign-off run's lines, with its notes left out
and the figures line wrapped::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    6 of 6 items passed, 32 s
    PASS  grid         7 of 7 items passed, 39 s
    PASS  crossings    7 of 7 items passed, 59 s
    PASS  design       14 of 14 items passed, 60 s
    PASS  parasitics   3 of 3 items passed, 151 s
    PASS  electrical   13 of 13 items passed, 153 s
    PASS  slack        36 of 36 items passed, 156 s
    PASS  corners      11 of 11 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 194 s
    PASS  lvs          7 of 7 items passed, 296 s
    PASS  coverage     3 of 3 items passed, 310 s
    PASS  macros       15 of 15 items passed, 393 s
    PASS  constrained  19 of 19 items passed, 394 s
    PASS  clocks       16 of 16 items passed, 394 s
    PASS  sdc          23 of 23 items passed, 394 s
    PASS  exceptions   3 of 3 items passed, 394 s
    PASS  power        4 of 4 items passed, 448 s
    PASS  bench        16 of 16 items passed, 529 s
    PASS  rtl          7 of 7 items passed, 630 s
    PASS  ir           2 of 2 items passed, 630 s
    PASS  routing      6 of 6 items passed, 651 s
    PASS  gatesim      24 of 24 items passed, 654 s
    PASS  drc          3 of 3 items passed, 704 s
    PASS  mutants      2 of 2 items passed, 1168 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 39 s
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_lanes=2 bench_column_cycles=384
      bench_mixed_column_cycles=336.58 synth_cells=71779 die_area_um2=28863
      core_area_um2=27887 cell_area_um2=12171 wire_length_um=4.7822e+05
      power_mw=57.105 period_ns=1.25 setup_slack_ns=0.089216
      hold_slack_ns=0.009668 timed_endpoints=45342 exceptions=20
      excepted_endpoints=1066 max_delays_ns=11.25 aspect_ratio=1.8
      column_cycles_x_lanes=768
    SIGNOFF PASS ric: 31 passed; not applicable: frozen, antenna, levels

Every own check passed: check-outline (1.8000:1, 51.73%), reset-x (9
outputs), scan-shift (8 chains, 10,976 flops), lockstep (4 seeds, 816,079
core cycles, 1,414 packets), check-trunk (clean, 145 nets, 4,964.4 um on
M6-M7), clock-spacing (nothing closer than the rule on M3 or above, on 38
nets), check-slvt (8.9% of 87,010 cells), check-aging at SS and FF,
check-clock-transition at SS and FF (40 ps) and clock-insertion at SS and
FF.

The repeat
----------

Every digest equals ``signoff-l8``'s:

===========================  ======================  ======
Stage database               ``signoff-l9``          Equal
===========================  ======================  ======
``1_synth``                  6588a5c90c783d65285c    yes
``3_5_place_dp``             065a5c9831beb112f062    yes
``4_1_cts``                  4cf1308b62e896c423f9    yes
``5_1_pin_access``           726186b32128fb644dad    yes
``5_1_grt`` (global route)   655a04fca0481b845d0d    yes
``5_1_grt`` (trunk route)    0071ad6d6a748cd54b79    yes
``5_2_route``                20bdfd057256444a68f5    yes
``5_3_fillcell``             c7d40c1c3764b76b5c12    yes
``6_1_fill`` (route ECO)     4f063340bb9deb77ff35    yes
``6_final.odb`` (slew ECO)   6c2baa6728c06c9460ae    yes
``6_final.v``                f841c00db853f851b517    yes
``6_final.def``              3621c45365e2e345a252    yes
GDS (``gds_digest.py``)      d6d8d0e56b2761ad3c55    yes
``ric_slow.lib``             4811b186bf5264a59ed8    yes
``ric_fast.lib``             ec733a0619ceeef3687d    yes
``ric.lef``                  995bd274581a9284c4b5    yes
``ric_pin_order.txt``        cfc6db17bbdda6fe4071    yes
===========================  ======================  ======

The other stage databases in the ORFS logs' tables (floorplan, placement
steps) are equal too. Every step printed the same figures: the detailed
route's markers by pass (23,841, 2,730, 1,726, 40, 8, 7, 7, 0), the route
ECO's (56, 4, 2, 0, with the same 4 ring inputs moved and 41 clock nets
rewired), the slew ECO's one swapped driver. Of the sign-off run's 99
figures all but the ``rtl`` simulation's own run time equal
``signoff-l8``'s, and so do the worst paths (``runs/signoff-l8.rst``):
setup +89.2 ps at SS, hold +9.7 ps at FF and +31.3 ps at SS.

Stage times (ORFS logs; trunk route and route ECO from the log files'
times), with nothing beside it: Yosys 0:08 and 2:43, floorplan 1:06 in
four steps, global placement 1:20, placement repair 12:34, detailed
placement 1:02, clock tree 2:13, pin access 2:17, global route and repair
15:14, trunk route 11:03, detailed route 24:50 at 28.2 GB, fill 0:14 and
0:11, route ECO 12:30, final report 2:52, slew ECO 0:39, GDS merge 0:14,
hand-off views 2:29, own checks 6:01 and the sign-off run about 21 min
(8 jobs).

The release run
---------------

``signoff run signoff/ric.toml --release -j 12 --out
build/signoff-release`` on ``signoff-l9``'s clone and build at bf52d40,
clean, from 14:33:11 to 14:49:55 (17 min), with nothing beside it but the
``make picture`` below. Its ``rebuilt`` read the views that
``signoff-l9``'s ``make handoff`` wrote and compared them with the
committed ones, and its ``record`` the committed figures. The tool's
lines, with its notes and figures line left out (the figures equal the
layout run's above)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 33 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  grid         7 of 7 items passed, 45 s
    PASS  design       14 of 14 items passed, 65 s
    PASS  equiv        6 of 6 items passed, 90 s
    PASS  bench        16 of 16 items passed, 97 s
    PASS  crossings    7 of 7 items passed, 108 s
    PASS  coverage     3 of 3 items passed, 132 s
    PASS  macros       15 of 15 items passed, 138 s
    PASS  electrical   13 of 13 items passed, 162 s
    PASS  parasitics   3 of 3 items passed, 164 s
    PASS  slack        36 of 36 items passed, 197 s
    PASS  corners      11 of 11 items passed, 206 s
    PASS  lvs          7 of 7 items passed, 337 s
    PASS  constrained  19 of 19 items passed, 344 s
    PASS  clocks       16 of 16 items passed, 344 s
    PASS  exceptions   3 of 3 items passed, 344 s
    PASS  sdc          23 of 23 items passed, 344 s
    PASS  gatesim      24 of 24 items passed, 403 s
    PASS  power        4 of 4 items passed, 426 s
    PASS  rtl          7 of 7 items passed, 571 s
    PASS  ir           2 of 2 items passed, 576 s
    PASS  routing      6 of 6 items passed, 605 s
    PASS  drc          3 of 3 items passed, 632 s
    PASS  mutants      2 of 2 items passed, 960 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 43 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ric: 31 passed; not applicable: frozen, antenna, levels

``runs/signoff-l9.png`` is drawn by ``make picture`` on this run's final
database.

What went unchecked
-------------------

* The flow has repeated on this machine only (15 cores), on its pinned
  thread counts. It was not run on another machine or thread count, and
  the stages from the global route on are not known to repeat there.
* The ``signoff`` notes that this run leaves open are those of every
  earlier run: the memories' typical-only views, glitch power, 20 of the
  ``rtl`` check's 34,060 compare points on random cycles rather than a
  proof, and the drc deck on 60 of 299 windows.
