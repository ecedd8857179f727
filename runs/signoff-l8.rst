Run ``signoff-l8`` (run A): the repeatable flow from an emptied build folder
============================================================================

``signoff-l8`` is the first ``make signoff`` of the flow with the
global-route stage in two sessions (``runs/repeat-grt.rst``), run as one
command from a clean checkout. Its views are the ones that a second clean
run (run B) must rebuild exactly. A second set of digests comes from run
``finish-m``: ``make signoff`` on the build that the repeat trials of
``runs/repeat-grt.rst`` left in the main checkout, at the same commit,
which redid only the finish stage (fill, route ECO, final report, slew ECO,
GDS) and the checks. Both ran on this machine (15 cores, 47 GB).

The layout run
--------------

Commit 8f0ce93, one ``make signoff SIGNOFF_FLAGS=--record`` on a new clone
with its build folder linked to an emptied folder under ``/var/cache``
(nothing reused, no stamp written by hand). It took 2 h 29 min, from
09:37:40 to 12:07:10, and the GDS was written after 1 h 54 min.
``finish-m`` shared the machine with it from 09:39 to 10:43, that is up to
the middle of the global route.

Verdict: ``SIGNOFF FAIL ric (not signed off): 29 passed; failed: rebuilt;
not applicable: frozen, antenna, levels, record``. ``rebuilt`` compared
this run's views with release 1.1's, as expected (the tool's lines,
shortened)::

    FAIL  rebuilt      2 of 4 items passed, 0 s
            fail views/ric_slow.lib: 417 entries differ from build/handoff/ric_slow.lib: ric/pkt_ready/timing/rise_constraint/values (205.44536 against 202.27522), ...
            fail views/ric_fast.lib: 365 entries differ from build/handoff/ric_fast.lib: ric/pkt_ready/timing/rise_constraint/values (151.56448 against 149.85716), ...

Every other check passed: routing 6 of 6, drc 3 of 3, electrical 13 of 13,
slack 36 of 36, faults 4 of 4 and the rest. ``record`` is not applicable
under ``--record``, which wrote 18 figures to ``runs/signoff.csv``. Both
Liberty models and ``runs/signoff.csv`` were committed at bf52d40. The LEF
abstract and the pin order are byte for byte the committed ones.

Every own check passed on the final database: check-outline (1.8000:1,
51.73%), reset-x (9 outputs), scan-shift (8 chains, 10,976 flops),
lockstep (4 seeds, 816,079 core cycles, 1,414 packets), check-trunk (clean,
145 nets, 4,964.4 um on M6-M7), check-slvt (8.9% of 87,010 cells),
check-aging at SS and FF, check-clock-transition at SS (26.7 ps) and FF
(23.6 ps) within 40 ps, and clock-insertion at SS and FF. ``make
clock-spacing`` is later than 8f0ce93; it was run by hand on this run's
final database and passed (below).

The margins
-----------

=======================================  ======================  ===========
Margin                                   ``signoff-l8``          Limit
=======================================  ======================  ===========
setup, SS with the aging derate, func    +89.2 ps                at least 0
hold, SS, func and shift                 +31.3 ps                at least 0
hold, FF, func and shift                 +9.7 ps                 at least 0
IR drop, ``VDD`` / ``VSS``               1.91% / 1.88%           2% a rail
SLVT share                               8.9% of 87,010 cells    35%
clock slew at the sinks, SS / FF         26.7 / 23.6 ps          40 ps
worst data slew, SS / FF                 75.4 / 54.6 ps          80 ps
router markers (detailed route, ECO)     0, 0                    0
check-trunk                              clean                   clean
=======================================  ======================  ===========

Stage digests
-------------

First 20 hex digits of each stage database's SHA-1 as the ORFS logs print
them; for the final database, the netlist and the DEF, of the file itself;
for the GDS, of ``flow/gds_digest.py``, which leaves the writer's dates out.
The earlier rows of the second column are the repeat trials' (``split-a``,
``split-b``, ``make grt``, ``route-1``, ``route-2`` of
``runs/repeat-grt.rst``), from whose databases ``finish-m`` went on.

===========================  ======================  ======================
Stage database               ``signoff-l8``          repeat trials and
                                                     ``finish-m``
===========================  ======================  ======================
``1_synth``                  6588a5c90c783d65285c    (not rebuilt)
``3_5_place_dp``             065a5c9831beb112f062    (not rebuilt)
``4_1_cts``                  4cf1308b62e896c423f9    4cf1308b62e896c423f9
``5_1_pin_access``           726186b32128fb644dad    726186b32128fb644dad
``5_1_grt`` (global route)   655a04fca0481b845d0d    655a04fca0481b845d0d
``5_1_grt`` (trunk route)    0071ad6d6a748cd54b79    0071ad6d6a748cd54b79
``5_2_route``                20bdfd057256444a68f5    20bdfd057256444a68f5
``5_3_fillcell``             c7d40c1c3764b76b5c12    c7d40c1c3764b76b5c12
``6_1_fill`` (route ECO)     4f063340bb9deb77ff35    4f063340bb9deb77ff35
``6_final.odb`` (slew ECO)   6c2baa6728c06c9460ae    6c2baa6728c06c9460ae
``6_final.v``                f841c00db853f851b517    f841c00db853f851b517
``6_final.def``              3621c45365e2e345a252    3621c45365e2e345a252
GDS (``gds_digest.py``)      d6d8d0e56b2761ad3c55    d6d8d0e56b2761ad3c55
``ric_slow.lib``             4811b186bf5264a59ed8    4811b186bf5264a59ed8
``ric_fast.lib``             ec733a0619ceeef3687d    ec733a0619ceeef3687d
``ric.lef``                  995bd274581a9284c4b5    995bd274581a9284c4b5
``ric_pin_order.txt``        cfc6db17bbdda6fe4071    cfc6db17bbdda6fe4071
===========================  ======================  ======================

So the finish stage repeats too, on the route's 12 threads and the flow's 4
for the final report and slew ECO, on this machine. Three written files
differ between the two runs and were read line by line:

* ``6_final.sdc``, which the final report writes and no later step reads:
  the same lines, with the memories' two ``set_timing_derate`` lines in
  another place. The stage's order of the library cells is not fixed.
* ``6_final.spef`` and the views' SPEF: only the ``*DATE`` line differs.
* The GDS files' SHA-1, since the writer stamps the date; the digest
  without dates is equal.

Of the sign-off run's 99 figures, all but the ``rtl`` simulation's own run
time are equal between ``signoff-l8`` and ``finish-m``, and so are the worst
paths below.

Stage times
-----------

Wall clock, from the ORFS logs' elapsed times, or the log files' times where
a stage writes none:

==============================  ===========  =================  ==============
Stage                           Time         Peak memory        ``signoff-l7``
==============================  ===========  =================  ==============
Yosys                           0:11, 3:28   1.8 GB             0:17, 5:04
floorplan, four steps           1:19         1.2 GB             1:52
global placement                1:47         1.7 GB             2:14
placement repair                13:55        1.2 GB             25:14
detailed placement              0:42         1.1 GB             1:32
clock tree                      2:01         1.9 GB             3:13
pin access                      2:30         1.4 GB             45:24 with
global route and repair         20:02        2.3 GB             the pin access
trunk route                     12:48                           22:55
detailed route                  31:54        28.3 GB            51:49
fill                            0:20, 0:17   1.1 GB             0:21, 0:17
route ECO                       17:36                           25:42
final report                    3:31         3.0 GB             5:34
slew ECO                        0:51                            about 1 min
GDS merge                       0:23                            0:15
hand-off views                  2:57                            4 min
own checks                      6:47                            7 min
sign-off run (8 jobs)           23 min                          40 min
==============================  ===========  =================  ==============

The global route ran beside ``finish-m``'s sign-off run; alone it took
14:06 in ``runs/repeat-grt.rst``. The whole run took 2 h 29 min against
``signoff-l7``'s 4 h 05 min.

Before and after
----------------

``signoff-l7`` (release 1.1, old flow) against ``signoff-l8``; both from
the same clock-tree database (4cf1308b62e896c423f9):

====================================  ======================================  ======================================
Figure                                ``signoff-l7``                          ``signoff-l8``
====================================  ======================================  ======================================
global-route stage                    one session                             two sessions
slew / hold buffers at global route   3,630 / 85                              3,650 / 83
hold buffers at the clock tree        1,644                                   1,644
placed cells (final)                  86,992                                  87,010
cell area                             12,168 um2                              12,171 um2
detailed route, markers by pass       23,473, 2,918, 1,912, 37, 11, 7, 7, 0   23,841, 2,730, 1,726, 40, 8, 7, 7, 0
detailed route, time and memory       51:49, 29.0 GB                          31:54, 28.3 GB
route ECO, markers by pass            80, 1, 1, 0                             56, 4, 2, 0
clock nets rewired by the ECO         42                                      41
setup WNS, SS, func                   +87.9 ps                                +89.2 ps
hold WNS, FF, both modes              +10.6 ps (at a memory)                  +9.7 ps (at a register)
hold WNS, SS, both modes              +31.7 ps                                +31.3 ps
worst data slew, SS                   75.8 ps                                 75.4 ps
power                                 57.1 mW                                 57.1 mW
IR drop, VDD / VSS                    1.91% / 1.88%                           1.91% / 1.88%
wire length                           478,108 um                              478,219 um
whole run                             4 h 05 min                              2 h 29 min
====================================  ======================================  ======================================

Routing
-------

Detailed route, markers by pass: 23,841, 2,730, 1,726, 40, 8, 7, 7, 0
(the same as both detailed routes of ``runs/repeat-grt.rst``). Route ECO:
4 ring inputs over 76 ps moved (``ring_in_data[0]``, ``[2]``, ``[7]``,
``ring_in_first``), the rule set aside on 38 clock nets, markers by pass
56, 4, 2, 0, and 41 of the 145 clock nets above the leaves rewired.
``finish-m``'s ECO gave the same lines. The slew ECO swapped 1 driver.

Worst paths (``python3 runs/worst_paths.py`` on the sign-off run's
reports)::

    func SS setup
       +89.2 ps  packetizer.c_slot[1] -> packetizer.checksum.part[4] (clk_core)
       +90.1 ps  histogram.in_rsym[0] -> histogram.bits[1][13] (clk_core)
       +92.7 ps  core_reset/second_stage -> pkt_last (clk_core)
    func FF hold, and shift FF hold the same
       +9.7 ps  lanes[1].rans_lane.capture[0][176] -> lanes[1].rans_lane.capture[0][127] (clk_core)
       +9.8 ps  lanes[1].rans_lane.capture[0][191] -> lanes[1].rans_lane.capture[0][8] (clk_core)
      +10.9 ps  intake.port_entry[29] -> intake.queue[2][95] (clk_core)
    SS hold, both modes
      +31.3 ps  settings_cdc.u_loaded_sync/first_stage -> settings_cdc.u_loaded_sync/q (clk_ring)
      +32.6 ps  intake.s3_range[46] -> intake.s3_count[1] (clk_core)
      +34.1 ps  intake.port_entry[29] -> intake.queue[2][95] (clk_core)
    shift SS setup
    +5252.0 ps  ring_in_valid -> ring_node.frame[23] (clk_ring)

The worst FF hold path now ends at a register, not at a lane table, so it
no longer rests on the memories' typical view.

Clock spacing after the route ECO
---------------------------------

``checks/clock_spacing.py`` (``make clock-spacing``) on this run's final
database, 25 s. The clock tree builder gave its double-spacing rules (19
rules, 0.036 um on M1 to M3, 0.048 on M4 and M5, 0.064 on M6 and M7) to 38
of the 145 clock nets above the leaves; the other 107 carry no rule. The
route ECO routes with those 38 rules set aside. Wiring of the 38 nets closer
than their rule, as pairs of rectangles::

    layer  neighbour   pairs  shapes  nets closest um
    M1     rail          360      82    38      0.025
    M1     cell            3       2     2      0.020
    M2     rail          338     168    38      0.027
    CLOCK SPACING: PASS, nothing closer than the rule on M3 or above on 38 nets

Nothing is closer than the rule to a signal or to the same net on any layer,
and nothing on M3 or above. ``finish-m``'s routed database before the route
ECO, and its filled database after it, gave the same figures. So only M1 and M2 pin
access beside the rails (and, on M1, three pairs beside cells' own
obstructions) remains, all at or above the layers' own spacing of
0.018 um; the route ECO keeps setting the rule aside, and
``doc/integration.rst`` states the figures.

What went unchecked
-------------------

* Run B, the second clean run from commit bf52d40, which holds this run's
  views, is the release run; its record is ``runs/signoff-l9.rst``.
* Every stage has repeated on this machine only, on its pinned thread
  counts. No stage was run on another machine or thread count.
* ``make clock-spacing`` was not part of this run's ``make signoff`` (it
  came after 8f0ce93), and ``runs/signoff.csv`` holds what this run wrote.
