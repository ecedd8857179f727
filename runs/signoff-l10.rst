Run ``signoff-l10`` (run A of release 1.3): the clock tree on ``BUFx12f``
=========================================================================

``signoff-l10`` is run A of release 1.3: the flow of release 1.2 with the
clock tree below the taps built from ``BUFx12f_ASAP7_75t_SL`` in place of
``BUFx24_ASAP7_75t_SL`` (a332961) and the trunk route's fix for a net whose
pins lie within one pin's reach (1e23933), both described in
``runs/power-recovery.rst``. It ran on a new machine of the same kind (15
cores, 47 GB), whose cores took about 2.4 times as long as the earlier
machine's on every stage.

The layout run
--------------

Commit 6fe76da, one ``make signoff SIGNOFF_FLAGS=--record`` on a new clone
with its build folder linked to an emptied folder under ``/var/cache``
(nothing reused, no stamp written by hand). It took 4 h 47 min, from
21:25:40 to 02:13:01, and the GDS was written after 3 h 43 min. The CI
check of 592153f ran beside its first 21 minutes at lower priority;
nothing else ran beside it.

Verdict: ``SIGNOFF FAIL ric (not signed off): 29 passed; failed: rebuilt;
not applicable: frozen, antenna, levels, record``. ``rebuilt`` compared
this run's views with release 1.2's, as expected (the tool's lines,
shortened)::

    FAIL  rebuilt      2 of 4 items passed, 0 s
            fail views/ric_slow.lib: 679 entries differ from build/handoff/ric_slow.lib: ric/clk_core/timing/cell_rise/values (251.78194 against 238.29350), ...
            fail views/ric_fast.lib: 680 entries differ from build/handoff/ric_fast.lib: ric/clk_core/timing/cell_rise/values (175.88120 against 165.13329), ...

Every other check passed: routing 6 of 6, drc 3 of 3, electrical 13 of 13,
slack 36 of 36, power 4 of 4, ir 2 of 2, faults 4 of 4 and the rest.
``record`` wrote 18 figures to ``runs/signoff.csv``. Both Liberty models
and ``runs/signoff.csv`` were committed at ca74154. The LEF abstract and
the pin order are byte for byte the committed ones. The figures line::

    figures: bench_lanes=2 bench_column_cycles=384
      bench_mixed_column_cycles=336.58 synth_cells=71779 die_area_um2=28863
      core_area_um2=27887 cell_area_um2=12033 wire_length_um=4.7685e+05
      power_mw=52.278 period_ns=1.25 setup_slack_ns=0.077725
      hold_slack_ns=0.010522 timed_endpoints=45342 exceptions=20
      excepted_endpoints=1066 max_delays_ns=11.25 aspect_ratio=1.8
      column_cycles_x_lanes=768

Every own check in ``make signoff`` passed on the final database:
check-outline (1.8000:1, 51.73%), reset-x (9 outputs), scan-shift (8
chains, 10,976 flops), lockstep (4 seeds, 816,079 core cycles, 1,414
packets), check-trunk (clean, 163 nets, 5,152.9 um on M6-M7),
clock-spacing (nothing closer than the rule on M3 or above, 38 nets),
check-slvt (9.0% of 86,841 cells), check-aging at SS and FF,
check-clock-transition at SS (26.0 ps) and FF (19.9 ps) and
clock-insertion at SS and FF.

A clock net over 40 ps
----------------------

The power survey of this build (``flow/power_survey.py``, which reads the
slew at every pin of the clock tree) found one clock net over the
specification's 40 ps limit at SS: ``clknet_0_lanes[1].rans_lane.loop_clk``,
the root net of the tree below the second lane's loop clock gate, driven
by a ``BUFx12f`` where release 1.2 had a ``BUFx24``. The clock transition
check measured only the registers' and memories' clock pins, so it passed.
It now measures every pin of every clock net (37b2bee), and on this
database at SS it fails::

    ok   clock slew at most 26.0 ps on 11003 sink pins (lanes[1].lane_table.memory/rclk)
    MISS clock slew 42.3 ps at clock_split_2_buf/A on clknet_0_lanes\[1\].rans_lane.loop_clk, over 40.0
    MISS clock slew 41.4 ps at clock_split_3_buf/A on clknet_0_lanes\[1\].rans_lane.loop_clk, over 40.0
    MISS clock slew 40.9 ps at clkbuf_2_1_0_lanes[1].rans_lane.loop_clk/A on clknet_0_lanes\[1\].rans_lane.loop_clk, over 40.0
    MISS clock slew 40.0 ps at clkbuf_2_2_0_lanes[1].rans_lane.loop_clk/A on clknet_0_lanes\[1\].rans_lane.loop_clk, over 40.0
    CLOCK TRANSITION CHECK: FAIL on 4 items at the slow corner

The survey lists no other clock driver over 40 ps at SS; the new check
was not run at FF on this database. Sign-off's ``clocks`` check, which
reads the clock slew at TT, passed. So release 1.3 cannot be built from
6fe76da: the tree's root buffers need more drive than ``BUFx12f`` on this
net, and the next run A must start from a flow that gives it.

The margins
-----------

=======================================  ======================  ======================  ===========
Margin                                   ``signoff-l10``         ``signoff-l9``          Limit
=======================================  ======================  ======================  ===========
setup, SS with the aging derate, func    +77.7 ps                +89.2 ps                at least 0
hold, SS, func and shift                 +31.8 ps                +31.3 ps                at least 0
hold, FF, func and shift                 +10.5 ps                +9.7 ps                 at least 0
IR drop, ``VDD`` / ``VSS``               1.88% / 1.85%           1.91% / 1.88%           2% a rail
SLVT share                               9.0% of 86,841 cells    8.9% of 87,010 cells    35%
clock slew at the sinks, SS / FF         26.0 / 19.9 ps          26.7 / 23.6 ps          40 ps
clock slew anywhere in the tree, SS      42.3 ps                 35.3 ps                 40 ps
worst data slew, SS / FF                 75.1 / 64.8 ps          75.4 / 54.6 ps          80 ps
router markers (detailed route, ECO)     0, 0                    0, 0                    0
check-trunk                              clean                   clean                   clean
=======================================  ======================  ======================  ===========

The worst data slew at FF is a scan-enable leaf driver's input
(``scan_enable_leaf_292_driver/A``), in ``func``, where scan enable is a
constant.

Worst paths (``python3 runs/worst_paths.py`` on the sign-off run's
reports)::

    func SS setup
       +77.7 ps  table_builder.cycle[3] -> table_builder.p3_cost[15] (clk_core)
       +78.2 ps  table_builder.cycle[3] -> table_builder.p3_cost[6] (clk_core)
       +78.3 ps  table_builder.cycle[3] -> table_builder.p3_cost[5] (clk_core)
    func FF hold, and shift FF hold the same
      +10.5 ps  table_builder.freqs[38][3] -> table_builder.freqs[43][5] (clk_core)
      +11.0 ps  predict.w_word[88] -> banks[0].symbol_bank.memory (clk_core)
      +11.1 ps  table_builder.tbl_wr_data[39] -> lanes[0].lane_table.memory (clk_core)
    SS hold, both modes
      +31.8 ps  predict.n_up[0][14] -> predict.n_up[0][8] (clk_core)
      +33.2 ps  event_cdc.event_ack -> regs.counter[98] (clk_ring)
      +33.3 ps  table_builder.tbl_wr_data[25] -> lanes[0].rans_lane.entry[34] (clk_core)
    shift SS setup
    +5257.1 ps  ring_in_valid -> ring_node.frame[23] (clk_ring)

Stage digests
-------------

First 20 hex digits of each stage database's SHA-1 as the ORFS logs print
them; for the final database, the netlist and the DEF, of the file itself;
for the GDS, of ``flow/gds_digest.py``. Synthesis and placement equal
release 1.2's, since nothing before the clock tree changed, and the clock
tree's digest equals that of the trial of ``runs/power-recovery.rst`` and
of an earlier start of this run on the previous machine, which a restart
stopped during its sign-off run.

===========================  ======================  ======================
Stage database               ``signoff-l10``         ``signoff-l9``
===========================  ======================  ======================
``1_synth``                  6588a5c90c783d65285c    6588a5c90c783d65285c
``3_5_place_dp``             065a5c9831beb112f062    065a5c9831beb112f062
``4_1_cts``                  190aa22dd08feb8e4e98    4cf1308b62e896c423f9
``5_1_pin_access``           a27391b579a6ff21ddda    726186b32128fb644dad
``5_1_grt`` (global route)   67d596d4d25916ad0759    655a04fca0481b845d0d
``5_1_grt`` (trunk route)    403e7479bc3680a4d83b    0071ad6d6a748cd54b79
``5_2_route``                950f2b6000eb6b97d37a    20bdfd057256444a68f5
``5_3_fillcell``             5648f30e87b807107dd6    c7d40c1c3764b76b5c12
``6_1_fill`` (route ECO)     45a6dd37af32423f4ebf    4f063340bb9deb77ff35
``6_final.odb`` (slew ECO)   b7607119cd652880aa00    6c2baa6728c06c9460ae
``6_final.v``                22a9556f3ecab3674d41    f841c00db853f851b517
``6_final.def``              fc69a4b36cbd27dea36b    3621c45365e2e345a252
GDS (``gds_digest.py``)      857e81ebf149ff958965    d6d8d0e56b2761ad3c55
``ric_slow.lib``             717a8fd90a72e20e6c69    4811b186bf5264a59ed8
``ric_fast.lib``             34d616d028dc42936195    ec733a0619ceeef3687d
``ric.lef``                  995bd274581a9284c4b5    995bd274581a9284c4b5
``ric_pin_order.txt``        cfc6db17bbdda6fe4071    cfc6db17bbdda6fe4071
===========================  ======================  ======================

Stage times
-----------

Wall clock, from the ORFS logs' elapsed times, or the log files' times where
a stage writes none:

==============================  =============  =================  ==============
Stage                           Time           Peak memory        ``signoff-l9``
==============================  =============  =================  ==============
Yosys                           0:21, 7:07     1.9 GB             0:08, 2:43
floorplan, four steps           2:39           1.2 GB             1:06
global placement                3:08           1.7 GB             1:20
placement repair                32:04          1.2 GB             12:34
detailed placement              2:26           1.2 GB             1:02
clock tree                      5:28           1.9 GB             2:13
pin access                      8:48           1.5 GB             2:17
global route and repair         37:19          2.5 GB             15:14
trunk route                     22:26                             11:03
detailed route                  59:57          29.1 GB            24:50
fill                            0:43, 0:28     1.1 GB             0:14, 0:11
route ECO                       31:07                             12:30
final report                    6:11           3.1 GB             2:52
slew ECO and GDS merge          1:42                              0:53
hand-off views                  about 7 min                       2:29
own checks                      about 14 min                      6:01
sign-off run (8 jobs)           about 39 min                      about 21 min
==============================  =============  =================  ==============

Routing
-------

Detailed route, markers by pass: 23,413, 2,942, 2,010, 48, 9, 9, 0. Route
ECO: the same 4 ring inputs moved (``ring_in_data[0]``, ``[2]``, ``[7]``,
``ring_in_first``), markers by pass 40, 1, 0, and 47 of the 163 clock nets
above the leaves rewired. The slew ECO swapped 1 driver.
