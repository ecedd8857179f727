Trunk class, attempt 3: the trunks routed before the signals and held
======================================================================

``check-trunk`` fails on ``signoff-l5``: 64 shapes below M6 beyond pin
access on 27 of the 145 clock nets above the leaves (M5 jogs between M6
tracks, M5 legs across strap pairs, M2 and M3 hops between clock cells about
1 um apart). Attempt 1 routed these nets alone and left 14 shapes, and did
not hold them afterwards; attempt 2 rerouted them after the signals and did
not converge (``runs/judge-l3.rst``, ``runs/trunk-eco.rst``).

Attempt 3 changes where the trunks are decided. After global routing the
145 nets are routed alone (``flow/trunk_route.tcl``), and their wiring then
stands as fixed special wiring while the signals route, so the signals'
router can neither move them nor send them down
(``flow/trunk_hold_pre.tcl`` and ``flow/trunk_hold_post.tcl``, as
``PRE_DETAIL_ROUTE_TCL`` and ``POST_DETAIL_ROUTE_TCL``). It was in make's
flow at commit 110e005 and was taken out again at 9f7f7ec, after the
signals' route below.

Every trial below ran on a copy of ``signoff-l5``'s ``5_1_grt.odb``.

What was tried for the trunk route
----------------------------------

.. list-table::
   :header-rows: 1

   * - Try
     - Result
   * - the 145 nets alone, bottom routing layer M6 for the call
       (``set_routing_layers``)
     - the router cannot reach the M1 pins: ``[ERROR DRT-0255] Maze Route
       cannot find path`` in the first pass
   * - the same with ``-via_access_layer M6``
     - the same error
   * - M2 to M5 blocked outside the pin windows over the whole die, nets
       in 8 rounds of non-clashing groups
     - a pass over the first 27 nets took more than 5 minutes (80% after
       5:08, 13 GB); 8 rounds were too slow, stopped
   * - blocks only over each net's M6 and M7 guides grown by 2 um, one
       block list a net
     - the router spent over 37 minutes in the first pass, in
       ``FlexDRWorker::initMazeCost_fixedObj`` (overlapping blocks are
       prepared in every worker they meet), stopped
   * - the blocks merged into disjoint strips over the guides grown by one
       GCell (0.6 um), all 145 nets in one call
     - 10,100 blocks; 440, 6, 1 markers, then 1 marker for 17 passes
       (M2 spacing of ``lanes[1].rans_lane.loop_clk`` to the VDD rail
       between its clock gate and its root buffer, cells that abut, whose
       windows had been cut apart); the stage stopped on it
   * - a pin that lies within the other's reach gets its window clipped to
       the other's rather than cut apart; nets that a marker or the check
       names are routed again in groups whose windows lie more than 2 um
       from each other's guides, each router call in a session of its own
     - call 1: 432, 6, 1 markers, ending with 1 (the same net), 22 min
       on 8 threads, 20.1 GB; check: 30 shapes. Round 2 (20 nets, groups
       of 14, 5 and 1): 0 markers; check: 5 shapes on 3 nets. Rounds 3
       and 4 left the same 5 (listed below). 38 min in all, with a sign-off
       run on 6 threads beside it
   * - later rounds block the guides and the windows grown by 2 um, and the
       first call's areas take in the windows too
     - on the result of the try above, round 2 routed the 3 nets in 2 calls
       (8 and 4 markers, then 0; 5 min on 5 threads, 5.2 GB). Check:
       clean

The 5 shapes that the one-GCell areas left::

    low  clock_tap_5 (clk_core): wire on M2, 0.684 um, from (23.049, 102.519) to (23.733, 102.519)
    low  clknet_2_2__leaf_clock_tap_5 (clk_core): wire on M5, 0.452 um, from (35.484, 102.156) to (35.484, 102.608)
    low  clknet_2_2__leaf_clock_tap_5 (clk_core): via on VIA56, 0.000 um, from (35.484, 102.608) to (35.484, 102.608)
    low  clock_split_2 (clk_core): wire on M5, 1.536 um, from (120.012, 30.224) to (120.012, 31.760)
    low  clock_split_2 (clk_core): via on VIA56, 0.000 um, from (120.012, 31.760) to (120.012, 31.760)

The M2 hop joins two pins of one net in one GCell, where the global router
lays no trunk guide, so the cut between their windows lay outside every
blocked area. The M5 legs lie beside the guides, beyond one GCell. The
committed stage therefore blocks the windows' surroundings as well, and
2 um round the guides in later rounds.

The check on the clean result::

    TRUNK CHECK: clean, 145 clock nets above the leaves (138 of clk_core, 7 of clk_ring) with 4956.8 um on M6-M7 and 9838 pin-access shapes below within 0.597 um in x and 0.953 um in y of a pin, 634 leaf nets

Holding the trunks while the signals route
------------------------------------------

The hold was first read back without routing: on the trunk-route result,
the two hooks in turn left every one of the 145 nets with the same wire
length and shape count, and the database with the same 776,021 guides. The
held copy draws each wire with half its width beyond its ends, each via as
it is, and each patch as a 0.2 um square, larger than any patch the router
writes here, so the signals keep at least their spacing from the real
shapes. The clock nets' non-default spacing is not applied between a held
trunk and a signal; the signals see the deck's spacing only.

The signals' route with the trunks held
---------------------------------------

On the clean trunk result, ``do-5_2_route`` ran with the flow's settings on
12 threads (``FLOW_VARIANT=t3``); the first hook held 145 nets. It did not
converge, and was stopped after 6 passes (66 minutes):

==========  ===========================  ============================
Pass        signals, trunks held         ``signoff-l5`` (all together)
==========  ===========================  ============================
0           24,260                       22,670
1           3,492                        2,807
2           2,897                        1,735
3           504                          13
4           383                          0 after later passes
5           361
==========  ===========================  ============================

Of the 361 markers, 311 are shorts, 33 metal spacing, 15 end-of-line
keep-outs and 2 end-of-line spacing, on M2 but for 2 on M3. 346 of them
name a held clock net (112 of the 145), for example::

    violation type: Short
        srcs: net:_018727_ net:clknet_2_1__leaf_clock_tap_3
        bbox = (80.4050, 30.1140) - (80.4110, 30.1250) on Layer M2

The cause: while the trunks routed, every other net stood as a special net,
which the router computes no access points for. The trunks' M2 pin-access
pieces took spots over the neighbouring cells' pins that those pins'
signals need for their own access, and once held they cannot move. So
attempt 3 did not close the class either, and the stage is not in the
flow; ``signoff-l5``'s layout keeps its 64 low shapes.

Not run: the finish, the trunk check and sign-off on a layout from this
flow, and the committed stage's first call as a whole (its areas take in
the windows; the trial above ran the earlier first call and the committed
later rounds). What might close it, not tried: routing the trunks with the
other nets kept as ordinary unrouted nets, so that their access points are
known, or letting the last repair passes move the held wiring and judging
what they move.

A further try: M2 only over the trunks' own pins
------------------------------------------------

Since the held trunks' M2 pieces were what the signals ran into, a further
try left M2 open only over each trunk pin grown by 0.1 um in x and 0.036 um
(one M2 track) in y, and blocked it elsewhere in the windows; M3 to M5 kept
the whole windows. The stage was otherwise the committed one, run from the
start on a copy of ``signoff-l5``'s global route (scratch copies of the
scripts, not committed):

* call 1 (145 nets, 17,197 blocks): 620, 4, 1 markers, ending with the
  same single marker as before; the check found 20 low shapes;
* round 2 (16 nets, groups of 13 and 3): 0 markers; the check was clean
  (145 nets, 4,961.6 um on M6 and M7, 9,817 pin-access shapes below within
  the reach);
* 33 min on 8 threads, with CI beside it for its first minutes.

This also ran the committed stage's first call as a whole, with the
windows inside the blocked areas, apart from the M2 change.

The signals' route with these trunks held (``do-5_2_route`` on 12
threads, ``FLOW_VARIANT=a4``) went as the first one did, and was stopped
after 3 passes (46 min), with no marker report written yet:

==========  ==================  ==================  ==================
Pass        M2 over pins only   first trunk route   ``signoff-l5``
==========  ==================  ==================  ==================
0           24,270              24,260              22,670
1           3,565               3,492               2,807
2           2,935               2,897               1,735
==========  ==================  ==================  ==================

So the trunks' M2 runs were not the whole cause: with M2 kept to their own
pins' via pads, the signals still met the held trunks about as often. The
via stacks over the clock cells' pins, and the M3 to M5 pieces in the
windows, stand where the neighbouring pins' access runs, and the router
cannot move them. Not tried: routing the trunks with the other nets' access
points reserved, or letting the last repair passes move the held wiring.
