Run ``signoff-l13`` (run B of release 1.3)
==========================================

``signoff-l13`` rebuilt the layout of run A (``signoff-l12``,
``runs/signoff-l12.rst``) on a second clone with an emptied build folder,
and signed it off against the views that run A committed at ce5e955.

How it ran
----------

To fit beside run A in one session, the run was made in three ``make``
calls in one clone and one build folder, none of which reused anything
from another build:

1. ``make cts`` at aaa7dee, from an emptied build folder under
   ``/var/cache``: 16:49:31 to 17:13:43, beside run A's placement and
   global route.
2. ``make gds`` at aaa7dee, started by a script once run A had passed its
   route ECO: 17:33 to 18:46 (GDS written at 18:39:06). Its trunk route and
   detailed route ran beside run A's own checks and sign-off run. No two
   routers ran at once.
3. ``git pull`` to 4537514, then ``make signoff``: 18:46:09 to 19:16:40.
   It redid no stage. Between aaa7dee and 4537514 only records, the two
   Liberty models, ``runs/signoff.csv`` and ``signoff/ric.toml`` (the
   crossing entry of d7ceb70) changed, and none of them is a stage input.

So run B is not one ``make signoff`` from an emptied build folder at the
commit that holds the views, which was the plan. The layout was built from
an emptied folder at a commit whose stage inputs equal those of the views'
commit, and signed off at 4537514. Its stage times are 3:01 for Yosys,
14:42 for the placement repair, 12:48 for the global route, 23:18 for the
detailed route (after an 11-minute trunk route) and 2:47 for the final
report. Added up, about 2 h 07 min of work.

Run A's flow files were e96f809's, which lack aaa7dee's ``DRT-1231``
retry of the route ECO. In both runs the ECO ended clean in its first call
(``route ECO: 0 router markers left``, 48 of 163 trunk nets rewired), so
the retry was not called.

Verdict
-------

``make signoff`` ended ``SIGNOFF PASS ric: 31 passed; not applicable:
frozen, antenna, levels``, with ``rebuilt`` 4 of 4, ``record`` 20 of 20,
``crossings`` 7 of 7 and a figures line equal to run A's::

    figures: bench_lanes=2 bench_column_cycles=384
      bench_mixed_column_cycles=336.58 synth_cells=71866 die_area_um2=28863
      core_area_um2=27887 cell_area_um2=11949 wire_length_um=4.7627e+05
      power_mw=52.271 period_ns=1.25 setup_slack_ns=0.094073
      hold_slack_ns=0.010808 timed_endpoints=45374 exceptions=20
      excepted_endpoints=1072 max_delays_ns=11.25 aspect_ratio=1.8
      column_cycles_x_lanes=768

The target failed, exit status 2, on one own check. ``check-outline``
failed as in run A (51.60% of the core against 52% within 0.3 points). Every
other own check passed with run A's figures: reset-x, scan-shift (8 chains,
10,984 flops), lockstep (4 seeds, 1,414 packets), check-trunk (clean, 163
nets, 4,917.6 um on M6-M7), clock-spacing, check-slvt (10.4% of 86,597
cells), check-aging at SS and FF, check-clock-transition (36.8 ps at SS and
33.1 ps at FF on every clock pin) and clock-insertion, whose tables equal
run A's line for line.

Release run
-----------

``signoff run signoff/ric.toml --release -j 12 --out build/signoff-release``
on the same clone and build at 4537514, from 19:17 to 19:33, nothing else
running, ended
``SIGNOFF PASS ric: 31 passed; not applicable: frozen, antenna, levels`` in 15 min on 12 jobs, with ``rebuilt`` 4 of 4 and ``record`` 20 of 20.

Repeat
------

=====================================  ==========  ==========
Output                                 Run A       Run B
=====================================  ==========  ==========
``1_synth`` (ORFS log's SHA-1)          f7a23395    f7a23395
``2_1_floorplan``                       81eea323    81eea323
``3_3_place_gp``                        bf12206f    bf12206f
``3_4_place_resized``                   a3ea35be    a3ea35be
``3_5_place_dp``                        7a58e0a6    7a58e0a6
``4_1_cts``                             6436ed5e    6436ed5e
``5_1_pin_access``                      452ff2f9    452ff2f9
``5_1_grt``, global route               bd21e1fd    bd21e1fd
``5_1_grt``, after the trunk route      dd190e19    dd190e19
``5_2_route``                           65a0577d    65a0577d
``5_3_fillcell``                        d0e6eb5e    d0e6eb5e
``6_1_fill`` after the route ECO        d0d195b7    d0d195b7
``6_final.odb`` (file SHA-1)            d0d195b7    d0d195b7
``6_final.v``, ``6_final.def``          equal       equal
``6_final.gds`` (``gds_digest.py``)     233eb4c5    233eb4c5
Views (``build/handoff``)               equal       equal
=====================================  ==========  ==========

The views compared are the two Liberty models, the LEF, the pin order and
the netlist, byte for byte, and the SPEF of each corner, equal but for its
date line.

Yosys's two intermediate files (``1_1_yosys_canonicalize``, ``1_2_yosys``)
differ between the clones, since they hold the clone's path. The
synthesized database after them is the same.
