signoff-l5: make signoff from an emptied build folder
======================================================

Commit 75272c1, one ``make signoff SIGNOFF_FLAGS=--record`` on a new
checkout with ``build/`` empty (nothing reused, no stamp written by hand),
3 h 54 min wall clock. Flow stages: synthesis 7:11, placement repair 26:56,
clock tree 3:34, global route 56:22, detailed route 69:04, final report
4:45; 0 router markers. The stages ran up to a third longer than in
``signoff-l4`` because trial routes of the trunk ECO (``runs/trunk-eco.rst``)
ran beside them on 3 and 12 threads. The flow's own thread counts were the
same, and the layout came out identical: every figure below equals
``signoff-l4``'s, and ``runs/signoff.csv`` was rewritten unchanged.

Verdict: ``SIGNOFF OPEN ric (not signed off): 29 passed; open: faults;
not applicable: frozen, antenna, levels, record``.

* rebuilt passes 4 of 4: the Liberty views that ``signoff-l4`` rebuilt now
  equal this run's, as do the LEF abstract and the pin order.
* routing passes 6 of 6 and drc 3 of 3 (0 router markers; 27,732 markers
  in 16 rules that stock blocks break too, not judged, on 60 of 299
  windows).
* faults: 3 of 4 caught; ``grade_trunk_m5`` stays under its pending row,
  since the clean copy fails ``check-trunk``.

Own checks: check-outline (starting utilization 51.73%), reset-x (every
control output known after reset), scan-shift (8 chains of 1,517, 1,517,
1,518, 1,517, 1,518, 1,517, 1,518 and 354 flops), lockstep (4 seeds,
1,836,164 edges equal), check-slvt (9.0% of 87,009 cells), check-aging and
check-clock-transition (SS and FF, 40 ps on both clocks) pass. check-trunk
fails as in ``signoff-l4``: 64 shapes below M6 on 27 of the 145 clock nets
above the leaves.

================================  ==============  ==============
Figure                            signoff-l4      signoff-l5
================================  ==============  ==============
setup WNS, SS, func               +82.6 ps        +82.6 ps
hold WNS, FF, both modes          +10.5 ps        +10.5 ps
hold WNS, SS, both modes          +31.8 ps        +31.8 ps
power, sustained workload         57.1 mW         57.1 mW
static IR drop, VDD / VSS         not recorded    1.91% / 1.91%
placed cells (final)              87,009          87,009
verdict                           FAIL            OPEN
================================  ==============  ==============

IR drop from the sign-off logs::

    VDD  Worstcase IR drop: 1.34e-02 V   Percentage drop  : 1.91 %
    VSS  Worstcase IR drop: 1.33e-02 V   Percentage drop  : 1.91 %

Worst paths (``python3 runs/worst_paths.py`` on the run's reports)::

    func SS setup
       +82.6 ps  lane_feed.beam[1] -> banks[0].symbol_bank.memory (clk_core)
       +88.5 ps  core_reset/second_stage -> pkt_last (clk_core)
       +90.1 ps  packetizer.c_slot[1] -> packetizer.checksum.part[4] (clk_core)
    func FF hold
       +10.5 ps  table_builder.tbl_wr_data[25] -> lanes[0].lane_table.memory (clk_core)
       +11.5 ps  intake.s4_distance[1][31] -> intake.s4_distance[1][30] (clk_core)
    shift FF hold
       +10.5 ps  table_builder.tbl_wr_data[25] -> lanes[0].lane_table.memory (clk_core)
    SS hold, both modes
       +31.8 ps  settings_cdc.u_loaded_sync/first_stage -> q (clk_ring)

The worst setup and hold paths end at memories, whose timing views are
typical only, so both are estimates.

Clock insertion (``make clock-insertion`` on this run's parasitics, late
side, min / mean / max and skew, all sinks):

=========  ===============================  ===============================
Clock      SS                               FF
=========  ===============================  ===============================
clk_core   321.4 / 333.8 / 343.5, 22.2 ps   209.1 / 218.6 / 226.2, 17.2 ps
clk_ring   137.2 / 140.4 / 146.3, 9.1 ps    86.9 / 90.0 / 95.4, 8.5 ps
=========  ===============================  ===============================

Clock slew at the sinks (check-clock-transition on this run's parasitics):
24.7 ps at SS and 21.2 ps at FF, worst at
``lanes[1].rans_lane.entry[44]``; sign-off's clocks check gives 21.3 ps at
TT. All are within the 40 ps limit.
