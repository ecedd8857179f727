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
