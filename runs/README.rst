Runs
====

Each run that decided something has a short record beside this table. Runs
are named by what they reached and their lane count. Figures are at the slow
corner with the grade's derates (1.113 late on cells, 1.166 on the memories),
30 ps setup uncertainty, scan flops in and ideal clocks, unless the record
says otherwise. Memory timing rests on the kit's typical-only views, so every
slack here is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - ``synth-l3``
     - before ce212ad
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 91,004
     - 17,034 (cells and macros)
   * - ``synth-l2``, ``synth-l4``
     - ce212ad
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 71,173 / 104,276
     - 14,200 / 19,100
   * - ``floorplan-1``
     - before 1930892
     - floorplan
     - 
     - 
     - 
     - 
     - 
     - 
     - stopped: macro outside the core
   * - ``place-l3-td``
     - before 1930892
     - global placement, timing-driven, three lanes
     - +122.0
     - 0
     - not run
     - 
     - 
     - 
     - 2,846 s with the scan-enable tree
   * - ``place-l2``
     - ce212ad
     - global placement
     - -361.8
     - -1,824.8
     - not run
     - 
     - 
     - 
     - 15,330 (55% of the core)
   * - ``place-l2b``
     - fc1fb71
     - global placement
     - +35.1
     - 0
     - not run
     - 
     - 
     - 72,922 placed
     - 15,432 (55% of the core)
   * - ``cts-stock``
     - 9077cc2
     - first detailed-routing pass (stopped)
     - -247.9
     - -926.0
     - -423.7 ps after 15,146 hold buffers
     - 0
     - 
     - 
     - stock tree on ideal-clock budgets, a routing trial
   * - ``route-l2``
     - 6f79396
     - detailed routing, 64 iterations
     - +48.8
     - 0
     - +47.9 (SS), +20.0 (FF)
     - 0
     - 1 router marker
     - 
     - global-routing estimates; trunk-layer check fails (31 shapes)
   * - ``signoff-route-l2``
     - 6f79396, clock buffers renamed
     - sign-off, every check
     - +76.0
     - 0
     - +45.6 (SS), +17.3 (FF)
     - 
     - 1 router marker, DRC clean
     - 93,128 placed
     - 12,498 (cells); fails slew (605 pins at SS), routing, rtl
   * - ``final-l2``
     - 24f780c
     - GDS, after the slew ECO
     - 
     - 
     - 
     - 0
     - 1 router marker
     - 95,945 placed
     - trunk-layer check fails on one net (3 shapes)
   * - ``signoff-final-l2``
     - 24f780c
     - sign-off, every check, both modes
     - +57.4
     - 0
     - +44.8 (SS), +17.8 (FF)
     - 
     - 1 router marker, DRC clean
     - 95,945 placed
     - 12,827 (cells); ``SIGNOFF OPEN``: routing, rtl and the locked
       aspect-ratio goal on the pending list
   * - ``judge-l3`` (scratch variants)
     - 3c40ccf to 139f972
     - floorplan, clock tree, global route and sign-off rtl on copies of
       final-l2's databases
     - +85.6 (tree)
     - 0
     - +12.9 (FF), +30.8 (SS) at the tree, 1,622 hold buffers
     - 
     - 0 on the gap probe nets
     - 73,494 synthesized
     - rtl, equiv, gatesim pass on a placed database
       (``runs/judge-l3.rst``)
   * - ``l3``
     - 139f972
     - GDS (``make gds``, 181 min)
     - no setup miss at the flow's estimate
     - 0
     - 1,532 + 91 hold buffers
     - 0
     - 0 router markers
     - 89,479 at global routing
     - sign-off not run yet (``runs/l3.rst``)
   * - ``signoff-l4``
     - 45d35d2
     - GDS and sign-off, from an emptied build folder
     - +82.6
     - 0
     - +10.5 (FF)
     - 0
     - 0 router markers
     - 87,009
     - 12,170 (cells)
   * - ``signoff-l5``
     - 75272c1
     - GDS and sign-off, from an emptied build folder (SIGNOFF OPEN)
     - +82.6
     - 0
     - +10.5 (FF)
     - 0
     - 0 router markers
     - 87,009
     - 12,170 (cells)
   * - ``trunk-eco``
     - after dbf3283
     - trunk ECO on signoff-l5's routed database (not converged)
     - 
     - 
     - 
     - 
     - 61 router markers after round 1 of 3
     - 
     - 
   * - ``release-l5``
     - b3814a3
     - ``signoff run --release`` on ``signoff-l5``'s build (SIGNOFF FAIL:
       the pending trunk fault fails under ``--release``; 30 checks pass;
       ``runs/release-1.0.rst``)
     - +82.6
     - 0
     - +10.5 (FF)
     - 0
     - 0 router markers
     - 87,009
     - 12,170 (cells)
   * - ``trunk-route``
     - 110e005
     - trunk route on signoff-l5's global route (check-trunk clean), then
       detailed routing with the trunks held, stopped after 6 passes
       (``runs/trunk-route.rst``)
     - 
     - 
     - 
     - 
     - 361 router markers after pass 5, 346 against held trunks
     - 
     - 
   * - ``keepout-k1``
     - 425a66d
     - trunk keep-out, global route without repair, trunk route
       (check-trunk clean) and detailed routing with the trunks held, on a
       copy of signoff-l5's clock tree (``runs/trunk-keepout.rst``)
     - 
     - 
     - 
     - 0
     - 0 router markers after 7 passes; check-trunk clean
     - 
     - 
   * - ``signoff-l6``
     - 86411eb
     - GDS and sign-off, from an emptied build folder, with the trunk
       keep-out and trunk route (SIGNOFF FAIL: routing, drc, electrical,
       rebuilt; check-trunk clean, faults 4 of 4;
       ``runs/trunk-keepout.rst``)
     - +84.9
     - 0
     - +10.6 (FF)
     - 0
     - 0 router markers; 3 corner-spacing shapes against held trunks
     - 86,992
     - 12,168 (cells)
   * - ``eco-e1``
     - 3069b01 and its drafts
     - route ECO on a copy of ``signoff-l6``'s filled database, trials
       (``runs/route-eco.rst``)
     - 
     - 
     - 
     - 
     - 154 router markers after 2 passes, 153 of them the clock nets'
       double-spacing rule against the rails
     - 
     - 
   * - ``l6eco``
     - 3069b01
     - ``signoff-l6``'s build with the finish stage redone: route ECO, GDS
       and sign-off (SIGNOFF FAIL on ``rebuilt`` alone, with the views of
       ``signoff-l6``; rebuilt 4 of 4 at a137577; check-trunk clean;
       ``runs/route-eco.rst``)
     - +84.9
     - 0
     - +10.6 (FF)
     - 0
     - 0 router markers; sign-off routing and drc clean
     - 86,992
     - 12,168 (cells)
   * - ``l6eco`` release run
     - a137577
     - ``signoff run --release`` on ``l6eco``'s build (SIGNOFF PASS, 31
       passed; not a release, since the layout was not built by one clean
       ``make signoff``; ``runs/route-eco.rst``)
     - +84.9
     - 0
     - +10.6 (FF)
     - 0
     - 0 router markers; sign-off routing and drc clean
     - 86,992
     - 12,168 (cells)
   * - ``signoff-l7``
     - 6927a3b
     - GDS and sign-off, one ``make signoff SIGNOFF_FLAGS=--record`` from
       an emptied build folder (SIGNOFF FAIL on ``rebuilt`` alone, with
       ``l6eco``'s views; check-trunk clean; its views committed at
       869371b; ``runs/signoff-l7.rst``)
     - +87.9
     - 0
     - +10.6 (FF)
     - 0
     - 0 router markers; sign-off routing and drc clean
     - 86,992
     - 12,168 (cells)
   * - ``signoff-l7`` repeat and release run
     - 00b76e4
     - a second ``make signoff`` on ``signoff-l7``'s build (no stage
       redone), and ``signoff run --release`` beside it: release 1.1
       (``runs/signoff-l7.rst``)
     - +87.9
     - 0
     - +10.6 (FF)
     - 0
     - 0 router markers; sign-off routing and drc clean
     - 86,992
     - 12,168 (cells)
   * - ``repeat-grt`` trials (``base``, ``aslr``, ``sta1``, ``both``,
       ``one``, ``oneaslr``, ``stpa1``, ``rd12``, ``rd1``, ``pa12``,
       ``pa1``)
     - b288fbc, from b7b826e's clock tree
     - global-route stage or ``repair_design`` alone, twice each: the
       stage's ``repair_design`` differs in every run with the pin access
       in its session, and repeats without it (``runs/repeat-grt.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``split-a``, ``split-b``, ``make grt``
     - accdbde
     - global-route stage in two sessions, three runs, then the trunk route
       and the detailed route twice each: one digest each
       (655a04fca0481b845d0d, 0071ad6d6a748cd54b79, 20bdfd057256444a68f5;
       0 router markers) (``runs/repeat-grt.rst``)
     - 
     - 
     - 83 hold buffers at global routing
     - 
     - 0 router markers (detailed route 23,841 to 0 in 8 passes)
     - 
     - 
   * - ``finish-m``
     - 8f0ce93
     - ``make signoff`` on the build of the ``split`` and ``route`` trials:
       finish stage only (fill, route ECO, final report, slew ECO, GDS),
       views, own checks and sign-off (SIGNOFF FAIL on ``rebuilt`` alone,
       against release 1.1's views; ``runs/signoff-l8.rst``)
     - +89.2
     - 0
     - +9.7 (FF)
     - 0
     - 0 router markers; sign-off routing and drc clean
     - 87,010
     - 12,171 (cells)
   * - ``signoff-l8`` (run A)
     - 8f0ce93
     - GDS and sign-off, one ``make signoff SIGNOFF_FLAGS=--record`` from
       an emptied build folder, 2 h 29 min (SIGNOFF FAIL on ``rebuilt``
       alone, against release 1.1's views; every digest equal to
       ``finish-m``'s and the trials'; its views committed at bf52d40;
       ``runs/signoff-l8.rst``)
     - +89.2
     - 0
     - +9.7 (FF)
     - 0
     - 0 router markers; sign-off routing and drc clean
     - 87,010
     - 12,171 (cells)
   * - ``signoff-l9`` (run B)
     - bf52d40
     - GDS and sign-off, one ``make signoff`` from an emptied build folder
       at the commit holding ``signoff-l8``'s views, 2 h 04 min: ``SIGNOFF
       PASS ric: 31 passed``, every digest equal to ``signoff-l8``'s
       (``runs/signoff-l9.rst``)
     - +89.2
     - 0
     - +9.7 (FF)
     - 0
     - 0 router markers; sign-off routing and drc clean
     - 87,010
     - 12,171 (cells)
   * - ``signoff-l9`` release run
     - bf52d40
     - ``signoff run --release`` on ``signoff-l9``'s build: release 1.2
       (SIGNOFF PASS, 31 passed, 17 min on 12 jobs; ``runs/signoff-l9.rst``)
     - +89.2
     - 0
     - +9.7 (FF)
     - 0
     - 0 router markers; sign-off routing and drc clean
     - 87,010
     - 12,171 (cells)
   * - ``power-survey``
     - 88492da
     - survey of ``signoff-l9``'s sign-off power run (release 1.2, bf52d40):
       57.1 mW (*est.*), clock group 13.1 mW, 12.7 mW
       of it in the 737 ``BUFx24`` tree buffers; repair buffers 1.39 mW
       (``runs/power-survey.rst``)
     - +89.2
     - 0
     - +9.7 (FF)
     - 0
     - 
     - 87,010
     - 12,171 (cells)
   * - ``power-cts`` trials (``BUFx24``, ``BUFx12f``, ``BUFx10``)
     - a332961
     - clock-tree stage from release 1.2's placement with only the tree's
       buffer changed, placement wires: clock group 13.37, 8.48 and 9.88 mW
       (*est.*), worst sink slew at SS 23.4, 26.6 and 30.1 ps, 1,644, 1,493
       and 1,749 hold buffers (``runs/power-recovery.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``power-grt`` trial (``BUFx12f``)
     - a332961
     - global route and repair of the ``BUFx12f`` tree in a trial folder;
       the trunk route then stopped on ``clock_tap_12`` (fixed at 1e23933,
       where the trial's trunk route ended clean; ``runs/power-recovery.rst``)
     - +54.6 (global-route parasitics)
     - 
     - +11.1
     - 
     - 
     - 
     - 
   * - ``signoff-l10`` (run A of release 1.3)
     - 6fe76da
     - GDS and sign-off of the ``BUFx12f`` tree, one ``make signoff
       SIGNOFF_FLAGS=--record`` from an emptied build folder, 4 h 47 min on
       this slower machine (SIGNOFF FAIL on ``rebuilt`` alone, against
       release 1.2's views; views committed at ca74154); 52.3 mW (*est.*),
       clock 8.3 mW; one clock net at 42.3 ps at SS, over 40 ps
       (``runs/signoff-l10.rst``)
     - +77.7
     - 0
     - +10.5 (FF)
     - 0
     - 0 router markers; sign-off routing and drc clean
     - 86,841
     - 12,033 (cells)
   * - ``power-root24`` trial
     - 1791cd5 with the tree's root buffer ``BUFx24``
     - clock-tree stage from run A's placement; extended clock transition
       check with placement wires: 34 clock pins over 40 ps against 55 on
       run A's tree, worst 72.9 against 79.4 ps (estimates, far above the
       extracted 42.3 ps; ``runs/power-recovery.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``signoff-l11`` (run A of release 1.3, second tree)
     - 3c4de1e, resumed at 4c9fe0c and 4ed2d8e
     - route ECO: it stopped there with ``DRT-1231`` (a scan-enable pin
       without access point), after trunk-route stops on a net left below
       M6 and M7 and on a marker between two trunk nets; no views, own
       checks or sign-off (``runs/signoff-l11.rst``)
     - no setup violation at global route
     - 0
     - +12.1 after hold repair at global route
     - 0
     - 0 router markers in the detailed route
     - 
     - 
   * - ``eco-retry`` trial
     - 4ed2d8e with an uncommitted retry of the route ECO
     - route ECO on ``signoff-l11``'s build: past ``DRT-1231`` with the
       named net unrouted, router clean, but no marker report written and
       53 trunk nets rewired; not committed (``runs/signoff-l11.rst``)
     - 
     - 
     - 
     - 
     - 0 router markers in the ECO's router
     - 
     - 
   * - ``trunk-split5`` trial
     - 4ed2d8e with the split buffers 5 um off (2e4c110)
     - clock tree to trunk route in a second clone: trunk route clean in 2
       rounds, no low shape (``runs/signoff-l11.rst``)
     - no setup violation at global route
     - 0
     - 
     - 0
     - 
     - 
     - 
   * - ``eco-retry2`` trial
     - 4ed2d8e with the Makefile and route ECO of aaa7dee
     - finish stage on ``signoff-l11``'s build: call 1 stopped on
       ``DRT-1231`` as before, call 2 routed the named net again and ended
       with 0 markers and its report written; final report and slew ECO
       ran. ``check-trunk`` then failed on the known 0.716 um M2 wire of
       ``clknet_0_clock_tap_11`` (mended by 2e4c110, not in this build)
       (``runs/signoff-l11.rst``)
     - 
     - 
     - 
     - 
     - 0 router markers in the ECO's router
     - 
     - 
   * - ``signoff-l12`` (run A of release 1.3, second tree)
     - e96f809
     - sign-off: ``SIGNOFF FAIL`` on ``crossings`` (the fresh mark not
       listed, mended at d7ceb70) and ``rebuilt`` (expected in run A);
       views committed at ce5e955; every own check passed but
       ``check-outline`` (51.60%); power 52.271 mW (*est.*), clock group
       8.227 mW, clock slew 36.8 ps at SS on every clock pin
       (``runs/signoff-l12.rst``)
     - +94.1
     - 0
     - +10.8 (FF)
     - 0
     - 0 router markers; sign-off routing and drc clean
     - 86,597
     - 11,949 (cells)
   * - ``signoff-l13`` (run B of release 1.3)
     - aaa7dee for the layout, 4537514 for the sign-off
     - sign-off: ``SIGNOFF PASS ric: 31 passed``, ``rebuilt`` 4 of 4;
       every stage digest, the GDS digest and the views equal run A's;
       every own check passed but ``check-outline`` (51.60%)
       (``runs/signoff-l13.rst``)
     - +94.1
     - 0
     - +10.8 (FF)
     - 0
     - 0 router markers; sign-off routing and drc clean
     - 86,597
     - 11,949 (cells)
