Feed arbiter interface
======================

This document gives everything that is seen at the ports and registers of ``feed_arbiter``. Behaviour behind it is in
:doc:`plan`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - meaning
   * - ``clk_core``, ``clk_dec``, ``clk_rxa``, ``clk_rxb``, ``hclk``, ``tclk``
     - in
     - 1
     -
     - clocks
   * - ``rst_core_n``, ``rst_dec_n``, ``rst_rxa_n``, ``rst_rxb_n``, ``hresetn``
     - in
     - 1
     -
     - resets, active low, asynchronous
   * - ``rxa_data``, ``rxa_empty``, ``rxa_start``, ``rxa_end``, ``rxa_error``, ``rxa_valid``
     - in
     - 64, 3, 1, 1, 1, 1
     - ``clk_rxa``
     - radio MAC stream
   * - ``rxb_data``, ``rxb_empty``, ``rxb_start``, ``rxb_end``, ``rxb_error``, ``rxb_valid``
     - in
     - 64, 3, 1, 1, 1, 1
     - ``clk_rxb``
     - fiber MAC stream
   * - ``dec_data``, ``dec_empty``, ``dec_start``, ``dec_end``, ``dec_error``, ``dec_valid``
     - out
     - 64, 3, 1, 1, 1, 1
     - ``clk_dec``
     - egress stream
   * - ``dec_channel``, ``dec_source``
     - out
     - 4, 2
     - ``clk_dec``
     - channel and source tags of every egress word
   * - ``dec_credit``
     - in
     - 1
     - ``clk_dec``
     - one word credit per cycle high
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - ``hclk``
     - AHB-Lite subordinate inputs
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - out
     - 32, 1, 1
     - ``hclk``
     - AHB-Lite subordinate outputs
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - ``tclk``
     - test mode and scan shift enable, low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``tclk``
     - scan chains; ``scan_out`` is low while ``test_mode`` is low

Egress stream
-------------

Each delivered copy is a run of words of one source, its header word first, with ``dec_start`` on the first word and
``dec_end`` on the last. Copies of different sources may interleave, so ``dec_source`` and ``dec_channel`` come with
every word. ``dec_empty`` and ``dec_error`` are meaningful on the end word only, and a word leaves only against a
credit. The cases below are told apart by the source and the length field of the header.

.. list-table::
   :header-rows: 1

   * - copy
     - words at the egress
   * - fiber, any length
     - the packet's words, the last one with ``dec_end``
   * - radio or rebuilt, 9 to 256 bytes
     - the header and payload words, the last one with ``dec_end``
   * - radio or rebuilt, 8 bytes or less
     - the header without ``dec_end``, then one all-zero word with ``dec_end`` and ``dec_empty`` 0
   * - radio, slot cut short before all of the copy's words were stored
     - the header and any number of the stored words after it, ending on the last word sent or on one all-zero word
       more, with ``dec_end``, ``dec_error`` and ``dec_empty`` 0
   * - fiber, cut because the egress FIFO has no room
     - the words sent, then the next packet word with ``dec_end``, ``dec_error`` and ``dec_empty`` 0. The rest of the
       packet is discarded.
   * - fiber, cut by ``rst_rxb_n``
     - the words sent, then one all-zero word with ``dec_end``, ``dec_error`` and ``dec_empty`` 0
   * - fiber, cut short by the next start word
     - the words sent, then one all-zero word with ``dec_end``, ``dec_error`` and ``dec_empty`` 0, ahead of the next
       copy's header. When the start word follows the packet's last word through the core with no free cycle
       between them, which a wait for a bitmap lookup can cause, that last word carries ``dec_end``, ``dec_error``
       and ``dec_empty`` 0 instead.
   * - any source, delivered when ``rst_core_n`` is asserted
     - the words that had left the egress FIFO, with no end word

A radio copy's end word follows the slot's last word or the slot's cut, and the MAC can delay either without bound
(gaps inside a packet, or a packet that stops until the next start word or ``rst_rxa_n``). The end word therefore has
no time bound, and a decoder must keep a copy open until its end word or the next ``dec_start`` of the same source,
which ends it as a bad copy.

Register map
------------

Registers are 32 bits wide at word addresses. Fields not listed read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000 + 4i (i = 0 to 15)
     - ``CHANNEL_MAP[i]``
     - read, write
     - 0
     - bit 31 ``ENABLE``, bits 15:0 ``FEED_ID``
   * - 0x040
     - ``BLOCK_TIMEOUT``
     - read, write
     - 4096
     - bits 19:0, core cycles after which an open block closes when no stored packet of it has ended good
       (0 disables). A new value applies at once to open blocks, counted from their last good stored packet.
   * - 0x080
     - ``COUNT_RECEIVED``
     - read
     - 0
     - fiber packets, and stored radio packets, that ended good
   * - 0x084
     - ``COUNT_REBUILT``
     - read
     - 0
     - data slots rebuilt
   * - 0x088
     - ``COUNT_UNRECOVERABLE``
     - read
     - 0
     - erased data slots of unrecoverable blocks
   * - 0x08C
     - ``COUNT_DROPPED``
     - read
     - 0
     - copies discarded without delivery; from release 2.1 on, those that ``COUNT_FIBER_LATE`` counts are left out
   * - 0x090
     - ``COUNT_FIBER_LATE``
     - read
     - 0
     - fiber copies dropped at their header because a copy of the same channel and sequence number has already
       ended good (release 1.2 on)

``COUNT_FIBER_LATE`` counts a fiber copy when its header's bitmap lookup finds its sequence number inside the
channel's window with the bit set, which means that an earlier copy's good end word has entered the egress FIFO. The
header is judged before the copy's own end word, so a copy that later fails its CRC is counted, and a copy that also
finds no room at the egress is counted too. The rest of a late copy is discarded with its header.

From release 2.1 on, every copy discarded without delivery is counted in exactly one of the two counters. A copy
that ``COUNT_FIBER_LATE`` counts is not counted in ``COUNT_DROPPED``, whatever else happens to it, and
``COUNT_DROPPED`` counts every other discarded copy: a fiber copy dropped for another reason (an unmapped feed, a
number behind the window, or no room at the egress), a fiber copy cut at the egress, and every discarded radio and
rebuilt copy. Copies that ``rst_dec_n`` cuts are counted in neither (Feed arbiter plan, Resets). A radio packet
dropped as invalid, duplicate, busy or a late data slot is counted at its link word, whatever its end. A fiber copy
that its port cuts short, by the next start word or by ``rst_rxb_n``, is delivered as a bad copy with its end word and
is counted in neither ``COUNT_RECEIVED`` nor ``COUNT_DROPPED``. Drops of several copies in one cycle are each
counted, also when one of them is a late fiber copy.

A radio packet that the block rules of :doc:`plan` drop is counted in ``COUNT_DROPPED``, except a late parity
slot. Among them is every copy of a parity slot that follows a bad copy of it in the same block.

In releases 1.2 and 2.0 a late fiber copy is counted in both ``COUNT_FIBER_LATE`` and ``COUNT_DROPPED``. Software
that reads both counters gets the same total of discarded copies from ``COUNT_DROPPED`` alone there, and from the
sum of the two from release 2.1 on. Release 1.1 has no ``COUNT_FIBER_LATE``, and there 0x090 is not in the map.

Bus behaviour
-------------

A transfer is taken when ``hsel``, ``htrans[1]`` and ``hready`` are high at a rising edge of ``hclk``. The subordinate
answers with an ERROR response (two cycles: ``hresp`` high with ``hreadyout`` low, then both high) to:

* an address not in the map,
* an access whose ``hsize`` is not a word (2) or whose ``haddr[1:0]`` is not zero,
* a write to a counter,
* a counter read while the core is in reset, as seen in the ``hclk`` domain. That view follows ``rst_core_n`` through
  a two-stage synchronizer, so it enters reset at the third ``hclk`` edge after ``rst_core_n`` falls and leaves it at
  the third edge after ``rst_core_n`` rises. A read taken at the first or second edge after the rise gets ERROR, and a
  read from the third edge on is served. A read that is still waiting for its value when the view enters reset
  gets ERROR.

Configuration registers are read with no wait state. A write completes with no wait state unless the previous
configuration transfer to the core is still in flight, in which case ``hreadyout`` stays low until it completes.
A configuration write while the core is in reset, as seen in the ``hclk`` domain, completes with no wait state, and
the core receives it with the configuration after the reset. A counter read holds ``hreadyout`` low while the core
captures the counter and returns it, which takes at most 16 ``hclk`` cycles. A counter read in flight when
``rst_core_n`` falls ends with ERROR, or with the value captured before the fall.

The subordinate enters reset at the third ``hclk`` edge after ``hresetn`` falls. From then until ``hresetn`` rises,
nothing is taken and ``hreadyout`` is high with ``hresp`` low. A transfer taken at the first or second edge after the
fall may complete or be abandoned, and the reset values replace whatever it wrote. A transfer may be taken at the
third ``hclk`` edge after ``hresetn`` rises.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests that can meet
     - outcome
   * - a configuration register
     - an AHB write, and a header checked in the core at the same time
     - the header sees the old or the new map; the order is free. Every header sampled at its port one ``hclk``
       cycle plus one ``clk_core`` cycle or more after the ``hclk`` edge that ends the write's data phase sees the
       new map, and so does every rebuilt copy of a block closed by a packet that ends that late. For a write that
       completes while the core is in reset, as seen in the ``hclk`` domain, the bound counts from the third
       ``hclk`` edge after ``rst_core_n`` rises instead.
   * - a counter
     - increments from several units in one cycle
     - every increment is counted
   * - a counter
     - an increment in the cycle in which the core captures it for a read
     - the read returns the value before that cycle's increments
   * - a bank write port
     - an ingress write and a rebuilt word
     - the ingress write goes first, the solver waits
   * - a bank read port
     - a cancel read and a merger read
     - the cancel goes first, the merger waits
   * - a syndrome word
     - two updates, or an update and a cancel, within one read-modify-write
     - both are applied: the accumulator forwards its writes in flight
   * - a syndrome read port
     - the accumulator and the solver
     - the accumulator goes first, the solver waits
   * - a bitmap word
     - a header read and the set at the end of another copy, or two sets
     - the write-back register merges the pending set into the read, so no set is lost
   * - the egress FIFO
     - fiber, radio and rebuilt words in one cycle
     - fiber first, then radio, then rebuilt (only at a queue level of 2 or less, see :doc:`plan`, Egress admission,
       and while fewer than 16 words are queued)
   * - one sequence number
     - two good copies
     - the copy whose end reaches the bitmap first ends good, the other ends with ``dec_error`` or is dropped at its
       header; which copy is first is not fixed
   * - a block region
     - a valid packet of block B + 4, and copies of block B that have not finished
     - the packet is stored if every received and rebuilt slot of B has been delivered or dropped at its header when
       its link word is decided, and is dropped and counted otherwise. A header drop leaves no egress word, and a
       forwarded rebuilt copy can wait for admission without bound, so the outcome is free while a copy of B has not
       started at the egress. Once a packet of B + 4 is stored, no word of a copy of B is written to the egress after
       it.
