Feed arbiter plan
=================

The feed arbiter is one slice of the receive ASIC of a long-haul trading network. It takes the radio and fiber copies
of sixteen market-data channels from two 25GbE MACs, rebuilds radio packets lost on the microwave route from four
Reed-Solomon parity slots per block, and delivers the first good copy of every packet to the market-data decoders.
The block is implemented flat on ASAP7 as the level ``feed_arbiter``, with a 1171.875 MHz core clock, about 50,000
placed cells and 17 SRAM macros.

Port signals, the register map and the outcome of colliding requests are given in the interface description
(:doc:`interface`). Internal unit boundaries are given in :doc:`microarchitecture`.

Clocks and domains
------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - logic
   * - ``clk_core``
     - 0.853 ns
     - chip PLL, through OCC A
     - ingress parsing, block tracking, syndromes, solver, banks, merger, write side of the egress FIFO
   * - ``clk_dec``
     - 1.0 ns
     - decoder PLL, through OCC B
     - read side of the egress FIFO, credits, egress port registers
   * - ``clk_rxa``
     - 2.56 ns
     - radio MAC, through a test clock multiplexer
     - radio port registers, which are the entries of the radio FIFO
   * - ``clk_rxb``
     - 2.56 ns
     - fiber MAC, through a test clock multiplexer
     - fiber port registers, which are the entries of the fiber FIFO
   * - ``hclk``
     - 4.0 ns
     - fabric, through a test clock multiplexer
     - AHB-Lite subordinate and registers
   * - ``tclk``
     - 10 ns
     - test controller
     - shift clock and slow capture clock

The five functional clocks are asynchronous to each other. ``clk_rxb`` lies within 100 ppm of ``clk_rxa``. The core
runs at three times the MAC word rate, so each MAC port delivers at most one word every three core cycles.

Every crossing uses a two-stage synchronizer wrapper, a Gray-coded FIFO or a qualified handshake.

Resets
------

The five resets (``rst_core_n``, ``rst_dec_n``, ``rst_rxa_n``, ``rst_rxb_n``, ``hresetn``) are active low and
asynchronous to every clock. Each is synchronized into its own domain by a two-stage reset synchronizer. Every
functional register has a synchronous reset, so that any register can take an ASAP7 scan flop.

A domain's logic leaves reset at the third rising edge of its clock after the reset input rises. That is the first
edge at which its registers take new values. Input presented at the first or second edge is ignored.

Each crossing is held in reset on both sides while either of its domains is in reset. The held side takes the
combined reset (both reset inputs ANDed) through its own synchronizer. The domains and their partners are:

.. list-table::
   :header-rows: 1

   * - crossing
     - domains
     - held while
   * - radio FIFO
     - ``clk_rxa``, ``clk_core``
     - ``rst_rxa_n`` or ``rst_core_n`` is low
   * - fiber FIFO
     - ``clk_rxb``, ``clk_core``
     - ``rst_rxb_n`` or ``rst_core_n`` is low
   * - egress FIFO
     - ``clk_core``, ``clk_dec``
     - ``rst_core_n`` or ``rst_dec_n`` is low
   * - configuration transfer and counter reads
     - ``hclk``, ``clk_core``
     - ``hresetn`` or ``rst_core_n`` is low

What each reset does alone:

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_core_n``
     - Clears the block tracker, syndrome touched flops (128), bitmap valid flops (1,024), window state, merger,
       solver and the four counters. Both MAC FIFOs and the egress FIFO are emptied and held. Words already in the
       egress FIFO are discarded, so a copy that was being delivered has no end word. The credit count is kept. AHB
       counter reads get an ERROR response. The configuration registers keep their values and are sent to the core
       again when both sides are out of reset.
   * - ``rst_dec_n``
     - Clears the credit count to zero and empties the egress FIFO. The merger treats every copy that it was
       delivering as cut: its remaining words are discarded, no bitmap bit is set, and the slots and fiber packet
       concerned are finished. Copies that start after the egress FIFO leaves reset are delivered normally.
   * - ``rst_rxa_n``
     - Empties the radio FIFO. A radio packet that was being received is cut short and becomes an erasure. After the
       reset, the port discards words until the next packet start.
   * - ``rst_rxb_n``
     - Empties the fiber FIFO. A fiber copy that was being delivered is ended with one word that carries ``dec_end``
       and ``dec_error``. After the reset the port discards words until the next packet start.
   * - ``hresetn``
     - Returns the registers to their reset values, which are then sent to the core. Until the core has them,
       headers are checked against the old map. A counter read in flight is abandoned.

A packet is never taken in part. A packet whose start word comes before its port has left reset is discarded whole,
as are the words that follow it up to the next start.

MAC streams
-----------

Both ingress ports carry a 64-bit stream at 390.625 MHz with no backpressure. A word is present when ``valid`` is
high. The first byte of the stream is in bits 63:56. ``start`` marks the first word of a packet and ``end`` the last.
On the end word, ``empty`` gives the number of unused bytes at the low end (0 to 7) and ``error`` reports the MAC's
CRC result (high for a failed packet). ``empty`` and ``error`` are ignored on other words. Gaps (``valid`` low) may
occur anywhere, including inside a packet. A start word that arrives inside a packet cuts the open packet short.

A packet whose CRC failed, that is cut short, or that has the wrong length, is an erasure. Nothing in the block
changes lasting state on a field whose packet has not yet ended good.

Radio link format
-----------------

A radio packet is exactly 33 words: a link word followed by a 256-byte slot (32 words). A radio packet of any other
length is bad.

.. list-table:: Link word
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - block number
   * - 19:16
     - slot index, 0 to 11 (12 to 15 make the link word invalid)
   * - 47:20
     - reserved, sent as zero, covered by the CRC and otherwise ignored
   * - 63:48
     - CRC-16 of bits 47:0

The link CRC uses the polynomial x^16 + x^12 + x^5 + 1 (0x1021), an initial value of 0xFFFF, no reflection and no
final inversion. It is computed over the 48 bits 47:0, most significant bit first. A link word whose CRC does not
match or whose slot index exceeds 11 makes the packet invalid. An invalid packet is not stored and is counted as
dropped.

Block numbers are compared in serial arithmetic: block A is later than block B when (A - B) mod 65,536 lies in
1 to 32,767.

Slots 0 to 7 are data slots and slots 8 to 11 are parity slots. A data slot carries one market-data packet: its
header word, its payload and zero padding up to 256 bytes.

Packet header
-------------

The header is the first word of a data slot and of a fiber packet.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:48
     - feed identifier
   * - 47:16
     - sequence number
   * - 15:0
     - length in bytes, header word included

The length decides how many words of a radio or rebuilt copy are delivered: ceil(length / 8) words, with
``dec_empty`` = (8 - length mod 8) mod 8 on the last. A length below 8 counts as 8 and a length above 256 counts as
256. A fiber copy is delivered exactly as the MAC framed it, and its length field is not used.

Reed-Solomon code
-----------------

Symbols are bytes in GF(2^8) with the field polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and the primitive element
alpha = 0x02. Slot i (0 to 11) has the locator X_i = alpha^i.

A block has 256 columns. Column (w, b) is byte b of slot word w (w = 0 to 31, b = 0 to 7, byte 0 in bits 63:56).
The column holds one symbol c_i from each slot i. The parity slots are chosen so that the four syndromes

  S_j = sum over i = 0..11 of c_i * X_i^j,   j = 0, 1, 2, 3

are zero for every column. The link word is outside the code.

The block's received syndromes sum c_i * X_i^j over the slots received good. For an erasure set E of at most four
slots, the erased symbols satisfy sum over m in E of c_m * X_m^j = S_j. For each erased data slot e, the solver forms
the polynomial P_e(x) = product over k in E, k != e of (x + X_k), with coefficients p_0 to p_3 (p of a degree above
|E| - 1 is zero). Then

  c_e = (p_0 * S_0 + p_1 * S_1 + p_2 * S_2 + p_3 * S_3) / P_e(X_e).

Parity slots in E are solved implicitly and never written.

Block rules
-----------

The four block regions are numbered by block number modulo 4. A region holds one block at a time: its data slots in
the eight banks (bank s holds data slot s), its syndromes in the four syndrome stores, and its slot states in the block
tracker.

Region states:

.. list-table::
   :header-rows: 1

   * - state
     - meaning
   * - free
     - holds no block. Remembers the last block number that it held.
   * - pending
     - holds the words of block B, but no packet of B has ended good yet
   * - open
     - block B is open: at least one of its packets ended good
   * - closed
     - block B is closed. Its solve runs or has run, and the merger is forwarding its slots.

A valid radio packet of block B and slot s is stored or dropped as follows (r = B mod 4):

* Region free, and B later than the last block that the region held (or the region never held one): the region's 32
  syndrome touched flops and its slot states are cleared, and the region becomes pending with B. The packet is stored.
* Region pending with B: the packet is stored.
* Region pending with another block B': B' and its words are discarded, as in the free case, and the packet is stored
  in the region as pending with B. No block of B' was ever opened, so nothing is lost.
* Region open with B and slot s not yet received good: the packet is stored.
* Region open with B and slot s already received good: the packet is dropped and counted.
* Region open or closed with a block earlier than B: the region is still held by an older block, so the packet is
  dropped and counted.
* Anything else (a block earlier than the region's, a closed block, or B not later than the last block that a free
  region held) is a late packet. A late data slot is dropped and counted; a late parity slot is dropped uncounted.

Storing a packet means writing its 32 slot words into bank s at region r (data slots only) and accumulating every slot
word into the region's syndromes. When a stored packet ends:

* good: slot s becomes received. A pending region becomes open. The region's timeout restarts.
* bad or cut short, data slot: the slot's stored words are read back from bank s and accumulated again, which leaves
  the syndromes as if the slot had not arrived. The slot is erased.
* bad or cut short, parity slot: no cancel is needed, because its value is solved as an erasure and discarded. The slot
  is erased.

An open block closes when any of these happens:

* its eighth good slot ends, because any eight slots decide every column and every data slot is received or lost by then;
* its slot 11 ends good;
* a valid radio packet of a later block ends good (whether or not it was stored);
* no packet of the block has ended good for BLOCK_TIMEOUT core cycles (a value of 0 disables the timeout).

At close the erasure set E is every slot not received good. With |E| = 0 nothing is rebuilt. With 1 to 4 erasures the
solver rebuilds every erased data slot. With 5 or more the block is unrecoverable and its erased data slots are counted
as unrecoverable. A pending region is never closed: a block with no good packet has nothing to deliver.

The solve starts once every cancel of the block has finished. A region becomes free once its block is closed, its solve
is done, and the merger has finished every received and rebuilt slot of the block.

Erasure solver
--------------

The solver first computes the coefficients a_{e,j} = p_j / P_e(X_e) for up to four erased data slots (solve setup,
12 cycles). It then streams the 256 columns, those of word 0 (the header) first, ``SOLVER_COLUMNS`` columns per core
cycle. The planned value of ``SOLVER_COLUMNS`` is 4, so a solve streams for 64 cycles. The accumulator has priority on
the syndrome read ports and the ingress has priority on the bank write ports, so the solver can stall. At 8 columns a
solve takes 32 cycles alone and up to 43 with the next block arriving.

Rebuilt words are written to their banks as whole words. A rebuilt copy has no CRC and ends good.

Merger
------

The merger delivers three kinds of copy: radio copies (received data slots, read from the banks as they are stored),
fiber copies (from the fiber FIFO) and rebuilt copies (rebuilt data slots). The egress carries the source tag on every
word, and words of different sources may interleave. Within one source tag the copies are delivered one at a time, so
each source's words form whole copies in order. Radio copies go in the order their slots were stored, rebuilt copies
in the order of solve and slot index.

Channel map
~~~~~~~~~~~

Sixteen entries each hold an enable bit and a 16-bit feed identifier. A header matches entry i when entry i is enabled
and its feed identifier equals the header's. The lowest matching entry gives the channel. A header that matches no
entry is dropped and counted.

Window and bitmap
~~~~~~~~~~~~~~~~~

Each channel keeps a window of 64 bitmap words of 64 sequence numbers each. For sequence number q, the word number is
n = q[31:6] and the bit is q[5:0]. A channel that has delivered no good copy since reset is unstarted. A started
channel has a base word number W, and its window holds word numbers W to W + 63. With d = (n - W) mod 2^26:

* d below 64: in the window. The bit reads from the bitmap word for n mod 64 if that word's valid flop is set, and as
  clear otherwise.
* d from 64 to 2^25 - 1: above the window. The bit reads as clear.
* d of 2^25 or more: below the window (late).

Bitmap storage: channel c, word n lives in bitmap SRAM c[3:2] at address {c[1:0], n[5:0]}, with a valid flop at
index c * 64 + n[5:0].

At the header the merger only reads. A copy is dropped at the header (and counted) when its feed is unmapped, its
number is below the window, or its bit is set. Otherwise it is forwarded.

At the end of each forwarded copy that ended good, the window moves if needed and the bit is read and set:

* unstarted channel: the channel starts with W = n - 63, all 64 of its valid flops are cleared, and the bit is set;
  the copy ends good.
* above the window: W becomes n - 63, and the valid flops of the words whose numbers left the window are cleared
  (every word of the channel if d is 127 or more); the bit is set and the copy ends good.
* in the window, bit clear: the bit is set and the copy ends good.
* in the window with the bit set, or below the window: the copy ends with ``dec_error`` and nothing changes.

A copy that ended bad ends with ``dec_error`` and changes nothing. The first good copy of a number ends good; every
later good copy ends with ``dec_error`` or is dropped at its header.

Each bitmap SRAM has a write-back register whose address is compared with every read, so that a set in flight is
merged into the word read. Moving the window clears valid flops in one cycle.

Radio copies
~~~~~~~~~~~~

A radio copy starts once its header word is stored, and its words are read from the bank as they are stored. When the
merger is idle the header is taken from the write pipeline instead of the bank. The last egress word of a radio copy
is held until the slot's last word brings the MAC's result. If the slot ends bad, the held word goes out with
``dec_end`` and ``dec_error``. The same happens to the word in hand if the slot is cut short before all of the copy's
words were stored.

Fiber copies
~~~~~~~~~~~~

Fiber words wait only in the 8-entry fiber FIFO. A fiber copy that cannot be forwarded (because the egress FIFO has
fewer than two free entries for its next word) is cut: one word with ``dec_end`` and ``dec_error`` is written into the
entry kept for it, the rest of the packet is discarded, and the packet is counted as dropped. A fiber packet whose
header arrives while the egress FIFO has fewer than two free entries is dropped whole and counted.

Egress admission
~~~~~~~~~~~~~~~~

One word enters the egress FIFO per core cycle at most. Fiber words go first, then radio words, then rebuilt words.
Rebuilt words are admitted only while the egress FIFO holds fewer than two words, as seen from its write side. This
keeps the queue that a live header can meet within the pass-through budget while a rebuilt block drains.

Egress
------

The egress FIFO is a 64 x 64 two-clock SRAM with a flop sideband for the tags and flags. Its pointers are Gray-coded
and cross through two-stage synchronizers.

The decoder returns one word credit for each cycle in which ``dec_credit`` is high. The credit count lives in the
``clk_dec`` domain, is reset only by ``rst_dec_n`` (to zero), and counts credits during a core reset too. After its
reset the decoder returns its whole buffer as credits; at most 127 credits may be outstanding. A word leaves the port
(``dec_valid`` high) in a ``clk_dec`` cycle when the count is above zero and a word is available. Each word sent spends
one credit, so a word and a credit in the same cycle leave the count unchanged.

.. list-table:: Egress sideband
   :header-rows: 1

   * - signal
     - meaning
   * - ``dec_start``
     - first word of a copy
   * - ``dec_end``
     - last word of a copy
   * - ``dec_empty``
     - unused bytes at the low end of the last word, zero on other words
   * - ``dec_error``
     - on the last word: the copy is bad, cut, late or a second good copy
   * - ``dec_channel``
     - channel 0 to 15
   * - ``dec_source``
     - 0 radio, 1 fiber, 2 rebuilt (3 is never sent)

A decoder must treat a ``dec_start`` of a source whose previous copy has no end as the end of a bad copy.

Counters
--------

The four counters are 32 bits wide, wrap, and are cleared by the core reset only.

.. list-table::
   :header-rows: 1

   * - counter
     - counts
   * - received
     - packets that end good at either port: valid radio packets of any slot that were stored, and fiber packets
   * - rebuilt
     - data slots rebuilt by the solver
   * - unrecoverable
     - erased data slots of blocks closed with five or more erasures
   * - dropped
     - copies discarded without delivery: invalid radio packets, duplicate slots, radio packets of a busy region,
       late data slots, copies dropped at the header, and fiber packets that were cut or dropped for lack of room

Latency
-------

Both limits count from the ``clk_rxa`` (or ``clk_rxb``) edge at which the port samples the packet's first word, in
``clk_core`` cycles, plus at most 5 ``clk_dec`` cycles on the read side of the egress FIFO, and end at the ``clk_dec``
edge at which the first word of the delivered copy is presented with ``dec_valid`` high. For the rebuild limit the
reference word is the last word of the packet that closes the block. Both assume no contention and a credit count
above zero.

.. list-table::
   :header-rows: 1

   * - path
     - limit
     - as time
   * - pass-through (radio link word or fiber header to the header word at egress)
     - 16 core + 5 ``clk_dec`` cycles
     - 18.648 ns
   * - rebuild (last word of the closing packet to the first rebuilt word at egress)
     - 48 core + 5 ``clk_dec`` cycles
     - 45.944 ns

The budget of each step is derived under Latency budgets below.

Registers
---------

The register map, access rules and error responses are in :doc:`interface`. The channel map and the block timeout live
in the ``hclk`` domain and are copied to the core by a handshake after every write and after either reset. A counter
read is a handshake into the core, which captures the counter and returns it.
