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
asynchronous to every clock. Each is sampled in every domain that it resets by a two-stage reset synchronizer with no
asynchronous clear, so a domain's reset changes only at a rising edge of its clock, both when it asserts and when it
releases. Registers that a reset does not clear may therefore take it as data, because all their bits see one value
in each cycle. Every functional register has a synchronous reset, so that any register can take an ASAP7 scan flop.

A domain's logic enters reset at the third rising edge of its clock after the reset input falls, and works normally
at the first and second. It leaves reset at the third rising edge of its clock after the reset input rises. That is
the first edge at which its registers take new values. Input presented at the first or second edge is ignored.
Each reset must stay low for at least 5 ns, longer than one period of ``hclk``, the slowest functional clock, so that
every synchronizer that it reaches samples it low. The clocks must run while a reset is low.

Each crossing is held in reset on both sides while either of its domains is in reset. Each side takes the combined
reset (both reset inputs ANDed) through its own synchronizer, so the two sides enter and leave reset up to three
periods of the slower clock apart, and after two pulses close together one side can see one long pulse where the
other sees two. No time high between two pulses is required. A side in reset takes no transfer. The state that the
other side reads (FIFO pointers, request and acknowledge toggles, the counter value) is cleared only once the other
side is seen stopped, and a side that clears it late keeps it unchanged until then. A side leaves reset only when
it has seen the other side cleared after the last fall.

For the port FIFOs and for the configuration transfer and counter reads, the ``clk_rxa``, ``clk_rxb`` or ``hclk``
side behaves as any domain does. It clears its state at its third edge after the fall, at least 5.12 ns after the
fall, and leaves reset at its third edge after the rise. The core side has stopped by its own third edge after the
fall, at most 2.56 ns after it. The slow side's reset output changes after its second edge, and the core side sees
it through a two-stage synchronizer within three core cycles and clears its state at the next edge, at most 3.41 ns
after that second edge. Because a reset stays low for more than one period of the slow clock, the slow side's third
edge after the rise comes at least two of its periods (5.12 ns) after its second edge after the fall, so the core
side's state is cleared at least 1.7 ns before the slow side first samples it.

The core side leaves reset through a request and answer. Once its own synchronizer has released, it raises a request,
which the slow side passes back through a two-stage synchronizer in its own clock as the answer, and it leaves reset
at the edge after it sees the answer through its own two stages. The slow side sampled the last pulse low before the
core side saw the rise, so by the edge at which the answer rises it has entered reset for that pulse and cleared its
registers, however many pulses came before. A request rises only after the previous answer has been seen low. The
core side therefore leaves reset at most 13.7 ns after the rise for a port and 18.0 ns for the bus side (three core
periods to its own release, three slow periods through the slow side's stages, and four core periods back). When
a pulse begins shortly after the core side has left reset, the wait for the previous answer can extend this to
19.7 ns and 28.4 ns. A port takes at most six words in that time, which wait in its FIFO, and a request or transfer
that the ``hclk`` side starts at its third edge after the rise is taken when the core side leaves.

The egress FIFO's two clocks are too close for such an order, so each of its sides passes its stopped level, its
request and its answer to the other through a two-stage synchronizer. A side clears its pointers while it is stopped
and sees the other side stopped. A clear repeated in that time changes nothing, since a stopped side does not move
its pointers. A side answers the other's request only while its state is cleared or after it has left reset, and
leaves reset when its own request is answered and its state is cleared. The ``clk_core`` side leaves reset at most
10.0 ns after the rise and the ``clk_dec`` side at most 10.4 ns after it, or 12.4 ns and 12.8 ns when a pulse
begins shortly after the side has left reset. The words that the decoder side sends at its first and second edges
after the fall are words of their copies with their own sideband, since the core side's pointer and sideband entries
do not change until the decoder side has stopped.

The domains and their partners are:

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
       solver and the counters. Both MAC FIFOs and the egress FIFO are emptied and held. Words already in the
       egress FIFO are discarded, so a copy that was being delivered has no end word. The credit count is kept. AHB
       counter reads get an ERROR response. The configuration registers and the core's copy of them keep their
       values, so every header is checked against the kept map, from the first start word that a port takes after
       the reset. The registers are sent to the core again when both sides are out of reset.
   * - ``rst_dec_n``
     - Clears the credit count to zero and empties the egress FIFO. The merger treats every copy that it was
       delivering as cut: its remaining words are discarded, no bitmap bit is set, and the slots and fiber packet
       concerned are finished. Copies that it cuts are not counted. A copy whose end word was already written keeps
       its bitmap bit, although its words are discarded, so a later copy of that number ends with ``dec_error`` or
       is dropped at its header. A fiber packet whose header arrives while the egress FIFO is held is dropped and
       counted. Copies that start after the egress FIFO leaves reset are delivered normally.
   * - ``rst_rxa_n``
     - Empties the radio FIFO. A radio packet that was being received is cut short and becomes an erasure. After the
       reset, the port discards words until the next packet start.
   * - ``rst_rxb_n``
     - Empties the fiber FIFO. A fiber copy that was being delivered is ended with one word that carries ``dec_end``
       and ``dec_error``. After the reset, the port discards words until the next packet start.
   * - ``hresetn``
     - Returns the registers to their reset values, which are then sent to the core. Until the core has them,
       headers are checked against the old map. A counter read in flight is abandoned.

While ``hresetn`` and ``rst_core_n`` are both low, the core's copy of the configuration takes the reset values too.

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

A radio packet is exactly 33 words: a link word followed by a 256-byte slot (32 words), with ``empty`` 0 on its end
word. A radio packet of any other length is bad. A packet whose 33rd word does not carry ``end`` is bad from that
word.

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

The length decides how many words of a radio or rebuilt copy are delivered: ceil(length / 8) words, and one
all-zero end word more when that is 1. A length below 8 counts as 8 and a length above 256 counts as 256. The last
word of a copy of two or more words carries ``dec_empty`` = (8 - length mod 8) mod 8, and the all-zero end word
carries ``dec_empty`` 0. A fiber copy is delivered exactly as the MAC framed it, and its length field is not used.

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
\|E| - 1 is zero). Then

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
* Region pending with another block B', earlier or later: B' and its words are discarded, as in the free case, and
  the packet is stored in the region as pending with B. No block of B' was ever opened, so nothing is lost.
* Region open with B and slot s not yet received good: the packet is stored.
* Region open with B and slot s already received good: the packet is dropped and counted.
* Region pending or open with B and slot s a parity slot kept erased (see below): the packet is dropped and counted.
  This rule goes before the two that store the packet.
* Region open or closed with a block earlier than B: the region is still held by an older block, so the packet is
  dropped and counted.
* Anything else (a block earlier than the region's, a closed block, or B not later than the last block that a free
  region held) is a late packet. A late data slot is dropped and counted. A late parity slot is dropped without being
  counted.

Storing a packet means writing its 32 slot words into bank s at region r (data slots only) and accumulating every slot
word into the region's syndromes. When a stored packet ends:

* good: slot s becomes received. A pending region becomes open. The region's timeout restarts.
* bad or cut short, data slot: the slot's stored words are accumulated again, which leaves the syndromes as if the
  slot had not arrived. The slot is erased. This cancel reads the words back from bank s. A copy of the slot that is
  stored before the cancel has started takes it over: each of its words reads the old word at its address back
  before overwriting it and accumulates both together. A cancel that has started runs ahead of the new copy's
  writes. If the new copy ends bad as well, one cancel covers every word that either copy left in bank s.
* bad or cut short after at least one slot word, parity slot: its words stay in the syndromes, because no bank holds
  them. The slot is kept erased until the block is closed, so the solve puts those words into the slot's own value,
  which is discarded.
* cut short before its first slot word: nothing was accumulated. The slot is erased, and a later copy is stored.

An open block closes when any of these happens:

* its eighth good slot ends, because any eight slots decide every column and every data slot is received or lost by
  then;
* its slot 11 ends good;
* a valid radio packet of a later block ends good (whether or not it was stored);
* no stored packet of the block has ended good for BLOCK_TIMEOUT core cycles (a value of 0 disables the timeout).
  The timeout waits for a stored packet of the block that is arriving.

At close the erasure set E is every slot not received good. With \|E| = 0 nothing is rebuilt. With 1 to 4 erasures the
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
entry is dropped and counted. A write to an entry leaves the channel's window and bitmap as they are, so a feed moved
to another channel must continue that channel's numbering or wait for a core reset, which restarts every channel.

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

A radio copy starts once its header word is stored, and its words are read from the bank as they are stored. The
merger checks the header of the next radio copy while the previous one is still being delivered, and takes that
header from the write pipeline instead of the bank whenever no earlier copy waits for its check. The next copy's
bitmap read waits until the previous copy can no longer set its bit.

The set at the end of a copy takes effect only in the cycle in which its end word is written, and a fiber word in that
cycle goes first. Fiber words come every three core cycles, so a radio copy does not ask for its set in a cycle in
which a fiber word enters the fiber pipeline, because that word would reach the egress in the cycle of the set's
result. The end word that ``rst_rxb_n`` adds to a fiber copy counts as such a word from the cycle in which the held
stream reaches the core until the word enters the pipeline. The end word of a fiber copy cut by a start word is not
announced this way, because its start word reaches the core one cycle too late, so a radio set whose result meets it
is refused. A radio copy also does not ask while the egress FIFO has
fewer than two free entries. A rebuilt copy asks only while the queue level is 2 or less (see Egress admission), and not
while a fiber word enters the fiber pipeline, a radio word is offered or the write side counts 16 words or more. The
level is still 2 or less in the result cycle, three cycles later, if at most two of the three cycles from the ask on
write a word. Live words keep their three-cycle rhythm, so a word of either port in the cycle of the ask would most
likely take the result cycle as well. A set that could not take effect is thus kept off the bitmap port, where every
request takes a slot from the live copies. A radio set that is refused all the same is asked again four cycles after the
previous request, off the phase of the fiber words, and a rebuilt set at its next chance. The last egress word of a
radio copy is held until the slot's last word brings the MAC's result, and carries ``dec_empty`` from the header length
whether the copy ends good or bad.

Every stored slot's copy is delivered unless it is dropped at its header. If the slot ends bad after all of the
copy's words were stored, every word goes out and the held last word carries ``dec_end`` and ``dec_error``. A copy of
one word (a length of 8 or less) sends its header at once, without ``dec_end``, and ends on one all-zero word with
``dec_empty`` 0 when the slot's result is known, so that the header does not wait for the end of the slot. A rebuilt
copy of one word ends on an all-zero word too. If the slot is cut short before all of the copy's
words were stored, the copy sends its header and any number of the stored words after it, then ends on the last word
sent or on one all-zero word, with ``dec_end``, ``dec_error`` and ``dec_empty`` 0. A stored slot that finds the
32-entry radio queue full is dropped and counted, which needs more waiting copies than the banks hold slots.

Fiber copies
~~~~~~~~~~~~

Fiber words wait only in the 8-entry fiber FIFO. A fiber copy that cannot be forwarded (because the egress FIFO has
fewer than two free entries for its next word) is cut: one word with ``dec_end`` and ``dec_error`` is written into the
entry kept for it, the rest of the packet is discarded, and the packet is counted as dropped. A fiber packet whose
header arrives while the egress FIFO has fewer than two free entries is dropped whole and counted.

A start word inside a fiber packet cuts the packet short, and the copy being delivered ends before the next copy's
header. The merger sees the start word one cycle before its header decision. If no word of the cut packet is decided
in that cycle, one all-zero word with ``dec_end``, ``dec_error`` and ``dec_empty`` 0 ends the copy in it. Otherwise
the word decided in that cycle carries the end, with ``dec_empty`` 0. The start word is then decided in the next cycle
like any other header, so the next copy is neither delayed nor lost.

Egress admission
~~~~~~~~~~~~~~~~

One word enters the egress FIFO per core cycle at most. Fiber words go first, then radio words, then rebuilt words.
Rebuilt words are admitted only while the queue level is 2 or less and the egress FIFO holds fewer than 16 words as
seen from its write side. The queue level is kept on the write side in sixths of a word. Each word written adds 6 and
each core cycle takes off 5, down to zero, so the level is the queue of a read side that takes five words in six core
cycles, slower than the true 0.853 words per cycle. The level bounds the queue that rebuilt words leave ahead of a
live header (see Egress queue) and still gives rebuilt words a share of the cycles at any live load (see Region
turnover). The limit of 16 words matters only when the decoder holds its credits, and then keeps 48 entries for live
words.

Rebuilt bitmap operations (the header check and the end set of a rebuilt copy) wait from slot word 30 of each radio
data slot that is stored until 16 core cycles after its last word (see Radio copy after a radio copy). On the rebuild
path the first rebuilt header is checked about 20 core cycles after the close, when the window of the closing slot
has ended. Without contention the queue level is then zero, so its word does not wait for admission.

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
     - last word of a copy. A radio or rebuilt copy of one word ends on an extra all-zero word.
   * - ``dec_empty``
     - unused bytes at the low end of the last word (see Packet header), zero on other words
   * - ``dec_error``
     - on the last word: the copy is bad, cut, late or a second good copy
   * - ``dec_channel``
     - channel 0 to 15
   * - ``dec_source``
     - 0 radio, 1 fiber, 2 rebuilt (3 is never sent)

A decoder must treat a ``dec_start`` of a source whose previous copy has no end as the end of a bad copy.

Counters
--------

The counters are 32 bits wide, wrap, and are cleared by the core reset only. Release 1.1 has the first four,
and release 1.2 adds the fiber-late counter as an ECO.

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
       late data slots, copies dropped at the header, and fiber packets that were cut or dropped for lack of room.
       These four kinds of radio packet are counted at their link word, whatever their end. A fiber copy cut by
       ``rst_rxb_n`` is delivered with its end word and is not counted.
   * - fiber late
     - fiber copies dropped at the header whose bitmap lookup found their number inside the window with its bit set,
       with or without room at the egress. They are not counted as dropped.

Latency
-------

Both limits count from the ``clk_rxa`` (or ``clk_rxb``) edge at which the port samples the packet's first word, in
``clk_core`` cycles, plus at most 5 ``clk_dec`` cycles on the read side of the egress FIFO, and end at the ``clk_dec``
edge at which the first word of the delivered copy is presented with ``dec_valid`` high. For the rebuild limit the
reference word is the last word of the packet that closes the block. Both assume that the decoder returns credits
and that the MAC sends the packet without gaps. The rebuild limit also assumes no contention. The pass-through limit
holds while rebuilt words drain, which is what the admission rule under Egress admission is for.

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
in the ``hclk`` domain and are copied to the core by a handshake after every write and after either reset. The hclk
side holds the registers stable from the request to the acknowledge. A reset of either side stops the core taking a
copy at the third ``clk_core`` edge after the fall, and the hclk side can change a register at the third ``hclk`` edge
at the earliest, so the copy never takes a register while it changes. A counter read is a handshake into the core,
which captures the counter and returns it.

Latency budgets
---------------

The limits in the Latency table are 16 x 0.853 ns + 5 x 1.0 ns and 48 x 0.853 ns + 5 x 1.0 ns. Cycle counts here are
those of a zero-delay simulation with ``clk_core`` at 0.853 ns. The exact core period, a third of the 2.56 ns MAC word
time, is 0.8533 ns, which would add 5 ps to 16 core cycles and 16 ps to 48.

Each path is counted between these edges:

.. list-table::
   :header-rows: 1

   * - point
     - edge
   * - port sample
     - the ``clk_rxa`` or ``clk_rxb`` edge at which the port register, which is a FIFO entry, takes the word
   * - core read
     - the ``clk_core`` edge at which ``rx_port`` presents the word with ``word_valid``
   * - egress write
     - the ``clk_core`` edge at which the word and its sideband are written into the egress FIFO
   * - egress out
     - the ``clk_dec`` edge at which the port registers present the word with ``dec_valid`` high

.. list-table:: Steps, in ``clk_core`` cycles unless stated
   :header-rows: 1

   * - step
     - radio pass-through
     - fiber pass-through
     - rebuild
     - ends at
   * - link word to header word at the port
     - 3
     -
     -
     - port sample of the header
   * - Gray pointer synchronizer and FIFO read
     - 3
     - 3
     - 3
     - core read of the header, or of the closing packet's last word
   * - parse, close decision
     - 1
     - 1
     - 1
     - ``rx_slot_start``, or the close decision
   * - solve setup
     -
     -
     - 12
     - ``rebuild_start``
   * - first column pair, syndrome read to bank write
     -
     -
     - 6
     - word 0 of every rebuilt slot written to its bank
   * - bank read or bypass
     -
     -
     - 2
     - rebuilt header word in the merger
   * - header lookup and choice
     - 5
     - 5
     - 5
     - header admitted to the egress FIFO
   * - egress FIFO write
     - 1
     - 1
     - 1
     - egress write
   * - total, of the limit
     - 13 of 16
     - 10 of 16
     - 30 of 48
     -
   * - egress read side, in ``clk_dec`` cycles
     - 5
     - 5
     - 5
     - egress out
   * - total time
     - 16.089 ns
     - 13.530 ns
     - 30.590 ns
     -

The margins are 3, 6 and 18 core cycles (2.56 ns, 5.12 ns and 15.35 ns).

Link word to header word
  The MAC delivers one word per ``clk_rxa`` cycle, 2.56 ns, which is three core cycles. The step assumes that the
  header follows the link word in the next MAC cycle. A gap (``rxa_valid`` low) between them adds 2.56 ns for each
  missing word.

Gray pointer synchronizer and FIFO read
  The write pointer moves at the port sample edge, because the entries are the port registers. The first synchronizer
  stage takes it at the next core edge, up to one cycle later because the clocks are asynchronous. The second stage
  follows one cycle later, and the registered read presents the word one cycle after that.

Parse, close decision
  The radio ingress registers the header word with its region and slot in one cycle, because the link word was checked
  in the three cycles before, and a fiber header is registered in one cycle as well. On the last word of the closing
  packet the block tracker registers the close in one cycle.

Close
  A block that is rebuilt always closes at the end of its eighth good slot. A block that closes on any other event has
  fewer than eight good slots at that moment, so it has five or more erasures and nothing is rebuilt. The reference
  word of the rebuild limit is therefore the last word of the eighth good slot, which is never later than the block's
  final packet. The table assumes that no cancel of the block is in flight at close. A cancel starts at the end of its
  bad slot, one packet time (99 core cycles at line rate) before the next slot can end.

Solve setup
  The 12 cycles allow at most one GF(2^8) multiplication and one addition on any path in a cycle: erasure selection
  and locators (1 cycle), the product polynomials P_e built one linear factor a cycle (3), P_e(X_e) by Horner's rule
  (3), its inverse (2), the coefficients a_{e,j} (1) and their distribution to the column array (1). One cycle is
  spare.

First column pair
  At ``SOLVER_COLUMNS`` = 4 the six cycles are the read address into the four syndrome stores, the syndrome words
  registered, columns 0 to 3, columns 4 to 7 into the register at the solver end of the crossing, the register at the
  bank end, and the bank write. The syndrome words of slot word 0 were last updated by the closing packet's own word 0,
  31 words (93 core cycles) before its last word, so this read needs no forwarding. Other widths are given under Solver
  sizing.

Bank read or bypass
  The read address goes into the bank, and the word is registered in the merger.

Header lookup and choice
  The five cycles are the channel map compare with its priority, the window distance with the bitmap address into the
  macro, the bitmap bit merged with the write-back register and the valid flop, the drop or forward decision, and
  egress admission.

Egress FIFO write
  The admitted word and its sideband are written at the next core edge, and the write pointer moves at the same edge.

Egress read side
  The five ``clk_dec`` cycles are the first synchronizer stage (up to one cycle, because the clocks are asynchronous),
  the second stage, the read decision (FIFO not empty and credit count above zero) with the SRAM read address, the SRAM
  word and sideband registered, and the port registers.

Every one-cycle SRAM step rests on the macros' typical views (218 ps clock to data, 240 ps with the derate) and is an
estimate until timing at the slow corner confirms it.

Egress queue
~~~~~~~~~~~~

The table counts an empty egress FIFO. While the decoder returns its credits, the read side presents one word per
``clk_dec`` cycle as long as words wait. A word written in core cycle t then leaves later than from an empty FIFO by at
most n x 1.0 - c x 0.853 ns, the largest over the spans of c core cycles that end at t, where n is the number of words
written in the span. The queue level at t is the largest 6n - 5c over the same spans, in sixths of a word, and 5/6 is
less than 0.853. A word therefore meets a delay of at most the level divided by 6, in ns. The level stops at 127 (21
words), far above the levels used here.

Let p be the level that the live words alone would give. A rebuilt word is admitted only at a level of 2 or less,
which it raises to 3 at most, and it takes a cycle that no live word takes. In every other cycle the level and p
change alike, except that p stops at zero first. The level therefore never exceeds p + 3, and rebuilt words add at
most 0.5 ns to the delay of any live word, at any mix of traffic on the two ports.

Fiber words are never held, and each port's words reach the core at one in three core cycles. A radio header that
meets no held radio word has at most one fiber word in the cycle before it, so p is at most 1 and the level at most 4.
A radio header that meets a fiber word in its own cycle is admitted one cycle later. With the header taken from the
write pipeline, this radio pass-through is then at most 14 core cycles, 5 ``clk_dec`` cycles and 0.667 ns, 17.61 ns
in all. The radio engine holds a slot's last word until the MAC's result, and the next header until the previous
copy's set and the header's check. It then writes them, and the words stored in the meantime, in consecutive cycles
that fiber words leave free. Each word of such a run adds 1/6 ns, so the fiber path's margin of 6 core cycles
(5.12 ns) covers a run of 27 words besides the 0.5 ns of rebuilt words. The radio header that follows a held word is
treated below.

The write side's count is the words queued plus those read during the read pointer's way back, about eight core
cycles, so with prompt credits it stays well below 16.

Radio copy after a radio copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table does not hold for a radio header whose slot follows a stored slot without a gap, because its bitmap read
waits for the previous copy's set. That set follows the previous slot's last word through the port FIFO and the write
pipeline, and is asked for once the slot has ended good and the read of the copy's last word has been issued, a cycle
or more before. Its result comes about 11 core cycles after the sample of that word, while the next header is sampled
two MAC words (6 core cycles) after it. In bench run ``workload`` the worst such header reached the egress FIFO
12.71 ns after its link word and the egress port 16.51 ns after it, and the worst copy of the run took 16.59 ns. A
refused set adds four core cycles (3.4 ns), which the worst case of this path cannot take. The rules under Radio copies
keep fiber words and a nearly full egress FIFO from refusing it, and no radio set was refused in that run. The one
exception is the end word of a fiber packet cut short by a start word (see Fiber copies), which can refuse a set
that is asked for in the cycle before that start word reaches the core.

The set and the header's check also wait for bitmap grants. The bitmap takes an operation at most every other cycle,
fiber first, then radio, then rebuilt. A fiber word brings at most one operation (at a start or end word), and fiber
words reach the core every three cycles. The set does not ask while a fiber word enters the pipeline, so it loses at
most the cycle after the previous operation. The check can lose that cycle, a fiber operation and the cycle after it,
three cycles in all. A rebuilt operation takes a cycle only when no live copy asks for one, but it blocks the cycle
after it, so it could cost a radio request one more cycle. Rebuilt operations therefore wait from slot word 30 of a
stored radio data slot until 16 core cycles after the slot's last word reaches the merger. The window opens three
cycles before that word, so that a fiber operation that a rebuilt one has pushed back is done before the set asks,
and it covers the set's result (about seven cycles after the last word reaches the merger) and the next header's
check with its three cycles of waiting for grants. It closes for at most 19 of the 99 cycles of a slot, and
rebuilt words themselves do not wait for it.

Bench run ``short_fiber`` loads this path with fiber packets of 8 to 24 bytes at line rate while rebuilt slots drain.
Its worst copy takes 18.432 ns, and the set waits at most one cycle for its grant and the check at most three. The
same worst copy held over stimuli 1 to 40 of that run. The margin of 0.216 ns is less than one core cycle, so a cycle
lost to a rebuilt operation at the worst alignment would miss the limit, which is why rebuilt operations keep out of
the window above.

Bench run ``latency`` ends with radio blocks at line rate in which two data and two parity slots of every block end
bad, so that two data slots of each block are rebuilt, beside back-to-back fiber packets of one to three words of
channels 8 to 15. Over seeds 0 to 20 its worst copy takes 18.392 ns. The 0.5 ns that rebuilt words may add (see
Egress queue) is more than the margin that this path leaves, so for this path the limit rests on these runs and not
on the bound.

Region turnover
~~~~~~~~~~~~~~~

At line rate a radio block arrives every 12 x 33 x 3 = 1,188 core cycles, and block B + 4 reuses the region of block B.
The region of B must therefore be free within three block times (3,564 core cycles) of its close. Its radio copies
leave as their slots arrive, and its rebuilt copies leave after the solve, in the order of solve, in the cycles that
live words leave free while the queue level allows (see Egress admission). Both ports together write at most two
words in three core cycles, 0.67 of the cycles, against a read side that takes 0.853 words per core cycle. While both
ports deliver words, one cycle in three is free. A free cycle that takes a rebuilt word leaves the level at 3 or less,
and the next two live words at 5 or less. The next free cycle takes a rebuilt word or brings the level to zero, two
live words later it is 2 or less, and the free cycle after them takes a rebuilt word. At least every other free cycle
thus takes one, which gives one rebuilt word per six core cycles. While only one port delivers, two cycles in three
are free, and the same count gives at least one per three cycles.

A block rebuilt from k received data slots (k is 4 to 7) keeps the radio port delivering for at most
k x 32 x 3 = 96k cycles of its block time. With fiber at line rate throughout, its block time gives the rebuilt copies
at least 96k / 6 + (1,188 - 96k) / 3 = 396 - 16k words, 284 or more, while it needs 32 x (8 - k), at most 128. The
rebuilt copies therefore never fall more than one block behind. When B closes, at most the 128 words of B - 1 wait
ahead of its own 128, and 256 words at one per six cycles take 1,536 cycles. Each copy adds its header check and the
alignment of its end set, and the radio window above holds rebuilt operations for at most 19 cycles per slot, about
40 cycles per copy or 320 for the eight. With the solve ahead of them (140 cycles and its stalls at ``SOLVER_COLUMNS`` 2), the region
of B is free within about 2,000 cycles of its close, within the 3,564 above. Bench run ``blocks`` sends blocks at line
rate that lose data slots 1 and 5 and parity slots 9 and 10, with 256-byte fiber packets of channels 8 to 15 at line
rate, and again at a 25GbE MAC's load (three idle words between fiber frames, one data and one parity slot lost),
and run ``workload`` keeps fiber's own packets on channels 8 to 15. No packet is dropped as busy in either.

A rebuilt copy that is dropped at its header leaves no word at the egress, and a forwarded rebuilt copy can wait for
admission without bound while the decoder holds its credits, so the ports cannot show when the last copy of a block
has finished. In 6 of those 66 runs the last rebuilt copy of block B was dropped at its header because its
fiber copy had ended good first, and the design released B's region 1,485 to 2,645 cycles before the first link word
of block B + 4. The bench cannot see such a drop, so it refuses to predict whether that packet is stored and stops.
This is a limit of the bench, not of the design; the interface (Where requests meet) states the outcome.

Solver sizing
-------------

``SOLVER_COLUMNS`` sets how many byte columns the solver multiplies in a core cycle. It may be 2, 4 or 8, and the
planned value is 4. A solve streams its 256 columns in 256 / ``SOLVER_COLUMNS`` cycles.

.. list-table::
   :header-rows: 1

   * - ``SOLVER_COLUMNS``
     - 2
     - 4
     - 8
   * - streaming cycles
     - 128
     - 64
     - 32
   * - GF(2^8) multipliers in the column array
     - 32
     - 64
     - 128
   * - column array cells, estimate
     - 500 um2
     - 1,000 um2
     - 2,000 um2
   * - syndrome store reads by the solver
     - one in 4 cycles
     - one in 2 cycles
     - every cycle
   * - first column pair, cycles
     - 8
     - 6
     - 5
   * - rebuild latency, of 48 core cycles
     - 32
     - 30
     - 29

Each column needs 16 multipliers, one for each of four erasures and four syndromes, so the array grows linearly with
``SOLVER_COLUMNS``. A multiplier is about 64 AND and 72 XOR gates, some 15 um2 of ASAP7 cells, and the sums add about
13 um2 a column. At 4 the array is thus about a seventh of the cell area estimate. Solve setup and the syndrome read
sequencing do not scale with the width.

A syndrome word holds the eight columns of one slot word, so the solver reads one word for every 8 / ``SOLVER_COLUMNS``
cycles of columns. The accumulator reads each syndrome store at most once in three core cycles, one radio word. At 2
and 4 the two demands stay below one read per cycle (25% + 33% and 50% + 33%). At 8 the solver needs the read port in
every cycle, so the priority rule given under Erasure solver applies, and the accumulator and the ingress go first. The
bank write ports carry one rebuilt word per bank every 8 / ``SOLVER_COLUMNS`` cycles and an ingress word at most every
three cycles.

A solve takes 12 + 256 / ``SOLVER_COLUMNS`` cycles and its waits, far below the 1,188-cycle block time at any width.
The width therefore moves the rebuild latency by one or two cycles and the array area by a factor of two a step, and
changes nothing at the ports except the timing of rebuilt words.

Clocks and test
---------------

Each fast domain has an on-chip clock controller (``occ``) at the root of its tree, OCC A for ``clk_core`` and OCC B
for ``clk_dec``. It contains:

* an ICG cell on the raw clock, enabled by the two-cycle window or by ``test_mode`` low. While ``test_mode`` is low
  the cell is held open and passes the raw clock, which is the functional path. In test mode it passes exactly two
  raw clock pulses after each fall of ``scan_en``.
* a multiplexer on ``scan_en`` behind the ICG cell, which passes ``tclk`` while ``scan_en`` is high and the ICG cell's
  output while it is low.
* control registers on the raw clock: a two-stage synchronizer of ``scan_en`` and a two-cycle window that enables the
  ICG cell. They are cleared while ``test_mode`` is low.

In capture the synchronizer takes the fall of ``scan_en`` at the first raw edge after it and passes it on at the
second. The window opens at the third edge, so the ICG cell passes the fourth and fifth edges, and closes until
``scan_en`` has risen and fallen again. The window stays closed while the synchronized ``scan_en`` is high.
``tclk`` must be low whenever ``scan_en`` changes, and ``scan_en`` stays low for at least 10 ns (one ``tclk`` period)
per capture, which covers both OCCs. The slow capture pulse of ``tclk`` may come at any time in that window. During
shift each OCC gives ``tclk`` pulses only.

``clk_rxa``, ``clk_rxb`` and ``hclk`` each pass a test clock multiplexer that selects ``tclk`` while ``test_mode`` is
high. ``test_mode`` changes only while the clocks are stopped.

.. list-table:: Clock of each tree
   :header-rows: 1

   * - tree
     - root
     - in ``func``
     - in ``shift``
     - in ``capture``
   * - ``clk_core`` domain (every core register, 16 SRAMs and the write side of the egress FIFO)
     - OCC A
     - ``clk_core``
     - ``tclk``
     - two ``clk_core`` pulses per trigger (``clk_core_capture``)
   * - ``clk_dec`` domain (read side of the egress FIFO, credit count and egress port registers)
     - OCC B
     - ``clk_dec``
     - ``tclk``
     - two ``clk_dec`` pulses per trigger (``clk_dec_capture``)
   * - ``clk_rxa``, ``clk_rxb`` and ``hclk`` domains
     - test clock multiplexer
     - own clock
     - ``tclk``
     - ``tclk``
   * - OCC control registers
     - clock port
     - raw clock
     - raw clock
     - raw clock

Each mode has its own SDC, arranged by clock and interface. The capture SDC defines ``clk_core_capture`` and
``clk_dec_capture`` as generated clocks (divide by 1, master at the clock port) on the output of the OCC's ICG cell,
where the timer traces the gate, so that every register behind the gate is timed. A clock defined ahead of the gate
would leave those registers unclocked while the reports still look clean (pdVerse STA Mentor Guide, "What goes wrong
when a compound generated clock (divide-then-gate) is defined incorrectly, and how do you validate it?"). In ``shift``
and ``capture`` the ports of the domains on ``tclk`` are timed against ``tclk``, and the ports of the two OCC domains
are asynchronous with a ``set_max_delay`` bound. The flow may time a merged SDC with ``test_mode`` and ``scan_en`` free.

Timing margins
~~~~~~~~~~~~~~

Setup is timed at SS (0.63 V, 100 C) in all three modes, and hold at SS and FF. Cells and nets carry 5% OCV derates,
early and late. The SRAM macros have typical views only and carry 10% instead.

.. list-table::
   :header-rows: 1

   * - clock
     - setup uncertainty, 3% of the period
     - hold uncertainty
   * - ``clk_core`` and ``clk_core_capture``
     - 26 ps
     - 8 ps
   * - ``clk_dec`` and ``clk_dec_capture``
     - 30 ps
     - 8 ps
   * - ``clk_rxa``, ``clk_rxb``
     - 77 ps
     - 8 ps
   * - ``hclk``
     - 120 ps
     - 8 ps
   * - ``tclk``
     - 300 ps
     - 8 ps

Crossings
~~~~~~~~~

Every path between two of the asynchronous clocks, and every path from one of the five resets into its reset
synchronizer, is bounded by ``set_max_delay -ignore_clock_latency`` of 0.853 ns, the shortest period of the block, with
its hold check cut by ``set_false_path -hold``. The bound keeps the bits of a Gray pointer within one period of each
other, and keeps FIFO entries and handshake data settled before the synchronized pointer or request lets the reader
take them. The paths from the ``scan_en`` pin into the first stage of each OCC's synchronizer take the same bound.
The paths from the pin to the registers and clock gates of the two OCC domains, their scan enable pins included, are
bounded by two periods of the domain's clock (1.706 ns and 2.0 ns), because the first pulse comes no earlier than the
third raw edge after the synchronizer has taken the fall of ``scan_en``. These bounds count from the pin without its
input delay and without clock latency, and include the endpoint's setup time. Leaving out the latency is pessimistic,
since the domain's registers are clocked later than the OCC's own. The ``capture`` constraints hold ``scan_en`` at 0,
so the bounds are set in the flow constraints, where the virtual clock ``scan_en_edge`` launches ``scan_en`` at the
pin and is timed into these endpoints only, and ``make check-scan-enable`` measures them on the routed database at
SS. No crossing uses a clock group or a full false path.

Clock trees
~~~~~~~~~~~

Insertion delay is at most 350 ps from the clock pin to every register and SRAM clock pin, through the OCC or the test
clock multiplexer, and skew within each domain is at most 80 ps, SRAM clock pins included. The clock pins are at the
east end of the north edge of the tall leg, with the OCCs and test clock multiplexers beside them. The farthest
``clk_dec`` sinks, the egress FIFO and port registers in the southeast corner, are about 220 um from the pins, and the
farthest ``clk_core`` registers, in the southwest corner, about 270 um. The trees therefore run a trunk on M6 and M7 and
use LVT or SLVT clock cells. Insertion is estimated at about 300 ps with SLVT clock cells and about 425 ps with RVT.
The clock cells count toward the 28% SLVT limit.

As built (run S5), every ``clk_core`` register and SRAM waits 155 ps at SS before the register tree's root (tree
stage, placement parasitics; 176 ps in run S4): the port buffer, the OCC's clock gate and scan multiplexer beside the
pin, and a 72 um trunk to the middle of the core, which one BUFx16f beside the multiplexer drives. The tree builder's
delay buffer above the register tree, which matched the register tree's mean latency to that of the tree of clock
gates, is taken out, since the gated registers lie inside the register tree's spread without it, and so is the
register tree's root buffer where it only repeats the clock into the first branch buffer. A last-level branch buffer
that the builder leaves more than 20 um from the middle of its leaves moves there. The SRAM clock buffers stand
beside the macros' clock pins and take their clock from the net of the nearest leaf buffer.

Routing can leave a few sinks well behind the estimate of the tree stage, where a leaf's net crosses an SRAM. The ECO
stage therefore measures every clock pin at SS on the extracted wires, as ``make check-clocks`` does, and hangs each
sink later than 338 ps, or than its domain's earliest sink plus 70 ps, on the nearest net of the same tree (below the
same clock gate) that reaches a load within 15 um of it early enough. An SRAM's clock pins move with their buffer,
whose input is hung instead, and a gated sink that finds no such net moves with its clock gate. The nets above a late
sink are never chosen, a buffer left without a load is removed, and the stage measures again after each round of
rerouting. Below a clk_core clock gate of at most 16 sinks the tree stage takes the builder's buffers out, so that the
gate drives its registers itself as an x4 gate, and a larger gate loses a lone buffer on its output and becomes an x4
gate too. In the test modes ``tclk`` reaches the ``clk_rxa``, ``clk_rxb`` and ``hclk`` trees through three, three
and five buffers on their test multiplexers' ``tclk`` inputs, so that those trees are clocked near the core tree and
hold repair does not pad the port FIFOs' read paths, which the core's setup paths share.

Scan
~~~~

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - chains
     - 16, from ``scan_in[i]`` to ``scan_out[i]``, stitched by placement
   * - balance
     - every chain within 10% of the mean length (about 520 scan flops at the estimate of 8,300)
   * - clock trees
     - a lockup latch (``DLLx1``, clocked by the launching tree) wherever a chain passes from one tree to another
   * - excluded
     - reset synchronizers and OCC control registers
   * - chain ends
     - no chain ends on the first stage of a synchronizer
   * - scan flops
     - ASAP7 scan flops, which have no asynchronous reset, so every functional register has a synchronous reset
   * - clock gates
     - ``ICGx*`` cells behind the ``clock_gate`` wrapper with ``SE`` on ``scan_en``, so every gated register shifts
   * - resets
     - held high in ``shift`` and ``capture``, so the synchronizers outside the chains keep every register out of
       reset
   * - ``scan_out``
     - low while ``test_mode`` is low

A load at 100 MHz takes about 5.2 us for 520 flops.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - count
     - macro
     - size (um)
     - area (um2)
     - clocks
     - wrapper
     - power (mW each)
   * - syndrome store
     - 4
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 280.9
     - ``clk_core`` on both ports
     - ``sram_128x64_2p``
     - 1.5
   * - block buffer banks
     - 8
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 280.9
     - ``clk_core`` on both ports
     - ``sram_128x64_2p``
     - 1.5
   * - merger bitmaps
     - 4
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 702.2
     - ``clk_core``
     - ``sram_256x64_1p``
     - 2.5
   * - egress FIFO
     - 1
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 234.1
     - write ``clk_core``, read ``clk_dec``
     - ``sram_64x64_2c``
     - 1.5
   * - total
     - 17
     -
     -
     - 6,413.8 in all
     -
     -
     - 29.5 in all

The macros have typical views only (0.7 V, 25 C): 218 ps clock to data, and 50 ps setup and hold on every input.
They carry a 10% derate at every corner, and every figure that rests on them is an estimate: the read and write
margins below, the SRAM steps of the latency budgets, the macro power and the static drop. With the derate a read
gives 240 ps clock to data, which leaves about 550 ps of an 853 ps cycle for wire and logic to the next register. A
path into a macro has about 720 ps. The 55 ps of hold at every corner needs a few delay cells on each input, which
the pin channels hold.

All signal pins are on the left edge on M4, and M1 to M4 are obstructed over the whole macro. The supply pins are M4
stripes across the macro, which the M5 straps of the grid cross. The project writes its own simulation models of the
three macros.

Power is taken as 1.5 mW for each 128x64 or 64x64 macro and 2.5 mW for each 256x64 macro, so the 13 smaller macros
give 19.5 mW and the four bitmaps 10 mW.

Floorplan
---------

Outline
~~~~~~~

The outline is an L in a 3:2 bounding box, with the northeast notch, 40% of the width by 45% of the height, left to the
chip's timestamp unit. The first estimate of its size is:

.. list-table::
   :header-rows: 1

   * - item
     - arithmetic
     - result
   * - scan flops
     - 50,000 / 6 = 8,300 flops x 0.365 um2 (``SDFHx1``)
     - 3,040 um2
   * - other cells
     - 41,700 cells x about 0.095 um2
     - 3,960 um2
   * - cells
     -
     - about 7,000 um2
   * - macros
     - see Memories
     - 6,414 um2
   * - core at 52% utilization
     - (7,000 + 6,400) / 0.52
     - about 25,800 um2
   * - bounding box
     - an L covers 1 - 0.4 x 0.45 = 0.82 of its box, so 25,800 / 0.82
     - 31,460 um2
   * - box height H, width W = 1.5 H
     - 1.5 H x H = 31,460
     - H = 144.8 um, W = 217.2 um

The first floorplan rounds the box to 216 by 144 um, which gives a core of 216 x 144 x 0.82 = 25,505 um2 and a
starting utilization of 52.6%. The tall leg is then 0.6 x 216 = 129.6 um wide and 144 um tall. The lower leg is
0.4 x 216 = 86.4 um wide and 0.55 x 144 = 79.2 um tall. The notch is 86.4 by 64.8 um. The outline is fixed at RTL
freeze from the measured area (synthesized cells with scan at 52%), with the same proportions, and every position
below scales with it.

The first synthesis of the full RTL gave 75,788 cells (9,424 um2) at ``SOLVER_COLUMNS`` = 4 and 71,740 cells
(8,900 um2 of cells in the flow's count) at 2, well above the estimate, mostly in flops (about 9,800 against 8,300)
and in the merger. The outline was fixed at RTL freeze from the synthesis of the frozen RTL at ``SOLVER_COLUMNS`` = 2:

.. list-table::
   :header-rows: 1

   * - item
     - arithmetic
     - result
   * - cells
     - 75,477 cells of the synthesized netlist, before scan
     - 9,357 um2
   * - macros
     - see Memories
     - 6,414 um2
   * - L core at 52%
     - (9,357 + 6,414) / 0.52
     - 30,329 um2
   * - box height
     - 30,329 / (1.5 x 0.82), square root, plus two core margins of 2.16 um
     - 161.3 um
   * - box
     - height rounded up to the 2.16 um grid of rows and M4 tracks, width 1.5 times the height
     - 243.00 by 162.00 um

The die is therefore 243.00 by 162.00 um (39,366 um2), with the notch from (145.80, 90.72) um. Its L core is
31,066 um2, 50.8% used at synthesis, the rounding of the height taking the rest of the 52%. The macro rows set a
floor under the outline (a die of at least 237.2 um for the bitmap row and 152.7 um in height for the lower leg), which
the area exceeds. The floorplan script builds this die and stops if the macro rows no longer fit it; it also reports
the die that the current netlist's area would call for. The positions below are those of the first estimate and
scale with the box.

The die is the bounding box. Coordinates are in um from its southwest corner. The notch (x from 129.6, y from 79.2)
has no rows and is blocked for placement and routing on every layer, so no cell, wire or strap lies in it. No pin lies
on the notch's edges, which are the two inner edges, the north edge east of x = 129.6 and the east edge above
y = 79.2.

Macro placement
~~~~~~~~~~~~~~~

Every macro stays in R0 or MY, because a quarter turn lays its M4 supply stripes along the M5 straps. A facing pair
puts an MY macro (pins on its east edge) and an R0 macro (pins on its west edge) on either side of one vertical pin
channel. Where a macro edge faces a core edge or another macro across rows (their extents overlap along the edge), it
either abuts it or leaves at least 14 um, in both directions, so that no row between them is too short for taps. The
channel on a macro's pin side is free of other macros.

These rules decide the placement:

* Two facing pairs of bitmaps need 4 x 16.72 + 2 x 14 = 94.9 um of width, more than the lower leg's 86.4 um. The egress
  FIFO cannot go under a bitmap row that abuts the notch edge, since 79.2 - 42.0 - 28.0 = 9.2 um is under 14 um. The
  bitmap row therefore reaches across the inner corner into the tall leg, and the egress FIFO takes the southeast
  corner, east of the row.
* Two rows of banks are 2 x 33.6 = 67.2 um tall, more than the 64.8 um of tall leg beside the notch. The banks
  therefore stand in the south of the tall leg, 14 um west of the bitmap row, as two abutting rows of two facing pairs
  (4 x 8.36 + 2 x 14 = 61.4 um wide, 67.2 um tall).
* The syndrome stores are one row of two facing pairs at the north edge above the banks, so that the accumulator and
  the solver's column array sit between the two groups' channel mouths.

.. list-table::
   :header-rows: 1

   * - macros
     - orientation, from west to east
     - x
     - y
   * - syndrome stores (4)
     - MY, R0, MY, R0
     - 31.7 to 93.1
     - 110.4 to 144.0
   * - block buffer banks, two rows (8)
     - MY, R0, MY, R0 in each row
     - 31.7 to 93.1
     - 0 to 67.2
   * - merger bitmaps (4)
     - MY, R0, MY, R0
     - 107.1 to 202.0
     - 37.2 to 79.2
   * - egress FIFO (1)
     - R0
     - 207.6 to 216.0
     - 0 to 28.0

In each group the pin channels are 14 um wide, between the first and second and between the third and fourth macro.
The bank and syndrome channels open on the band between them, and the bitmap channels open south onto the merger.
The script snaps every position to the 0.27 um rows and 0.054 um sites. Nets leave the channels on M5 to M7 and may
pass over the macros, which obstruct only M1 to M4.

.. list-table:: Regions
   :header-rows: 1

   * - region
     - contents
   * - west band of the tall leg (x below 31.7, y below 110.4)
     - radio port FIFO and ingress, next to the ``rxa_*`` pins
   * - northwest corner (x below 31.7, y above 110.4)
     - ``ahb_regs``, next to the AHB-Lite pins
   * - band between banks and syndrome stores (y from 67.2 to 110.4)
     - syndrome accumulator, solver setup and column array, block tracker
   * - northeast of the tall leg (x above 93.1, y above 79.2)
     - OCCs and test clock multiplexers next to the clock pins, event counters
   * - lower leg and the tall leg east of the banks, below the bitmap row (y below 37.2)
     - merger logic, and the fiber port FIFO at the south edge
   * - southeast corner
     - egress FIFO, its read side and the egress port registers beside the ``dec_*`` pins

Pins
~~~~

Pins on the west and east edges use M4, and pins on the north and south edges use M5. Port budgets count from the mean
clock arrival at the port registers, which sit next to their pins.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - edge and span
     - clock
     - input delay
     - output delay
   * - radio MAC, ``rxa_*``
     - 70 in
     - west, y from 52 to 92
     - ``clk_rxa``
     - 1.15 ns of 2.56 ns
     -
   * - fiber MAC, ``rxb_*``
     - 70 in
     - south of the lower leg, x from 135 to 195
     - ``clk_rxb``
     - 1.40 ns of 2.56 ns
     -
   * - egress, ``dec_*``
     - 77 out, ``dec_credit`` in
     - east of the lower leg, y from 32 to 76
     - ``clk_dec``
     - 0.45 ns of 1.0 ns
     - 0.45 ns of 1.0 ns
   * - AHB-Lite
     - 52 in, 34 out
     - north of the tall leg, x from 1 to 31
     - ``hclk``
     - 1.6 ns of 4.0 ns
     - 1.8 ns of 4.0 ns
   * - test, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 18 in, 16 out
     - north of the tall leg, x from 96 to 116
     - ``tclk``, in ``shift`` and ``capture``
     - 1.6 ns of 10 ns
     - 1.8 ns of 10 ns
   * - clocks and resets
     - 11 in
     - north of the tall leg, x from 118 to 128
     -
     -
     -

The 349 pins are at least 0.336 um apart, seven routing tracks. The AHB-Lite group is the densest, at 86 pins in
30 um.

Routing
~~~~~~~

Signals and clocks are routed on M1 to M7, and nothing but the power grid lies above M7. Clock trunks use M6 and M7.

Power grid
~~~~~~~~~~

The grid has M1 rails under every row boundary doubled by M2 rails, M5 straps, M6 and M7 straps, and M8 and M9
straps. Every macro has M5 straps of its own at a 1.08 um pitch over its M4 supply stripes, tied to the M6 straps
above it. The M9 straps are the block's supply pins over their whole length, so that the chip grid can connect
anywhere on them.

The static drop limit is 3% of 0.70 V, 21 mV on each rail, and it covers the chip's drop from its bumps to these pins
as well as the block's own. The block takes 2.5% (17.5 mV) from its pins, which leaves 0.5% to the chip grid above
it and some room for later changes.

The drop is set by the macros. Sign-off adds the specification's macro power (1.5 mW for each 128x64 and 64x64 macro,
2.5 mW for each 256x64) to the power that the macros' typical views give at the workload's activity, which comes to
7.9 mW for each 128x64 macro, 7.5 mW for the 64x64 FIFO and 5.8 mW for each 256x64 macro (run S1). Twelve 128x64
macros stand in the tall leg's corner. Each one draws 11.3 mA over 281 um2, about 40 uA/um2, against 7 uA/um2 for the
block as a whole (151.6 mW of workload power over 31,066 um2 of core in run S1). A macro's current enters the grid
through the cuts between its 45 M4 stripes of each net and the M5 straps that cross them, and then spreads along M6
to the nearest M7 strap.

With the core's M5 straps alone, at 5.4 um, an 8.36 um wide macro is crossed by one or two straps of each net,
depending on where it falls. At bank 3 and bank 7 of the block buffer the VSS strap on the macro's west edge
overlapped the M4 stripes by 32 nm, too little for a cut, so one VSS strap carried the macro's current against two for
VDD. That is why VSS dropped more than VDD in run S1 (33.6 mV against 22.2 mV, both at bank 3). The M7 straps at
21.6 um then left up to 10.8 um of M6 between a macro and the next M7 strap, the largest single term. The pitches
below were chosen from the drop of the macros alone at their sign-off power, on the power grid stage of run R3's
scan database (run G1):

.. list-table::
   :header-rows: 1

   * - grid
     - VDD (mV)
     - VSS (mV)
   * - run S1's grid (core M5 at 5.4 um over the macros, M7 at 21.6 um)
     - 22.8
     - 34.6
   * - macro M5 straps at 1.08 um, M7 at 21.6 um
     - 23.9
     - 23.5
   * - core M5 over the macros, M7 at 10.8 um
     - 18.5
     - 27.4
   * - macro M5 straps at 1.08 um, M7 at 10.8 um (chosen)
     - 10.8
     - 9.9
   * - macro M5 straps at 1.08 um, M7 at 5.4 um
     - 8.0
     - 7.5

The first row matches run S1's drop at the same macros, so the cells add little there. The cells' own worst drop
away from the macros was 6.8 mV in run S1, at the lower leg's top row under the notch, so the chosen grid is
expected to give about 11 mV (1.6%) at the macros and stay under the block's 2.5%. M7 at 10.8 um takes 10% of its
tracks from signals, and a 5.4 um pitch would take 20% for another 2.5 mV.

The macro straps are the only M5 over a macro, which cuts the core straps at its edge. The macro grid has no halo,
because the block buffer's banks are stacked edge to edge, and overlapping halos left the lowest stripes of each upper
bank without a strap. Every one of the 1,533 macro supply stripes has at least one cut to an M5 strap (run G1).
The kit's deck wants 45 nm between V6 cuts and between V8 cuts, which pdngen's default arrays break, so the M6 to M7
and M8 to M9 connections use cut pitches of 0.078 and 0.114 um. Where the notch trims the M8 and M9 ground straps at
its corner, they cross in a strip too thin for a cut, and the grid stage removes the via that pdngen puts there with
its cuts overhanging the straps. The M3 pads of the rail-to-M5 via stacks are grown from 34 to 40 nm high, so that no
edge of them is short enough for the tip-to-side spacing of the design rule manual (review row R66).

Run S2 met the macros' figures (VDD 8.75 mV at bank 7) but dropped 30.1 mV on VSS at the lower leg's top row under the
notch. That row's upper rail lies on the notch edge. The straps of the lower leg end at the last M6 strap below it,
about 1.5 um lower, and cannot go further without entering the notch, so the row drew its ground current along the M1
and M2 rails from the tall leg. All 64 points over 3% lay on that rail. Left out, the worst point of S2's layout was
12.3 mV (1.76%), on the row below, with the grid rebuilt unchanged and sign-off's power figures (a probe, not a
sign-off run). Since run S3 the lower leg has no row at the notch edge, which costs it one row of sites between its
macros. Run S3 then dropped 1.23% on VSS (8.62 mV at bank 7) and 1.26% on VDD.

Spare cells
-----------

Release 2.0 carries spare cells, so that a later functional change can be made in the metal layers alone while the
cells of the released layout stay where they are. Release 1.1 has none, and its one functional change, the
fiber-late counter of release 1.2, needed new cells. The spares are placed with the design in clusters among the
units where changes are expected, and do nothing until an ECO connects them.

Count
~~~~~

The fiber-late counter added 262 cells, 37 of them registers (36 on ``clk_core`` and one on ``hclk``), in the logic
between the merger and the bus registers. The legalizer put its cells up to 22 um from the points that their nets
called for. Its 219 gates were mapped with the whole library, 118 of them AND, OR, AO or OA cells. The spare kit
has no AND or OR cell, so each of these needs a spare inverter as well, and a wide OR a second gate. The same
change made from spares would take about 390 cells.

The spares are about 1% of the placed design's cells (about 80,000), which is room for two changes of that size
as a count over the die, though not near one unit's registers (review row R31).
A larger change, such as a new unit or memory, cannot be made in metal in any case. The count is 775 spare cells
(about 108 um2, 0.3 points of utilization) and 125 tie cells, in 25 clusters.

Mix
~~~

Every cluster holds the same kit of 27 gates and four scan flops. The ASAP7 library has no multiplexer cell, so an
AO22 with a spare inverter on the select stands in for one. The gates are RVT, with a fifth of them in SLVT for
changes on paths with little slack: the fiber-late change first missed setup at SS by 138.6 ps, and synthesis put
31% of its gates in SLVT. The flops are the LVT scan flop of the design's own registers. No spare is a ``dont_use``
cell of the flow (no ``xp`` or ``x1p`` size), and the 150 SLVT spares add 0.2 points to the SLVT share.

.. list-table:: Kit of a cluster
   :header-rows: 1

   * - function
     - cells
     - per cluster
     - in all
     - fiber-late change, as mapped
   * - inverter
     - 4 ``INVx1`` (R), 2 ``INVx2`` (SL)
     - 6
     - 150
     - 10
   * - NAND
     - 2 ``NAND2x1`` (R), 1 ``NAND2x1`` (SL), 1 ``NAND3x1`` (R)
     - 4
     - 100
     - 2 NAND, 43 AND
   * - NOR
     - 2 ``NOR2x1`` (R), 1 ``NOR2x1`` (SL), 1 ``NOR3x1`` (R)
     - 4
     - 100
     - 38 NOR, 39 OR
   * - AOI, OAI
     - 2 ``AOI21x1``, 1 ``AOI22x1``, 2 ``OAI21x1``, 1 ``OAI22x1`` (R)
     - 6
     - 150
     - 11 AOI or OAI, 36 AO or OA
   * - XOR
     - 1 ``XOR2x1`` (R), 1 ``XOR2x1`` (SL), 1 ``XNOR2x1`` (R)
     - 3
     - 75
     - 23
   * - multiplexer
     - 2 ``AO22x1`` (R)
     - 2
     - 50
     - none
   * - buffer
     - 1 ``BUFx2`` (R), 1 ``BUFx4`` (SL)
     - 2
     - 50
     - 17
   * - flop
     - ``SDFHx1`` (L)
     - 4
     - 100
     - 37

.. list-table:: Spare flops by clock domain
   :header-rows: 1

   * - domain
     - clusters with its flops
     - spare flops
     - fiber-late change
   * - ``clk_core``
     - every cluster but the bus registers'
     - 80
     - 36
   * - ``hclk``
     - bus registers
     - 12
     - 1
   * - ``clk_dec``
     - egress
     - 4
     - 0
   * - ``clk_rxa``
     - radio port FIFO
     - 2
     - 0
   * - ``clk_rxb``
     - fiber port FIFO
     - 2
     - 0

Clusters
~~~~~~~~

The flow finds each unit on the placed database by its cell names, takes the box from the tenth to the ninetieth
percentile of their positions in x and in y, and lays over it a grid of the unit's cluster count, with columns and
rows in the box's proportions. Each grid point moves onto the nearest flop of the unit that the cluster's smallest
clock tree clocks (``clk_dec`` in the egress, ``clk_rxa`` and ``clk_rxb`` in the port FIFOs, ``hclk`` in the bus
registers, ``clk_core`` elsewhere) and that lies at least 16 um from the clusters already placed, if such a flop
lies within 16 um of the grid point, onto the unit's nearest such cell if one lies that near, and onto the nearest
standard cell of any unit otherwise. No cluster then lands on a macro, in the notch or on another unit's cluster,
its spare flops mostly join their tree among its sinks, and the grid still covers the unit where the unit lies in
lumps with the grid point between them: the counters lie in two lumps, and a move onto the unit's nearest cell,
32 um away between the lumps, left one lump 52.8 um from its nearest cluster on release 2.5's first placement
(run R17). The cells of a cluster must end within 8 um of its centre.

Changes are most likely where the function is defined by rules that the interface exposes: the merger's copy rules,
the register map and the counters. These units get the most clusters for their area. In the merger, eight clusters
give a grid of about 29 by 31 um. Every merger cell in the middle of the unit then lies within 28.7 um of a cluster
(run P32), a little beyond the 22 um over which the fiber-late change spread its cells. Every cluster of a fast domain carries flops of the unit's own domain, and the
units that cross into another domain carry flops of both.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - clusters
     - flops in each cluster
   * - merger
     - ``u_merger``
     - 8
     - 4 ``clk_core``
   * - bus registers
     - ``u_ahb_regs``, ``counter_*``
     - 3
     - 4 ``hclk``
   * - counters
     - ``u_event_counters``
     - 2
     - 4 ``clk_core``
   * - egress
     - ``u_egress``
     - 2
     - 2 ``clk_core``, 2 ``clk_dec``
   * - erasure solver
     - ``u_erasure_solver``
     - 2
     - 4 ``clk_core``
   * - syndrome accumulator
     - ``u_syndrome_accumulator``
     - 2
     - 4 ``clk_core``
   * - block tracker
     - ``u_block_tracker``
     - 1
     - 4 ``clk_core``
   * - radio ingress
     - ``u_radio_ingress``
     - 1
     - 4 ``clk_core``
   * - block buffer
     - ``u_block_buffer``
     - 2
     - 4 ``clk_core``
   * - radio port FIFO
     - ``u_rx_radio``
     - 1
     - 2 ``clk_core``, 2 ``clk_rxa``
   * - fiber port FIFO
     - ``u_rx_fiber``
     - 1
     - 2 ``clk_core``, 2 ``clk_rxb``

Connections
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - pin
     - connection
     - reason
   * - gate inputs, flop ``D``
     - ``TIELOx1`` (L) of the cluster, at most 16 pins to a tie cell
     - constants are tie cells in this flow, and a net inside the cluster stays short
   * - gate outputs
     - open
     - an ECO connects what it uses
   * - flop ``CLK``
     - the net below the domain's root: the OCC's scan multiplexer for ``clk_core`` and ``clk_dec``, the test clock
       multiplexer for the other domains
     - the net of the domain's ungated registers, so that the tree builder reaches the spare as a sink of its tree
       and capture mode clocks it from the OCC output
   * - flop ``SE``
     - ``scan_en``, as every scan flop
     -
   * - flop ``SI``, ``QN``
     - the chain of its own tree, stitched by placement
     - scan membership, below

Spare gates, their tie cells and the tie nets are ``dont_touch``, so that repair leaves them alone. The clock tree
stage gives each tied pin of the design a tie cell of its own, because a tie cell shared across the die gave slews of
tens of nanoseconds. A held tie cell is left as it is, so the spares need 125 tie cells (five a cluster for 64 tied
pins) in place of the 1,600 that one a pin would take. Spare flops are not ``dont_touch``, since the tree builder
must reconnect their clock pins, and odb refuses that on a held cell (ODB-0370).

Spare flops are members of the scan chains, on their own tree. The chains are stitched after the spares are
inserted, so they stay balanced, and the rule that every scan flop is in a chain holds without exception. A spare
that an ECO takes into use is then already in a chain on the right tree, whereas the fiber-late change had to open
three chains and route new scan nets for its 37 registers. In capture a spare flop loads its tied ``D``, and shift
tests its scan path as that of any other flop.

Insertion
~~~~~~~~~

The placement stage inserts the spares after global placement, because the clusters are found from the units'
placed cells, and before scan stitching, so that their flops join the chains by position. Design repair passes over
the held gates, and legalization places the spares with the rest of the design. Clock tree synthesis runs after
placement and reaches the spare flops as ordinary sinks of their domain.

An ECO that uses a spare clears ``dont_touch`` on the cell and on its tie net, since odb refuses to reconnect either
(ODB-0370, ODB-0372), moves the input pins from the tie net to the new logic and connects the output. The cell does
not move.

Sign-off compares the final netlist with the synthesized netlist and with the RTL register by register, in
functional mode, where the existing ``[[inserted]]`` entry holds ``scan_en`` at 0. A spare gate drives nothing, and a
spare flop drives only the scan input of the next flop in its chain, which functional mode does not use. The spares
therefore add no output, register input or clock that the comparison sees, and the configuration needs no new
``[[allow]]`` or ``[[inserted]]`` entry. Note that a tie net must not carry the name of a cell, because the netlist
reader of sign-off stops on a net and a cell of one name.
