Power survey of release 1.2 (signoff-l9)
========================================

Release 1.2 is the layout of run ``signoff-l9`` at commit bf52d40
(``runs/signoff-l9.rst``). Its sign-off power run gives 57.11 mW at TT on
the sustained workload, with the activity of the gate-level simulation and
the extracted TT parasitics. We wanted to know where that power goes, how
much of it sits in the clock tree and in the buffers that the flow's repair
steps added, and which of it a power recovery could reach.

``flow/power_survey.py`` reads that build and nothing else. It joins the
sign-off's per-instance power table (``signoff/power/instances.tsv``) with
the final database (``6_final.odb``), compares the instance names of the
stage databases from ``2_floorplan`` to ``6_final``, traces each repair
buffer's net through buffers and inverters to its first driver and its
loads, and times the clock tree at SS with the sign-off's own SS Liberty
list, the sign-off's SS SPEF and ``constraints/ric_func.sdc`` with the grade
script (both unchanged since bf52d40). It was run once, in one
``openroad -python`` session on 4 threads, in 65 s::

    openroad -python -no_splash -threads 4 flow/power_survey.py \
        --build BUILD --out build/power_survey

where ``BUILD`` is ``signoff-l9``'s build folder. Every power figure below
comes from that sign-off run and is at TT. Figures for the memories rest on
the kit's typical-only fake macro models, so they and the total are
estimates.

Power by group
--------------

Clock cells are those on the walk from ``clk_core`` and ``clk_ring``
through buffers and clock gates, and the timer agrees on every one of them
(777 drivers). A tree-builder buffer (``clkbuf_*``) counts as a leaf when it
drives only registers, clock gates or memories. Repair buffers are known by
the resizer's name prefixes, wherever they sit in the hierarchy.

=======================================================  =======  ========  =========  =======  ======  =====
Group                                                    Cells    Internal  Switching  Leakage  Total   Share
=======================================================  =======  ========  =========  =======  ======  =====
memories, Liberty (estimate)                             7        21.531    0.058      0.902    22.492  39.4%
memories, per-macro figure (estimate)                    7                                      5.800   10.2%
clock: root, trunk, tap, split, memory and ring buffers  64       0.585     0.325      0.004    0.913   1.6%
clock: gates (ICG)                                       2        0.003     0.002      0.000    0.005   0.0%
clock: tree-builder upper levels (``clkbuf_*``)          87       0.990     0.752      0.006    1.748   3.1%
clock: tree-builder leaf level (``clkbuf_*``)            624      7.592     2.777      0.045    10.414  18.2%
registers                                                10,996   10.776    0.311      0.024    11.112  19.5%
combinational logic                                      60,848   1.570     1.586      0.069    3.225   5.6%
scan-enable inverters (``scan_enable_*_driver``)         478      0.000     0.000      0.003    0.003   0.0%
scan port buffers                                        16       0.000     0.000      0.000    0.000   0.0%
repair buffers ``wire*``                                 6,570    0.269     0.426      0.022    0.717   1.3%
repair buffers ``load_slew*``                            5,430    0.198     0.307      0.018    0.523   0.9%
repair buffers ``hold*``                                 1,727    0.075     0.059      0.000    0.135   0.2%
repair buffers ``input*``                                90       0.008     0.004      0.000    0.012   0.0%
repair buffers ``output*``                               78       0.002     0.005      0.000    0.007   0.0%
filler, decap and tap cells                              103,001  0.000     0.000      0.000    0.000   0.0%
sum of the groups                                        190,018                                57.105  100%
sign-off total (``power_mw``)                                                                   57.105
=======================================================  =======  ========  =========  =======  ======  =====

All figures are in mW. The groups add up to the sign-off total to the last
microwatt, and regrouped as the sign-off groups them they give its own
figures: clock 13.080, sequential 11.112, combinational 4.622 (logic, scan
cells and repair buffers), macro 28.292 and leakage 1.094 mW.

The memories' 28.29 mW is two parts. The Liberty part is 2.29 mW for each
256x128 and 256x64 bank and 4.44 mW for each 128x64 register file. Nearly
all of it is internal power, and that is the same for every macro of a size
whatever its traffic. The other 5.80 mW is the per-macro figure of the
sign-off limits (1.2, 0.8 and 0.6 mW per macro), which the sign-off adds to
each macro's Liberty power.

We found no spare or unconnected cell. Every cell has its inputs
connected and its output loaded. 11,542 cells show no internal or switching power on the
workload (22.3 uW of leakage, 1,322 um2). The 702 ``BUFx16f_ASAP7_75t_R``
among them are repair buffers that the global-route repair put on the
scan-enable tree, which the workload holds at 0 like any functional run.

Clock tree by level
-------------------

Slews are the worst of rise and fall at SS on the extracted SS parasitics,
at the driver's clock input, at its output pin and at the pins it drives.
Depth counts the drivers from the clock port, the driver included. Power is
at TT.

=======================  ====================  =====  =====  ============  =======  ========  ========  ==========  =====
Level                    Cell                  Count  Depth  Fanout        In (ps)  Out (ps)  At loads  Per driver  Total
                                                             min/mean/max                     (ps)      (uW)        (mW)
=======================  ====================  =====  =====  ============  =======  ========  ========  ==========  =====
``clock_root``           BUFx16f_ASAP7_75t_SL  3      1-3    1/1.0/1       25.0     15.3      25.0      11.24       0.034
``clock_repeater``       BUFx16f_ASAP7_75t_SL  2      5      1/1.0/1       26.9     13.1      16.1      11.18       0.022
``clock_trunk``          BUFx16f_ASAP7_75t_SL  15     4-8    2/2.1/3       20.4     20.2      26.9      12.16       0.182
``clock_tap``            BUFx16f_ASAP7_75t_SL  16     9      1/1.0/1       19.2     10.7      10.9      8.87        0.142
clkbuf upper, core       BUFx24_ASAP7_75t_SL   74     10-11  3/7.1/12      30.2     31.3      35.3      21.35       1.580
``clock_split``          BUFx24_ASAP7_75t_SL   16     4-11   5/6.5/8       31.9     24.6      28.2      19.10       0.306
clkbuf leaf, core        BUFx24_ASAP7_75t_SL   534    12     4/17.8/27     35.3     20.3      26.7      17.71       9.458
``clock_memory``         BUFx24_ASAP7_75t_SL   10     12     1/1.0/1       33.8     25.9      23.2      22.46       0.225
clock gate (ICG)         ICGx4_ASAP7_75t_SL    2      9      1/1.0/1       20.8     12.9      13.0      2.33        0.005
clkbuf upper, lane loop  BUFx24_ASAP7_75t_SL   10     10-11  4/6.8/9       31.1     25.4      31.9      16.12       0.161
clkbuf leaf, lane loop   BUFx24_ASAP7_75t_SL   70     12     3/16.4/25     29.6     19.1      21.7      13.01       0.911
``clock_ring_root``      BUFx16f_ASAP7_75t_SL  1      1      1/1.0/1       25.0     11.7      13.1      1.31        0.001
``clock_ring_tap``       BUFx16f_ASAP7_75t_SL  1      2      1/1.0/1       13.1     9.9       9.9       1.14        0.001
clkbuf upper, ring       BUFx24_ASAP7_75t_SL   3      3-4    3/5.7/8       17.3     23.3      28.7      2.46        0.007
clkbuf leaf, ring        BUFx24_ASAP7_75t_SL   20     5      12/18.2/23    28.7     19.1      23.5      2.26        0.045
=======================  ====================  =====  =====  ============  =======  ========  ========  ==========  =====

No clock driver comes near the grade's 40 ps. The worst slew at a register
is 26.7 ps, as the project's own clock-transition check reported for this
run, and the worst anywhere in the tree is 35.3 ps, at the inputs of the
core leaf buffers.

Repair buffers by stage
-----------------------

A buffer belongs to the stage whose database first holds its name. Area and
power count the buffers still in the final layout, with their final cells.

================  ==============  ======  ====  =============================================  =======  =====
Stage             Prefix          Added   Gone  Main cells in the final layout                 Area     Power
                                                                                               (um2)    (mW)
================  ==============  ======  ====  =============================================  =======  =====
global placement  ``input*``      90      0     BUFx2_ASAP7_75t_L 86, BUFx3_ASAP7_75t_L 4      6.6      0.012
global placement  ``output*``     78      0     BUFx2_ASAP7_75t_L 78                           5.7      0.007
placement repair  ``load_slew*``  3,362   21    BUFx3_ASAP7_75t_L 1,613, BUFx4f_ASAP7_75t_L    301.4    0.373
                                                525, BUFx2_ASAP7_75t_L 475
placement repair  ``wire*``       5,018   9     BUFx3_ASAP7_75t_L 1,664, BUFx4f_ASAP7_75t_L    488.9    0.595
                                                1,629, BUFx2_ASAP7_75t_L 572
clock tree        ``hold*``       1,644   0     BUFx2_ASAP7_75t_R 1,641, BUFx3_ASAP7_75t_R 2   119.9    0.130
global route      ``hold*``       83      0     BUFx2_ASAP7_75t_R 83                           6.1      0.005
global route      ``load_slew*``  2,089   0     BUFx3_ASAP7_75t_L 815, BUFx2_ASAP7_75t_L 682,  263.6    0.150
                                                BUFx16f_ASAP7_75t_R 310
global route      ``wire*``       1,561   0     BUFx3_ASAP7_75t_L 490, BUFx2_ASAP7_75t_L 473,  231.7    0.122
                                                BUFx16f_ASAP7_75t_R 392
all                               13,925  30                                                   1,423.8  1.394
================  ==============  ======  ====  =============================================  =======  =====

The 30 that are gone were removed in the clock-tree stage when the scan
chains were re-ordered. Detailed route, fill, the route ECO and the slew ECO
added no buffer. The route ECO resized four ring input buffers
(``input332``, ``input334``, ``input339``, ``input340`` to
BUFx3_ASAP7_75t_L) and the slew ECO one hold buffer (``hold9502``). The
13,895 repair buffers left take 1,424 um2, 11.7% of the 12,171 um2 of
cells.

Repair buffers by kind of net
-----------------------------

Each buffered net is the original net that the buffers split, that is the
nets joined through repair buffers. Its kind comes from its first driver
upstream that is not a buffer or inverter, and from its loads downstream
through buffers and inverters, taken in the order of the table: a net from
``scan_en``, from a reset port or a reset synchronizer, into a clock gate's
enable, from or into a memory, from an input port or into an output port,
into scan inputs only, and otherwise from a register or logic cell.
Half-perimeter is that of the original driver and its loads, and routed
length that of all the net's pieces in the final database.

=========================  =====  =======  =======================================  =====  =======  ==============  =======
Kind                       Nets   Buffers  By prefix                                Power  Area     Half-perimeter  Routed
                                                                                    (mW)   (um2)    (um)            (um)
=========================  =====  =======  =======================================  =====  =======  ==============  =======
scan enable                477    931      wire 478, load_slew 453                  0.001  273.5    20,509          29,850
resets                     73     185      wire 118, load_slew 65, input 2          0.001  22.5     6,106           7,496
clock-gate enables         2      4        wire 4                                   0.000  0.3      94              100
memory outputs             0      0
memory inputs              659    1,641    hold 775, wire 733, load_slew 133        0.170  143.4    18,259          20,914
port nets                  197    617      hold 412, input 88, output 78, wire 34,  0.072  45.5     3,562           3,927
                                           load_slew 5
scan chain links only      0      0
register-to-register data  6,261  10,517   wire 5,203, load_slew 4,774, hold 540    1.149  938.6    167,291         201,582
other                      0      0
all                        7,669  13,895                                            1.394  1,423.8  215,821         263,869
=========================  =====  =======  =======================================  =====  =======  ==============  =======

Every one of the 931 scan-enable buffers came from the global-route repair,
702 of them BUFx16f_ASAP7_75t_R. The 775 hold buffers on memory inputs sit
mostly on write data (395 on the 256x128 banks' ``wd_in``, 249 on the
register files' ``wdata_in``), where the fake models ask for a flat 50 ps of
hold, so that count is an estimate too. The 412 hold buffers on port nets
serve mostly the return-stream inputs (the worst hold endpoints in the
clock-tree log are ``intake.port_entry`` registers), whose minimum input
delay is 0. No net ends only at scan inputs, but 319 hold buffers feed
nothing else (0.011 mW).

Repair buffers by length
------------------------

===================  =====  =======  ===============  ======================================  ==========
Half-perimeter (um)  Nets   Buffers  Buffers per net  By prefix                               Power (mW)
===================  =====  =======  ===============  ======================================  ==========
0 to 10              1,962  2,802    1.43             load_slew 1,419, hold 961, wire 352,    0.204
                                                      input 35, output 35
10 to 25             2,299  3,641    1.58             load_slew 1,906, wire 1,383, hold 291,  0.391
                                                      input 34, output 27
25 to 50             2,228  4,359    1.96             wire 2,606, load_slew 1,405, hold 321,  0.503
                                                      input 13, output 14
50 to 100            1,072  2,603    2.43             wire 1,882, load_slew 564, hold 147,    0.285
                                                      input 8, output 2
100 to 150           71     281      3.96             wire 191, load_slew 84, hold 6          0.007
150 to 200           30     120      4.00             wire 97, load_slew 22, hold 1           0.004
200 to 300           7      89       12.71            wire 59, load_slew 30                   0.000
300 and over         0      0                                                                 0.000
===================  =====  =======  ===============  ======================================  ==========

More than half of the buffered nets (4,261 of 7,669) span less than 25 um,
so most of the repair is for load rather than length. The few long nets are
the scan-enable and reset trees, which carry no power on the workload.

Repair buffers by violation
---------------------------

The counts are the resizer's own summary lines in the stage logs. The last
three columns are the buffers of that stage still in the final layout.

================  =====  ===========  ======  =========  ========  =====  =========  =======  =====  ==========  =====
Stage             Slew   Capacitance  Fanout  Long wire  Buffers   Nets   Hold       Hold     wire*  load_slew*  hold*
                                                         inserted         endpoints  buffers  left   left        left
================  =====  ===========  ======  =========  ========  =====  =========  =======  =====  ==========  =====
placement repair  4,812  0            0       0          8,380     4,756                      5,009  3,341       0
clock tree                                                                904        1,644    0      0           1,644
global route      4,257  1            0       0          3,650     2,032  83         83       1,561  2,089       83
================  =====  ===========  ======  =========  ========  =====  =========  =======  =====  ==========  =====

From ``3_4_place_resized.log``, ``4_1_cts.log`` and ``5_1_grt.log``::

    [INFO RSZ-0034] Found 4812 slew violations.
    [INFO RSZ-0038] Inserted 8380 buffers in 4756 nets.
    Scan chains re-ordered: 10160 of 10968 neighbours on one leaf, 20318 um between neighbours, 30 buffers removed
    [INFO RSZ-0046] Found 904 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1644 hold buffers.
    repair_design -verbose -slew_margin 20
    [INFO RSZ-0034] Found 4257 slew violations.
    [INFO RSZ-0036] Found 1 capacitance violations.
    [INFO RSZ-0038] Inserted 3650 buffers in 2032 nets.
    [INFO RSZ-0032] Inserted 83 hold buffers.

Neither repair printed a fanout or long-wire count. Every design repair was
called by slew against the grade's 80 ps data limit, apart from one
capacitance violation, so the prefixes name the resizer's move rather than
a separate cause: ``wire`` for a repeater along a wire and ``load_slew``
for a buffer that splits the loads. The global-route repair aims 20% under
the limit on purpose (``flow/clock_layers.tcl``), and its 3,650 buffers
take 0.272 mW.

What the figures point at
-------------------------

Outside the memories, the clock tree and the registers take 24.2 of the
28.8 mW that the standard cells draw. The 624 leaf buffers alone take
10.41 mW, all BUFx24_ASAP7_75t_SL with a mean fanout of 17.6, and their
worst slew at a register is 26.7 ps against a limit of 40 ps. A smaller
leaf cell or larger leaf clusters are the largest recovery in the tree, and
we have not measured what either would give.

In the data path the registers are the target. Their 10.78 mW of internal
power is nearly all clock-pin power, and on the workload 5,682 of the
10,996 registers toggle in fewer than 1% of the cycles while taking
5.28 mW of it. 3,998 of those are enable flops, which could sit behind a
clock gate on their existing enable, and most are in the table builder and
the histograms:

=============  =========  ==============  ==============  ========
Unit           Registers  Toggling under  Of them enable  Internal
                          1% of cycles    flops           (mW)
=============  =========  ==============  ==============  ========
table_builder  2,208      1,796           1,535           1.774
histogram      1,364      1,203           1,193           1.192
pkt_fill       1,097      588             232             0.580
intake         1,174      502             228             0.495
predict        1,137      395             220             0.391
lane_feed      607        311             136             0.306
packetizer     809        212             138             0.214
other units    2,600      675             316             0.326
all            10,996     5,682           3,998           5.278
=============  =========  ==============  ==============  ========

Besides, 163 core leaf buffers (2.55 mW) drive only such registers, and 326
(5.41 mW) drive at least half. Gating the builder's and the histograms'
banks could save up to about 3 mW of register power and part of that leaf
power. That is a bound, not an estimate, since the toggle rate of a
register's output says nothing about how often its enable is high.

The repair buffers are small by comparison, 1.39 mW in all and 1.15 mW on
data nets. Of the 893 repair buffers behind a driver of x8 or more, 890
are on the scan-enable and reset trees, and together they draw about
1 uW. So there are no repair buffers behind strong drivers to recover in the
data path, where all but three sit behind x1 to x6 drivers. 5,326 of all
repair buffers are driven by another repair buffer. The scan-enable tree's 931
buffers cost 273.5 um2 and no power on the workload, since ``scan_en``
changes only when a tester moves between shift and capture.

What looked wrong, and what went unchecked
------------------------------------------

* The sign-off total counts memory power twice over. It takes the memories'
  Liberty power (22.49 mW) and adds the per-macro figures (5.80 mW) that the
  requirements give for the IR-drop check. Without the latter the block
  draws 51.31 mW. Both parts rest on typical-only models, and the Liberty
  part is two to seven times the per-macro figures.
* One hold buffer sits inside a synchronizer, between the first stage and
  the second of ``settings_cdc.u_report_ack_sync``
  (``settings_cdc.u_report_ack_sync/hold10157``, added in the clock-tree
  stage). It takes settling time from the crossing.
* The clock-tree log says 1,644 hold buffers, and 1,643 of them have a
  top-level name. The other is the one above.
* Power is the sign-off's, at TT, with glitches left out. We did not
  recompute it, nor look at FF. The clock slews were timed at SS only.
* The kinds rest on tracing through every buffer and inverter. A net from
  a register through logic counts as register-to-register data.
* No saving above was tried on the layout. The gating bound rests on output
  toggles, not on enable activity.
