Release 1.1: run ``signoff-l7`` and its release run
=====================================================

``signoff-l7`` is the first ``make signoff`` of the flow with the trunk
keep-out, the trunk route and the route ECO, run as one command from a
clean checkout. It builds the layout of release 1.1.

The layout run
--------------

Commit 6927a3b, one ``make signoff SIGNOFF_FLAGS=--record`` on a new clone
with its build folder linked to an emptied folder under ``/var/cache``
(nothing reused, no stamp written by hand). It took 4 h 05 min, from
17:27 to 21:32, and the GDS was written after 3 h 14 min. No other run
shared the machine until the hand-off views were written.

Verdict: ``SIGNOFF FAIL ric (not signed off): 29 passed; failed: rebuilt;
not applicable: frozen, antenna, levels, record``. The tool's line for the
failed check, shortened::

    FAIL  rebuilt      2 of 4 items passed, 0 s
            fail views/ric_slow.lib: 136 entries differ from build/handoff/ric_slow.lib: ric/pkt_valid/capacitance (0.3050 against 0.3099), ric/ret_first/capacitance (0.6764 against 0.6896), ...
            fail views/ric_fast.lib: 82 entries differ from build/handoff/ric_fast.lib: ric/pkt_valid/capacitance (0.3050 against 0.3099), ...

Every other check passed: routing 6 of 6 and drc 3 of 3, electrical 13 of
13, slack 36 of 36, faults 4 of 4 and the rest as in the release run below.
Every own check passed (list below). ``--record`` wrote 18 figures to
``runs/signoff.csv``, now committed (00b76e4).

Why ``rebuilt`` failed, and what was done
-----------------------------------------

The committed views were those of ``l6eco`` (``runs/route-eco.rst``),
which is ``signoff-l6``'s layout. The ORFS logs print the digest of each
stage's database. ``signoff-l6`` (86411eb) and ``signoff-l7`` agree on
every stage up to the clock tree, ``4_1_cts`` included, and differ from
``5_1_grt`` on:

========================  ======================  ======================
Stage database            ``signoff-l6``          ``signoff-l7``
========================  ======================  ======================
``4_1_cts``               4cf1308b62e896c423f9    4cf1308b62e896c423f9
``5_1_grt``               f676b725e40b88b2c745    0e6557b55913acaa07e2
``5_2_route``             e8b964a0d01dfd15294d    846d3addc5b23d616b91
``6_1_fill``              2626fa944290d0a5f45b    d9cc6f268c0bef1515ed
========================  ======================  ======================

Run ``d1`` (a global route from ``signoff-l6``'s ``4_cts.odb``, 12
threads) gave a third digest, 9e45a03932ce591fe123. A line-by-line
comparison of the two ``5_1_grt.log`` files, with paths and times taken
out, finds the first difference after ``repair_design``: its progress
table is the same in both, but the legalisation after it moved cells by
3,663.5 um in ``signoff-l6`` and 3,662.3 um in ``signoff-l7``. The pin
access step before the global route took 434 s in one and 251 s in the
other, on 12 threads. The cause inside the global-route stage was not
found. So the flow is not repeatable from the global route on, even with
the thread count pinned, and a clean run cannot reproduce views that an
earlier run committed.

The views that this run's ``make handoff`` built were then committed
(869371b: both Liberty models; the LEF abstract and the pin order were
unchanged). Views are not stage inputs, so no stage changed.

The release runs
----------------

1. ``signoff run signoff/ric.toml --release -j 8 --out
   build/signoff-release`` on the same clone at 869371b, clean, with
   ``signoff-l7``'s build, 20:58 to 21:39 (41 min), beside the end of
   ``signoff-l7``'s own sign-off run. It ended ``SIGNOFF PASS ric: 31
   passed; not applicable: frozen, antenna, levels``. While it ran,
   ``signoff-l7`` rewrote ``runs/signoff.csv`` and the clone moved to
   00b76e4, which commits that file. The run's ``record`` check, at its
   end, read the new file. This run is therefore not counted as the
   release run.
2. A second ``make signoff`` on the same clone at 00b76e4, with no flag,
   from 21:40. It rebuilt no stage: it wrote the hand-off views again from
   the same final database, ran the own checks and the sign-off run.
3. ``signoff run signoff/ric.toml --release -j 8 --out
   build/signoff-release2`` on the same clone at 00b76e4, clean, from
   21:46, beside the second ``make signoff``. This is release 1.1's
   release run. Its ``rebuilt`` read the views that the second
   ``make handoff`` had just written, and passed 4 of 4.

The release run took 31 min (21:46 to 22:17) and ended in a pass. The
tool's lines, with its notes left out and the figures line wrapped::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 51 s
    PASS  size         2 of 2 items passed, 60 s
    PASS  structure    6 of 6 items passed, 69 s
    PASS  grid         7 of 7 items passed, 69 s
    PASS  design       14 of 14 items passed, 100 s
    PASS  equiv        6 of 6 items passed, 160 s
    PASS  crossings    7 of 7 items passed, 298 s
    PASS  coverage     3 of 3 items passed, 352 s
    PASS  parasitics   3 of 3 items passed, 374 s
    PASS  electrical   13 of 13 items passed, 374 s
    PASS  bench        16 of 16 items passed, 374 s
    PASS  slack        36 of 36 items passed, 387 s
    PASS  corners      11 of 11 items passed, 389 s
    PASS  lvs          7 of 7 items passed, 472 s
    PASS  macros       15 of 15 items passed, 577 s
    PASS  constrained  19 of 19 items passed, 684 s
    PASS  clocks       16 of 16 items passed, 684 s
    PASS  exceptions   3 of 3 items passed, 684 s
    PASS  sdc          23 of 23 items passed, 685 s
    PASS  gatesim      24 of 24 items passed, 967 s
    PASS  rtl          7 of 7 items passed, 1018 s
    PASS  routing      6 of 6 items passed, 1147 s
    PASS  drc          3 of 3 items passed, 1231 s
    PASS  power        4 of 4 items passed, 1264 s
    PASS  ir           2 of 2 items passed, 1445 s
    PASS  mutants      2 of 2 items passed, 1784 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 79 s
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_lanes=2 bench_column_cycles=384
      bench_mixed_column_cycles=336.58 synth_cells=71779 die_area_um2=28863
      core_area_um2=27887 cell_area_um2=12168 wire_length_um=4.7811e+05
      power_mw=57.103 period_ns=1.25 setup_slack_ns=0.087903
      hold_slack_ns=0.010614 timed_endpoints=45342 exceptions=20
      excepted_endpoints=1066 max_delays_ns=11.25 aspect_ratio=1.8
      column_cycles_x_lanes=768
    SIGNOFF PASS ric: 31 passed; not applicable: frozen, antenna, levels

The second ``make signoff`` (21:40 to 22:32, 52 min) ran no flow stage:
its log names only the hand-off, own-check and sign-off logs. It ended with
status 0 and ``SIGNOFF PASS ric: 31 passed; not applicable: frozen,
antenna, levels``, its ``record`` check 20 of 20 against the committed
figures, and every own check passing with the same figures as in
``signoff-l7``.

What changed from ``l6eco``
---------------------------

=====================================  ===================  ===================
Figure                                 ``l6eco``            ``signoff-l7``
=====================================  ===================  ===================
build                                  ``signoff-l6``'s,    one ``make
                                       finish stage redone  signoff`` from an
                                                            emptied folder
low shapes (check-trunk)               0                    0 (145 nets,
                                                            4,964.4 um on
                                                            M6-M7)
trunk route                            about 30 min, 4      22:55, 4 calls,
                                       calls, 2 rounds      2 rounds
router markers by pass                 23,246, 3,007,       23,473, 2,918,
(detailed route)                       1,924, 74, 8, 8, 0   1,912, 37, 11, 7,
                                                            7, 0
detailed route, time and memory        67:01, 28.7 GB       51:49, 29.0 GB
route ECO, markers by pass             57, 1, 1, 0          80, 1, 1, 0
route ECO, time and memory             34.5 min, 28.2 GB    25:42, 28.6 GB
ring input buffers moved               4 (76.5 to           the same 4 (76.7
                                       80.3 ps)             to 81.4 ps)
clock nets rewired by the ECO          41                   42
placed cells (final)                   86,992               86,992
cell area                              12,168 um2           12,168 um2
hold buffers, clock tree / global      1,644 / 85           1,644 / 85
route
slew buffers at global routing         3,630                3,630
setup WNS, SS, func                    +84.9 ps             +87.9 ps
hold WNS, FF, both modes               +10.6 ps             +10.6 ps
hold WNS, SS, both modes               +32.5 ps             +31.7 ps
power                                  57.1 mW              57.1 mW
IR drop, VDD / VSS                     1.91% / 1.88%        1.91% / 1.88%
wire length                            478,120 um           478,108 um
worst data slew, SS                    75.6 ps              75.8 ps
SLVT share                             8.9%                 8.9%
verdict (make's sign-off run)          FAIL (rebuilt)       FAIL (rebuilt)
=====================================  ===================  ===================

Utilization at the start is 51.73%. The routed block holds 12,168 um2 of
cells in the 27,887 um2 core, 43.6%, or 53.3% of the core less the
memories' 5,056 um2. The keep-out of this run is the same as
``signoff-l6``'s: the clock-tree databases are identical, and
``make keepout-picture`` drew a picture identical to
``runs/keepout-l6.png``, byte for byte.

Worst paths (``python3 runs/worst_paths.py`` on the sign-off run's
reports)::

    func SS setup
       +87.9 ps  packetizer.c_slot[1] -> packetizer.checksum.part[4] (clk_core)
       +88.1 ps  lane_feed.beam[1] -> banks[0].symbol_bank.memory (clk_core)
       +89.7 ps  core_reset/second_stage -> pkt_last (clk_core)
    func FF hold
       +10.6 ps  table_builder.tbl_wr_data[26] -> lanes[0].lane_table.memory (clk_core)
       +11.1 ps  intake.match_intensity[0] -> predict.n_intensity[0] (clk_core)
       +11.5 ps  table_builder.tbl_wr_data[3] -> lanes[0].lane_table.memory (clk_core)
    shift FF hold
       the same three paths and figures as func FF hold
    SS hold, both modes
       +31.7 ps  settings_cdc.u_loaded_sync/first_stage -> settings_cdc.u_loaded_sync/q (clk_ring)
       +32.5 ps  intake.s3_range[46] -> intake.s3_count[1] (clk_core)
       +33.8 ps  intake.match_intensity[0] -> predict.n_intensity[0] (clk_core)
    shift SS setup
     +5250.4 ps  ring_in_valid -> ring_node.frame[23] (clk_ring)

The worst FF hold path ends at a lane table, whose view is typical only, so
that figure is an estimate. The worst SS hold is now the second stage of the
ring's settings synchroniser, 0.8 ps under ``l6eco``'s worst.

Own checks on the final database, all passing: check-outline (1.8000:1,
51.73%), reset-x (9 outputs), scan-shift (8 chains, 10,976 flops), lockstep
(4 seeds, 816,079 core cycles, 1,414 packets), check-trunk (clean),
check-slvt (8.9% of 86,992 cells), check-aging at SS and FF,
check-clock-transition at SS and FF (40 ps), clock-insertion at SS and FF.

Clock insertion (``make clock-insertion``, with the grade's derates, on the
run's own parasitics), registers and memories together:

========  ======  =====  ===========================  ======
Clock     Corner  Side   min / mean / max (ps)        Skew
========  ======  =====  ===========================  ======
clk_core  SS      late   320.9 / 332.4 / 342.1        21.2
clk_core  SS      early  264.0 / 272.8 / 281.0        17.0
clk_core  FF      late   209.2 / 217.8 / 226.4        17.1
clk_core  FF      early  182.0 / 189.0 / 195.9        13.9
clk_ring  SS      late   137.1 / 140.6 / 146.8        9.7
clk_ring  SS      early  111.3 / 113.9 / 118.4        7.1
clk_ring  FF      late   86.5 / 90.5 / 96.1           9.6
clk_ring  FF      early  74.8 / 77.9 / 82.3           7.5
========  ======  =====  ===========================  ======

Stage times (ORFS logs, wall clock): Yosys 0:17 and 5:04, synthesis
database 0:19, floorplan 1:52 in four steps, global placement 0:18, 0:20
and 1:36, placement repair 25:14, detailed placement 1:32, clock tree
3:13, global route with keep-out and repair 45:24, trunk route 22:55 (from
the log files' times), detailed route 51:49, fill 0:21 and 0:17, route ECO
25:42 (from the log files' times), final report 5:34, slew ECO about 1 min
(0 pins over 76 ps), GDS merge 0:15. Then the hand-off views (4 min), the
own checks (7 min) and the sign-off run (40 min on 8 jobs).

``runs/signoff-l7.png`` is drawn by ``make picture`` on this run's final
database.

What was not done or not checked:

* The cause of the difference inside the global-route stage was not
  found, and no repeat run from an emptied folder was made. A later clean
  run is expected to differ again from the committed views, and its
  ``rebuilt`` check to fail until its own views are committed.
* ``signoff-l7``'s own sign-off run failed ``rebuilt``, so the clean
  ``make signoff`` itself did not end in ``SIGNOFF PASS``. The pass comes
  from the second ``make signoff`` and the release run on the same build
  once its views were committed.
* Not tried: the global-route stage run twice on one clock-tree database
  with the address-space layout fixed (``setarch -R``), and with the timer
  on one thread, to find which of them makes the difference. OpenROAD's
  tracker holds reports of both kinds: "Global route non-determinism in
  sky130hd/microwatt" (pointer-keyed ordering) and "GRT/RSZ: Instability
  in the results of repair_timing command during incremental GRT", which
  stopped once the timer ran on one thread.
