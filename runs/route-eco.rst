Route ECO on the routed block
=============================

``signoff-l6`` (``runs/trunk-keepout.rst``) closed the trunk class in
layout but ended ``SIGNOFF FAIL ric`` on four checks. Two of them,
``routing`` and ``drc``, failed on three corner-spacing shapes between a
signal and a clock net above the leaves::

    Corner Spacing/M3: _046166_ and clock_trunk_2_3 at 130.455 86.107 um
    Corner Spacing/M3: _062171_ and clknet_2_2__leaf_clock_tap_5 at 34.191 105.643 um
    Corner Spacing/M2: _005687_ and clknet_2_2__leaf_clock_tap_10 at 162.493 35.973 um

``electrical`` failed on one slew, 80.32 ps against 80 ps, at ``input332/A``,
the buffer of ``ring_in_data[0]``. The buffer stood at (3.4, 80.7) um, and
its port at (0, 119.1) um. ``rebuilt`` failed because the committed views
were release 1.0's.

The cause of the first two is the trunk hold. The signals route while the
clock nets above the leaves stand as fixed special wiring, and the router
does not check corner spacing against special wiring. The cause of the
slew is placement. The four ``ring_in`` ports that were slowest have their
buffers about 38 um from their pins, beside the logic they feed. The
constraints' driving cell then drives the long wire.

The stage
---------

``flow/route_eco.tcl`` runs in make's finish stage, between fill and the
final report, on the routing's 12 threads. It rewrites ``6_1_fill.odb``.

* ``flow/port_slews.tcl`` extracts the filled database in a session of its
  own and lists the slew at each input port's first cell. Each one over
  76 ps (the 80 ps limit less 5%, as in ``flow/eco_slew.tcl``) must be a
  buffer with the port as its only driver. Each such buffer goes to the
  free place nearest its port, with every other cell locked. It then takes
  the smallest buffer of its own flavour whose slowest load, on the
  placement estimate times 1.17, stays within 76 ps. The 1.17 is the
  99.9th percentile of extracted against estimated slew in
  ``flow/clock_layers.tcl``. The buffer's two nets lose their wiring, and
  each gets a guide on every routing layer over the box of its pins.
* The non-default rule of the clock nets above the leaves (double
  spacing) is set aside for this route and put back after it.
* One ``detailed_route`` with the flow's settings then runs over the
  routed block. The clock nets are now ordinary routed nets, so the
  router's first pass checks every net against them and repairs round
  each fault.
* The stage fails if any router marker or unrouted net is left. It names
  the clock nets above the leaves whose wiring the router changed, and
  ``check-trunk`` judges their layers later in ``make signoff``.

Tries on a copy of ``signoff-l6``'s filled database
---------------------------------------------------

These ran in ``FLOW_VARIANT=e1``, on 12 threads:

.. list-table::
   :header-rows: 1

   * - Try
     - Result
   * - find the signal nets by the router's own check
       (``drt::check_drc``) over the whole block in one call
     - 41.9 GB after 4 minutes, and stopped before the machine ran out of
       memory. Sign-off's check splits the block into strips. The stage
       leaves the finding to the router's first pass instead
   * - extraction for the port slews in the stage's own session, then
       the router (with and without an incremental global route, and with
       the kept nets' guides cleared)
     - 1,054,593 violations at 30% of the first pass, three times. The
       extraction rewrites the encoding of the wiring in the database, and
       the router then reads every net as broken. The extraction now runs
       in a session of its own (``port_slews.tcl``): 74 violations at 30%
   * - the same with two passes only, to read the markers
     - 210 after the first pass and 154 after the second. 153 of the 154
       were ``Metal Spacing`` on M1 and M2 between a clock net above the
       leaves and ``VDD``, ``VSS`` or the same net. These breach the clock
       nets' double-spacing rule, not the technology's spacing: sign-off's
       routing check on the same layout named none of them. The one left
       over was a cut-spacing marker on ``net339``, one of the rerouted
       nets. So the rule is set aside for the route

The stage found four slow ports on this layout, and sized their buffers as
follows. The slew at each buffer's input is from the extraction; the load
slews are from the placement estimate.

=====================  ==========  =========  ===================  ================
Port                   Buffer      Slew at A  Slowest load as      Now at (um)
                                   (ps)       BUFx2 / BUFx3 (ps)
=====================  ==========  =========  ===================  ================
``ring_in_data[0]``    input332    80.32      74.1 / 56.8          (2.05, 119.07)
``ring_in_first``      input340    78.37      77.4 / 59.3          (2.05, 119.61)
``ring_in_data[2]``    input334    77.39      72.7 / 55.6          (2.05, 117.99)
``ring_in_data[7]``    input339    76.54      71.6 / 54.7          (2.05, 115.56)
=====================  ==========  =========  ===================  ================

All four are now ``BUFx3_ASAP7_75t_L`` (they were ``BUFx2_ASAP7_75t_L``).

Run ``l6eco``: the stage on ``signoff-l6``'s build
--------------------------------------------------

Commit 3069b01 was pulled into ``signoff-l6``'s clone, and ``make signoff``
ran there. The stage stamps redid only the finish stage, since
``FINISH_INPUTS`` changed: fill, the route ECO, the final report, the slew
ECO and GDS. Then the hand-off views, the own checks and the sign-off run
followed. So every database up to ``5_route.odb`` is ``signoff-l6``'s.

* Route ECO: 34 min 33 s in all. That is 5 min of pin access, then router
  passes of 57, 1, 1 and 0 violations. The first pass took 12 min 56 s,
  the second 10 min 24 s, and the peak was 28.2 GB. 38 clock nets had
  their rule set aside. The router changed the wiring of 41 of the 145
  clock nets above the leaves: the three of the corner-spacing shapes,
  and the 38 whose rule was set aside.
* ``check-trunk`` is clean on the result: 145 nets, 4,963.9 um on M6 and
  M7, 9,810 pin-access shapes below within the derived reach.
* The slew ECO found no pin over 76 ps (four at ``signoff-l6``).
* Sign-off: ``SIGNOFF FAIL ric (not signed off): 29 passed; failed:
  rebuilt``. ``routing`` (6 of 6), ``drc`` (3 of 3), ``electrical`` (13 of
  13) and ``faults`` (4 of 4) pass. ``rebuilt`` failed because the checkout
  still held ``signoff-l6``'s views. The LEF and the pin order are the
  same; both Liberty models differ. The views that this run built are
  committed in a137577. ``signoff run signoff/ric.toml --only rebuilt`` on
  the same build at a137577 then passed 4 of 4.
* Own checks: check-outline, reset-x, scan-shift, lockstep, check-trunk,
  check-slvt (8.9% of 86,992 cells), check-aging, and
  check-clock-transition at SS and FF all pass. Clock slew is at most
  26.5 ps at SS.

=====================================  ===================  ===================
Figure                                 ``signoff-l6``       ``l6eco``
=====================================  ===================  ===================
router markers (sign-off check)        3 corner spacing     0
worst data slew (SS)                   80.32 ps             75.6 ps (``_077518_/B``)
placed cells                           86,992               86,992
cell area                              12,168 um2           12,168 um2
wire length                            478,120 um           478,119 um
setup WNS, SS, func                    +84.9 ps             +84.9 ps
hold WNS, FF, both modes               +10.6 ps             +10.6 ps
hold WNS, SS, both modes               +32.5 ps             +32.5 ps
power                                  57.1 mW              57.1 mW
IR drop                                1.91%                1.91%
SLVT share                             8.9%                 8.9%
verdict                                FAIL (routing, drc,  FAIL (rebuilt, with
                                       electrical,          the old views);
                                       rebuilt)             rebuilt 4 of 4 on
                                                            the new views
=====================================  ===================  ===================

Worst paths (``python3 runs/worst_paths.py`` on the run's reports)::

    func SS setup
       +84.9 ps  lane_feed.beam[1] -> banks[0].symbol_bank.memory (clk_core)
       +87.8 ps  packetizer.c_slot[1] -> packetizer.checksum.part[4] (clk_core)
       +88.5 ps  core_reset/second_stage -> pkt_last (clk_core)
    func FF hold, and shift FF hold
       +10.6 ps  table_builder.tbl_wr_data[26] -> lanes[0].lane_table.memory (clk_core)
       +11.2 ps  intake.match_intensity[0] -> predict.n_intensity[0] (clk_core)
    SS hold, both modes
       +32.5 ps  intake.s3_range[46] -> intake.s3_count[1] (clk_core)
       +32.8 ps  settings_cdc.u_loaded_sync/first_stage -> settings_cdc.u_loaded_sync/q (clk_ring)

The layout picture drawn by ``make picture`` on this run is byte for byte
``runs/signoff-l6.png``. At its scale the ECO changes nothing visible.

Release run on the same build
-----------------------------

A clone of a137577 at ``/work``, beside the specification's lock, took
``l6eco``'s build folder. ``signoff run signoff/ric.toml --release -j 8``
there ran 33 min and ended::

    SIGNOFF PASS ric: 31 passed; not applicable: frozen, antenna, levels

``lock`` (2 of 2), ``rebuilt`` (4 of 4), ``routing``, ``drc``,
``electrical``, ``faults`` (4 of 4) and ``mutants`` were among the passes.
This is not release 1.1. The layout was not built by one ``make signoff``
from a clean checkout, and the flow's own checks ran at 3069b01, before
the views were committed.

What this run does not show
---------------------------

* It is not one ``make signoff`` from a clean checkout. Its databases up to
  detailed routing are ``signoff-l6``'s, and it ran from that run's build.
  A clean run does not reproduce them byte for byte. The global route was
  run again (``FLOW_VARIANT=d1``, 12 threads, HEAD's flow files) from
  ``signoff-l6``'s clock-tree database. Its ``route.guide`` has 1,050,984
  lines against 1,050,997, and 679 lines differ after sorting, a few nets'
  routes. The trunk route and detailed route were not run again. Sign-off's
  ``rebuilt`` check allows Liberty figures to agree within 1%. Whether the
  views of a clean run stay within that is not known until it runs.
* The moved buffers' input paths were not timed apart from the sign-off
  run's worst paths. On ``signoff-l6``, hold at FF from these four ports
  was 22.8 to 37.7 ps (``report_checks`` at the fast corner on that run's
  SPEF, with the flow's constraints and not sign-off's setup). The block's
  worst hold after the ECO is unchanged at +10.6 ps.
