Repeatable global route: the diverging step, its cause and the fix
===================================================================

Releases 1.0 and 1.1 were built by a flow whose layout did not repeat from
the global route on: ``signoff-l6``, ``signoff-l7``, the trial ``d1`` and a
fourth clean run had the same clock-tree database (``4_1_cts``
4cf1308b62e896c423f9) and four different global-route databases
(``runs/signoff-l7.rst``). This record finds the step that diverges, gives
its cause and the fix in make's flow, and shows which stages now repeat.

All runs here start from one clock-tree database, built by ``make cts`` at
b7b826e on this machine (24 min from an emptied build folder, digest
4cf1308b62e896c423f9, the same as every earlier clean run). Every run of the
global-route stage uses 12 threads, the count that make gives it. Digests
are the first 20 hex digits of the database's SHA-1, as the flow's stage
logs print them. Times are wall clock, in seconds, as the trial printed
them. The trials in tables 1 to 3 ran side by side, six to eight at a time
on the 15 cores, so their times are longer than a run alone.

How the trials were made
------------------------

``make grt-trial`` (``flow/grt_trial.tcl``) runs the stage from the
clock-tree database in a folder of its own, with a database saved after each
step that can change it (the keep-out's legalisation, ``pin_access``, each
``global_route`` call, ``repair_design``, ``repair_timing``, each
legalisation) and its digest and time printed. It does this with Tcl
execution traces, so the stage's own script runs unchanged. Variants:

* ``base``: unchanged;
* ``aslr``: address-space randomisation off (``setarch -R``, checked in
  ``/proc/<pid>/personality``);
* ``sta1``: the timer on one thread for the whole stage
  (``sta::set_thread_count 1``), every other step on 12;
* ``one``: the timer on one thread, and the whole tool on one thread
  during ``repair_design``, ``repair_timing`` and each legalisation; the
  pin access and the global router on 12;
* ``both``: ``sta1`` with ``setarch -R``; ``oneaslr``: ``one`` with
  ``setarch -R``.

``flow/grt_step_trial.tcl`` runs ``repair_design`` alone from a saved
database: it sets the clock nets' layers, redoes the global route (18 s, and
the same digest, 79d422b9e0050dfdc088, in every run), the padding,
propagated clocks, parasitics and barred cells as the stage does, and runs
``repair_design_helper``. Optionally it runs the stage's pin access first,
in the same session.

1. The stage as it was, eight runs
----------------------------------

Flow at b288fbc (the stage of releases 1.0 and 1.1: the flow scripts'
``global_route.tcl`` with the project's hook before routing, one session).
Eight runs side by side:

=========================  =======================  ===================
Step                       Digest                   Time (s)
=========================  =======================  ===================
read the clock-tree db     4cf1308b62e896c423f9     all 8 alike
keep-out legalisation      31d804ec547c5290f2f2     all 8 alike
pin access                 726186b32128fb644dad     all 8 alike
                                                    (903 to 957)
global route               79d422b9e0050dfdc088     all 8 alike
                                                    (17.6 to 19.9)
``repair_design``          8 different digests      2,170 to 2,223
=========================  =======================  ===================

The ``repair_design`` digests were: ``base`` 60812b8248b639e71e22 and
dc02314d1e689806747f, ``aslr`` 6ce43d9ee9002b086bb5 and
e05abc9d0576019d5ac6, ``sta1`` 614d2494a7881b20fe77 and
fdb4e8840d12b751be01, ``both`` cd761516470561f3a859 and
08752035a898a8c5e62c. The runs were then stopped.

So the first step whose output differs is ``repair_design``. Its log,
progress table included, is the same in every run; the databases differ in
little. A dump of every cell (name, master, place) and every net's pins
finds, between ``base-a`` and the other runs, one buffer of 3,630
(``load_slew13335`` on the scan-enable net ``scan_enable_leaf_426``,
BUFx16f at one place against BUFx12f at another) and one sink on the other
side of it. Between ``base-b`` and ``aslr-a``, whose cells and nets are the
same, the stored global-route guides of one clock leaf net
(``clknet_2_1__leaf_clock_tap_1``) differ: one sink's pin is taken in the
global-routing cell beside the one the other run used. So the router's
choice of a pin's cell varies from run to run, and the repair's buffering
follows it. The legalisation after ``repair_design`` only carries the
difference on, which is why the logs of ``signoff-l6`` and ``signoff-l7``
first differed there.

Neither the address-space layout nor the timer's threads are the cause:
``aslr``, ``sta1`` and ``both`` diverge like ``base``.

2. ``repair_design`` alone
--------------------------

From the databases of table 1 (``base-a``), two runs each, side by side:

.. list-table::
   :header-rows: 1

   * - Trial
     - ``repair_design`` digest
     - Time (s)
   * - ``rd12``: from the pin-access database, 12 threads
     - c194d0ad14a55f0a0028, both
     - 842, 911
   * - ``rd1``: the same, ``repair_design`` on one thread
     - c194d0ad14a55f0a0028, both
     - 880, 842
   * - ``pa12``: from the keep-out database, pin access in the same
       session, 12 threads
     - 06bd7ba27c4ad835aaf7, 686cc8c2a59da3d013a4
     - 1,719, 1,715
   * - ``pa1``: the same, the pin access on one thread (1,660 and 1,643 s)
     - 34fd9127c895e6537d6e, 5998330109ef2617370b
     - 1,589, 1,553

The pin-access database is the same in every run (726186b32128fb644dad),
and ``repair_design`` on it repeats, on 12 threads and on one. With the pin
access run earlier in the same session, ``repair_design`` diverges, on 12
threads and with the pin access on one. So the cause is the state that the
pin access leaves in the session, which the database does not hold, and
not the threads of either step. With that state, ``repair_design`` also
takes twice as long, and its progress table differs from the one without
it (at 82,000 nets: 2,737 resized cells against 2,738).

The whole stage with the pin access on one thread (``stpa1``, two runs)
diverged at ``repair_design`` too (419f0cd6e0fd68eed735 and
5f8a94a846ee9c4fe414), and its pin access took 1,646 s against 320 s.

3. The fix: the stage in two sessions
-------------------------------------

The fix is in make's flow (accdbde): the global-route stage is now the
project's own, in two sessions on 12 threads each:

* ``flow/pin_access.tcl``: the clock nets' layers, the trunk keep-out and
  the router's pin access, written to ``5_1_pin_access.odb``;
* ``flow/global_route.tcl``: from that database, the flow scripts' steps
  with their settings (global route, ``repair_design``, legalisation and
  incremental route, ``repair_timing``, the same again, power recovery as
  configured, antenna repair as configured, guides, databases), less the
  pin access and the hook.

Both are stage inputs, so a change to either redoes the stage. Our own
scripts of the stage were read for iteration over unordered collections or
orders keyed on object addresses: the keep-out walks the block's cells and
rows in the database's order, keeps its tables in Tcl dictionaries (in
order of insertion), sorts with Tcl's stable ``lsort``, and the clock walk
returns a sorted list. None was found.

Two runs of the new stage side by side (``split-a``, ``split-b``), with
the traces, and ``make grt`` itself:

======================================  =======================  ===========
Step                                    Digest, both trials      Time (s),
                                                                 a / b
======================================  =======================  ===========
read the clock-tree db                  4cf1308b62e896c423f9     0.4 / 0.6
keep-out legalisation                   31d804ec547c5290f2f2     1.5 / 1.8
pin access                              726186b32128fb644dad     996 / 997
``5_1_pin_access.odb``                  726186b32128fb644dad
global route                            79d422b9e0050dfdc088     17 / 17
``repair_design``                       c194d0ad14a55f0a0028     695 / 630
legalisation                            48f7ebcc4d91ef2ac332     1.4 / 1.3
incremental route                       f3d0727c8f0b92720421     5.1 / 4.2
``repair_timing``                       50cd4181e3be27592702     37 / 40
legalisation                            8822b4b55f9a4b71b6fc     1.2 / 1.0
incremental route                       4d13156ce7f1cc4367d3     0.5 / 0.5
incremental route (power recovery off)  fe9ecb15ac984cb391a1     0.4 / 0.2
``5_1_grt.odb``                         655a04fca0481b845d0d
======================================  =======================  ===========

The ``repair_design`` digest is the one of ``rd12`` and ``rd1``.

``make grt`` at accdbde on the same build (no traces), beside the trials,
wrote ``5_1_pin_access.odb`` 726186b32128fb644dad and ``5_1_grt.odb``
655a04fca0481b845d0d, the trials' digests. Its logs give 16:20 for the
first session (pin access 955 s, with seven runs sharing the cores) and
14:06 for the second (``repair_design`` 735 s, ``repair_timing`` 43 s).

What the fix costs and gains
----------------------------

Nothing in run time: the stage is shorter. ``signoff-l7``'s stage took
45:24 alone; here the two sessions took 30:26 with six other runs on the
machine, and the pin access alone on 12 threads takes 251 to 434 s
(``signoff-l6`` and ``signoff-l7``). Without the pin access's state,
``repair_design`` takes half the time (630 to 735 s against 1,715 to
2,223 s in the same conditions), and the incremental route after it 5 s
against 458 to 479 s (``stpa1``). The writing and reading of one more
database adds about 10 s.

The repair itself changes a little, since it now reads the global route
without the pin access's state: 3,650 slew buffers in 2,032 nets (3,630 in
2,031 in ``signoff-l7``), 3,330 cells resized (3,329) and 83 hold buffers
(85). Timing, routing and sign-off figures of the new layout come from run
A, the first full run of the fixed flow.

4. The trunk route
------------------

The trunk route (``flow/trunk_route.tcl``, in make's global-route target
after the stage, 12 threads) ran in ``make grt`` from 655a04fca0481b845d0d
and wrote 0071ad6d6a748cd54b79, clean (145 nets, 2 rounds, 4 router calls,
0 router markers, 15:32). Two more trunk routes from the trials' copies of
the same database, started beside it, were stopped by the kernel for want
of memory: three routes of up to 19 GB each do not fit in 47 GB. One was
then run again alone from the copy of ``split-a``'s stage database
(655a04fca0481b845d0d), with the flow's command (``make -C $FLOW_HOME ...
NUM_CORES=12 run RUN_SCRIPT=flow/trunk_route.tcl``), and wrote
0071ad6d6a748cd54b79, the same. The four router calls' logs are the same
but for times and memory. So the trunk route repeats on 12 threads, in two
runs.

5. The detailed route
---------------------

The detailed route (the flow scripts' stage with the trunk hold, 12
threads) ran twice from the trunk-routed database 0071ad6d6a748cd54b79:
``make route`` on the build, then alone in ``split-a``'s trial folder with
the flow's command (``make -C $FLOW_HOME ... NUM_CORES=12 do-5_2_route``).
Both wrote 20bdfd057256444a68f5, with router markers by pass of 23,841,
2,730, 1,726, 40, 8, 7, 7 and 0 (``signoff-l7``: 23,473, 2,918, 1,912,
37, 11, 7, 7, 0). They took 27:58 and 28:23 at 28.2 and 27.9 GB
(``signoff-l7``: 51:49, 29.0 GB). The fill after the first wrote
c7d40c1c3764b76b5c12 in 17 s; it was not run twice.

Variants by step
----------------

One row per variant and step, from tables 1 to 3; "differ" means that the
two runs of the variant wrote different databases.

.. list-table::
   :header-rows: 1

   * - Variant (two runs each)
     - Pin access
     - Global route
     - ``repair_design``
     - Stage database
   * - ``base``
     - alike
     - alike
     - differ
     - stopped
   * - ``aslr``
     - alike
     - alike
     - differ
     - stopped
   * - ``sta1``
     - alike
     - alike
     - differ
     - stopped
   * - ``both``
     - alike
     - alike
     - differ
     - stopped
   * - ``one``
     - alike
     - alike
     - differ
     - stopped
   * - ``oneaslr``
     - alike
     - alike
     - differ
     - stopped
   * - ``stpa1``
     - alike
     - alike
     - differ
     - stopped
   * - ``rd12``, ``rd1``
     - read from the database
     - alike
     - alike
     - step only
   * - ``pa12``, ``pa1``
     - alike
     - alike
     - differ
     - step only
   * - two sessions (``split-a``, ``split-b``, ``make grt``)
     - alike
     - alike
     - alike
     - alike

``one`` and ``oneaslr`` ran at b288fbc from a worktree, beside the
two-session trials; their ``repair_design`` took 1,784 to 1,815 s and gave
four digests (99f7d9566b6194e9d04a, 35723f9f00b0729c8ebf,
fb39e6537221e964c9d5, cdcec44c59bd9b7f781c).

What was not checked
--------------------

* The cause inside the tool: which part of the pin access's state the
  global router or the repair reads, and why it varies. It is in the tool,
  not in our scripts, and the flow now keeps it out of the session that
  repairs.
* The fill, route ECO, final report, slew ECO and GDS were not yet run
  twice from one input on the fixed flow. Runs A and B of the
  next release compare the digests of every stage, the GDS by
  ``flow/gds_digest.py``, since the GDS writer stamps the time.
* No stage was run on another thread count or on another machine with the
  fixed flow; the global-route stage, the trunk route and the detailed
  route are shown to repeat on 12 threads on this machine only.
* The new layout's timing, routing and sign-off figures: the first full
  run of the fixed flow is run A.
