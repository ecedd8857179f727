Run ``signoff-l12`` (run A of release 1.3, third attempt)
=========================================================

``signoff-l12`` is run A of release 1.3 on the RTL of e1d23a5 and the flow
of e96f809: the ``BUFx12f`` tree below the taps with ``BUFx24`` drivers where
a net still reads over 36 ps after the splits (3c4de1e), the trunk route's
fixes of ``signoff-l11`` (4c9fe0c, 5057b26, 4ed2d8e) and the split buffers
at least 5 um from the buffers they split (2e4c110). It ran on the machine
of ``signoff-l11`` (15 cores, 47 GB).

The layout run
--------------

Commit e96f809, one ``make signoff SIGNOFF_FLAGS=--record`` on a clone whose
build folder was linked to an emptied folder under ``/var/cache``. It took
2 h 06 min, from 16:03:33 to 18:09:24, and the GDS was written after 1 h 31
min. Beside it ran, in other clones: the finish stage of trial
``eco-retry2`` on ``signoff-l11``'s build and its trunk check (from 16:05
to 16:45), then from 16:49 the synthesis-to-clock-tree stages of run
B (``signoff-l13``), and from 17:33 its layout. No two routers ran at once.

The route ECO ended clean in its first call (``route ECO: 0 router markers
left``; 48 of 163 trunk nets rewired), so the ``DRT-1231`` retry that
aaa7dee added later would not have been called. No other flow file differs
between e96f809 and aaa7dee.

Verdict: ``SIGNOFF FAIL ric (not signed off): 28 passed; failed:
crossings, rebuilt; not applicable: frozen, antenna, levels, record``. The
tool's lines, shortened::

    FAIL  rebuilt      2 of 4 items passed, 0 s
            fail views/ric_slow.lib: 1 entries differ from build/handoff/ric_slow.lib: (its groups)
            fail views/ric_fast.lib: 1 entries differ from build/handoff/ric_fast.lib: (its groups)
    FAIL  crossings    6 of 7 items passed, 191 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: settings_cdc.report_bundle_fresh (clk_core) to settings_cdc.report_fresh (clk_ring). ...

``rebuilt`` compared this run's views with ``signoff-l10``'s, as expected
in a run A. ``crossings`` found the fresh mark that e1d23a5 added to the
report bundle. It is loaded on ``report_start`` with the bundle's number,
window and mode and captured with them on ``report_capture``, so it joins
their ``qualified`` entry in ``signoff/ric.toml`` (d7ceb70). With that entry,
``signoff run signoff/ric.toml --only crossings`` on this build passed 7 of
7 (its own ``--out``). The bench passed 16 of 16 items, and the mutants
check 2 of 2 with the six survivors noted before. Every other check passed.

``record`` wrote 18 figures to ``runs/signoff.csv``, and both Liberty
models and ``runs/signoff.csv`` were committed at ce5e955. The LEF abstract
and the pin order are byte for byte the committed ones. The figures line::

    figures: bench_lanes=2 bench_column_cycles=384
      bench_mixed_column_cycles=336.58 synth_cells=71866 die_area_um2=28863
      core_area_um2=27887 cell_area_um2=11949 wire_length_um=4.7627e+05
      power_mw=52.271 period_ns=1.25 setup_slack_ns=0.094073
      hold_slack_ns=0.010808 timed_endpoints=45374 exceptions=20
      excepted_endpoints=1072 max_delays_ns=11.25 aspect_ratio=1.8
      column_cycles_x_lanes=768

Own checks
----------

Every own check in ``make signoff`` passed on the final database but one:
reset-x (9 outputs, 4 coded packets equal to the model's), scan-shift (8
chains, 10,984 flops), lockstep (4 seeds, 816,079 core cycles, 1,414
packets), check-trunk (clean, 163 nets, 4,917.6 um on M6-M7),
clock-spacing (nothing closer than the rule on M3 or above, 38 nets),
check-slvt (10.4% of 86,597 cells), check-aging at SS and FF,
check-clock-transition at SS and FF and clock-insertion at SS and FF.

``check-outline`` failed::

    die   227.934 x 126.630 um,   28863.3 um2, 1.8000:1
    ok   die 1.8000:1 within 1.782 to 1.818, long edge south
    MISS synthesized 14390.6 um2 over the core is 51.60%, not 52% within 0.3 points
         54.99% in this database, with scan flops, tie and tap cells
    OUTLINE CHECK: FAIL on 1 of 2 checks

The outline has been frozen since the RTL freeze (``flow/outline.tcl``), and
the RTL repairs of e1d23a5 changed the synthesized area. It went from 51.73%
of the core (14,426 um2, ``signoff-l10``) to 51.60% (14,390.6 um2), although
the netlist has 87 more cells (71,866). The check wants 52% within 0.3
points, so the change took it 0.1 point below its band. Release 1.3's
layout keeps the outline that release 1.2 gave the integrator. A core
sized again to 52% would change the die, the LEF and every stage, so it
needs a new run A and run B. The check is unchanged, and the miss is an
open item (README).

Figures against the targets
---------------------------

Sign-off's figures, ``make clock-insertion`` and the power survey
(``flow/power_survey.py`` on this build, 49 s on 4 threads). Power rests on
the memories' typical views, so it is an estimate.

========================================  ======================================
Figure                                    ``signoff-l12``
========================================  ======================================
Power, sign-off total (*est.*)            52.271 mW
Clock group (sign-off)                    8.227 mW
Setup WNS, SS, ``func``                   +94.1 ps
Hold WNS, SS / FF, both modes             +29.8 / +10.8 ps
Clock slew, every clock pin, SS / FF      36.8 / 33.1 ps (``clock_split_1_buf/A``)
Clock slew at the sinks, SS / FF          29.7 / 22.7 ps
Clock slew in sign-off's check, TT        24.8 ps
Worst data slew, SS                       77.9 ps (``pkt_data[3]``)
``clk_core`` late insertion, SS           319.5 mean, 343.9 max, 37.3 ps skew
``clk_core`` late insertion, FF           205.7 mean, 225.2 max, 28.1 ps skew
``clk_ring`` late insertion, SS / FF      131.1 / 80.9 ps mean
Static IR drop, VDD / VSS (*est.*)        1.89% / 1.86%
Routing, DRC                              0 violations; deck on 60 of 299
                                          windows clean
========================================  ======================================

The clock limit holds on every clock pin, the tree's inner nets included:
36.8 ps at SS, where ``signoff-l10`` read 42.3 ps. This is the second
attempt at that limit on the sized tree (``BUFx24`` drivers where a net
still reads over 36 ps after the splits), and it meets it. Three buffers
were swapped, as in ``signoff-l11``::

    clkbuf_0_lanes\[1\].rans_lane.loop_clk at 48.5 ps of slew: now BUFx24_ASAP7_75t_SL
    clkbuf_2_0_0_lanes\[1\].rans_lane.loop_clk at 36.1 ps of slew: now BUFx24_ASAP7_75t_SL
    clkbuf_0_clock_tap_10 at 37.1 ps of slew: now BUFx24_ASAP7_75t_SL

The ``clk_core`` skew at SS grew from 26.0 ps (``signoff-l10``) to 37.3 ps.
Port skew passed (9.6 ps at most against 62.5), and hold at FF stays at
+10.8 ps. The cause of the wider skew was not traced.

Repair buffers, from the power survey's counts of the flow's logs:

============================  ===============  ===============  ===============
Class                         ``signoff-l9``   ``signoff-l10``  ``signoff-l12``
============================  ===============  ===============  ===============
Placement (slew)              8,380            8,380            8,123
Hold at the clock tree        1,644            1,493            1,551
Global route, slew            3,650            3,649            3,521
Global route, hold            83               47               43
All                           13,757           13,569           13,238
============================  ===============  ===============  ===============

The placement and global-route slew classes fall because the netlist
changed (e1d23a5): 4,652 slew violations at placement against 4,812, and
4,111 at global route against 4,257. Which nets changed was not traced. Hold
at the clock tree is 58 above ``signoff-l10`` and 93 below release 1.2. It
follows the tree's arrivals, and the wider skew above is one likely cause;
this was not traced either.

Stage digests and times
-----------------------

Digests are the first eight hex digits of the ORFS log's SHA-1 of each
database. Times are wall clock from the ORFS logs.

============================  ==========  =========
Database                      Digest      Time
============================  ==========  =========
``1_synth``                   f7a23395    3:19 and 0:19
``3_3_place_gp``              bf12206f    1:10
``3_4_place_resized``         a3ea35be    16:15
``3_5_place_dp``              7a58e0a6    0:48
``4_1_cts``                   6436ed5e    2:09
``5_1_pin_access``            452ff2f9    2:19
``5_1_grt``                   bd21e1fd    12:25, then the trunk route
                                          (about 11 min, 2 rounds, 3 calls)
``5_2_route``                 65a0577d    24:53 (28.5 GB)
``5_3_fillcell``              d0e6eb5e    0:13
``6_1_fill`` after the ECO    d0d195b7    route ECO about 9 min
``6_final.gds``               233eb4c5    (``flow/gds_digest.py``)
============================  ==========  =========

Synthesis, placement and the clock tree give ``signoff-l11``'s digests up to
``3_5_place_dp``, and trial ``trunk-split5``'s from ``4_1_cts`` through the
global route, since both ran the same RTL and those stages' flow.
