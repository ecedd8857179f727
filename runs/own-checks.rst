Own checks: first runs and seen failures
========================================

Each of our own checks was run once on a good input and once on a bad one.
The good inputs are the placed database of commit 9077cc2's netlist (the
scan run also on an older placement with the same chains) and the RTL at that
commit. The bad inputs are copies under build/, made for the purpose and not
kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Good input, result
     - Bad input, result
   * - SLVT share (``checks/slvt_share.tcl``)
     - global placement: LVT 12,677 (17.4%), RVT 53,429 (73.3%), SLVT 6,816
       (9.3%) of 72,922 cells, clean
     - 30,000 cells swapped to SLVT by odb: ``SLVT CHECK: FAIL, SLVT on
       50.5% of 72922 cells, above 35%``
   * - Outline and utilization (``checks/outline.tcl``)
     - die 227.934 x 126.630 um (1.8000:1), core 224.046 x 124.470 um,
       cells and macros of the synthesized netlist 51.82% of the core, clean
     - die 12 um wider: ``MISS die is 1.8948:1, outside 1.782 to 1.818``;
       the floorplan database given as the netlist: ``54.88%, not 52%
       within 0.3 points``
   * - Aging derate (``checks/aging_derate.tcl``)
     - SS: cells 1.113 late on 43 arcs and 0.95 early, memories 1.166 and
       0.90; FF: 1.05, 0.95, 1.10 and 0.90, clean
     - grade copy without the aging factor: ``MISS standard cells late
       1.0500 to 1.0500 on 43 arcs, not 1.113`` and seven memory misses;
       memory derate line removed: 14 misses
   * - Four-state reset (``tb/reset_x/run.py``)
     - 9 outputs known after both resets and after each alone, 1,667 beams,
       355 packet words, 2 restart words, 18 ring bytes, 33 s
     - ``out_valid`` reset removed: ``pkt_valid is x``, ``RESET_X FAIL 9
       faults 3 outputs failed``
   * - Packets of the four-state run against the model (``tb/reset_x/run.py``
       since ff6232c)
     - RTL of e1d23a5: ``4 coded packets equal to the model's``, 17 s
     - RTL of 4bc7f0b, whose rotation index Icarus reads as unknown:
       ``segment 0 packet 1 word 18: ... data 0000000048cb4285, the model
       sends ... 0000000000d8f8c7``, no coded packet equal
   * - Scan shift (``tb/scan/run_scan.py``)
     - chains 0 to 6 of 1,516 flops and chain 7 of 354, lengths traced and
       measured equal, parity 0, 230 s
     - three chains broken (an SI skipping a flop, an SI cut, an SI tied to
       its own output): ``FAIL (chains 3 5 6)``
   * - RTL against final netlist from reset (``tb/lockstep/run.py``)
     - route-l2's final netlist (clock buffers renamed): ``LOCKSTEP PASS: 4
       seeds, 816079 clk_core cycles, 1836164 edges compared equal; 333788
       beams in 2400 columns, 1414 packets (1078 coded, 332 uncoded, 5
       restart words), 572 ring frames back``, 394 s
     - the same netlist with one gate in the cone of
       ``table_builder.job_commits[0][3]`` changed from AO21x1 to OA21x2:
       ``LOCKSTEP FAIL: ... seed 1: pkt_data differs at 200177.500 ns``; a
       missing netlist and a missing yosys also end in ``LOCKSTEP FAIL``
   * - Trunk layers (``checks/trunk_layers.tcl``)
     - a copy of a global-routed database of commit 4fe6d55's clock tree with
       only the clock nets and their cells, detail-routed: ``TRUNK CHECK:
       clean, 137 clock nets above the leaves (131 of clk_core, 6 of
       clk_ring) with 4777.5 um on M6-M7 and 9111 pin-access shapes below
       within 5.0 um of a pin, 594 leaf nets``
     - the same copy with a 20 um M3 wire added to ``clock_trunk_2_0``:
       ``FAIL, 1 shapes ... below M6-M7 beyond pin access``; route-l2's
       routing: ``FAIL ... 31``; a database that does not exist: ``FAIL ...
       cannot be read``; one with no routing: ``FAIL, clk_core of clk_core
       has no routing``
   * - Trunk keep-out (``flow/trunk_keepout.tcl``, its check after
       legalisation)
     - signoff-l5's clock-tree database at commit 86411eb: 2,767 keep-outs,
       7,427 cells moved, no cell inside a keep-out
     - the same with the legaliser not run: ``trunk keep-out: 3152 cells
       overlap a keep-out after legalisation``
   * - Trunk hold, last hook (``flow/trunk_hold_post.tcl``)
     - the signals' route of ``keepout-k1``: 145 nets put back, 2,767
       keep-outs taken away, 777 trunk cells unlocked
     - attempt 3's trunk route, which has no keep-out: ``no trunk keep-out
       to take away: trunk_keepout.tcl has not run``
   * - Route ECO (``flow/route_eco.tcl``), its guards on the port slews
       and on the router's result
     - run ``l6eco``: 4 slow ports found, 0 router markers left
     - the extraction's rules file missing (``RCX_RULES`` on a file that
       does not exist), on a copy of ``signoff-l6``'s filled database:
       ``route ECO: port_slews.tcl failed`` and no database written. The
       router stopped after two passes in a trial (a limit set for that
       trial only): ``route ECO: 154 router markers left``
   * - Clock spacing (``checks/clock_spacing.py``)
     - the main build's filled database after the route ECO at 8f0ce93
       (the split global route's build): 38 nets with the rule, closer than
       it only on M1 (360 pairs to the rails, 3 to cell obstructions) and
       M2 (338 to the rails), ``CLOCK SPACING: PASS``; 27 s
     - a copy of the same build's routed database (before the route ECO)
       with the rules' M5 spacing raised from 0.048 to 1 um: ``CLOCK
       SPACING: FAIL, 6008 pairs of clock wiring closer than the rule on M3
       or above`` (1,354 to the rails, 63 to the same net, 4,591 to
       signals); a database that does not exist: ``FAIL, CHECK_DESIGN ...
       cannot be read``; the first draft stopped on a wrong call and
       failed with ``the report stopped: TypeError ...``
   * - Clock transition and insertion on estimated wires
       (``CHECK_ESTIMATE=1``, ``make trial-report``), and the trial power
       script (``flow/power_trial.tcl``)
     - release 1.2's clock-tree database (``signoff-l9``'s build): slew
       23.4 ps at SS, late insertion 377.9 to 419.7 ps; power 51.390 mW
       less the sign-off's macro adder, and on that run's final database
       with its TT parasitics the clock group equals sign-off's 13.080 mW
     - the same database with the 624 leaf buffers swapped to ``BUFx2``:
       ``MISS clock slew 88.2 ps ... over 40.0``; no layer parasitics
       file: ``CLOCK INSERTION: FAIL, LAYER_PARASITICS_FILE is not set``; a
       missing sign-off run: ``POWER TRIAL: FAIL, .../activity/activity.tcl
       cannot be read``
   * - Clock transition on every pin of the clock nets
       (``checks/clock_transition.tcl``, added after ``signoff-l10``)
     - every pin of the clock nets, sinks and tree buffers alike, within
       the limit: the same run at FF was not repeated with the new part,
       and no database that passes it at SS has been built since
     - ``signoff-l10``'s final database with its SS parasitics (a real
       miss, which the part on sinks alone had passed at 26.0 ps):
       ``MISS clock slew 42.3 ps at clock_split_2_buf/A on
       clknet_0_lanes\[1\].rans_lane.loop_clk, over 40.0`` and three more
       pins of that net (41.4, 40.9 and 40.0 ps), ``CLOCK TRANSITION
       CHECK: FAIL on 4 items at the slow corner``

The four-state run also failed once on the real RTL before commit 9077cc2::

    FAULT 1.925 ns phase both: pkt_last is x

``pkt_last`` was the valid register and the entry's last bit, and the valid
register clears two edges after the domain enters reset. It is now gated by
``pkt_valid``, which the reset synchronizer's output already holds low, and
the run passes.

Scan shift simulation in Verilator has no unknown state, so the script runs
each pattern twice from different random register contents and counts a bit
that differs as unknown. A cut chain shows as a pattern that never comes out
rather than as unknown bits. Shift timing is left to the sign-off run's
``shift`` mode.
