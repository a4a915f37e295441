Release 2.2 repairs and build (runs B4, R12, S22, S23)
======================================================

Release 2.2 is release 2.1's RTL, with its counting no longer a patch, and eight repairs: rebuilt words starved by
fiber at line rate (review row R48), a parity slot that ends bad and comes again (R49), a data slot sent again at
once (R50), a radio slot that ends on its header (R51), a fiber packet cut by the next start word (R52), the map
lost by ``rst_core_n`` alone (R53), reset synchronizer outputs used as data (R54) and the missing ``scan_en`` bounds
(R55). Each repair came with a bench case that fails before it and passes after. The design was then laid out again
by ``make signoff`` in one call.

Bench before and after (run B4)
-------------------------------

Run B4 is the bench of commit 8cf6d39 at seed 0, once on release 2.1's RTL (commit 35e3d61, its counting patch
applied) and once on the repaired RTL of commit 8cf6d39, outside the flow. Six of the twelve runs fail before the
repairs, and every run passes after them.

.. list-table::
   :header-rows: 1

   * - run
     - release 2.1's RTL
     - repaired RTL
     - what fails before
   * - ``workload``
     - FAIL, 954 errors, ``lost_packets`` 125
     - PASS, ``lost_packets`` 0
     - regions held while fiber's own channels run near line rate (R48)
   * - ``blocks``
     - FAIL, 743 errors
     - PASS
     - the same at line rate and at the 25GbE load, packets dropped as busy (R48)
   * - ``review``
     - FAIL, 80 errors
     - PASS
     - copies without end words (R51, R52), rebuilt copies never delivered and unexpected copies after a parity or
       data slot sent again (R49, R50)
   * - ``reset_core``
     - FAIL, 23 errors
     - PASS
     - packets at the third edge after the rise dropped as unmapped (R53), the egress and a counter read stopping at
       the first edge after the fall (R54)
   * - ``reset_dec``
     - FAIL, 1 error
     - PASS
     - the egress stopping at the first ``clk_dec`` edge after the fall (R54)
   * - ``reset_rxb``
     - FAIL, 2 errors
     - PASS
     - a fiber copy left without an end word, now an error of the egress check (R52)

The other six runs pass on both. Lines from the runs on release 2.1's RTL:

.. code-block:: text

   workload  ERROR 16705.591 ns [case timing] region 1: too many block ends while its turnover is open
             FIGURE lost_packets 125
   blocks    ERROR 82986.552 ns [case timing] packet of block 408 arrives while the turnover of region 0 to block 404 is open
   review    ERROR 30086.552 ns [egress] data slot ending on its header: radio copy 433 (feed a555 seq 393326) has no end word after its packet ended
             ERROR 33898.391 ns [egress] fiber packet cut by an unmapped start: fiber copy 439 (feed a444 seq 327789) has no end word after its packet ended
             ERROR 45299.512 ns [egress] rebuilt copy 458 (feed accc seq 852076) was never delivered
             ERROR 51701.124 ns [egress] unexpected copy of source 2, header a2220003006d0100, channel 2
   reset_core ERROR 2238.124 ns [egress] fiber copy 49 (feed aeee seq 983140) is missing
             ERROR 7596.556 ns [ahb] transfer 51 to 080: expected ERROR after a wait state (resp 1, waits 1)
             ERROR 8416.123 ns [resets] dec_valid after the first four clk_dec edges after rst_core_n fell: 0000, expected 1100
   reset_dec ERROR 2521.124 ns [resets] dec_valid after the first four clk_dec edges after rst_dec_n fell: 0000, expected 1100
   reset_rxb ERROR 2570.124 ns [egress] fiber copy 24 (feed addd seq 917606) has no end word

The figures of the repaired RTL:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1's bench
     - release 2.2's bench
   * - ``ingress_gbps`` (``workload``)
     - 49.997
     - 49.997
   * - ``lost_packets`` (``workload``)
     - 0
     - 0
   * - ``passthrough_latency_ns``, worst of ``latency``, ``short_fiber`` and ``workload``
     - 18.432 (``short_fiber``), 16.592 (``workload``)
     - 18.432 (``short_fiber``), 17.672 (``workload``)
   * - ``rebuild_latency_ns`` (``latency``)
     - 27.112
     - 27.112

The workload now carries fiber packets of channels 8 to 15, which radio does not carry, on about 92% of the fiber
port's packets, and counts radio data slots dropped as busy as lost. Its pass-through rises to 17.672 ns because
rebuilt words now leave while live words flow. The ``scan_en`` bounds (R55) are not a bench matter. They are met at
placement (commit f1b2940) and measured on the routed database below.

Each repair's case was also run on its own branch before the merge, with the same verdicts. The reset repairs rest
on one more argument that no zero-delay simulation shows: every synchronizer output now changes only at an edge of
its own clock, so the registers that take it as data all see one value. The bench checks the edge at which each
domain enters reset, which is the third only when the assertion is synchronous.

Layout (run R12)
----------------

Run R12 is ``make signoff SIGNOFF_FLAGS=--record`` of commit 8cf6d39 in one call, from an empty build folder, with
the flow's settings of release 2.0 unchanged. Synthesis gave 81,431 cells (sign-off's ``synth_cells``) against release 2.0's 79,450, and the
clock tree stage 9,329 sinks of ``clk_core`` against 8,953. Global routing took 38 minutes and detailed routing 57,
against 23 and about 52 for release 2.0.

.. code-block:: text

   timing cts SS: setup wns 3.1 ps, tns 0.0 ps; hold wns 22.3 ps, tns 0.0 ps
   timing grt SS: setup wns 14.4 ps, tns 0.0 ps; hold wns 30.1 ps, tns 0.0 ps
   timing grt FF: setup wns 299.9 ps, tns 0.0 ps; hold wns 10.8 ps, tns 0.0 ps
   route: global route accepted, setup 14.4 ps, hold 10.8 ps
   [INFO DRT-0199]   Number of violations = 0.
   flow: route done, route 3432.63 s 30310964 KB
   timing final SS: setup wns 13.9 ps, tns 0.0 ps; hold wns 29.1 ps, tns 0.0 ps
   timing final FF: setup wns 302.0 ps, tns 0.0 ps; hold wns 3.4 ps, tns 0.0 ps
   clock final clk_core: u_occ_core.u_scan_mux.u_mux SS 9329 sinks, latency 275.1 to 354.7 ps, mean 303.9, skew 79.6 ps
   clock final clk_dec: u_occ_dec.u_scan_mux.u_mux SS 129 sinks, latency 216.8 to 265.6 ps, mean 237.7, skew 48.9 ps
   area final: 92426 cells, 11871 um2 of cells, 6414 um2 of macros, utilization 59.3%, SLVT 11.5% of cells

The clock trees came out later than release 2.0's. The project's clock check on the final database (``make
check-clocks``, the same script that ``make signoff`` runs after sign-off) reads, at SS with extracted parasitics:

.. code-block:: text

   clocks: SS group clk_core sinks 9358 insertion 366.0 skew 82.9 latest u_block_buffer.g_bank[2].u_bank.u_macro/wclk earliest u_merger.u_bitmap.saved_channel[0][1]$_SDFFCE_PN0P_/CLK
   clocks: SS group clk_rxa sinks 585 insertion 351.0 skew 9.6
   clocks: SS group clk_rxb sinks 586 insertion 350.1 skew 14.7
   clocks: FAIL 5 misses: SS clk_core insertion 366.0 ps; SS clk_core skew 82.9 ps; SS clk_rxa insertion 351.0 ps; SS clk_rxb insertion 350.1 ps; FF clk_core skew 80.7 ps

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run R11)
     - release 2.2 (run R12)
   * - setup at SS, hold at FF (flow's final report)
     - +19.5 ps, +3.3 ps
     - +13.9 ps, +3.4 ps
   * - ``clk_core`` insertion and skew at SS (``make check-clocks``)
     - 329.8 ps, 60.8 ps
     - 366.0 ps, 82.9 ps
   * - cells in the final database, SLVT share
     - 89,154, 11.2%
     - 92,426, 11.5%

The specification's limits are 350 ps of insertion and 80 ps of skew, so release 2.2's layout misses both on
``clk_core``. The latest ``clk_core`` sink is a block buffer bank's write clock. The insertion misses on ``clk_rxa``
and ``clk_rxb`` that the check reported are a fault of the check (review row R58): their clocks arrive at 223.8 and
211.3 ps, and the corrected check reads only the three ``clk_core`` misses on this database. The cause of those is
a misplaced branch buffer of the tree (R57). Both are recorded with release 2.3 (run T2).

.. figure:: images/route_r12.png
   :width: 480

   Run R12 after detailed routing, without the power grid.

Sign-off (runs S22 and S23)
---------------------------

Run S22 is the sign-off run inside run R12 (``signoff run --record``), which wrote release 2.2's figures to
``runs/signoff.csv``. Every check of the command passed. The own checks that ``make signoff`` runs after it passed
but ``check-clocks``:

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 421 s
   PASS  equiv        6 of 6 items passed, 640 s
   PASS  slack        54 of 54 items passed, 783 s
   PASS  mutants      2 of 2 items passed, 1007 s
   PASS  clocks       24 of 24 items passed, 1193 s
   PASS  routing      5 of 5 items passed, 1303 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS feed_arbiter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan: PASS 16 chains shift 883 random bits intact, 682 to 683 flops (0.1% from the mean) on /work/main/build/checks/final.v
   vt: PASS SLVT 11.5% of 92426 cells (limit 28%) on build/flow/final.odb
   scan-enable: group clk_core      clk_core domain registers and clock gates     9349 endpoints (9284 of 9284 scan enable pins), worst 1411.1 ps at u_rx_fiber.word_data[54]$_DFFE_PN_/SE, bound 1706 ps, slack 294.9 ps
   scan-enable: group clk_dec       clk_dec domain registers and clock gates       123 endpoints (123 of 123 scan enable pins), worst 1095.7 ps at u_egress.dec_data[3]$_SDFFE_PP0P_/SE, bound 2000 ps, slack 904.3 ps
   scan-enable: PASS every group within its bound on build/flow/final.odb
   clocks: FAIL 5 misses: SS clk_core insertion 366.0 ps; SS clk_core skew 82.9 ps; SS clk_rxa insertion 351.0 ps; SS clk_rxb insertion 350.1 ps; FF clk_core skew 80.7 ps
   check-own: FAIL check-clocks

Sign-off's slack is +13.9 ps of setup at SS (``u_erasure_solver.syndrome_word[3][63]`` into the solver's lane 3) and
+2.4 ps of hold at FF in capture (``rxb_data[12]`` into the fiber FIFO), and its static drop 1.72% on ``VDD`` and
1.66% on ``VSS``. Its mutants check caught 29 of 30 and 18 of 20 in control logic. The survivors are release 2.1's
three (the radio queue's entry_words and entry_region reset values and the rebuilt copy's d_cut), which ``make
formal`` proves equivalent on release 2.2's RTL. A fourth survivor of an earlier mutants run on this RTL, the fiber
engine's ``active`` flag without its core reset, is caught by a ``reset_core`` case added for it (commit 5b4f3b2).
While that case was written, the open fault of review row R56 was found.

The ``scan_en`` bounds (review row R55) hold with 294.9 ps to spare into ``clk_core``, 904.3 ps into ``clk_dec`` and
585.3 and 571.1 ps into the two synchronizers.

Run S23 is ``signoff run --release`` on run R12's folder with the pending list of commit f41d7d6, whose own row
``clock_tree`` holds the clock misses. The command does not judge the project's own rows, and passed:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS feed_arbiter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 2.2 is still not signed off, since the specification's insertion and skew limits are measured by the
project's clock check, which fails.
