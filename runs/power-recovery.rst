Power recovery: the clock tree sized to its loads (release 1.3)
===============================================================

Release 1.2 (``signoff-l9``) drew 57.1 mW on the sustained workload at TT
in sign-off's power run, of which 13.1 mW was the clock group, 11.1 mW the
registers, 4.6 mW the rest of the logic and 28.3 mW the memories. The
memories' figure rests on their typical-only views, so every power figure
here is an estimate. The survey of that run (``runs/power-survey.rst``)
put 12.7 mW of the clock group on the tree builder's 737
``BUFx24_ASAP7_75t_SL`` buffers, which the trunk script gave it as its only
buffer and its root. We sized the tree below the taps again, and left the
trunk, the clock gates and the data path as they were.

Trials at the clock tree
------------------------

Each trial redid the clock-tree stage (``do-cts``, 4 threads) from the
placement of release 1.2's build (``3_5_place_dp`` digest 065a5c98), with
only the tree's buffer list changed in ``flow/clock_trunk.tcl``. Figures
are from ``make trial-report`` on the stage's database, with wires
estimated from the placement: clock slew at the sinks and insertion delay
with the grade's derates at SS and FF (the clock checks with
``CHECK_ESTIMATE=1``), and power at TT on the activity of ``signoff-l9``'s
workload (``flow/power_trial.tcl``; cells that a trial added get their
activity by propagation). On the extracted layout of ``signoff-l9`` the
same power script gives sign-off's clock (13.080 mW), register and logic
groups exactly; its memory figure leaves out sign-off's added macro power.

.. list-table::
   :header-rows: 1

   * - Tree buffer
     - Tree buffers
     - Clock group (mW)
     - Total less macro adder (mW)
     - Worst sink slew SS / FF (ps)
     - Late insertion at SS, mean / max (ps)
     - Spread at SS, late (ps)
     - Hold buffers at the tree
   * - ``BUFx24`` (release 1.2)
     - 711
     - 13.37
     - 51.39
     - 23.4 / 17.9
     - 393.7 / 419.7
     - 41.7
     - 1,644
   * - ``BUFx12f``
     - 712
     - 8.48
     - 46.49
     - 26.6 / 18.1
     - 378.9 / 406.1
     - 44.1
     - 1,493
   * - ``BUFx10``
     - 1,149
     - 9.88
     - 47.92
     - 30.1 / 19.4
     - 387.8 / 422.4
     - 54.3
     - 1,749

With ``BUFx10`` the tree builder made half as many buffers again, so it
saved less power than ``BUFx12f`` and spread the sinks further. Given the
list ``BUFx6f``, ``BUFx8``, ``BUFx10``, ``BUFx12f`` and ``BUFx24``, it chose
``BUFx24`` as its sink buffer (``CTS-0051``), so a list alone does not
size the leaves. ``BUFx12f`` keeps the slew well inside the grade's 40 ps,
and with a lighter load on the levels above, the insertion delay falls by
15 ps. The post-tree step that gives a slow branch a second driver split 34
branches over 36 ps, against 16 with ``BUFx24``, which accounts for the 19
extra clock cells (796 against 777). The trunk's 38 ``BUFx16f_ASAP7_75t_SL``
buffers draw 0.38 mW and stay as they are, as do the SLVT tree cells, since
the derates act on the insertion delay.

At global route
---------------

The ``BUFx12f`` tree went through the global-route stage in a trial folder
(``make grt-trial``, 12 threads), and both databases were timed on the
global route's parasitics with the flow's constraints:

.. list-table::
   :header-rows: 1

   * - Tree buffer
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Slew repair buffers
     - Hold buffers
   * - ``BUFx24`` (release 1.2)
     - +64.6
     - +9.7
     - 3,650 in 2,032 nets
     - 83
   * - ``BUFx12f``
     - +54.6
     - +11.1
     - 3,649 in 2,032 nets
     - 47

The trunk route then stopped on the trial's database::

    Error: trunk_route.tcl, 142 clock_tap_12 has no global route on M6 and M7

The tree's root buffer on ``clock_tap_12`` was placed beside the tap
buffer, 0.24 um away in x and 0.26 um in y, so the global router gave the
net guides on M1 and M2 only. Such a net needs no trunk wiring, since the
trunk check takes a shape within a pin's reach (0.597 um in x, 0.953 um in
y) as pin access. ``flow/trunk_route.tcl`` now routes a net whose pins all
lie within one pin's reach in its pin windows alone, and stops as before on
any other net without M6 or M7 guides. On the trial's database the stage
then ended clean after three router calls (163 nets, 5,152.9 um on M6 and
M7, no low shapes).

The data path
-------------

The survey found 1.39 mW in all repair buffers, 1.15 mW of it on
register-to-register nets, and every placement and global-route buffer
answers a slew violation at the grade's 80 ps limit (4,812 at placement,
4,257 at global route, one capacitance violation). The ``wire`` and
``load_slew`` prefixes name the resizer's fix, not separate causes, and
4,261 of the 7,669 buffered nets span less than 25 um, so the buffers follow
load rather than length. The global route's 20% slew margin costs 3,650
buffers and 0.27 mW, and release 1.2's worst data slew after extraction was
still 75.4 ps, so the margin stays. Behind drivers of x8 or more the survey
found 893 buffers, 890 of them on the scan-enable and reset trees, which
are constant in the workload and draw about 1 uW. We changed no data-path
setting.

We also ran ``repair_timing -recover_power 100 -setup_margin 40`` once on
the ``BUFx12f`` tree's database with placement wires. It resized 1,342 cells
in its first 4 minutes with no visible change of area and the worst setup
path unchanged at +43.7 ps, on a pace that would have taken hours over the
block's endpoints. We stopped it and did not measure its power, and the flow
does not use it.

The largest data-path share left is in the registers' clock pins: the
survey counts 5,682 registers that change in fewer than 1% of cycles, with
5.28 mW of internal power, mostly in the table builder and the histograms.
Gating them needs new clock gates in synthesis or the RTL, which both stay
frozen for this release.
