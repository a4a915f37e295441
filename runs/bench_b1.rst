Run B1: pass-through latency under load and for one-word radio copies
=====================================================================

The specification bounds a received packet's first word from port to egress by 16 ``clk_core`` plus 5 ``clk_dec``
cycles, 18.648 ns. Until this run the bench held only selected copies of run ``latency`` to that limit, and two
misses were known: a radio copy of one word waited 93.8 ns for its slot's CRC result, and under the sustained
workload some radio copies were late.

Diagnosis
---------

A probe module was bound into one ``workload`` run of the RTL before the fix (it is not part of the bench). With
every delivered copy counted, 81 of 832 copies missed the limit, the worst by 126.1 ns. All were radio copies: 73 of
two or more words and 8 of one word. The worst fiber copy took 17.80 ns.

.. list-table::
   :header-rows: 1

   * - at each late radio header
     - value
   * - egress FIFO depth when the header was written
     - 0 to 6 words
   * - wait in the egress FIFO
     - 3.05 to 7.52 ns
   * - credits in hand (the decoder gives 64)
     - 58 to 64
   * - words read in the 64 ``clk_dec`` cycles before
     - 3 to 56 (median 29)
   * - link word to egress FIFO write
     - 16.8 to 122.6 ns

The egress FIFO, its credits and its read rate were not the cause: the delay came before the FIFO. A radio header's
bitmap check waits until the previous radio copy has set its bitmap bit, and that set only takes effect in the cycle
in which the copy's end word enters the egress FIFO. Fiber words go first and come every three core cycles, and a
refused set was asked again exactly three cycles later, on the same fiber phase. 80 of 281 radio copy ends were
refused, up to 29 times in a row (92 cycles), and each late copy delayed the next.

Fix
---

* A radio copy's end set waits a cycle while a fiber word enters the fiber pipeline, a refused set is asked again
  after four cycles, off the fiber phase, and the set is asked for once the read of the copy's last word has been
  issued. No set was refused in the workload run afterwards.
* A radio or rebuilt copy of 8 bytes or less sends its header at once and ends on one all-zero word with
  ``dec_end``, written when the slot's CRC result is known (see the interface, Egress stream). The bitmap bit is
  still set only with the end word.
* Runs ``latency`` and ``workload`` now hold every radio and fiber copy to the limit and print
  ``FIGURE passthrough_latency_ns``. Run ``latency`` gained six one-word radio copies and a one-word fiber copy.

.. list-table::
   :header-rows: 1

   * - bench run
     - pass-through before
     - pass-through after
     - rebuild latency before
     - rebuild latency after
   * - ``latency``
     - 13.472 ns (selected copies), 93.8 ns for one word
     - 14.112 ns
     - 30.112 ns
     - 27.392 ns
   * - ``workload``
     - 126.1 ns (probe)
     - 16.592 ns
     -
     -

``signoff run --only lock,design,bench,coverage,mutants`` passed on the changed RTL (lines 98.6%, branches 98.7%,
mutants 29 of 30 and 18 of 20 in control logic). Gatesim, equivalence and the layout checks were not run on it here;
the full run after it covers them.

Left open
---------

A radio header that directly follows a stored slot still waits for the previous copy's set. Its worst case in the
workload run is 16.51 ns, and one refused set would add 3.4 ns and break the limit; only a nearly full egress FIFO
or an egress reset can now refuse a set. A local copy of the bench with other stimulus seeds (not kept) gave at most
17.71 ns over 16 workload seeds, and three seeds stopped on the bench's own check that a packet arrives while its
block's region may or may not be free, a limit of the stimulus that deserves a look.
