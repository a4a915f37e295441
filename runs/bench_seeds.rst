Bench runs over other stimulus seeds
====================================

The bench draws its stimulus from its own xorshift generator, which does not depend on ``$urandom``, so the
simulator's seed changes nothing. ``+seed=N`` now folds N into that generator's start value, and seed 0, the
default, leaves the stimulus that CI runs unchanged. ``make bench-seeds`` builds the bench as sign-off does and runs
each of the twelve runs of ``design.json`` with seeds 1 to 20, four at a time. It writes
``build/bench_seeds/summary.txt`` (run, seed, result, wall time, first error) and fails if any run fails. CI does not
run it.

.. code-block:: text

   make bench-seeds
   make bench-seeds BENCH_SEEDS="1 7" BENCH_SEEDS_DIR=/tmp/seeds

Misses on the released RTL
--------------------------

The first pass over the 240 runs, with the seed option added and the scoreboard otherwise as released, failed 8:

.. code-block:: text

   workload.1      ERROR 13582.391 ns [case timing] packet of block 9 arrives while region 1 may or may not be free
   workload.7      ERROR 31830.071 ns [case timing] packet of block 27 arrives while region 3 may or may not be free
   short_fiber.20  ERROR 4458.551 ns [case timing] packet of block 704 arrives while region 0 may or may not be free
   credits.8       ERROR 3458.124 ns [egress] fiber copy 20 (feed a777 seq 524391) dec_empty 0, expected 2
   reset_core.18   ERROR 5102.123 ns [egress] fiber copy 81 (feed aaaa seq 721002) dec_empty 0, expected 6
   reset_core.20   ERROR 5201.123 ns [egress] fiber copy 89 (feed a999 seq 655463) dec_empty 0, expected 1
   reset_dec.4     ERROR 2191.124 ns [egress] fiber copy 49 (feed a333 seq 262245) dec_empty 0, expected 3
   reset_rxa.14    ERROR 2610.124 ns [egress] radio copy 59 (feed a666 seq 458854) cut after 9 of 10 words

All three kinds were faults of the scoreboard. The design did what the interface states in each case.

Region turnover. In ``workload.1`` the last two rebuilt copies of block 5 had been dropped at their headers because
their fiber copies had ended good first, about 3 us before the first packet of block 9. Such a drop leaves no egress
word, so the scoreboard still counted the two copies as outstanding and stopped, and every packet of block 9 then
showed as an unexpected copy. The interface (Where requests meet, a block region) leaves this outcome free. The
scoreboard now holds the packets of the later block from the first one that meets the region in doubt, and takes
the first stored packet from the egress: a delivered radio copy shows its packet stored, and a copy that had to be
delivered but was passed over shows its packet dropped. The held packets are then replayed through the block rules
with the counters, closes and rebuilt copies that follow, and the packets before the first stored one are counted as
dropped. A new check also holds every copy of a block to the egress order, so that no copy of block B starts or ends
after a copy of the block that took its region.

Fiber copy cut at its last word. Under ``starving`` the egress may cut a fiber copy for want of room at its last
word. It then ends on that word with ``dec_error`` and ``dec_empty`` 0 (interface, Egress stream), and the scoreboard
expected the port's ``empty``. It now accepts ``dec_empty`` 0 with ``dec_error`` for a copy that may meet no room.

Radio copy cut by ``rst_rxa_n``. The reset empties the radio FIFO (plan, Resets), so the last word that the port had
taken before the reset can be lost. The scoreboard had counted every word taken as stored. A radio copy whose slot
is cut by the port reset may now end short, still with ``dec_error``.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - seeds 1 to 20, scoreboard as released
     - seeds 1 to 20, this scoreboard
     - wall time of the 20 runs (s)
   * - ``workload``
     - 18 pass (turnover)
     - 20 pass
     - 15.7
   * - ``short_fiber``
     - 19 pass (turnover)
     - 20 pass
     - 6.0
   * - ``credits``
     - 19 pass (cut at last word)
     - 20 pass
     - 4.7
   * - ``reset_core``
     - 18 pass (cut at last word)
     - 20 pass
     - 2.7
   * - ``reset_dec``
     - 19 pass (cut at last word)
     - 20 pass
     - 2.3
   * - ``reset_rxa``
     - 19 pass (port reset)
     - 20 pass
     - 2.3
   * - ``latency``, ``reset_rxb``, ``ahb``, ``blocks``, ``review``, ``window``
     - 120 pass
     - 120 pass
     - 70.5

The whole target took 2 min 25 s, of which the build took about 2 min. Three runs met a turnover in doubt
(``workload`` seeds 1 and 7, ``short_fiber`` seed 20), and in each the first packet of the later block was stored.
The default seeds of all twelve runs still pass.

Checked and not checked
-----------------------

The new acceptance was tried against a copy of the bench that always takes the region as held at a turnover in
doubt. On ``workload`` seed 1 that copy fails at once with unexpected radio copies of block 9, as the released
scoreboard did, so only the outcome that the design shows is accepted. A copy of the RTL whose block tracker also
counts a drop for a packet that takes a region freed in the last 255 cycles passed all 240 runs, because the design
frees the region long before the turnovers that these seeds meet, and no run reached that case. No seed gave a
turnover whose packets were all held, so the replay of held packets has run only in its stored branch. A turnover
whose held packets show nothing at the egress (parity slots only) would stay open, and a counter read would then
fail with a case-timing error. It was not met. Sign-off's bench, coverage and mutants checks passed on this bench in
CI on commit 25d1551.

The ECO of release 1.2 was run the same way in a copy with ``eco/fiber_late/rtl.patch`` and
``eco/fiber_late/bench.patch`` applied (the RTL patch as of commit 25d1551, which differs from the final one only in
how a counter select of 5 to 7 reads, which no bus access can set): the twelve runs passed with the default seeds and
all 240 seeded runs passed. The patched bench on the released RTL fails every run at its first read of 0x090, which
answers ERROR there.
