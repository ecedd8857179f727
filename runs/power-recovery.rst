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

Run A: ``signoff-l10`` against ``signoff-l9``
---------------------------------------------

Run A of release 1.3 (``signoff-l10``, commit 6fe76da, one ``make signoff
SIGNOFF_FLAGS=--record`` from an emptied build folder;
``runs/signoff-l10.rst``) built the ``BUFx12f`` tree to GDS. Power is
sign-off's power run at TT on the sustained workload, grouped by
``flow/power_survey.py`` on each build (65 s on 4 threads for
``signoff-l9``, run again here on ``signoff-l10``'s build). Every power
figure is an estimate, since the memories have typical views only.
Insertion delay and skew are ``make clock-insertion`` on each run's own
extracted parasitics, with the grade's derates.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-l9`` (release 1.2)
     - ``signoff-l10`` (run A)
   * - Power, sign-off total (*est.*)
     - 57.105 mW
     - 52.278 mW
   * - of which memories (*est.*, Liberty and per-macro figure)
     - 28.292 mW
     - 28.292 mW
   * - of which clock (sign-off group)
     - 13.080 mW
     - 8.256 mW
   * - of which registers (sequential)
     - 11.112 mW
     - 11.117 mW
   * - of which combinational (logic, scan cells, repair buffers)
     - 4.622 mW
     - 4.613 mW
   * - leakage (in the groups above)
     - 1.094 mW
     - 1.072 mW
   * - tree-builder leaf buffers
     - 624, 10.414 mW
     - 625, 6.175 mW
   * - tree-builder upper levels
     - 87, 1.748 mW
     - 87, 1.117 mW
   * - repair buffers, all
     - 1.39 mW
     - 1.39 mW
   * - Clock drivers
     - 777: 737 ``BUFx24``, 38 ``BUFx16f``, 2 ICG
     - 796: 756 ``BUFx12f``, 38 ``BUFx16f``, 2 ICG (34 split buffers
       against 16)
   * - ``clk_core`` late insertion at SS, mean / max; skew
     - 331.1 / 341.5 ps; 21.1 ps
     - 318.9 / 331.4 ps; 26.0 ps
   * - ``clk_core`` early insertion at SS, mean; skew
     - 271.7 ps; 17.1 ps (registers)
     - 260.6 ps; 20.0 ps (registers)
   * - ``clk_core`` late insertion at FF, mean / max; skew
     - 217.0 / 226.0 ps; 17.1 ps
     - 205.5 / 213.4 ps; 16.5 ps
   * - ``clk_core`` early insertion at FF, mean; skew
     - 188.2 ps; 13.8 ps (registers)
     - 178.0 ps; 13.4 ps (registers)
   * - ``clk_ring`` late insertion at SS / FF, mean; skew
     - 140.8 / 90.6 ps; 10.7 / 10.4 ps
     - 124.0 / 76.5 ps; 7.6 / 6.1 ps
   * - Repair buffers, placement (``wire``, ``load_slew``)
     - 8,380 (5,018, 3,362)
     - 8,380 (5,018, 3,362)
   * - Repair buffers, hold at the clock tree
     - 1,644
     - 1,493
   * - Repair buffers, global route slew
     - 3,650
     - 3,649
   * - Repair buffers, global route hold
     - 83
     - 47
   * - Repair buffers, all four classes
     - 13,757
     - 13,569
   * - Placed cells
     - 87,010
     - 86,841
   * - Cell area
     - 12,171 um2
     - 12,033 um2
   * - Setup WNS, SS, ``func``, grade derates
     - +89.2 ps
     - +77.7 ps
   * - Hold WNS, SS / FF, ``func`` and ``shift`` alike
     - +31.3 / +9.7 ps
     - +31.8 / +10.5 ps
   * - Clock slew at the sinks, SS / FF
     - 26.7 / 23.6 ps
     - 26.0 / 19.9 ps
   * - Clock slew anywhere in the tree, SS
     - 35.3 ps
     - 42.3 ps, over the 40 ps limit on one net
   * - Worst data slew, SS / FF
     - 75.4 / 54.6 ps
     - 75.1 / 64.8 ps
   * - Static IR drop, ``VDD`` / ``VSS`` (*est.*)
     - 1.91% / 1.88%
     - 1.88% / 1.85%
   * - Wire length
     - 478,219 um
     - 476,847 um
   * - Clean ``make signoff``
     - 2 h 04 min (earlier machine)
     - 4 h 47 min (this machine, about 2.4 times slower a stage)

The memories' share is the same to the microwatt, so the workload and the
activity are the same, and the whole saving is in the clock group: 4.82 mW,
of which 4.24 mW in the leaf buffers and 0.63 mW in the levels above. The
repair buffers by class:

* Placement: unchanged, since the placement database is the same
  (``3_5_place_dp`` 065a5c98 in both).
* Hold at the clock tree: 151 fewer, as in the trial (1,493). The hold
  repair works on the new tree's arrivals (late mean 12 ps earlier at SS,
  spread 5 ps wider); which paths no longer need a buffer was not traced.
* Global route: one slew buffer fewer and 36 hold buffers fewer, as in the
  global-route trial (3,649 and 47); not traced either.

Setup lost 11.5 ps, with a new worst path in the table builder; the paths
were not analysed further, and the margin is three times the 25 ps that
release 1.3 asks for.

Targets of release 1.3 on run A:

.. list-table::
   :header-rows: 1

   * - Target
     - Run A
     - Met
   * - Power at most 53.0 mW (*est.*)
     - 52.278 mW
     - yes
   * - Clock power at most 9.5 mW
     - 8.256 mW
     - yes
   * - Fewer repair buffers, each class explained
     - 13,569 against 13,757
     - yes
   * - Setup WNS at SS at least +25 ps
     - +77.7 ps
     - yes
   * - Hold WNS at least +8 ps at SS and FF, both modes
     - +31.8 and +10.5 ps
     - yes
   * - Clock slew at SS at most 40 ps
     - 26.0 ps at the sinks, 42.3 ps on one net of the tree
     - no
   * - Every other limit and own check
     - sign-off passed but for ``rebuilt`` (expected in run A); every own
       check passed in the run, but the clock transition check as extended
       afterwards fails
     - no

The miss: ``clknet_0_lanes[1].rans_lane.loop_clk``, the root net of the
tree under the second lane's loop clock gate, is driven by a ``BUFx12f``
(release 1.2: ``BUFx24``) and reaches 42.3 ps at SS at the inputs of the
two split buffers and the two tree buffers it drives. The trials of this
record measured the slew at the sinks only, as the clock transition check
did, and did not see it. Run B was not started: on this machine one clean
``make signoff`` takes about 4 h 47 min, and a run B from ca74154 would
rebuild a layout that misses the clock limit. The next step is a tree whose
root nets get a stronger driver than ``BUFx12f`` (the tree builder's root
buffer, a scripted resize or split of the root nets after the tree),
judged by the extended check on the global route's parasitics (below),
then a new run A and run B.

A first look at the fix
-----------------------

One trial after run A (``power-root24``): the tree builder's root buffer
set to ``BUFx24_ASAP7_75t_SL`` with ``BUFx12f`` kept as its buffer list,
the clock-tree stage redone on 4 threads from run A's placement
(``3_5_place_dp`` 065a5c98), and the extended clock transition check run
at SS with wires estimated from the placement (``make trial-report``).
For comparison the same check ran on run A's own clock-tree database
(190aa22d):

.. list-table::
   :header-rows: 1

   * - Tree root buffer
     - Sinks, worst (ps)
     - Clock pins over 40 ps
     - Worst pin (ps)
   * - ``BUFx12f`` (run A)
     - 26.6
     - 55
     - 79.4, ``clock_split_2_buf/A`` on the lane loop's root net
   * - ``BUFx24``
     - 26.8
     - 34
     - 72.9, ``clock_split_1_buf/A`` on the same net

With placement wires the check is far more pessimistic on the upper nets
than the extracted layout (79.4 ps estimated against 42.3 ps extracted on
the same pin), and it flags trunk nets that the trial did not touch
(``clock_root_1_buf/A`` at 46.4 ps), so it cannot judge the tree's upper
levels at this stage. A stronger root buffer moved the worst pin by only
6.5 ps, since that net's slew is mostly its wire. The trial stopped at
the failed check, so it has no insertion or power figures. The fix is
still to be chosen and judged at global route, where the upper nets have
their layers (the extended check on the global route's parasitics).

The second tree: ``BUFx24`` where the tree is still slow
--------------------------------------------------------

The cause of the miss is the slow-branch split in ``flow/post_cts.tcl``:
it hangs each split buffer on the feed of the buffer it splits, so the
lane loop's root net, with two tree buffers, gained two more loads spread
over the lane. After the splits the stage now estimates every tree
buffer's net again and swaps the driver of each net over the split limit
(36 ps) for ``BUFx24_ASAP7_75t_SL``, in two rounds, since a larger cell
loads the net above it (3c4de1e). Placement wires overstate the upper
nets, so this errs towards the larger cell. On the placement of
``signoff-l11`` (the RTL of e1d23a5) it changed three buffers, and the
second round none::

    clkbuf_0_lanes\[1\].rans_lane.loop_clk at 48.5 ps of slew: now BUFx24_ASAP7_75t_SL
    clkbuf_2_0_0_lanes\[1\].rans_lane.loop_clk at 36.1 ps of slew: now BUFx24_ASAP7_75t_SL
    clkbuf_0_clock_tap_10 at 37.1 ps of slew: now BUFx24_ASAP7_75t_SL

This is the second attempt at the clock limit on the sized tree.
``signoff-l11`` could not judge it, since it stopped in the route ECO before
extraction (``runs/signoff-l11.rst``); ``signoff-l12`` did (below). At the
rate of the first tree's change (4.8 mW for about 711 buffers, 7 uW a
buffer), three larger buffers add about 0.02 mW to the clock group, a
reckoning and not a measurement. On the way ``signoff-l11`` showed two
faults of the trunk route and one of the split buffers' placement (mended
at 4c9fe0c, 5057b26, 4ed2d8e and 2e4c110), and one of the route ECO's
router call (mended at aaa7dee).

Run A: ``signoff-l12``, the second tree judged
----------------------------------------------

Run A of release 1.3 on the RTL of e1d23a5, ``signoff-l12`` (commit e96f809,
one ``make signoff SIGNOFF_FLAGS=--record`` from an emptied build folder;
``runs/signoff-l12.rst``), built the second tree to GDS. The figures are
sign-off's, ``make clock-insertion`` and ``flow/power_survey.py`` on its
build. The RTL differs from ``signoff-l10``'s, so the register, logic and
repair figures moved too.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-l9`` (release 1.2)
     - ``signoff-l10`` (first tree)
     - ``signoff-l12`` (second tree)
   * - Power, sign-off total (*est.*)
     - 57.105 mW
     - 52.278 mW
     - 52.271 mW
   * - of which memories (*est.*, Liberty and per-macro figure)
     - 28.292 mW
     - 28.292 mW
     - 28.291 mW
   * - of which clock (sign-off group)
     - 13.080 mW
     - 8.256 mW
     - 8.227 mW
   * - tree-builder leaf buffers
     - 624, 10.414 mW
     - 625, 6.175 mW
     - 616, 6.137 mW
   * - tree-builder upper levels
     - 87, 1.748 mW
     - 87, 1.117 mW
     - 89, 1.149 mW
   * - Repair buffers, all four classes
     - 13,757
     - 13,569
     - 13,238
   * - Setup WNS, SS, ``func``
     - +89.2 ps
     - +77.7 ps
     - +94.1 ps
   * - Hold WNS, SS / FF, both modes
     - +31.3 / +9.7 ps
     - +31.8 / +10.5 ps
     - +29.8 / +10.8 ps
   * - Clock slew at the sinks, SS / FF
     - 26.7 / 23.6 ps
     - 26.0 / 19.9 ps
     - 29.7 / 22.7 ps
   * - Clock slew anywhere in the tree, SS
     - 35.3 ps
     - 42.3 ps, over the 40 ps limit on one net
     - 36.8 ps
   * - ``clk_core`` late insertion at SS, mean / max; skew
     - 331.1 / 341.5 ps; 21.1 ps
     - 318.9 / 331.4 ps; 26.0 ps
     - 319.5 / 343.9 ps; 37.3 ps

The three ``BUFx24`` drivers hold every clock net under the limit, and the
clock group is 0.03 mW below the first tree's. The reckoning of 0.02 mW
more for the three larger cells is lost among the changes of the new
netlist (nine leaf buffers fewer), so it cannot be told apart here. The
skew at SS widened by 11 ps and was not traced. Hold keeps its margin.

Targets of release 1.3 on run A:

.. list-table::
   :header-rows: 1

   * - Target
     - Run A (``signoff-l12``)
     - Met
   * - Power at most 53.0 mW (*est.*)
     - 52.271 mW
     - yes
   * - Clock power at most 9.5 mW
     - 8.227 mW
     - yes
   * - Fewer repair buffers, each class explained
     - 13,238 against 13,757 (``runs/signoff-l12.rst``). The tree explains
       the hold class at the tree, and the new netlist the slew classes;
       neither was traced net by net
     - fewer: yes
   * - Setup WNS at SS at least +25 ps
     - +94.1 ps
     - yes
   * - Hold WNS at least +8 ps at SS and FF, both modes
     - +29.8 and +10.8 ps
     - yes
   * - Clock slew at SS at most 40 ps on every clock net
     - 36.8 ps
     - yes
   * - Every other limit and own check
     - sign-off failed ``crossings`` on the new fresh mark, which was not
       listed (mended in ``signoff/ric.toml``, d7ceb70), and ``rebuilt``
       (expected in run A); ``check-outline`` failed at 51.60% of the core
       against 52% within 0.3 points, since the outline is frozen and the
       RTL repairs moved the area
     - no

Run B, ``signoff-l13`` (``runs/signoff-l13.rst``), rebuilt this layout with
the same digests from an emptied build folder, and sign-off passed on it
with run A's figures, ``crossings`` among its 31 passed checks. The targets
stand as in the table above, on run B too: all met but the last row, where
``check-outline`` alone still fails.
