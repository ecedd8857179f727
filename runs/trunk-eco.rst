Trunk class, attempt 2: a trunk ECO on the routed database
==========================================================

``check-trunk`` fails on ``signoff-l5`` as on ``signoff-l4``: 64 shapes
below M6 beyond pin access on 27 of the 145 clock nets above the leaves. The
cause is unchanged since ``runs/judge-l3.rst``. Global routing gives these
nets M6 and M7 (``flow/clock_layers.tcl``), but the detailed router takes no
layer range per net and leaves the guides wherever a lower layer is cheaper.
Attempt 1 routed the nets alone before the signals and left 14 low shapes.

Attempt 2 reroutes only the offending nets after detailed routing
(``flow/trunk_eco.tcl``), on the filled database, so that the signals stay
where they are:

* the nets are the ones the trunk check names, and the pin-access reach
  (0.597 um in x, 0.953 um in y) is read from the check's own output;
* M2 to M5 are blocked outside a window round each pin of the nets being
  routed. Two windows of one net that overlap are cut apart midway between
  the pins, since the check accepts a low shape only within one pin's reach;
* every other net is held. Its wiring is detached, a copy of its shapes
  stands as fixed special wiring, and its guides are set aside; afterwards
  the wiring and guides are put back unchanged;
* nets whose windows come within 2 um of another net's area go to separate
  rounds, since a window is open to every net of its round.

Trial on the clock-tree database
--------------------------------

On a copy of ``signoff-l5``'s ``4_cts.odb`` (no signal wiring, all 145 nets
unrouted), the first of 10 rounds routed 35 nets on 3 threads in about 15
minutes: 185 markers after the first pass, 0 after the second. The trunk
check then found no low shape on any of the 35 nets (the other 110 were not
routed in that trial).

On signoff-l5's routed layout
-----------------------------

The check named 27 nets, which fell into 3 rounds (15, 9 and 3 nets). With
87,660 nets held, the tries ran as follows:

.. list-table::
   :header-rows: 1

   * - Try
     - Result
   * - held nets kept their guides
     - the router stopped at once: ``[ERROR DRT-0218] Guide is not connected
       to design for net net7606``. It reads the guides of special nets too
   * - guides set aside
     - round 1 went 241, 62, 61, 46, 46 markers over its passes, and was
       stopped as not converging
   * - at most 2 passes a round, then a repair pass with every net free
     - round 1 ended with 61 markers, after which the router crashed while
       writing back access points (``Signal 11`` in
       ``odb::dbITerm::setAccessPoint`` from
       ``drt::io::Writer::updateDbAccessPoints``)
   * - access points cleared before each call
     - round 1 again ended with 61 markers; the second router call in the
       session grew to 49 GB and was killed for lack of memory

A last try split the work into sessions: round 1 alone (15 nets, 8
threads, 61 markers after its 2 passes), then a repair pass with every net
free in a session of its own. After round 1, the trunk check named only
the 12 nets of the later rounds, so none of the 15 rerouted nets had a low
shape. The repair pass went 188, 188, 188, 3, then 1 marker for 29 passes,
and was stopped there unfinished, so its layout was never judged by the
check.

So attempt 2 did not close the class, and it is not in ``make``'s flow; the
layout of ``signoff-l5`` keeps its 64 low shapes. What limits it:

* With the signals held, the windows of the check's reach leave some pins
  too little room to climb to M6 past the wiring already there. The 61
  markers of round 1 never fell below 46. Freeing the signals near each
  window would let the router move them, but the blocks outside the windows
  apply to every net, so the signals there could not route either.
* A second router call in one session holds the first one's memory. Each
  round needs a session of its own, which with the held copy rebuilt each
  time costs about 15 minutes a round on 12 threads.

Not run: a finished repair pass, the trunk check after one, and sign-off
on a rerouted layout. The next attempt has to differ at the cause,
for example clock cells of one net placed more than two gcells apart so that
the global router's low-layer guides at their pins do not meet, or the
trunk nets routed on M6 and M7 before the signals and held while those
route.
