Interface
=========

This page is what an integrator, a driver writer and the testbench see of
``ric``: its ports, the return and packet formats, the control ring and its
registers, and what happens when two requests meet on one address or
resource. The reference model (``model/ric_model.py``) implements every rule
here bit for bit, and the testbench compares the RTL against it.

Ports
-----

All data ports use valid/ready. A word transfers on the rising edge of its
clock where valid and ready are both high. A source holds data, ``first`` and
``last`` stable from the cycle it raises valid until the transfer.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - 
     - 800 MHz data-path clock (10 ns in scan shift)
   * - ``clk_ring``
     - in
     - 1
     - 
     - 100 MHz control ring clock, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low, at least 16 ``clk_core`` cycles
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - ring reset, active low, at least 16 ``clk_ring`` cycles
   * - ``ret_valid``
     - in
     - 1
     - core
     - a beam is offered
   * - ``ret_ready``
     - out
     - 1
     - core
     - the intake takes the beam
   * - ``ret_first``
     - in
     - 1
     - core
     - the beam is beam 0 of a firing column
   * - ``ret_count``
     - in
     - 2
     - core
     - number of returns in the beam, 0 to 3
   * - ``ret_range``
     - in
     - 48
     - core
     - return k range in bits [16k+15:16k]; returns at or above the count are ignored
   * - ``ret_intensity``
     - in
     - 24
     - core
     - return k intensity in bits [8k+7:8k]
   * - ``pkt_valid``
     - out
     - 1
     - core
     - a packet word is offered
   * - ``pkt_ready``
     - in
     - 1
     - core
     - the stream hub takes the word
   * - ``pkt_data``
     - out
     - 64
     - core
     - packet word
   * - ``pkt_last``
     - out
     - 1
     - core
     - last word of a packet
   * - ``ring_in_valid``, ``ring_in_ready``, ``ring_in_first``, ``ring_in_data[7:0]``
     - in, out, in, in
     - 
     - ring
     - ring bytes from the upstream node
   * - ``ring_out_valid``, ``ring_out_ready``, ``ring_out_first``, ``ring_out_data[7:0]``
     - out, in, out, out
     - 
     - ring
     - ring bytes to the downstream node
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - 
     - scan shift enable and scan mode; both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - 
     - scan chain ends; ``scan_out`` is tied low in the RTL until the chains are stitched

Scan chains
-----------

Eight chains are stitched by placement. Chains 0 to 6 hold the ``clk_core``
flip-flops and chain 7 the ``clk_ring`` ones, and the synchronizer flip-flops
are on no chain. In shift (``scan_mode`` and ``scan_en`` at 1, both clocks at
10 ns) a bit on ``scan_in[i]`` appears on ``scan_out[i]`` after as many
cycles as the chain has flip-flops. The scan flip-flop has only an inverted
output, so a chain inverts once for each of its flip-flops and inverters.
The flow writes each chain's length and end flip-flops to
``scan_chains.txt`` beside the final netlist, and the tester takes the
lengths from there.

Resets
------

Each reset pin is synchronized to its own clock for both assertion and
release, through two flip-flops. A domain is *in reset* from the second
rising edge of its clock after the pin falls until the second rising edge
after it rises. The port handshake outputs of the domain (``ret_ready`` and
``pkt_valid`` for the core, ``ring_in_ready`` and ``ring_out_valid`` for the
ring) are driven low by that registered reset, so they change only at a clock
edge of their own domain and no transfer completes while the logic behind a
port is in reset. A transfer that completes in the two cycles between the pin
falling and the domain entering reset is discarded by the reset.

``rst_core_n`` alone
   The data path restarts empty: the previous firing is forgotten, every
   partly sent packet is dropped and the block number returns to 0. The ring
   side keeps its settings, status and counters. Events of at most the last
   70 ``clk_core`` cycles before ``rst_core_n`` falls may be lost, and none is
   counted twice. After the reset the core asks the ring side to resend the
   held bundle of settings, loads it, and only then raises ``ret_ready``. The
   first packet word after the reset is the restart word (see below), and the
   first block packet carries the RESTART flag.

``rst_ring_n`` alone
   The ring node and the registers return to their reset values, a frame
   held in the node is dropped, and the node drops input bytes until it sees
   ``ring_in_first``. The reset values of the settings are sent to the core as
   if committed, with commit number 0, and ``CFG_PENDING`` reads 1 until a
   block that took them reports. The data path keeps running and takes the
   reset settings at the first block boundary at least 40 ns after the ring
   domain leaves reset. Events just before the ring reset, and during it until
   20 ns before the ring domain leaves reset, are not counted. Events from then
   until 40 ns after the ring domain leaves reset may or may not be counted,
   and later ones are counted.

Both resets together
   As both of the above. The core loads the ring side's reset settings
   (commit number 0) before it raises ``ret_ready``, so ``ret_ready`` stays
   low until the ring domain has left reset, even where the core's reset
   ends first.

Return stream
-------------

A firing column is 128 beams. A block is two consecutive columns, 256
beams, counted from the first column after a core reset. Beam ``b`` of a
block (0 to 255) is beam ``b mod 128`` of column ``b / 128`` of the block.

Column framing
   After a core reset, and after beam 127 of a column, the intake accepts and
   drops beams until one arrives with ``ret_first`` set, which becomes beam 0
   of the next column. Each dropped beam counts one framing error. A beam with
   ``ret_first`` set that arrives at beam position 1 to 127 ends the column
   early: the intake first completes the column with empty beams (count 0),
   which are processed exactly as received beams, including the write to the
   previous-firing store, and counts one framing error. It inserts them at
   one a cycle, and until it has inserted them it takes at most two more beams
   after the one with ``ret_first``. The beam with ``ret_first`` then becomes
   beam 0 of the next column.

Block boundary
   The block boundary of block ``n`` is the rising edge of ``clk_core`` at
   which the intake takes beam 0 of its first column. Settings are applied
   there (see Settings).

Symbols
-------

Each return ``k`` of beam ``b`` in column ``c`` gives a range residual, an
intensity residual and a match code. ``cnt(b)`` is the beam's count and
``r_k``, ``i_k`` its ranges and intensities. ``P(b)`` is the previous
firing's beam ``b`` of the same column position: its count and ranges, where
a beam that has not been written since the core reset counts as empty.

Match
   ``m_k`` is the index ``j < cnt_P(b)`` that minimises ``|r_k - P_j(b)|``
   (unsigned difference, the lowest ``j`` on a tie). If that distance exceeds
   the match window ``WINDOW``, or ``P(b)`` is empty, ``m_k = 3`` (no match).

Range prediction
   ``L = P_{m_k}(b)`` exists when ``m_k != 3``. ``U`` is return
   ``k' = min(k, cnt(b-1) - 1)`` of beam ``b-1`` of the current column, which
   exists when ``b mod 128 != 0`` and ``cnt(b-1) > 0``. ``UL = P_{m'}(b-1)``,
   where ``m'`` is the match code of that return ``k'``, exists when ``U``
   exists and ``m' != 3``. The prediction is

   * with L, U and UL: if ``UL >= max(L, U)`` then ``min(L, U)``, else if
     ``UL <= min(L, U)`` then ``max(L, U)``, else ``L + U - UL``;
   * with L, U and no UL, or with L alone: ``L``;
   * with U and no L: ``U``;
   * with neither: 0.

   The range residual is ``(r_k - prediction) mod 2^16``.

Intensity prediction
   The intensity of return ``k'`` of beam ``b-1`` when ``U`` exists, else 0.
   The intensity residual is ``(i_k - prediction) mod 2^8``.

Range symbol (alphabet 0)
   Take the residual as a signed 16-bit number ``s``. ``s = 0`` gives symbol
   0. Otherwise let ``n`` be the bit length of ``|s|`` (1 to 16). Positive
   ``s`` gives symbol ``n`` (1 to 15), negative ``s`` symbol ``15 + n`` (16 to
   31). The refinement is ``|s| - 2^(n-1)`` in ``n - 1`` bits (for
   ``s = -32768``, 15 zero bits).

Intensity symbol (alphabet 1)
   Take the residual as a signed 8-bit number ``s`` and zigzag it:
   ``z = 2s`` for ``s >= 0``, ``z = -2s - 1`` for ``s < 0``. ``z < 16`` gives
   symbol ``z`` with no refinement. Otherwise let ``e = floor(log2 z)`` (4 to
   7); the symbol is ``16 + 4 (e - 4) + ((z >> (e - 2)) & 3)`` and the
   refinement is ``z & (2^(e-2) - 1)`` in ``e - 2`` bits.

Block order
   Beams 0 to 255, and within a beam returns 0 to ``cnt - 1``, each giving
   its range symbol and then its intensity symbol. ``S`` is the number of
   symbols in the block (twice its returns, at most 1,536), and symbol ``i``
   is the ``i``-th in this order.

Tables
------

``n_a(s)`` is the count of symbol ``s`` of alphabet ``a`` in the block, and
``T_a`` their sum. Each alphabet is normalized on its own:

* ``T_a = 0``: every frequency is 0.
* Otherwise ``R = floor(2^24 / T_a)``, and ``f(s) = 0`` for ``n(s) = 0``,
  else ``max(1, (n(s) * R) >> 12)``. The difference ``4096 - sum f`` (which
  may be negative) is added to the frequency of the symbol with the largest
  count, the lowest symbol on a tie.

The cumulative frequency is ``c(s) = sum of f(t) for t < s``. The table of a
block is the 64 frequencies, entry ``e = 32 a + s``.

Coding
------

The block is coded with ``LANES`` interleaved rANS coders (``LANES`` is 2 in
this build, and header word 1 states it). Symbol ``i`` belongs to lane
``i mod LANES``. Each lane has six 32-bit states, slots 0 to 5.

Sets
   The encoder takes the symbols in reverse block order, in sets of
   ``LANES`` consecutive symbols: set ``d`` holds symbols
   ``S - 1 - d LANES`` down to ``S - (d + 1) LANES`` (the last set may be
   partial). There are ``K = ceil(S / LANES)`` sets. Every symbol of set
   ``d`` uses slot ``(p + d) mod 6`` of its lane, where ``p`` is the block's
   slot phase.

Slot phase
   ``p`` is 0 for the first coded block after a core reset, and for each
   later coded block ``(p + K) mod 6`` of the previous coded block. Uncoded
   blocks do not change it.

State update
   Every state starts at ``2^16`` at the first symbol of the block in its
   slot. A symbol with frequency ``f`` and cumulative ``c`` updates its state
   ``x``: if ``x >= f * 2^20``, the low 16 bits of ``x`` are emitted and
   ``x = x >> 16``; then ``x = (x div f) * 4096 + (x mod f) + c``. The
   hardware forms ``x div f`` as ``(x * rcp) >> (32 + sh)`` with
   ``sh = ceil(log2 f)`` and ``rcp = ceil(2^(32 + sh) / f)`` (33 bits), which
   is exact for every ``f`` from 1 to 4096 and every ``x`` below ``2^32``.

Flush
   After the block's last symbol each state ``k = 6 l + slot`` of lane ``l``
   is final (``2^16`` for a slot that had no symbol, so an empty block
   flushes ``2^16`` in every state).

Word order
   ``D`` is the sequence of 16-bit words in the order a decoder reads them:
   first for ``k = 0`` to ``6 LANES - 1`` the high half and then the low half
   of state ``k``, then the emitted words in ascending symbol index. The
   encoder emits them in reverse. ``N`` is the length of ``D``.

Fit
   The block is coded when ``MODE`` is 0 and
   ``ceil((B + 12 LANES) / 4) + RAW_WORDS <= 238``, and sent uncoded
   otherwise. ``B = floor(sum over symbols of n(s) * cost(f(s)) / 256)`` is an
   upper bound on the emitted words, with ``cost(f) = 194 - 16 e - T[m]``,
   ``e = floor(log2 f)``, ``m = ((16 f) >> e) & 15`` and
   ``T = [0, 1, 2, 3, 5, 6, 7, 8, 9, 10, 11, 12, 12, 13, 14, 15]``.
   Each symbol adds at most ``12 - log2 f + log2(17/16)`` bits to its state,
   and ``cost`` is an upper bound on that figure in sixteenths of a bit, so
   the emitted words never exceed ``B``.

Raw field
   A bit stream, each value appended least significant bit first, over beams
   255 down to 0: the count (2 bits), then for each return ``k`` from 0 to
   ``cnt - 1`` its match code (2 bits), range refinement and intensity
   refinement. It fills ``RAW_WORDS = ceil(bits / 64)`` 64-bit words, bit
   ``t`` of the stream in bit ``t mod 64`` of word ``t / 64``, the last word
   padded with zeros.

Packets
-------

Packets leave in block order, one per block. Every packet ends with a CRC
word whose bits [31:0] are the CRC-32 of IEEE 802.3 (the one of zlib) over
all earlier words of the packet, each word taken as eight bytes from bits
[7:0] up, and whose bits [63:32] are 0. ``pkt_last`` is set on the CRC word
and only there, except in the restart word.

Header word 0 (every packet)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - [7:0]
     - KIND
     - 0xC1 coded, 0xC2 uncoded, 0xC3 restart
   * - [8]
     - RESTART
     - 1 in the restart word and in the first block packet after a core reset
   * - [23:16]
     - COMMIT
     - commit number of the settings that the block used (0 in the restart word)
   * - [39:24]
     - BLOCK
     - block number since the core reset, from 0, modulo 2^16 (0 in the restart word)
   * - others
     - 
     - 0

Restart word
   After a core reset the first word sent is a one-word packet: header word
   0 with KIND 0xC3 and RESTART 1, with ``pkt_last`` set and no CRC. It
   closes a packet that the reset cut. A decoder that sees it, or sees
   RESTART in a block header, forgets its previous firing.

Coded packet
   Word 0; word 1; words 2 to 17, the table; ``ceil(N / 4)`` rANS words;
   ``RAW_WORDS`` raw words; the CRC word.

   Header word 1: [2:0] LANES; [5:3], [8:6], [11:9], [14:12] the slot phase
   of lanes 0 to 3 (every lane of a block has the block's phase ``p``; 0 for
   lanes at or above LANES); [25:16] ``N``; [39:32] ``RAW_WORDS``; [58:48]
   ``S``; other bits 0.

   Table word ``2 + w`` holds the frequencies of entries ``4w`` to ``4w + 3``,
   entry ``4w + j`` in bits ``[16j + 12 : 16j]``, other bits 0.

   The rANS words carry ``D`` with ``4 ceil(N/4) - N`` zero words in front:
   rANS word ``w`` holds the padded sequence's words ``4w``, ``4w+1``,
   ``4w+2`` and ``4w+3`` in bits [63:48], [47:32], [31:16] and [15:0].

Uncoded packet
   Word 0, 320 residual words and the CRC word. The residual words carry a
   bit stream, least significant bit first, over beams 0 to 255, 80 bits a
   beam: the count (2 bits), then for returns 0 to 2 the range residual (16),
   the intensity residual (8) and the match code (2), zero for returns at or
   above the count.

A packet is at most 257 words coded and 322 words uncoded.

Control ring
------------

The ring carries frames of six bytes, marked by ``first`` on byte 0:

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - [7] RESP, [6] WRITE, [5:0] HOP
   * - 1
     - register byte address
   * - 2 to 5
     - data, bits [7:0] first

The node stores a whole frame and then forwards it, in arrival order:

* a frame with RESP = 1 leaves unchanged;
* a frame with RESP = 0 and HOP > 0 leaves with HOP decremented;
* a frame with RESP = 0 and HOP = 0 is served here and leaves with RESP = 1
  and HOP = 0. A write leaves with the data as written, a read with the
  register's value.

A byte with ``first`` always starts a new frame, and discards any partial
frame. Bytes after the sixth, and bytes after a ring reset, are dropped until
the next ``first``. ``ring_in_ready`` is low while the node's buffer is
full and in reset.

Registers
---------

Registers are 32 bits at word-aligned byte addresses. Unused addresses
(unaligned ones included) and unused bits read 0, and writes to them, and to read-only registers, have no effect.
The conventions follow the OpenCompact MIB requirements (sections MB-IF-01,
MB-CN-01, MB-CN-02 and MB-RC-02 to MB-RC-04).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 0x52494301
     - block identity and register map version 1
   * - 0x04
     - PARAMS
     - RO
     - LANES
     - [2:0] LANES
   * - 0x08
     - CONTROL
     - WO
     - 0
     - [0] COMMIT: writing 1 checks and commits the pending settings. Reads 0.
   * - 0x0C
     - STATUS
     - RO, W1C
     - 0x1
     - [0] CFG_PENDING (RO); [1] CFG_ERROR, cleared by writing 1
   * - 0x10
     - NEXT_WINDOW
     - RW
     - 256
     - [15:0] pending match window, valid 0 to 4095
   * - 0x14
     - NEXT_MODE
     - RW
     - 0
     - [1:0] pending mode, valid 0 (coded where it fits) and 1 (every block uncoded)
   * - 0x18
     - WINDOW
     - RO
     - 256
     - [15:0] match window in use, from the core's report
   * - 0x1C
     - MODE
     - RO
     - 0
     - [1:0] mode in use, from the core's report
   * - 0x20
     - COMMITS
     - RO
     - 0
     - [7:0] number of the last commit; [15:8] number of the settings in use
   * - 0x30
     - COLUMNS
     - RW
     - 0
     - columns completed (received and padded)
   * - 0x34
     - CODED
     - RW
     - 0
     - blocks sent coded
   * - 0x38
     - UNCODED
     - RW
     - 0
     - blocks sent uncoded
   * - 0x3C
     - PACKETS
     - RW
     - 0
     - packets sent, restart words included
   * - 0x40
     - FRAMING
     - RW
     - 0
     - framing errors

Counters
   Each counter adds the events of its kind and saturates at ``2^32 - 1``.
   Any write clears it. Events reach the ring side as counts, and a count
   that arrives in the cycle of a clearing write is added after the clear
   (a single event then reads 1). An event reaches its counter within 40
   ``clk_ring`` cycles.

Settings
   A write of 1 to CONTROL.COMMIT checks NEXT_WINDOW and NEXT_MODE. Valid
   values increment the commit number (modulo 256), replace the held bundle
   of settings with them and that number, and set CFG_PENDING. Invalid
   values set CFG_ERROR and change nothing else. The held bundle goes to the
   core whenever the crossing is idle, a newer bundle after an older one. The
   core applies the newest bundle that it has received at its next block
   boundary. When beam 0 of a block leaves the intake's queue, the core
   reports the number and values that the block took. That is a few
   ``clk_core`` cycles after the block boundary, or later while the intake
   pads a column or the block waits for a symbol bank. WINDOW, MODE and
   COMMITS[15:8] show the report within 40 ``clk_ring`` cycles. CFG_PENDING
   is set by a valid COMMIT and by the ring reset. It is cleared by the report
   of a block that took the newest held bundle (the reset settings after a
   ring reset, otherwise those of the last valid COMMIT), within the same 40
   cycles. A report of an older bundle leaves it set, even one whose number
   equals COMMITS[7:0] because a ring reset or 256 COMMITs came between. A
   COMMIT in the cycle of a report that would clear CFG_PENDING leaves it set.

COMMIT against a block boundary
   A COMMIT whose frame's last byte is taken on ``ring_in`` at least 40 ns
   before a block boundary, with no other COMMIT and with ``rst_core_n`` high
   throughout the 100 ns before it, is applied at that boundary. Any other
   COMMIT is applied at the latest at the first block boundary at least 100 ns
   after it, and every block takes the older or the newer settings whole. The
   path is two ``clk_ring`` cycles to the crossing request, at most four
   ``clk_core`` cycles through the synchronizer to the staging register, and
   one more into the intake, so 26.25 ns at most. The crossing carries one
   bundle at a time, and a bundle already on its way (an earlier COMMIT, or
   the held bundle that the ring side resends after a core reset) can hold a
   COMMIT back, which then reaches the core within 75 ns. A COMMIT while
   CFG_PENDING is set replaces the waiting bundle: the core may have already
   taken the older one, and then takes the newer one at a later boundary.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Previous-firing store: read and write of one beam
     - The write of beam ``b`` of a column happens before the read of beam
       ``b`` for the next column, because every column takes at least 128
       cycles; they never fall in one cycle.
   * - Symbol bank hand-off
     - The intake writes a bank only after the lanes or the uncoded send have
       finished reading it. Until the bank is free the intake takes at most
       beams 0 to 2 of the block that needs it, and no beam is lost.
   * - Output bank hand-off
     - A coded block starts only when its output bank is free, after the
       packet it held has been sent.
   * - Table bank hand-off
     - The table builder writes the bank that no block in the lanes uses.
   * - COMMIT against a block boundary
     - See Settings.
   * - Counter clear in the cycle of an event
     - The event counts after the clear.
   * - Core reset alone, ring reset alone
     - See Resets.
