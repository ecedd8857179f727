Trunk class, attempt 4: a keep-out round the trunk pins
=======================================================

Attempt 3 (``runs/trunk-route.rst``) routed the 145 clock nets above the
leaves alone after global routing and held them while the signals routed.
The trunk check was then clean, but the signals' route stalled at 361
router markers. Attempt 4 keeps that trunk route. Before global routing, it
clears the other cells' pins out of the place where the trunk pins' access
goes (``flow/trunk_keepout.tcl``).

The cause, measured
-------------------

``runs/trunk_neighbours.py`` gives these tables. Table 1 is from
``signoff-l5``'s clock-tree database, and table 3 is from attempt 3's
signals' route after 6 passes (``FLOW_VARIANT=t3``), placed on that
variant's global route. The row offset is the other cell's row counted from
the trunk cell's row. The x gap is the space between the two pins' boxes.

Table 1: other cells' signal pins within the check's reach (0.597 um in x,
0.953 um in y) of one of the 920 pins on the 145 nets. The 920 pins
belong to 777 trunk cells: 737 ``BUFx24``, 38 ``BUFx16f`` and 2 ``ICGx4``.

=======  ===========  ========  =========  =========  =========  =========  ======
Rows     x overlap    0-0.10    0.10-0.20  0.20-0.30  0.30-0.45  0.45-0.60  all
=======  ===========  ========  =========  =========  =========  =========  ======
0        0            390       432        352        670        636        2,480
1        3,177        1,365     1,625      1,419      2,359      2,263      12,208
2        2,966        1,474     1,636      1,409      2,448      2,246      12,179
3        2,812        1,381     1,575      1,332      2,272      2,176      11,548
4 up     2,752        1,359     1,491      1,337      2,290      2,184      11,413
=======  ===========  ========  =========  =========  =========  =========  ======

Of these, 47 pins belong to other trunk cells: the leaf buffers' outputs and
the clock gates' enables.

Table 3: the 361 markers of attempt 3's signals' route.

=====  ==========================================================
Count  What the marker meets
=====  ==========================================================
165    a held trunk, and the pin of the signal it names, in the
       trunk cell's own row, within 0.10 um in x
4      the same, 0.101 um away in x
89     a held trunk, and the signal's pin, one row away, overlapping
       the trunk pin in x
87     the same, one row away, within 0.10 um in x
1      a held trunk, away from the signal's pin, one row away
15     no held trunk (signals against each other or against the grid)
=====  ==========================================================

Each marker lies within 0.091 um in x and 0.182 um in y of its trunk pin.
The signal pins lie within 0.101 um in x and 0.133 um in y of the trunk
pin, and none of them is two rows away or more.

Table 2, from the same route, gives the trunk wiring's own shapes below M6
by their distance from the net's nearest pin. 1,006 of the 1,008 M2 shapes
lie within 0.15 um of a pin in both x and y. Of the 6,766 shapes on M2 to M5, the farthest lies
0.582 um from a pin in x and 0.867 um in y. Those far shapes are M4 and M5
runs to a free M6 track, and they lie above the pins' M1 and M2.

So the conflict is at the signals' pin access, next to the trunk pin. Each
trunk pin's via pad takes the M2 that a pin of the abutting cell, or a pin
of the cell just above or below, needs for its own via. The
whole reach of the check is not the problem. The rows two or more away hold
over 12,000 pins each within that reach, and no marker meets them.

The keep-out
------------

Every trunk pin gets a keep-out on its own row and on one row either side.
It runs 0.216 um (four sites) past the pin in x on both sides, snapped out
to the site grid. That is twice the farthest conflict in table 3. On the
own row the keep-out lies outside the trunk cell. Each part is a hard
placement blockage bound to its trunk cell, and fixed cells and other trunk
cells are cut out of it. The trunk cells are locked, and the other cells
are legalised out of the keep-outs. No instance name is used: the cells are
found by the walk from the clock ports that the trunk check uses
(``flow/clock_walk.tcl``). After legalisation the script fails if any cell
overlaps a keep-out. With the legaliser left out it failed on 3,152 cells.
The signals' route's last hook takes the blockages away and unlocks the
trunk cells, before fill (``flow/trunk_hold_post.tcl``).

Where the tables show no conflict, in the rows two or more away, nothing is
kept out. The signals' access points are not reserved before the trunk
route. The tables show that the keep-out alone clears every pin that a
marker met.

On ``signoff-l5``'s clock-tree database (``FLOW_VARIANT=base``, run by hand
in the flow's environment)::

    trunk keep-out: 920 pins of 777 trunk cells on 145 nets, 2767 blockages of 395.2 um2 (1.42% of the core), 7427 cells moved, 0.4 um on average

The legaliser moved cells by at most 2.5 um. Table 1 on the result:

=======  ===========  ========  =========  =========  =========  =========  ======
Rows     x overlap    0-0.10    0.10-0.20  0.20-0.30  0.30-0.45  0.45-0.60  all
=======  ===========  ========  =========  =========  =========  =========  ======
0        0            1         1          408        792        729        1,931
1        11           1         1          998        2,444      2,509      5,964
2        3,489        1,573     1,745      1,498      2,504      2,220      13,029
=======  ===========  ========  =========  =========  =========  =========  ======

The 15 pins left within 0.2 um on rows 0 and 1 are all pins of other trunk
cells, which the keep-out does not move: trunk cells that abut.

The held trunks also keep their non-default spacing now. The 38 nets with
a non-default rule (double spacing) have each held shape on M2 and up grown
by the rule's spacing less the layer's, a via's metal too. M1 never grows.
Read back on attempt 3's trunk route, the hold and its release left the 145
nets' wiring as it was. 421 M6 pieces of the 38 nets were held 0.096 um
wide (0.032 + 2 x 0.032).

Judged on a copy: ``keepout-k1``
--------------------------------

Commit 425a66d's route scripts ran on a copy of ``signoff-l5``'s
clock-tree database (86411eb adds only the keep-out's overlap check and a
comment) (``FLOW_VARIANT=k1``, 10 threads, by hand in the
flow's environment, with the clean run below on 4 to 12 threads beside it):
``do-5_1_grt`` with ``SKIP_INCREMENTAL_REPAIR=1``, then the trunk route,
then ``do-5_2_route`` with the hold hooks. Global routing without repair
took 6.7 min. The repair that the flow runs there (46 min in
``signoff-l5``) was left out of this judge, so its placement lacks the
3,644 slew buffers and 88 hold buffers that repair added in ``signoff-l5``,
and no timing was read from it.

Trunk route: 28 min for 4 router calls in 2 rounds (about 20 GB)::

    trunk route: call 1 ends with 0 router markers on 0 nets          (400, 5, 0 markers)
    trunk route: TRUNK CHECK: FAIL, wires or vias below M6-M7 beyond pin access: 26, ...
    trunk route: round 2, 18 nets in 3 groups of 13, 4, 1             (48, 0; 11, 0; 14, 0 markers)
    trunk route: TRUNK CHECK: clean, 145 clock nets above the leaves (138 of clk_core, 7 of clk_ring) with 4964.4 um on M6-M7 and 9808 pin-access shapes below within 0.597 um in x and 0.953 um in y of a pin, 634 leaf nets

The signals' route with the trunks held converged:

==========  ===================  ===================  ==================
Pass        keep-out, held       attempt 3, held      ``signoff-l5``
            (``keepout-k1``)     (``t3``)             (all together)
==========  ===================  ===================  ==================
0           23,357               24,260               22,670
1           2,994                3,492                2,807
2           2,050                2,897                1,735
3           37                   504                  13
4           4                    383                  5
5           4                    361 (stopped)        5
6           0                                         0
time        65.7 min, 27.5 GB    66 min (6 passes)    69.1 min
==========  ===================  ===================  ==================

Of the 4 markers after pass 5, 3 were M3 spacing between signals and the
VSS grid, and one was an M2 short between a signal and
``clock_split_11`` 0.085 um from its pin, whose signal pin lay 0.252 um
away in the same row. All were gone after pass 6. The hooks reported::

    trunk hold: 145 routed clock nets held while the signals route
    trunk hold: 145 clock nets put back
    trunk keep-out: 2767 blockages taken away, 777 trunk cells unlocked

``check-trunk`` on the routed copy (``5_2_route.odb``)::

    TRUNK CHECK: clean, 145 clock nets above the leaves (138 of clk_core, 7 of clk_ring) with 4964.4 um on M6-M7 and 9808 pin-access shapes below within 0.597 um in x and 0.953 um in y of a pin, 634 leaf nets

Not run on this copy: fill, the final report, timing, and sign-off.

The full run: ``signoff-l6``
----------------------------

Commit 86411eb, one ``make signoff SIGNOFF_FLAGS=--record`` on a new clone
with an emptied build folder (nothing reused, no stamp written by hand),
4 h 17 min, with the judge above and CI beside it in its first two hours.
The databases up to the clock tree came out identical to ``signoff-l5``'s
(same digests in the ORFS logs), and the keep-out gave the same figures as
on ``signoff-l5``'s clock tree above.

Verdict: ``SIGNOFF FAIL ric (not signed off): 25 passed; failed: routing,
drc, electrical, rebuilt; not applicable: lock, frozen, antenna, levels,
record``. The tool's lines for the failed checks, shortened::

    PASS  faults       4 of 4 items passed, 97 s
    FAIL  rebuilt      2 of 4 items passed, 0 s
            fail views/ric_slow.lib: 339 entries differ from build/handoff/ric_slow.lib: ric/pkt_ready/timing/rise_constraint/values (209.34277 against 205.75014), ...
            fail views/ric_fast.lib: 326 entries differ from build/handoff/ric_fast.lib: ...
    FAIL  electrical   11 of 13 items passed, 244 s
            fail slew/func/SS: 1 pins over; worst input332/A 0.08032 ns (at most 0.08)
            fail slew/shift/SS: 1 pins over; worst input332/A 0.08032 ns (at most 0.08)
    FAIL  routing      5 of 7 items passed, 1459 s
            fail rules/Corner_Spacing/M2: 1 ...: _005687_ and clknet_2_2__leaf_clock_tap_10 at 162.493 35.973 um
            fail rules/Corner_Spacing/M3: 2 ...: _046166_ and clock_trunk_2_3 at 130.455 86.107 um, _062171_ and clknet_2_2__leaf_clock_tap_5 at 34.191 105.643 um
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    FAIL  drc          3 of 4 items passed, 1493 s
            fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (34.19, 105.64) in ric; stock blocks have none

What this shows:

* The trunk class is closed in this layout. ``check-trunk`` is clean on
  the final database, and sign-off's ``faults`` check now judges the trunk
  fault and catches it (4 of 4). The pending row is gone.
* ``rebuilt``: the committed views were release 1.0's. The two Liberty
  models differ by more than 1% in some setup constraints at ``pkt_ready``,
  and the LEF and the pin order are unchanged. The views rebuilt by this run
  are now committed.
* Routing and DRC: three corner-spacing shapes, each between a signal and a
  held trunk, at the three places listed. The router keeps a signal at the
  deck's spacing from special wiring but does not check corner-to-corner
  spacing against it. These corners formed against trunks held as special
  wiring, and the router's own marker count was 0. The M3 one at
  (34.19, 105.64) is also the one DRC finding.
* Electrical: one slew 0.32 ps over the 80 ps limit, at the input buffer of
  ``ring_in_data[0]``. That buffer stands at (3.4, 80.7) um, 38 um from its
  pin at the west edge (0, 119.1). Its 42 um net read just under the limit
  in ``signoff-l5`` (42.2 um then, 42.0 now). This weakness comes from
  placement and was there before, and the keep-out did not cause it.

Not done: a scripted ECO on the routed database that reroutes the three
signal nets with the trunks as ordinary routed nets, and moves
``input332`` to its pin. A new ``make signoff`` and the release run have
not been run either. The block is not signed off.

=====================================  ===================  ===================
Figure                                 ``signoff-l5``       ``signoff-l6``
=====================================  ===================  ===================
low shapes (check-trunk)               64 on 27 nets        0
router markers by pass                 22,670, 2,807,       23,246, 3,007,
                                       1,735, 13, 5, 5, 0   1,924, 74, 8, 8, 0
detailed route, time and memory        69:04, 12 threads    67:01, 12 threads,
                                                            28.7 GB
trunk route                            not run              about 30 min, 4
                                                            calls, 2 rounds
placed cells (final)                   87,009               86,992
cell area                              12,170 um2           12,168 um2
keep-out                               none                 2,767 blockages,
                                                            395.2 um2 (1.42%
                                                            of the core), 7,427
                                                            cells moved
hold buffers at global routing         88                   85
slew buffers at global routing         3,644                3,630
setup WNS, SS, func                    +82.6 ps             +84.9 ps
hold WNS, FF, both modes               +10.5 ps             +10.6 ps
hold WNS, SS, both modes               +31.8 ps             +32.5 ps
power                                  57.1 mW              57.1 mW
IR drop, VDD / VSS                     1.91% / 1.91%        1.91% / 1.88%
wire length                            475,440 um           478,120 um
SLVT share                             9.0%                 8.9%
clock slew (own check, SS and FF)      within 40 ps         within 40 ps
verdict                                OPEN (faults)        FAIL (routing, drc,
                                                            electrical, rebuilt)
=====================================  ===================  ===================

The cell area is the sign-off run's figure. Utilization at the start is
51.73% in both. The routed utilization is 12,168 um2 of cells (12,170 in
``signoff-l5``) in the same 27,887 um2 core, 43.6%, or 53.3% of the core
less the memories' 5,056 um2.

Worst paths (``python3 runs/worst_paths.py`` on the run's reports)::

    func SS setup
       +84.9 ps  lane_feed.beam[1] -> banks[0].symbol_bank.memory (clk_core)
       +87.8 ps  packetizer.c_slot[1] -> packetizer.checksum.part[4] (clk_core)
       +89.1 ps  core_reset/second_stage -> pkt_last (clk_core)
    func FF hold
       +10.6 ps  table_builder.tbl_wr_data[26] -> lanes[0].lane_table.memory (clk_core)
       +11.2 ps  intake.match_intensity[0] -> predict.n_intensity[0] (clk_core)
    shift FF hold
       +10.6 ps  table_builder.tbl_wr_data[26] -> lanes[0].lane_table.memory (clk_core)
       +11.2 ps  intake.match_intensity[0] -> predict.n_intensity[0] (clk_core)
    SS hold, both modes
       +32.5 ps  intake.s3_range[46] -> intake.s3_count[1] (clk_core)

The worst setup and hold paths end at memories. Their timing views are
typical only, so both figures are estimates.

Own checks: check-outline (51.73%), reset-x, scan-shift (8 chains, 10,976
flops), lockstep, check-trunk (clean), check-slvt (8.9% of 86,992 cells),
check-aging, and check-clock-transition at SS and FF all pass.

Stage times (ORFS logs): Yosys 4:53 and 0:18, synthesis database 0:24,
global placement 2:41, placement repair 28:15, detailed placement 1:44,
clock tree 3:35, global route with keep-out and repair 55:45, trunk route
about 30 min, detailed route 67:01, fill 0:38, final report 5:29.

``runs/keepout-l6.png`` is drawn by ``make keepout-picture``'s two steps
on this run's ``5_1_grt.odb``. It shows a 14 x 7 um window at (11.6, 67.4)
um with nine trunk cells (red), the other cells, their M1 pins and the
keep-outs (blue hatch). ``runs/signoff-l6.png`` is the final database.
