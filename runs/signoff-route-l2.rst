signoff-route-l2: the first sign-off run on a routed layout
===========================================================

Detailed routing of ``route-l2`` (commit 6f79396's flow on the netlist of
9077cc2) ended after 64 iterations with one router marker, which it reached
in the sixth. Fill, the final report and the GDS were then made from it in a
variant of its own, and ``signoff run signoff/ric.toml`` ran on that with
every check (``-D variant``, 8 jobs, 40 minutes).

Names
-----

The first attempt stopped in every check that reads the final netlist::

    ERROR rtl  ... yosys exited with 1: final.v:305872: ERROR: Cannot add cell
    `\clock_memory_0' because a signal with the same name was already created

Our clock scripts gave each trunk buffer, memory clock buffer and split
buffer the name of the net it drives. The database allows that, but a
Verilog module has one namespace for nets and instances, so 60 names clashed
in the written netlist. The scripts now name the buffer ``<net>_buf``
(commit 75ae628). For this run the 60 instances were renamed the same way
by a script on a copy of the final database, and the run was repeated on it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass in both modes at SS, TT and FF: setup +76.0 ps (func, SS),
       hold +17.3 ps (FF), +45.6 ps (SS)
   * - electrical
     - fail: 605 pins over the 80 ps slew limit at SS (worst 97.0 ps on
       ``_071438_/B``), 2 at TT and FF (``scan_enable_leaf_304_driver/A``,
       87.0 ps at FF)
   * - routing
     - fail: one M4 spacing marker, ``banks[0].output_bank.rd_data[0]``
       against ``banks[1].output_bank.memory`` at (209.282, 83.544)
   * - rtl
     - fail: 4,937 of 11,072 registers and 166 of 866 memory inputs not
       shown equal to the RTL (98 RTL registers with no partner)
   * - goals
     - error: the aspect-ratio goal's formula reads ``width_um``, which no
       check measures
   * - record
     - error: no ``runs/signoff.csv`` yet
   * - every other check
     - pass (DRC on 60 of 299 windows, LVS by tracing since the kit has no
       deck, power 56.5 mW, IR drop 1.93% on VDD and 1.90% on VSS)

The slew misses come from the repair at global routing, which stopped at the
limit on estimated parasitics. On the extracted routing the slews ran up to
21% higher. Repair at global routing now aims 25% below the limit (commit
ce1a1c7).

The routing marker is the floorplan's. The two output banks are stacked with
no gap, and the upper bank's ``rd_out[0]`` pin lies 48 nm above its bottom
edge, so its wire can never clear the lower bank's M4 obstruction. The
router left it alone for 58 iterations. It needs a gap between stacked
memories, which is a floorplan change.

The ``rtl`` check pairs registers and proves each next state from any
matching start state. Synthesis leaves registers that equal the RTL's only
in states reachable from reset, and the 98 with no partner come from five
steps of it:

* FSM recoding turns ``table_builder.step`` (9 of 16 codes used) into nine
  one-hot flops, and ``predict.done`` reads one of them.
* Memory widening packs ``job_numbers`` and ``job_raws`` (four entries) into
  two wider words, so the check pairs entry 1 of the RTL with the register
  that holds entry 2.
* Equal registers are merged, across the lanes (``read_bank``,
  ``enter_advance`` and others) and within units (``predict.ending_bank``
  into ``histogram.in_bank``).
* Memory address registers are cloned (``_130334_`` to ``_130338_``, copies
  of ``intake.read_ptr`` and three bank bits).
* Unloaded low bits of ``p1_scaled`` are removed.

Every register that reads one of these fails in turn (``lane_feed.credits``
reads none of them directly). No difference reachable from reset turned up.
The ``equiv`` check (final against synthesized netlist) and ``gatesim`` (the
bench on both netlists) passed, and our own lockstep run
(``tb/lockstep/run.py``) compared the RTL and this final netlist on every
output at every clock edge over 816,079 core cycles from reset without a
difference.

Listing those registers as moved by synthesis (``[[retimed]]``, so that
their readers rest on the check's random runs) did not help: 4,763 of 11,045
registers still differed, with 158 RTL registers left unpaired. The entry
was taken out again, and the check stays open as a limit of the tool, with
the lockstep run standing in.

Other figures: 93,128 placed cells, 63.4% utilization, clock latency
306.2 ps at SS with 27.0 ps skew, 1,005.7 nJ over the 17.8 us workload,
479,265 um of signal wire.
