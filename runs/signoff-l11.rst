Run ``signoff-l11`` (run A of release 1.3, second tree)
=======================================================

``signoff-l11`` is the second run A of release 1.3. It builds the RTL of
e1d23a5 (the settings-report repair and the table builder's rotation
index) with release 1.3's ``BUFx12f`` tree, and two flow changes: a tree
buffer whose net still reads over 36 ps after the slow-branch splits
becomes a ``BUFx24`` (3c4de1e, ``flow/post_cts.tcl``), and the trunk
route lifts onto M6 and M7 a trunk net that the global router left below
them (4c9fe0c, ``flow/trunk_route.tcl``). It ran on a new machine of the
same kind (15 cores, 47 GB), whose synthesis took 4:10 against 7:07 on the
machine of ``signoff-l10`` and 2:43 on the one before.

The first start stopped at the trunk route
------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` at 3c4de1e, on a new clone with
its build folder linked to an emptied folder under ``/var/cache``, ran to
the global route and stopped in the trunk route::

    trunk route: 163 nets, pin access reach 0.597 um in x and 0.953 um in y
    Error: trunk_route.tcl, 168 clknet_2_0_0_lanes\[1\].rans_lane.loop_clk has no global route on M6 and M7

A second clean build of the same commit, started 12 minutes later in
another clone (the first part of run B), stopped at the same line with the
same digests at every stage (``5_1_pin_access`` bb2e2db5, ``5_1_grt``
d7c69cfc).

The net is one level above the leaves under the second lane's loop clock
gate: a ``BUFx24`` (upsized by the new step at 36.1 ps) driving nine leaf
buffers in the south-east corner, between 5.8 and 20.4 um from the south
edge. Its global route lay on M1 to M5 alone (10 guides on each of M1 to
M3, 20 on M4 and 9 on M5), while every other of the 163 nets had guides
on M6 and M7. We reran the global route alone on the pin-access database
(17 s a run) to find out why:

.. list-table::
   :header-rows: 1

   * - Global route of ``5_1_pin_access``
     - Guides of the net
   * - as in the flow
     - M1 to M5 only
   * - with the driver put back to ``BUFx12f`` in place
     - M1 to M5 only
   * - with two of the nine loads taken off
     - M1 to M5 only
   * - with one load left
     - M6 and M7 as well
   * - ``-congestion_iterations 0 -allow_congestion``
     - M6 (22) and M7 (9) as well
   * - the net rebuilt as a new net
     - mostly M4 and M5, three M6 guides

So the global router routes the net on its layers first and moves it
wholly below them in its rounds against overflow. The 33 overflows that
those rounds clear (M4 28, M6 3, M7 2) lie at the edges of the lane tables
(x 150 to 158 um, y 88 and 120 um) and at one crowded GCell at (139, 77) um,
far from this net, and no overflow is left at the end. The driver's size
plays no part, and no setting of ours selects the net. The trunk route
now lifts such a net's global route onto the trunk layers by direction,
M2 and M4 to M6 and M3 and M5 to M7, and joins the pins' windows to it as
for every other net (4c9fe0c). On this global route that gives the net
49 guides on M6 and M7 that form one connected route.

The second start stopped at the trunk route too
-----------------------------------------------

The run went on at 4c9fe0c in the same build folder, and so did the
second clone. The commits since 3c4de1e change no input of the stages
before the global route (documents, the testbench and the trunk route),
and the stage stamps, which hash the inputs' content, redid the pin
access, the global route and the trunk route. The lifted net routed, but
the trunk route's rounds ended on one router marker::

    trunk route: call 1 ends with 0 router markers on 0 nets
    trunk route: TRUNK CHECK: FAIL, wires or vias below M6-M7 beyond pin access: 44, ...
    trunk route: round 2, 25 nets in 2 groups of 17, 8
    trunk route: call 2 ends with 1 router markers on 1 nets
    trunk route: TRUNK CHECK: clean, 163 clock nets above the leaves ...
    trunk route: call 4 ends with 1 router markers on 1 nets

    violation type: Short
        srcs: net:clknet_0_clock_tap_11 net:clock_split_23
        bbox = (193.0090, 36.8280) - (193.0690, 36.8460) on Layer M2

Each later round routed ``clknet_0_clock_tap_11`` alone, with the wiring
of ``clock_split_23`` (the net of a split buffer beside it, routed in the
first call) held, so the short could not move. The call now marks every
trunk net that a marker names, and the next round routes the nets of one
marker in one call whatever their windows (5057b26). Both clones were
stopped in their last round, and the run went on at 5057b26 in the same
build folder from the pin access on (the second clone was left there).

The third start reached the same digests for the pin access and the
global route (bb2e2db5, d7c69cfc). In the trunk route the pair routed
clean together in round 3 but left one low shape, and round 4, the last,
routed that net alone against its partner's held wiring::

    trunk route: round 3, 2 nets in 1 groups of 2
    trunk route: call 4 ends with 0 router markers on 0 nets
    trunk route: TRUNK CHECK: FAIL, wires or vias below M6-M7 beyond pin access: 1, ...
    trunk route: round 4, 1 nets in 1 groups of 1
    trunk route: call 5 ends with 1 router markers on 2 nets

A bound net's partner now joins it in every later round, and the route
has six rounds in place of four (4ed2d8e). The run went on at 4ed2d8e in
the same build folder from the pin access on.

The fourth start: one low wire, and its cause
---------------------------------------------

At 4ed2d8e the trunk route ended without a router marker but with one
low shape, which the trunk check fails and no later stage removes::

    trunk route: round 6, 1 nets in 1 groups of 2
    trunk route: call 7 ends with 0 router markers on 0 nets
    trunk route: 163 nets in 6 rounds and 7 router calls on 12 threads, 1 with low shapes

    low  clknet_0_clock_tap_11 (clk_core): wire on M2, 0.716 um, from (192.196, 36.909) to (192.912, 36.909)

The cause is in the placement of the tree. The slow-branch split of
``clkbuf_2_0__f_clock_tap_11`` put its new buffer ``clock_split_23_buf``
at the middle of the far loads, and the detailed placer moved it beside
the buffer it splits, in the same row (x 192.024 to 192.996 um, and
192.996 to 193.968 um). Both inputs are pins of
``clknet_0_clock_tap_11``, 0.97 um apart, with the split buffer's output
pin (``clock_split_23``) between them: beyond one pin's reach (0.597 um in
x), so the check does not take the join as pin access, and too close for
the router to take it up to M6. So the run went on to the end with this
wire, and its trunk check was bound to fail; we let it finish for the
clock, power and timing figures.

A split buffer now stands at least 5 um from the buffer it splits, along
the line towards the middle of its loads (2e4c110). Trial ``trunk-split5``
ran that change in the second clone from the clock tree through the trunk
route, beside this run's detailed route at lower priority. The trunk
route ended clean in two rounds::

    trunk route: round 2, 24 nets in 2 groups of 17, 7
    trunk route: call 2 ends with 0 router markers on 0 nets
    trunk route: call 3 ends with 0 router markers on 0 nets
    trunk route: TRUNK CHECK: clean, 163 clock nets above the leaves (157 of clk_core, 6 of clk_ring) with 4917.6 um on M6-M7 ...
    trunk route: 163 nets in 2 rounds and 3 router calls on 12 threads, 0 with low shapes

Its global route found no setup violation and added 3,521 slew buffers and
43 hold buffers (``4_1_cts`` 6436ed5e, ``5_1_pin_access`` 452ff2f9,
``5_1_grt`` bd21e1fd). It stopped there; the next run A starts from this
flow.

The route ECO stopped the run
-----------------------------

The fourth start ran the global route (no setup violation, 3,513 slew
buffers in 1,960 nets and 44 hold buffers, no overflow), the trunk route
above, and the detailed route of the signals with 0 violations in 30:48
(29.5 GB). The route ECO then stopped early in its router call::

    [ERROR DRT-1231] Pin predict.up_left\[1\]\[4\]$_DFFE_PP_/SE does not have access point
    Error: route_eco.tcl, 269 DRT-1231

The pin is a scan-enable input of a data flop that the ECO did not touch.
The ECO's router call (``flow/route_eco.tcl``) runs the flow's detailed
route again on the whole routed database, and its pin access found no
access point for that pin. We have not found why. The known remedy is to
take the wiring off the named pin's net and route again. A second router
call in one session keeps the first one's memory (26 GB here), so such a
retry belongs in a session of its own, and the flow has none yet. The run
ended there:
``make signoff`` ran no final report, GDS, hand-off views, own checks or
sign-off, and wrote no views or figures. Nothing from this run is
committed but this record.

Trial ``eco-retry``: the route ECO again, with that net unrouted
----------------------------------------------------------------

On this build, with an uncommitted change, the route ECO caught the
router's error inside ``tee``, listed the pin, and the Makefile ran the ECO
again in a new session, where the pin's net (``net13020``) lost its wiring
and got the guides of a moved buffer's net. The second call passed the
router's pin access, and its router ended with 0 violations after two
passes (6, then 0)::

    route ECO: net13020 routed again, since predict.up_left\[1\]\[4\]$_DFFE_PP_/SE had no access point
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    route ECO: 53 of 163 clock nets above the leaves rewired by the router: ...
    Error: route_eco.tcl, 317 couldn't open ".../6_1_eco_drc.rpt": no such file or directory

Two things stopped us from landing it. Run inside ``tee``, the router
wrote no marker report at all (the trunk route's calls and the detailed
route write an empty one when clean), so the stage could not tell its
markers. And the router rewired 53 of the 163 trunk nets, whose layers the
trunk check would then have to judge. The change was not committed.
The ECO moved no buffer before its router call (``route ECO: 0 input pins
over 76.0 ps``), so the error does not come from its own edits.

Trial ``eco-retry2``: the retry as committed
--------------------------------------------

The retry as committed at aaa7dee reads the pins from the stage logs of
the earlier calls instead of catching the router's output, so the router
runs outside ``tee``. On this build (4ed2d8e with aaa7dee's Makefile and
``flow/route_eco.tcl``; only the finish stage was redone), call 1 stopped
on the same pin after 6 minutes, and call 2 ended clean and wrote its
marker report, which was empty::

    route ECO: net13020 routed again, since call 1 found no access point on predict.up_left\[1\]\[4\]$_DFFE_PP_/SE
    route ECO: 53 of 163 clock nets above the leaves rewired by the router: ...
    route ECO: 0 router markers left

The final report and the slew ECO then ran (0 drivers swapped).
``check-trunk`` on that database failed on one wire, the 0.716 um M2 wire
of ``clknet_0_clock_tap_11`` that the trunk route left in this build and
that 2e4c110 mends (trial ``trunk-split5``)::

    low  clknet_0_clock_tap_11 (clk_core): wire on M2, 0.716 um, from (192.196, 36.909) to (192.912, 36.909)
    TRUNK CHECK: FAIL, wires or vias below M6-M7 beyond pin access: 1, on the 163 clock nets above the leaves (157 of clk_core, 6 of clk_ring)

No other own check and no sign-off ran on this build.

What the run shows
------------------

* The new RTL builds: synthesis, floorplan, placement and clock tree ran
  clean, and a second clean build gave the same digests through the
  global route.
* The larger tree buffers: three nets read over 36 ps after the splits
  and got ``BUFx24`` drivers (the lane loop's root at 48.5 ps, its
  ``clknet_2_0_0`` net at 36.1 ps and ``clknet_0_clock_tap_10`` at
  37.1 ps); a second round found none. Whether the extracted root net of
  the lane loop now stays under 40 ps at SS is not measured, since the run
  stopped before extraction.
* Global route met setup with no repair, as in ``signoff-l10``.
* Not measured: power, clock slew and insertion on extracted wiring,
  hold and setup at sign-off, IR drop and every own check.

Stage digests and times
-----------------------

Digests are the first eight hex digits of the ORFS log's SHA-1 of each
database. Times are wall clock from the ORFS logs of the fourth start
(the stages before the pin access are those of the first start).

============================  ==========  ========================  =========
Database                      Digest      Same in the second clone  Time
============================  ==========  ========================  =========
``1_synth``                   f7a23395    yes                       4:10
``3_3_place_gp``              bf12206f    yes                       1:12
``3_4_place_resized``         a3ea35be    yes                       16:03
``3_5_place_dp``              7a58e0a6    yes                       0:58
``4_1_cts``                   703d2b9a    yes                       2:49
``5_1_pin_access``            bb2e2db5    yes                       2:36
``5_1_grt``                   d7c69cfc    yes                       16:31
``5_2_route``                 9aa69a6e    not run there             30:48
============================  ==========  ========================  =========

The trunk route took 18 minutes in its six rounds. Trial ``trunk-split5``
gave ``4_1_cts`` 6436ed5e, ``5_1_pin_access`` 452ff2f9 and ``5_1_grt``
bd21e1fd on the flow of 2e4c110.
