Architecture
============

``ric`` compresses the return stream of the lidar's waveform processor into
64-bit packets for the stream hub. It takes one beam per ``clk_core`` cycle
(up to three returns, each a 16-bit range and an 8-bit intensity), predicts
every range and intensity from the previous firing and the adjacent beam,
codes the residuals' bucket symbols with interleaved rANS, and sends one
packet per block of two firing columns. The formats seen at the ports are in
the interface specification (``interface.rst``); this page is how the block
is built.

The block is flat: one level, top module ``ric``, on ASAP7 at 800 MHz.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - What it does
   * - Intake
     - ``ric_intake``
     - Port registers, column framing with padding, block numbering,
       settings applied at the block boundary, and the match of each return
       to the previous firing (2-bit match code).
   * - Predictor
     - ``ric_predict``
     - Reads the previous firing from the column buffer, predicts range and
       intensity, forms the bucket symbols and writes one 128-bit word per
       beam into the symbol bank of the block's parity. Writes the current
       ranges back to the column buffer.
   * - Histograms
     - ``ric_histogram``
     - Two banks by block parity, 2 x 32 counters of 10 bits, up to six
       increments a cycle.
   * - Table builder
     - ``ric_table_builder``
     - Normalizes the block's histogram to 4,096, forms cumulative
       frequencies and reciprocals, writes the idle bank of every lane's
       table, decides coded or uncoded from the fit bound, and writes header
       and table words into the bottom of the block's output bank.
   * - Lane feeder
     - ``ric_lane_feed``
     - Reads a coded block's symbol bank from its last word to its first and
       deals one set of ``LANES`` symbols a cycle; passes each beam's raw
       field to the output fill.
   * - rANS lane
     - ``ric_rans_lane`` (x ``LANES``)
     - Table read, then a six-stage state loop with six states in rotation.
   * - Output fill
     - ``ric_pkt_fill``
     - Merges the lanes' words and the flushed states in encoder order into
       the output bank from the top down, and packs raw fields from the
       bottom up.
   * - Packetizer
     - ``ric_packetizer``, ``ric_crc32``
     - Sends coded packets from the output bank and uncoded packets from the
       symbol bank, in block order, with the CRC word; the restart word after
       a core reset.
   * - Ring node, registers
     - ``ric_ring_node``, ``ric_regs``
     - The control ring, settings, status and counters on ``clk_ring``.
   * - Crossings
     - ``ric_settings_cdc``, ``ric_event_cdc``
     - Settings bundle to the core and the taken report back; event counts
       to the ring side.
   * - Wrappers
     - ``ric_sram_regfile``, ``ric_sram_sym``, ``ric_sram_out``,
       ``ric_clock_gate``, ``ric_sync``, ``ric_reset_sync``
     - Every macro, clock gate, synchronizer and reset synchronizer.
   * - Package
     - ``ric_pkg``
     - ``LANES`` and shared constants.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - column buffer
     - ``fakeregfile_128x64`` (1R1W)
     - 8.36 x 33.6
     - previous firing: count and three ranges per beam
   * - symbol buffer, banks 0 and 1
     - ``fakeram_256x128`` (1RW) x 2
     - 16.72 x 84.0
     - one word per beam of a block
   * - lane tables
     - ``fakeregfile_128x64`` (1R1W) x ``LANES``
     - 8.36 x 33.6
     - two banks of 2 x 32 entries
   * - output buffer, banks 0 and 1
     - ``fakeram_256x64`` (1RW) x 2
     - 16.72 x 42.0
     - header, tables, rANS words from the top down, raw words from word 18 up

The kit's memory views are typical only, so every figure that rests on them is
an estimate. Our own behavioural models in ``rtl/models/`` follow the kit's
pin names and are what simulation uses. Reads are synchronous (data valid in
the cycle after the enable), the 1RW macros read the old word when a write
hits the same address, and ``wmask_in`` of the register file writes the bits
that are 1.

Internal interfaces
-------------------

Every internal signal below is on ``clk_core`` unless named otherwise. The
core reset ``rst`` is synchronous and active high, from ``ric_reset_sync``.

Symbol bank word (128 bits, one per beam, address = beam of the block)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [1:0]
     - count
   * - [2+36k+15 : 2+36k]
     - return k range residual (k = 0, 1, 2)
   * - [2+36k+23 : 2+36k+16]
     - return k intensity residual
   * - [2+36k+25 : 2+36k+24]
     - return k match code
   * - [2+36k+30 : 2+36k+26]
     - return k range symbol
   * - [2+36k+35 : 2+36k+31]
     - return k intensity symbol
   * - [127:110]
     - 0

Fields of returns at or above the count are 0. Refinement bits are not
stored; the lane feeder and the packetizer form them from the residual and
the symbol.

Block handshake, predictor to table builder (valid/ready)

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``blk_valid``, ``blk_ready``
     - 1, 1
     - the block's last beam is in its symbol bank and its histogram bank
   * - ``blk_number``
     - 16
     - block number since reset; its bit 0 is the symbol and histogram bank
   * - ``blk_restart``
     - 1
     - first block after the core reset
   * - ``blk_commit``, ``blk_mode``
     - 8, 2
     - settings the block used

Histogram increments, predictor to histograms: ``hist_valid``, ``hist_bank``,
``hist_count[1:0]``, ``hist_rsym[k]`` and ``hist_isym[k]`` (5 bits each,
k = 0 to 2), one beam a cycle. The builder reads and clears a bank through
its own port.

Symbol bank release: ``feed_release`` (with ``feed_release_bank``) from the
lane feeder after its last read of a coded block, and ``raw_release`` (with
``raw_release_bank``) from the packetizer after its last read of an uncoded
block. The intake issues the first beam of block ``n`` only when bank
``n mod 2`` has been released since it was last filled.

Packet jobs, coder to packetizer (valid/ready, in block order)

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``job_valid``, ``job_ready``
     - 1, 1
     - a packet is ready to send
   * - ``job_coded``
     - 1
     - 1: from output bank ``job_bank``; 0: uncoded, from symbol bank ``job_bank``
   * - ``job_bank``
     - 1
     - the bank
   * - ``job_number``, ``job_restart``, ``job_commit``
     - 16, 1, 8
     - header word 0 fields (the packetizer builds word 0 of uncoded packets)
   * - ``job_rans_words``
     - 8
     - ``ceil(N/4)``: rANS words at the top of the output bank
   * - ``job_raw_words``
     - 8
     - raw words from word 18 up

Banks follow the block number: block ``n`` uses symbol bank, histogram
bank, table bank and output bank ``n mod 2``. The builder writes words 0 and
2 to 17 of the output bank (header word 0 and the table) before the lanes
start; the output fill writes the payload and, after the flush, header word 1
(whose ``N`` is known only then). A coded job is issued once every word of the
block is in its output bank. The packetizer
sends words 0 to 17, then ``256 - job_rans_words`` to 255, then 18 to
``17 + job_raw_words``, then the CRC word, and pulses ``obuf_release`` (with
``obuf_release_bank``) after the last read.

Memory ports: each user drives its own enable, write enable, address and
data for a bank, and the wrappers select the user whose enable is high. The
hand-offs above make the users of one bank exclusive, which an assertion in
each wrapper checks.

Settings, crossing to core: ``cfg_loaded`` (a bundle has arrived since the
core reset), ``cfg_commit[7:0]``, ``cfg_window[15:0]``, ``cfg_mode[1:0]``
(the newest bundle received), ``cfg_fresh`` and ``cfg_stale``. The intake
copies the settings into each beam at the edge that takes it. When a block's
beam 0 leaves the intake's queue, which is later than the take while the
intake pads a column or the block waits for a symbol bank, the intake returns
``cfg_take`` (one cycle) with that beam's settings in ``use_commit``,
``use_window`` and ``use_mode``, and the crossing reports them to the ring
side.

A bundle is fresh from its capture in the core until the next capture or
ring reset, which ``cfg_stale`` marks. Each queued beam keeps the mark with
its settings, and ``use_fresh`` tells the crossing whether the block's
settings were still fresh when its report left. The registers clear
CFG_PENDING only on a fresh report whose number equals the held one, so a
block that took an older bundle with the same number (after a ring reset or
256 COMMITs) leaves it set.

Events, core to crossing: one-cycle pulses ``ev_column``, ``ev_framing``
(from the intake), ``ev_coded``, ``ev_uncoded``, ``ev_packet`` (from the
packetizer, at each packet's last word).

Memory wrappers
---------------

The top instantiates every wrapper; units expose plain memory ports and
instantiate no memory. Read data is valid in the cycle after the read enable.
Units receive the read data of both banks of a pair and select with their own
registered bank.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - User ports (each ``*_en``, ``*_addr`` and, for writes, ``*_data``)
   * - ``ric_sram_regfile`` (column buffer)
     - ``fakeregfile_128x64``
     - ``wr`` (predictor), ``rd`` (predictor); ``rd_data[63:0]``
   * - ``ric_sram_sym`` (2)
     - ``fakeram_256x128``
     - ``wr`` (predictor), ``feed`` (lane feeder, read), ``raw`` (packetizer,
       read); ``rd_data[127:0]``
   * - ``ric_sram_regfile`` (``LANES`` lane tables)
     - ``fakeregfile_128x64``
     - ``wr`` (table builder, the same to every lane), ``rd`` (its lane);
       ``rd_data[63:0]``
   * - ``ric_sram_out`` (2)
     - ``fakeram_256x64``
     - ``build`` (table builder, write), ``fill`` (output fill, write),
       ``send`` (packetizer, read); ``rd_data[63:0]``

Per-bank enables come from the units as two-bit vectors (``sym_wr_en[1:0]``
and so on) with shared address and data.

Rates
-----

A block is 256 beams. With three returns a beam it carries 1,536 symbols,
and the lanes take ``LANES`` symbols a cycle, so a full block occupies them
for ``1536 / LANES`` cycles (768 at two lanes) and a column for
``768 / LANES`` (384). The intake fills a symbol bank in 256 cycles at one beam
a cycle and then waits for the other bank, so the table builder has
``1536 / LANES - 256 - 16`` cycles (496 at two lanes) to turn a finished
block into tables before the lanes need them. Its reciprocal units are sized
from that budget: three units at two lanes take 308 cycles for a typical
full block and 460 when all 64 symbols are used.

Sparse blocks are limited by the lane feeder, which reads a bank at about
two beams in three cycles because its four raw-field credits come back one
for each field that the output fill takes. An empty block takes 384 cycles
at two lanes (192 a column) and a block of one return a beam about 470, well
within the 768 cycles of a full block. An uncoded packet is 322 words, so the
packet port is busy for at most 322 of every 768 cycles at two lanes. A coded
payload is at most 238 words, which the output fill writes through one port
in the 768 cycles of a block with small FIFOs ahead of it.

The testbench's workload measures the rate (``FIGURE column_cycles``) over
full three-return columns from the start of block 3, so that the start-up
fill of both banks is left out. It reads 384.00 cycles a column at two lanes
(run ``bench-l2``), which meets the specification's goal of
``column_cycles x lanes <= 768`` exactly.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func / shift)
     - Setup / hold uncertainty
     - Domain
   * - ``clk_core``
     - 1.25 ns / 10 ns
     - 30 / 8 ps
     - the whole data path
   * - ``clk_ring``
     - 10 ns / 10 ns
     - 200 / 8 ps
     - ring node, registers, counters

The clocks are asynchronous. Only the settings bundle, its taken report and
the event counts cross, each under a four-phase request and acknowledge
through two-flop synchronizers (``ric_settings_cdc``, ``ric_event_cdc``), so
the data of a bundle never changes while its request is high.

Each reset pin goes through its own ``ric_reset_sync`` (two flops, assertion
and release both synchronous), because no ASAP7 scan flop has an
asynchronous reset. In the core the synchronizer output drops ``ret_ready``
and ``pkt_valid`` directly, and the rest of the core resets from a registered
copy one cycle later. This keeps the reset's buffer tree, which reaches every
core register, off the port paths (``pkt_valid`` missed by 362 ps through it
in run ``place-l2``). The ports open only after the logic behind them has left
reset, because their own valid and ready registers are held low by the copy.
In scan mode the pins drive the resets directly.

The lane loop is the only gated clock. Its ``ric_clock_gate`` is held open
in reset and while ``scan_en`` is high.

Floorplan
---------

The outline follows from the synthesized area at 52% utilization with a
1.8:1 core, long edge south. Run ``place-l2`` synthesized 9,294 um2 of cells
and 5,056 um2 of macros (seven at two lanes), which gives a core of
223.074 x 123.930 um and a die of 226.962 x 126.090 um.

Data runs west to east. The column buffer sits in the south-west corner by
the return pins, its pins facing east to the intake and predictor. The two
symbol banks stand flush with the north edge at about a quarter of the width,
pins facing each other across a 20 um channel. A soft blockage keeps the
placer out of the channel and its south mouth, which the predictor's writes
and the lane feeder's reads use. The lane tables stand flush with the north
edge at two thirds of the width, pins east to their lanes, and the two output
banks at the north-east corner, pins west to the output fill and the
packetizer, above the packet pins. Every macro is flush with a core edge and
has a 2 um halo, and rows narrower than 14 um next to a macro are removed
because they would get no tap.

The return and packet streams leave on the south edge in the stream hub's
order on M5: the return stream from the west end, then the packet stream,
ending under the output banks. Ring, clocks, resets and scan ports are on the
west edge on M4, the ring at the north-west near the ring node. Signals use
M1 to M7; M8 and M9 carry the power mesh.

Sizing
------

The first synthesis of the full RTL (``synth-l3``) gave 91,004 cells at
three lanes. The specification asks for the lane count, between two and four,
that comes nearest to 50,000 placed cells, so the same RTL was synthesized at
two and four lanes:

.. list-table::
   :header-rows: 1

   * - LANES
     - Synthesized cells
     - Run
   * - 2
     - 71,173
     - ``synth-l2``
   * - 3
     - 91,004
     - ``synth-l3``
   * - 4
     - 104,276
     - ``synth-l4``

``LANES`` is 2, the count nearest to that figure. Even two lanes are far
above it, because each lane's 32 x 33 multiply, the builder's reciprocal
units and the histogram counters are larger than first estimated. Synthesis
with ABC at three lanes gave 83,659 cells, so the mapping is not the main
cause.

The planned size is therefore taken from a count of the frozen RTL by unit.
``flow/count_cells.py`` runs the flow's own synthesis (slang front end, the
slow corner's LVT, RVT and SLVT cells, the Makefile's excluded cells, no
adder map) in a variant of its own, ``units``, with every module kept as a
level of hierarchy. It then adds up the standard cells of each unit and the
modules below it, macros aside. At ``LANES`` = 2 it gives:

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
   * - Intake
     - ``intake``
     - 6,204
   * - Predictor
     - ``predict``
     - 5,561
   * - Histograms
     - ``histogram``
     - 9,202
   * - Table builder
     - ``table_builder``
     - 16,647
   * - Lane feeder
     - ``lane_feed``
     - 4,912
   * - rANS lane 0
     - ``lanes[0].rans_lane``
     - 9,721
   * - rANS lane 1
     - ``lanes[1].rans_lane``
     - 9,757
   * - Output fill
     - ``pkt_fill``
     - 7,412
   * - Packetizer
     - ``packetizer``
     - 5,518
   * - Ring node, registers
     - ``ring_node``, ``regs``
     - 2,238
   * - Crossings
     - ``settings_cdc``, ``event_cdc``
     - 947
   * - Memory wrappers
     - ``banks[*]``, ``column_buffer``, ``lanes[*].lane_table``
     - 435
   * - Reset synchronizers and top level
     - ``core_reset``, ``ring_reset``, ``ring_reset_core``, ``ric``
     - 25
   * - Total, units kept as levels
     -
     - 78,579
   * - Flat netlist of run ``final-l2``
     -
     - 72,292

The flat netlist is 6,287 cells (8%) smaller, since flat synthesis can
also optimize across the units' boundaries. A lane costs about 9,700 cells,
3,765 of them in the first stage of its multiply's carry-save tree, where 33
partial products are reduced to four rows. The table builder is the largest
unit.

The flow adds about 1,600 cells of its own to the flat netlist (in
``final-l2`` the clock tree's 727 buffers, the scan-enable tree's 477
drivers, 244 tie cells and 184 port buffers). The plan at two lanes is
therefore about 74,000 placed cells. Buffers inserted by timing repair are
not part of it and are counted apart, because their number follows from the
repair margins rather than from the logic. In ``final-l2`` they were:

.. list-table::
   :header-rows: 1

   * - Repair
     - Stage
     - Buffers
   * - slew
     - placement
     - 7,621
   * - hold
     - clock tree
     - 9,193
   * - slew
     - global routing
     - 4,790
   * - hold
     - global routing
     - 425

Of these 22,029 buffers, 22,017 are still in the final database, so the
95,945 placed cells of ``final-l2`` are 30% over the plan and the repair
buffers account for the excess.
