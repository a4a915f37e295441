Feed arbiter microarchitecture
==============================

This document fixes the boundaries between the units of ``feed_arbiter``: which unit owns which state, the signals
between units and their timing. Behaviour seen at the block's ports is defined in :doc:`plan` and
:doc:`interface`.

Conventions
-----------

Every unit is one module in its own file under ``rtl/``. Inside the units, resets are synchronous and active high and
come from the reset synchronizers at the top level. A pulse is high for exactly one cycle of the unit's clock. Region
numbers are 2 bits, data slot numbers 3 bits, slot word numbers 5 bits, and bank addresses are {region, word} (7 bits).

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - contents
   * - ``feed_arbiter``
     - all
     - top level: reset synchronizers, test clock multiplexers, OCCs, unit instances, ``scan_out`` forced low in
       functional mode
   * - ``rx_port``
     - MAC clock, core
     - 8-entry FIFO whose entries are the port registers, Gray pointers, read side in the core
   * - ``radio_ingress``
     - core
     - link word check, slot word count, bank writes, syndrome updates, cancel sequencing
   * - ``block_tracker``
     - core
     - region states, slot states, close rules, timeouts, region release
   * - ``syndrome_accumulator``
     - core
     - four 128x64 syndrome stores, touched flops, read-modify-write with forwarding, solver read port
   * - ``erasure_solver``
     - core
     - solve setup, column streaming, rebuilt word assembly
   * - ``gf_mul``, ``gf_inv``
     - none
     - GF(2^8) multiplier and inverter (combinational)
   * - ``block_buffer``
     - core
     - eight 128x64 banks, write arbitration (ingress over solver), read arbitration (cancel over merger)
   * - ``merger``
     - core
     - channel map lookup, window state, bitmap SRAMs with valid flops and write-back registers, radio, fiber and
       rebuilt copy engines, egress admission
   * - ``egress``
     - core, ``clk_dec``
     - 64x64 two-clock SRAM FIFO, flop sideband, credits, egress port registers
   * - ``event_counters``
     - core
     - the 32-bit counters (four in release 1.1, five from release 1.2) and the core side of the counter read handshake
   * - ``ahb_regs``
     - ``hclk``, core
     - AHB-Lite subordinate, configuration registers, configuration transfer to the core, counter read handshake
   * - ``occ``
     - fast clock, ``tclk``
     - on-chip clock controller
   * - wrappers
     -
     - ``sram_128x64_2p``, ``sram_256x64_1p``, ``sram_64x64_2c``, ``clock_gate``, ``clock_mux``, ``sync_2ff``,
       ``reset_sync``, ``crossing_reset``

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - wrapper
     - ports
     - behaviour
   * - ``sram_128x64_2p``
     - ``clk``, ``write_enable``, ``write_address[6:0]``, ``write_data[63:0]``, ``read_enable``,
       ``read_address[6:0]``, ``read_data[63:0]``
     - one ``fakeregfile_128x64``; ``read_data`` is valid in the cycle after ``read_enable`` and holds until the next
       read. A read of the address written in the same cycle returns the old word, and the units never rely on it.
   * - ``sram_256x64_1p``
     - ``clk``, ``enable``, ``write_enable``, ``address[7:0]``, ``write_data[63:0]``, ``read_data[63:0]``
     - one ``fakeram_256x64``; a read (``enable`` high, ``write_enable`` low) returns data in the next cycle
   * - ``sram_64x64_2c``
     - ``write_clk``, ``write_enable``, ``write_address[5:0]``, ``write_data[63:0]``, ``read_clk``, ``read_enable``,
       ``read_address[5:0]``, ``read_data[63:0]``
     - one ``fakeregfile_64x64`` with separate write and read clocks
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - one ICG cell (``test_enable`` on ``SE``, tied to ``scan_en`` for functional gates)
   * - ``clock_mux``
     - ``clk0``, ``clk1``, ``select``, ``clk_out``
     - test clock multiplexer
   * - ``sync_2ff``
     - ``clk``, ``reset``, ``d``, ``q``
     - two-stage synchronizer, reset to 0
   * - ``reset_sync``
     - ``clk``, ``reset_n`` (asynchronous), ``reset`` (synchronous, active high)
     - two-stage reset synchronizer, asserted and released at rising edges of ``clk``
   * - ``crossing_reset``
     - ``clk``, ``reset_n`` (asynchronous), ``partner_stopped``, ``partner_request``, ``partner_answer``
       (asynchronous), ``stop``, ``clear``, ``stopped``, ``cleared``, ``request``, ``answer``
     - one side of a crossing's reset: ``stop`` asserts as a ``reset_sync`` output does and releases at the later
       of that and the cycle after ``partner_answer`` is seen through two stages while ``request`` and ``cleared``
       are high. ``request`` rises after the own reset releases, once ``partner_answer`` is seen low, and falls
       when ``stop`` falls. ``clear`` is ``stop`` while ``partner_stopped`` is seen, and ``cleared`` holds from a
       clear until ``stop`` falls. ``answer`` follows the synchronized ``partner_request`` while ``cleared`` is
       high or ``stop`` is low.

Resets
------

The top level creates these resets, each a ``reset_sync`` of the listed inputs ANDed together, except
``copy_reset``, which is asserted only while both of its inputs are low. The core side of each crossing and both
sides of the egress FIFO use a ``crossing_reset`` instead: the unit stops transfers with the ``_reset`` signal and
clears the state that the other side reads with the matching ``_clear`` signal. The core sides of the port FIFOs and
of the configuration transfer take the slow side's ``_reset`` as ``partner_stopped``, and their ``request`` passed
back through a ``sync_2ff`` in the slow clock as ``partner_answer``.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - from
     - used by
   * - ``core_reset``
     - core
     - ``rst_core_n``
     - every core unit
   * - ``rxa_write_reset``, ``rxa_read_reset``
     - ``clk_rxa``, core
     - ``rst_rxa_n``, ``rst_core_n``
     - radio ``rx_port``
   * - ``rxb_write_reset``, ``rxb_read_reset``
     - ``clk_rxb``, core
     - ``rst_rxb_n``, ``rst_core_n``
     - fiber ``rx_port``
   * - ``egress_write_reset``, ``egress_read_reset``
     - core, ``clk_dec``
     - ``rst_core_n``, ``rst_dec_n``
     - ``egress`` FIFO
   * - ``credit_reset``
     - ``clk_dec``
     - ``rst_dec_n``
     - ``egress`` credit count
   * - ``register_reset``
     - ``hclk``
     - ``hresetn``
     - ``ahb_regs`` register file
   * - ``transfer_hclk_reset``, ``transfer_core_reset``
     - ``hclk``, core
     - ``hresetn``, ``rst_core_n``
     - configuration transfer and counter read handshake
   * - ``copy_reset``
     - core
     - ``hresetn``, ``rst_core_n``
     - ``ahb_regs`` core copy of the configuration

Stream from an rx_port
----------------------

The read side of each ``rx_port`` hands out at most one word per core cycle, with no ready signal: the consumer takes
every word. Outputs are registered.

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``word_valid``
     - a word is presented in this cycle
   * - ``word_data[63:0]``, ``word_empty[2:0]``, ``word_start``, ``word_end``, ``word_error``
     - the MAC's fields as sampled
   * - ``stream_held``
     - the FIFO is held in reset. A consumer ends an open packet as cut short.

The write side drops words from reset until the next ``start`` after it leaves reset, so the first word that the read
side presents after a reset is always a start word.

Ingress to merger
-----------------

``radio_ingress`` tells the merger about every stored data slot. All are pulses with fields valid in the same cycle.

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``rx_slot_start``, ``rx_slot_region``, ``rx_slot_index``, ``rx_slot_header[63:0]``
     - the header word (slot word 0) of a stored data slot is given in this cycle, for the header bypass, and
       written as ``rx_slot_word`` gives.
   * - ``rx_slot_word``, ``rx_slot_word_index[4:0]``
     - slot word ``rx_slot_word_index`` of the slot last started is written to its bank at the end of the next
       cycle, one cycle after the old word at its address has been read back. A read requested from the next cycle
       on finds it, because the block buffer registers the request. Word 0 gives both ``rx_slot_start`` and
       ``rx_slot_word``.
   * - ``rx_slot_end``, ``rx_slot_good``
     - the slot last started has ended, good or bad (bad includes cut short and too long). A slot that ends on its
       header word gives ``rx_slot_end`` in the cycle of its ``rx_slot_start``.

Exactly one ``rx_slot_end`` follows each ``rx_slot_start``, and at most one data slot is being stored at a time.

Solver to merger
----------------

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``rebuild_start``, ``rebuild_region``, ``rebuild_slots[7:0]``
     - a solve of the region starts streaming. The mask gives the data slots that will be rebuilt (at least one).
   * - ``rebuild_word``, ``rebuild_word_index[4:0]``
     - word ``rebuild_word_index`` of every rebuilt slot has been written. Words come in order 0 to 31.
   * - ``rebuild_done``
     - the solve has written all 32 words

Solves do not overlap in the streaming phase, so the region is that of the last ``rebuild_start``.

Merger to block tracker
-----------------------

``slot_finish`` with ``slot_finish_region`` is a pulse for each copy that the merger finishes: delivered, dropped at the
header or cut. Each ``rx_slot_start`` and each slot of a ``rebuild_slots`` mask gets exactly one. The tracker frees a
closed region once its solve is done and every such copy is finished.

Bank reads
----------

The merger has one read port into the block buffer.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``bank_read_blocked[7:0]``
     - to merger
     - bank s is reserved for a cancel in the next cycle. It is registered.
   * - ``merger_read_request``, ``merger_read_slot[2:0]``, ``merger_read_address[6:0]``
     - from merger
     - read one word. Never issued for a bank whose ``bank_read_blocked`` bit was high in the same cycle.
   * - ``merger_read_valid``, ``merger_read_data[63:0]``
     - to merger
     - the word read, exactly three cycles after its request

Counter events
--------------

Event inputs of ``event_counters``, each an increment in one core cycle:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - from
   * - ``ingress_received``, ``ingress_dropped``
     - 1
     - ``radio_ingress`` or ``block_tracker``
   * - ``merger_received``, ``merger_dropped``
     - 1
     - ``merger``
   * - ``merger_fiber_late`` (release 1.2)
     - 1
     - ``merger``, registered from the fiber copy engine's ``late``: a header dropped while the bitmap's ``op_duplicate``
       shows its bit set inside the window
   * - ``rebuilt_count``
     - 4
     - ``erasure_solver`` or ``block_tracker`` (number of slots, at the end of a solve)
   * - ``unrecoverable_count``
     - 4
     - ``block_tracker`` (number of erased data slots, at close)

Configuration
-------------

``ahb_regs`` drives the core's copy of the configuration, held stable between transfers: ``config_channel_enable[15:0]``,
``config_channel_feed[255:0]`` (entry i in bits 16i+15 to 16i) and ``config_block_timeout[19:0]``.

Egress write side
-----------------

``egress`` takes at most one word per core cycle from the merger: ``egress_write``, ``egress_data[63:0]``,
``egress_empty[2:0]``, ``egress_start``, ``egress_end``, ``egress_error``, ``egress_channel[3:0]``,
``egress_source[1:0]``. It gives ``egress_free[6:0]`` (free entries as seen from the write side, registered) and
``egress_held`` (the FIFO is held in reset, during which writes are dropped).

Pipeline budgets
----------------

The latency limits of :doc:`plan` are met with these budgets in core cycles, which each unit must not exceed:

.. list-table::
   :header-rows: 1

   * - step
     - owner
     - cycles
   * - MAC edge to ``word_valid`` (pointer synchronizer and FIFO read)
     - ``rx_port``
     - 3
   * - ``word_valid`` of a data slot's header to ``rx_slot_start``
     - ``radio_ingress``
     - 1
   * - ``word_valid`` of the closing packet's last word to the close decision
     - ``radio_ingress``, ``block_tracker``
     - 2
   * - close decision to ``rebuild_start`` (solve setup)
     - ``erasure_solver``
     - 12
   * - ``rebuild_start`` to ``rebuild_word`` of word 0 (syndrome read to bank write across the L)
     - ``erasure_solver``, ``block_buffer``
     - 6
   * - ``rx_slot_start`` or ``rebuild_word`` of word 0 to the egress write of the header (lookup, bank read or bypass)
     - ``merger``
     - 7
   * - fiber ``word_valid`` of a header to its egress write
     - ``merger``
     - 6
   * - egress write to ``dec_valid``
     - ``egress``
     - 5 ``clk_dec`` cycles

A radio header that follows a stored slot without a gap also waits for the previous copy's bitmap set (:doc:`plan`,
Radio copy after a radio copy). The radio engine asks for that set as soon as the slot has ended good and the read of
the copy's last word was issued in an earlier cycle, because the bank returns that word before the bitmap's result. It
does not ask while a fiber word enters the fiber pipeline, so that the set's result meets no fiber word at egress
admission other than the end word of a fiber copy cut by a start word, which cannot be announced in time.
``merger_fiber_copy`` shows this as ``word_entering``: the fiber ``word_valid``, or a held fiber stream whose
cut word has not yet been injected. Nor does it ask while ``room_two`` (two free egress entries after this cycle's
write) is low. It asks again four cycles after a refused request. The rebuilt engine asks for its end set only while
``queue_low`` (queue level 2 or less) and ``room_rebuilt`` (fewer than 16 words queued) hold and neither a fiber word
enters nor a radio word is offered in the cycle of the ask, because only then is its end word likely to be admitted,
and a set that asks in vain takes a bitmap slot from the radio set and the radio header check. Every rebuilt bitmap
request is also held back while ``radio_guard`` runs, from slot word 30 of a stored radio data slot until 16 cycles
after its last word.
