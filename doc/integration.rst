Integration
===========

``ric`` is delivered as a flat hard block on ASAP7: a die of
227.934 x 126.630 um with two clocks, ``clk_core`` at 800 MHz for the data
path and ``clk_ring`` at 100 MHz for the control ring, two asynchronous
resets, eight scan chains and one supply pair fed at its M9 straps. Its
signal pins are on the south and west edges. The committed views, the
clock insertion table and the power table come from run ``signoff-l12``,
one ``make signoff`` from an emptied build folder at commit e96f809, on the
RTL of e1d23a5 with the clock tree below the taps on ``BUFx12f`` buffers
and ``BUFx24`` drivers where a net stayed slow (``runs/signoff-l12.rst``).
That is run A of release 1.3; its state is in the README (Release 1.3).
Release 1.2 is ``signoff-l9``'s layout at commit bf52d40, whose views are
in the history there, and it carries the CFG_PENDING fault that e1d23a5
mends. Other figures here are from release 1.2's run A, ``signoff-l8``
(``runs/signoff-l8.rst``), where a table or line names it.
Tables from ``signoff-l5`` (commit 75272c1) hold figures that the later
flow does not change: pins, chains, the supply straps and the budgets'
reference edge, which the constraints hold. The trunk keep-outs are
described in ``runs/trunk-keepout.rst`` and the route ECO in
``runs/route-eco.rst``. The memories have only a typical timing and power view, so every
figure marked *est.* rests on them and is an estimate.

Views
-----

``make handoff`` writes the views from the final database into
``build/handoff``, each corner's parasitics and timing model in an OpenROAD
session of its own. ``HANDOFF_RESULTS`` names the finished block of another
flow variant, for example ``make handoff
HANDOFF_RESULTS=build/ric/results/asap7/ric/l2final``. The copies that
the chip team takes are committed in ``views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``ric.gds``
     - the routed block
   * - Netlist
     - ``ric.v``
     - the final netlist, physical-only cells removed
   * - Abstract
     - ``ric.lef``
     - pins, M9 supply straps and obstructions (see Routing over the block)
   * - Timing model, SS
     - ``ric_slow.lib``
     - with the grade's derates: 1.113 late and 0.95 early on cells, 1.166
       and 0.90 on the memories (*est.* on memory paths)
   * - Timing model, FF
     - ``ric_fast.lib``
     - 1.05 late and 0.95 early on cells, 1.10 and 0.90 on the memories
       (*est.* on memory paths)
   * - Parasitics
     - ``ric_slow.spef``, ``ric_fast.spef``
     - the kit has one set of extraction rules, so both files are the same
   * - Constraints
     - ``ric_func.sdc``, ``ric_shift.sdc``, ``ric_grade.tcl``
     - one SDC per mode, and the grade script that both source
   * - Pin order
     - ``ric_pin_order.txt``
     - edge, rank, layer and centre of every signal pin
   * - Scan chains
     - ``scan_chains.txt``
     - length and end flip-flops of each chain

The timing models are built with the clocks propagated and no source
latency, so their arcs include the block's own clock tree. They are timed
without the SDC's port driver, because the chip's own driver is timed at
the top. A chip timed with the models needs none of the budget arithmetic
below. That arithmetic is for planning the chip's side of each path.

Pins and budgets
----------------

Pins are 0.024 x 0.24 um at the die edge, on a 0.48 um pitch. Positions are
pin centres from the die's south-west corner in the layout of ``signoff-l5``.
Bus bits run from bit 0 upward, west to east on the south edge and north to
south on the west edge.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge and layer
     - Position (um)
     - Clock
     - Input / output budget (ps)
   * - Return stream
     - ``ret_valid``, ``ret_ready`` (out), ``ret_first``, ``ret_count``,
       ``ret_range``, ``ret_intensity``
     - south, M5
     - x 14.316 to 50.796
     - ``clk_core``
     - 500 / 560 of 1,250
   * - Packet stream
     - ``pkt_valid`` (out), ``pkt_ready``, ``pkt_data`` (out), ``pkt_last``
       (out)
     - south, M5
     - x 190.332 to 222.012
     - ``clk_core``
     - 500 / 560 of 1,250
   * - Control ring
     - ``ring_in_*``, ``ring_out_*``
     - west, M4
     - y 120.588 to 110.508
     - ``clk_ring``
     - 4,500 / 5,000 of 10,000
   * - Clocks and resets
     - ``clk_ring``, ``rst_ring_n``, ``clk_core``, ``rst_core_n``
     - west, M4
     - y 78.252 to 76.812
     - 
     - resets: see Resets
   * - Scan
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - west, M4
     - y 65.820 to 57.660
     - chains 0 to 6 ``clk_core``, chain 7 ``clk_ring``
     - 500 / 500 (chain 7: 4,000 / 4,000) in ``func``

The budgets are the external delays of ``constraints/ric_func.sdc``. An
input budget is the share of the cycle that the chip may use before the pin,
and an output budget the share it needs after the pin. The minimum external
delays are 0 on every port. Sign-off holds the stream and ring budgets to the
specification's port limits, and the ``[[timing.port]]`` entries of
``signoff/ric.toml`` put the scan ends at 40% of their chain's clock, every
port at 40% of the period in shift, a ``BUFx2_ASAP7_75t_R`` driver on every
input and 4 fF on every output. The pin plan is in ``flow/plan.tcl`` and
``flow/pins.tcl``.

Each input pin drives one input buffer. The placer leaves most of them by
the logic they feed. The four control-ring inputs whose slew at the buffer
went over 76 ps with that driver (``ring_in_data[0]``, ``[2]``, ``[7]`` and
``ring_in_first``, 76.3 to 80.8 ps in ``signoff-l8`` before the ECO) have their buffers,
now ``BUFx3_ASAP7_75t_L``, moved beside the pin by the route ECO
(``flow/route_eco.tcl``). The Liberty models give each input's capacitance.

The budgets count from the clock edge as it reaches the block's registers,
not from the clock pin. The SDC takes the register nearest the mean arrival
(midway between early and late) as the reference of each delay. At SS that
edge is 304.0 ps after the edge at the ``clk_core`` pin and 127.0 ps after
the one at ``clk_ring``, and at FF 204.1 and 83.8 ps (``signoff-l5``).
For example, at SS a ``ret_range`` bit must reach its pin by 804.0 ps after
the ``clk_core`` edge at the pin (304.0 + 500), and may change from 304.0 ps
on. A ``pkt_data`` bit is valid at its pin by 994.0 ps (304.0 + 1,250 - 560)
and holds until 304.0 ps after the next edge. If the chip's tree takes the
block's clock pin as a sink with the insertion delay below, its own
registers see the edge when ours do, and the budgets hold as written.

Clocks
------

The insertion delay runs from the clock pin to every register's clock pin
and every memory's clock pin. It is measured with the grade's derates, as
sign-off times the block. Setup is timed with the late arrivals and hold with
the early ones. Skew is the spread of one clock's arrivals over all its
sinks.

.. list-table:: Insertion delay in ps, ``signoff-l12`` with its own parasitics (``make clock-insertion``)
   :header-rows: 1

   * - Clock
     - Corner
     - Arrival
     - Registers min / mean / max
     - Memories min / mean / max (*est.*)
     - Skew
   * - ``clk_core``
     - SS
     - late
     - 306.6 / 319.5 / 343.9
     - 325.3 / 328.6 / 334.2
     - 37.3
   * - ``clk_core``
     - SS
     - early
     - 251.2 / 261.3 / 281.2
     - 267.4 / 270.1 / 274.0
     - 30.0
   * - ``clk_core``
     - FF
     - late
     - 197.1 / 205.7 / 225.2
     - 208.2 / 210.9 / 213.9
     - 28.1
   * - ``clk_core``
     - FF
     - early
     - 171.1 / 178.2 / 194.9
     - 180.9 / 183.4 / 185.7
     - 23.8
   * - ``clk_ring``
     - SS
     - late
     - 127.3 / 131.1 / 135.3
     - 
     - 8.0
   * - ``clk_ring``
     - SS
     - early
     - 102.0 / 104.8 / 108.0
     - 
     - 6.0
   * - ``clk_ring``
     - FF
     - late
     - 77.6 / 80.9 / 84.4
     - 
     - 6.8
   * - ``clk_ring``
     - FF
     - early
     - 66.5 / 69.3 / 72.1
     - 
     - 5.6

Skew is over registers and memories together. Against release 1.2
(``signoff-l8``) the late insertion of ``clk_core`` at SS is 11.6 ps
shorter on average (331.1 ps then) and its skew 16.2 ps wider (21.1 ps);
``clk_ring``'s is 9.7 ps shorter (140.8 ps).

``clk_core`` reaches 10,639 registers and the seven memories, and
``clk_ring`` 365 registers. The memories' figures depend on their typical
pin loads. The registers on port paths lie within 9.7 ps of the mean arrival
on ``clk_core`` and 3.1 ps on ``clk_ring`` at SS, and the worst clock slew
at a register is 24.8 ps at TT (sign-off's ``clocks`` check in
``signoff-l12``). The lane loop's clock
gate is the only gated clock.

Resets
------

Both resets are active low and asynchronous at the pin. Each goes through a
synchronizer of its own, two flip-flops on its own clock that synchronize
both assertion and release. The behaviour is specified in the interface
specification (Interface, Resets), and the minimum pulses in its port table
(Interface, Ports).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum pulse
     - Synchronizer
     - What it does alone
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - two flip-flops on ``clk_core``
     - The data path restarts empty and the block number returns to 0. The
       ring side keeps its settings and counters. ``ret_ready`` rises once
       the core has loaded the held bundle of settings, and the first packet
       word is the restart word.
   * - ``rst_ring_n``
     - 16 ``clk_ring`` cycles
     - two flip-flops on ``clk_ring``, and two more on ``clk_core`` where
       the core takes the ring's reset
     - The ring node and registers return to their reset values and the
       node drops bytes until ``ring_in_first``. The data path keeps running
       and takes the reset settings at the first block boundary at least
       40 ns after the ring domain leaves reset.

A domain is in reset from the second rising edge of its clock after the pin
falls until the second after it rises, and its handshake outputs
(``ret_ready`` and ``pkt_valid``, ``ring_in_ready`` and ``ring_out_valid``)
are low while it is. In ``func`` each pin must reach its synchronizer's
first flip-flop within one cycle of its clock (``set_max_delay`` of 1,250 and
10,000 ps from the pin), and the synchronizer covers hold. In scan mode the
pins drive the registers' resets directly.

Scan
----

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The synchronizer
flip-flops are on no chain. A chain inverts once for each of its
flip-flops and inverters (Interface, Scan chains).

.. list-table:: Chains of ``signoff-l5`` (``scan_chains.txt``)
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
   * - 0, 1, 3 and 5
     - ``clk_core``
     - 1,517
   * - 2, 4 and 6
     - ``clk_core``
     - 1,518
   * - 7
     - ``clk_ring``
     - 354

Shift is ``scan_mode`` and ``scan_en`` at 1 with both clocks at 10 ns
(``constraints/ric_shift.sdc``). The tester drives every input and samples
every output at 40% of the shift period, 4,000 ps of 10,000 from the mean
clock arrival at the registers, with minimum delays of 0, and it holds the
resets steady around the shift edges. In ``signoff-l8`` shift has
+5,252.0 ps of setup slack at SS and +31.3 ps of hold slack at SS and
+9.7 ps at FF, the same as ``func``.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V. The grid
(``flow/pdn.tcl``) runs from rails on M1 and M2 in every row through straps
on M5 and M6 (5.4 um pitch) and M7 and M8 (21.6 um pitch) to vertical M9
straps, which are the block's supply pins. The chip's grid must land on the
M9 straps.

.. list-table:: M9 supply straps of ``signoff-l5``, 1.6 um wide, from y 1.071 to 125.559 um
   :header-rows: 1

   * - Net
     - Straps
     - First strap, x (um)
     - Last strap, x (um)
     - Pitch (um)
   * - ``VSS``
     - 11
     - 7.144 to 8.744
     - 223.144 to 224.744
     - 21.6
   * - ``VDD``
     - 10
     - 10.344 to 11.944
     - 204.744 to 206.344
     - 21.6

In ``flow/pdn.tcl`` the M9 straps have a 21.6 um pitch and a 6.0 um offset
from the core edge, which lies 1.944 um inside the die's west edge.

.. list-table:: Sign-off run ``signoff-l12``, sustained workload at TT
   :header-rows: 1

   * - Figure
     - Value
   * - Power
     - 52.3 mW (*est.*), 930.3 nJ over 17.8 us; release 1.2
       (``signoff-l8``): 57.1 mW
   * - of which memories
     - 28.3 mW (*est.*, from the typical views and the specification's
       per-macro figures)
   * - of which clock
     - 8.2 mW; release 1.2: 13.1 mW
   * - of which leakage
     - 1.1 mW
   * - Static IR drop, ``VDD``
     - 1.89% (*est.*)
   * - Static IR drop, ``VSS``
     - 1.86% (*est.*)

The drop is computed with ideal supplies at the M9 straps. In the chip the
drop of the chip's own grid down to those straps adds to the block's, so the
block's limit of 2% is its share of the chip's budget, not the whole of it.

Keep-outs inside the block
--------------------------

The memories have halos of 2.0 um with no rows in them. A soft blockage
keeps the placer out of the 20 um channel between the two symbol banks and
out of its south mouth (6 um), and hard blockages fill the 2.16 um gaps
between stacked lane tables and output banks. From ``signoff-l6``'s flow
on, every pin on a clock net above the leaves also has a trunk keep-out:
hard placement blockages on its own row and one row either side, 0.216 um
past the pin in x, that keep other cells' pins away from the trunk's via
stack (2,767 blockages, 395.2 um2, 1.42% of the core). They hold from
global routing until the signals are routed, and are then taken away
before fill, so the final database and the views hold none of them
(``runs/trunk-keepout.rst``).

Routing over the block
----------------------

Signals inside the block use M2 to M7, and M8 and M9 carry the supply mesh.
The abstract obstructs M1 to M8 over the whole die, apart from a notch of two
track pitches around each signal pin, so that the chip's router can reach the
pins from outside. On M9 it holds only the supply straps. The chip may route
over the block only on M9, vertically, between the straps and at the rules'
spacing from them. The block's cells and memories keep 1.944 um from the
east and west die edges and 1.08 um from the south and north edges.

The clock tree builder gives 38 of the 145 clock nets above the leaves a
non-default rule of double spacing (0.036 um on M1 to M3, 0.048 on M4 and
M5, 0.064 on M6 and M7). The route ECO routes with that rule set aside,
since the nets' pin access on M1 and M2 cannot keep it from the rails. On
``signoff-l8``'s final database (``make clock-spacing``) the wiring of
those nets is closer than the rule only on M1 (360 pairs of shapes against
the rails, on 82 shapes of all 38 nets, and 3 pairs against cells'
obstructions) and on M2 (338 pairs against the rails, on 168 shapes). The
closest are 0.025 um on M1, 0.020 um to a cell and 0.027 um on M2, all at
or above the layers' own spacing of 0.018 um. Nothing is closer than the
rule to a signal wire or pin, or to other metal of the same net, on any
layer, and nothing on M3 or above. Sign-off's routing check holds these
nets to the layers' own spacing, and passes.

What was not checked
--------------------

* The memories' SS and FF timing is their typical view with 10% derates, and
  their power is the specification's per-macro figure. Every figure marked
  *est.* depends on this.
* The views were not used in a chip. The timing models were not compared
  with a flat timing of the block, and the abstract, the M9 landing and the
  die edge were not checked by DRC or LVS at the top.
* The IR drop is static only. Neither dynamic drop nor electromigration was
  analysed.
* The timer's slew checks leave out the SDC's 40 ps clock-path limit. The
  clock slews were measured with ``checks/clock_transition.tcl`` instead:
  in ``signoff-l8`` 26.7 ps at SS and 23.6 ps at FF at the registers (and
  23.7 ps at TT in sign-off's ``clocks`` check), within the limit; in
  ``signoff-l12`` 29.7 ps at SS and 22.7 ps at FF at the registers and
  36.8 ps at SS and 33.1 ps at FF at every pin of every clock net, within
  it.
* The sign-off ``rtl`` check passes, but 16 of its 34,084 compare points
  (``signoff-l12``) rest on random runs of 20,000 cycles rather than on a
  proof. Our
  lockstep simulation from reset also passes on the final netlist.
* Releases up to 1.2, and the layout of ``signoff-l10``, clear
  CFG_PENDING on a late report of an older settings bundle whose 8-bit
  number equals COMMITS[7:0], as after a ring reset or 256 COMMITs while a
  block waits for a symbol bank. The RTL is mended at e1d23a5 (the
  Settings paragraph of the interface specification states the rule), and
  release 1.3's layout (``signoff-l12``) carries the mend. Their netlists
  code the right packets: the rotation index that four-state simulators
  read as unknown (also mended at e1d23a5) maps to the intended bit at two
  lanes.
* The committed views are run A's of release 1.3 (``signoff-l12``), which
  run B (``signoff-l13``) rebuilt byte for byte. Sign-off passes on that
  layout, but our own outline check fails on it: the synthesized netlist
  fills 51.60% of the core, against 52% within 0.3 points, since the
  outline stayed frozen when the RTL changed (README, Open items). The die
  and pins are release 1.2's. Release 1.2 is signed off from one clean
  run, ``signoff-l9``, whose views are in the history at bf52d40. No
  thread count other than the pinned ones was tried. Release 1.1
  (``signoff-l7``) was built by the flow before it repeated; its views
  are in the history at 00b76e4.
  Release 1.0 (``signoff-l5``) ended ``SIGNOFF OPEN`` on the trunk fault,
  and its ``--release`` run ended ``SIGNOFF FAIL``.
