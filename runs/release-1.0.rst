Release 1.0: the release run
============================

``signoff run signoff/ric.toml --release -j 6`` on a clean checkout at
commit b3814a3, with the build folder of ``signoff-l5`` (one ``make
signoff`` from an emptied build folder at 75272c1; the flow files did not
change between the two commits). 41 min wall clock, with a trial trunk
route on 8 threads beside it.

The block is not signed off: under ``--release`` the pending trunk fault
counts as failed, since the clean copy fails our own ``check-trunk``
(``runs/trunk-route.rst``). Every other check passed, as in ``signoff-l5``.
The tool's lines, with its notes left out, the pending reason on the faults
line shortened and the figures line wrapped::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 66 s
    PASS  size         2 of 2 items passed, 71 s
    PASS  grid         7 of 7 items passed, 87 s
    PASS  structure    6 of 6 items passed, 87 s
    PASS  design       14 of 14 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 280 s
    PASS  crossings    7 of 7 items passed, 332 s
    PASS  lvs          7 of 7 items passed, 407 s
    PASS  parasitics   3 of 3 items passed, 480 s
    PASS  electrical   13 of 13 items passed, 481 s
    PASS  slack        36 of 36 items passed, 485 s
    PASS  corners      11 of 11 items passed, 485 s
    PASS  coverage     3 of 3 items passed, 615 s
    PASS  macros       15 of 15 items passed, 878 s
    PASS  bench        16 of 16 items passed, 878 s
    PASS  exceptions   3 of 3 items passed, 1215 s
    PASS  constrained  19 of 19 items passed, 1216 s
    PASS  clocks       16 of 16 items passed, 1216 s
    PASS  sdc          23 of 23 items passed, 1216 s
    PASS  power        4 of 4 items passed, 1321 s
    PASS  routing      6 of 6 items passed, 1347 s
    PASS  rtl          7 of 7 items passed, 1435 s
    PASS  ir           2 of 2 items passed, 1541 s
    PASS  gatesim      24 of 24 items passed, 1616 s
    PASS  drc          3 of 3 items passed, 1846 s
    PASS  mutants      2 of 2 items passed, 2412 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    ERROR faults       3 of 4 items passed, 58 s
            error grade_trunk_m5: the command fails without the fault: make: *** [Makefile:839: run] Error 1; see build/signoff-release/faults/clean-c4bd38c4.log [open: reason as in signoff/pending]
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_lanes=2 bench_column_cycles=384
      bench_mixed_column_cycles=336.58 synth_cells=71779 die_area_um2=28863
      core_area_um2=27887 cell_area_um2=12170 wire_length_um=4.7544e+05
      power_mw=57.108 period_ns=1.25 setup_slack_ns=0.082565
      hold_slack_ns=0.010498 timed_endpoints=45342 exceptions=20
      excepted_endpoints=1066 max_delays_ns=11.25 aspect_ratio=1.8
      column_cycles_x_lanes=768
    SIGNOFF FAIL ric (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels
