Release 2.3 repair and build (runs B5, T2, R13, S24, S25)
=========================================================

Release 2.3 is release 2.2's RTL with one repair, a fiber copy left open by ``rst_dec_n`` in a gap of its packet
(review row R56), laid out again with two fixes of the clock tree stage (R57) and judged by the project's clock
check with one fix of its own (R58). Pins, outline, macros, clocks, modes and registers are release 2.2's.

Bench before and after (run B5)
-------------------------------

Run B5 is the bench of commit 58a79f2 at seed 0, once with release 2.2's ``rtl/merger_fiber_copy.v`` and once with
the repaired one, outside the flow. The ``reset_dec`` run now ends with three cases, each with ``rst_dec_n`` pulsed
for 30 ns in a gap of a copy in delivery: a fiber copy whose port pauses after six words, a radio copy waiting for
its slot's next words, and a rebuilt copy waiting for room at a stalled egress.

.. list-table::
   :header-rows: 1

   * - run
     - release 2.2's fiber engine
     - repaired fiber engine
   * - ``reset_dec``
     - FAIL, 2 errors (seeds 0 to 3)
     - PASS (seeds 0 to 6)
   * - ``reset_core``
     - PASS
     - PASS (seeds 0 to 3)

.. code-block:: text

   reset_dec  ERROR 7606.123 ns [egress] word of source 1 outside a copy
              ERROR 7609.123 ns [egress] word of source 1 outside a copy
              BENCH FAIL 2 errors

The radio and rebuilt cases pass on both, since those engines end a copy in delivery on the hold alone. The repaired
RTL then passed sign-off's bench check (20 of 20 items; ingress 49.997 Gb/s, 0 lost, pass-through 17.672 ns,
rebuild 27.112 ns) and its mutants check (29 of 30, 19 of 20 in control logic, in 533 s), each run alone with
``signoff run --only``. The two survivors are the radio queue's ``entry_words`` and ``entry_region`` reset values of
the pending row ``mutant_survivors``. ``make bench-seeds`` on commit 14b6d41 passed all 240 runs (the twelve runs
with seeds 1 to 20), the new ``reset_dec`` cases among them.

Clock trees of release 2.2 (run T2)
-----------------------------------

Run T2 looks at release 2.2's clock trees. Its figures come from OpenSTA sessions at SS with one corner loaded, the
arrival at every ``clk_core`` register and SRAM clock pin, and clock wires estimated on M5 at the tree stage or
extracted on the final database.

On run R12's final database the latest ``clk_core`` sinks hang on one last-level branch buffer, ``clkbuf_5_26_0``.
It stood at (140.6, 45.9) um beside its parent, while the leaf buffers that it drives lie around (137, 113) um, up
to 127 um away, between the block buffer SRAM columns. Its long output wire reached them 33 to 61 ps after the
buffer's output, and the four SRAM buffers fed from the same net made the bank clocks the latest pins (366.0 ps).
Three more branch buffers stood 30 to 39 um from the middle of their leaves. Above the register tree,
the root buffer ``clkbuf_regs_1_clk_core`` drove only the first branch buffer, 7 um away, and added 25 ps to every
register and SRAM.

The same sessions showed that the project's clock check took, at each clock pin, the latest arrival of any kind.
``test_mode`` is free in the check, and it reaches the test multiplexers' select pins as an unclocked data arrival,
so the insertion of ``clk_rxa``, ``clk_rxb`` and ``hclk`` read 351.0, 350.1 and 252.4 ps where their clocks arrive
at 223.8, 211.3 and 165.8 ps. The corrected check (commit 14b6d41) takes only the pin's own clock and reads run R12's
final database as:

.. code-block:: text

   clocks: FAIL 3 misses: SS clk_core insertion 366.0 ps; SS clk_core skew 82.9 ps; FF clk_core skew 80.7 ps

The tree stage was then run four times on run R12's placement (the flow of commit 14f6ae1 with one change each).

.. list-table::
   :header-rows: 1

   * - probe
     - change to the tree stage
     - ``clk_core`` at SS, registers and SRAMs
   * - none (run R12)
     -
     - 295.3 to 377.6 ps, skew 82.3 ps
   * - A
     - every tree buffer more than 20 um from the middle of its buffer loads moves there (14 moved, the roots too)
     - later than run R12 by 10 to 11 ps in the flow's own tree report, not measured further
   * - B
     - only last-level branch buffers more than 20 um from the middle of their leaves move (four of ``clk_core``,
       one of ``hclk``)
     - 299.8 to 357.4 ps, skew 57.6 ps
   * - C
     - B, and the register tree's root buffer taken out where it drives only one buffer
     - 284.8 to 342.4 ps, skew 57.6 ps
   * - D
     - only buffers more than 10 um outside the box of their leaves move
     - stopped: it moved ``clkbuf_5_27_0``, which probe B had shown to come later when moved, and left
       ``clkbuf_5_11_0``, whose move had taken 19 ps off the latest leaves

Probe C's setup and hold after the stage's repair were +0.6 ps at SS and +4.7 ps at FF, against +3.1 and +2.1 ps in
run R12. Its change is the flow of release 2.3. In B and C the two moved branch buffers that did not lead the
domain (``clkbuf_5_27_0`` and ``clkbuf_5_31_0``) came 8 to 13 ps later than before, still inside the spread. The
estimate on M5 read run R12's latest pin 11.6 ps later than its extraction after routing did.

Layout (run R13)
----------------

Run R13 is ``make signoff SIGNOFF_FLAGS=--record`` of commit 14b6d41 in one call, from the build folder of run R12,
whose stage hashes made every stage run again. Synthesis, placement and the tree stage took 2.5, 4 and 7 minutes,
global routing 48 and detailed routing 75, against 38 and 57 in run R12. The CI run and ``make bench-seeds`` shared
the machine until about 10 minutes into global routing; why detailed routing took longer was not looked into. At the tree stage the moves of probe C came again on the
new placement (``clkbuf_5_26_0`` 60.9 um, ``clkbuf_5_27_0`` 39.7 um, ``clkbuf_5_31_0`` 31.0 um, ``clkbuf_5_11_0``
21.2 um, ``clkbuf_1_0__f_bus_clock`` 24.8 um), and the register tree's root buffer was taken out.

.. code-block:: text

   timing cts SS: setup wns 1.0 ps, tns 0.0 ps; hold wns 23.6 ps, tns 0.0 ps
   timing grt SS: setup wns 15.3 ps, tns 0.0 ps; hold wns 28.7 ps, tns 0.0 ps
   timing grt FF: setup wns 290.4 ps, tns 0.0 ps; hold wns 10.2 ps, tns 0.0 ps
   flow: route done, route 4505.88 s 30208840 KB
   timing route SS: setup wns 25.5 ps, tns 0.0 ps; hold wns 11.5 ps, tns 0.0 ps
   timing route FF: setup wns 303.7 ps, tns 0.0 ps; hold wns -0.1 ps, tns -0.1 ps

The clock tree, measured by the same OpenSTA session as the project's clock check (SS, one corner, ``clk_core``
registers and SRAM clock pins):

.. list-table::
   :header-rows: 1

   * - database
     - parasitics
     - ``clk_core`` at SS
   * - tree stage
     - estimated, clock wires on M5
     - 282.5 to 342.2 ps, skew 59.7 ps
   * - detailed route
     - extracted
     - 270.6 to 354.5 ps, skew 83.8 ps
   * - final (``make check-clocks``)
     - extracted
     - 270.6 to 355.1 ps, skew 84.5 ps

The tree stage's estimate met both limits with room, and routing took it back over them. On the routed database
the latest sinks are three erasure-solver registers at (78, 146) um on ``clkbuf_leaf_152_core_clock_regs``, a leaf
buffer of seven sinks at (95.0, 140.7) um in the channel between block buffer banks 0 and 1. Its other sinks are
spare flops beside it, and the three registers lie on the far side of bank 0, where its wire runs around the SRAM:
they read 354.5 ps routed against 337.9 ps estimated. The leaf buffer's own input is 20 ps later than its
neighbours', since it sits 26 um from its branch buffer. Next come the clock pins of banks 4, 1 and 0 (342 to 348
ps), and the earliest sinks, at 270.6 ps, are registers of the merger's bitmap. The other domains
are well inside the limits (``clk_dec`` 252.0 ps and 47.6 ps, ``clk_rxa`` 217.6 and 8.0, ``clk_rxb`` 225.8 and
12.6, ``hclk`` 183.3 and 30.8 at SS).

A fix was not tried in this build. Hanging the three registers on the leaf buffer 10 um from them would leave the
bank 4 clock at about 347.5 ps and the skew at about 77 ps, too close to the limits to trust without a run. The
tree stage should keep a leaf's sinks on one side of an SRAM, and the flow should measure the tree on extracted
parasitics before the ECO stage, so that such a leaf is mended by ECO on the routed database.

.. figure:: images/route_r13.png
   :width: 480

   Run R13 after detailed routing, without the power grid.

Sign-off (runs S24 and S25)
---------------------------

Run S24 is the sign-off run inside run R13 (``signoff run --record``), which wrote release 2.3's figures to
``runs/signoff.csv``. Every check of the command passed. The own checks that ``make signoff`` runs after it passed
but ``check-clocks``:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 824 s
   PASS  crossings    10 of 10 items passed, 866 s
   PASS  equiv        6 of 6 items passed, 950 s
   PASS  mutants      2 of 2 items passed, 1452 s
   PASS  clocks       24 of 24 items passed, 1552 s
   PASS  routing      5 of 5 items passed, 1682 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS feed_arbiter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan: PASS 16 chains shift 883 random bits intact, 682 to 683 flops (0.1% from the mean) on /work/main/build/checks/final.v
   vt: PASS SLVT 11.9% of 91578 cells (limit 28%) on build/flow/final.odb
   scan-enable: PASS every group within its bound on build/flow/final.odb
   clocks: FAIL 2 misses: SS clk_core insertion 355.1 ps; SS clk_core skew 84.5 ps; worst skew 84.5 ps (SS clk_core, limit 80), worst insertion 355.1 ps (SS clk_core, limit 350), parasitics extracted on build/flow/final.odb
   check-own: FAIL check-clocks

Sign-off's slack is +24.6 ps of setup at SS (``u_erasure_solver.syndrome_word[1][62]`` into the solver's lane 3) and
+3.3 ps of hold at FF (``u_radio_ingress.ingress_write_data[34]`` into block buffer bank 4), and its static drop
1.62% on ``VDD`` and 1.79% on ``VSS``. Synthesis gave 81,535 cells and the final database holds 91,578. Coverage is
98.8% of lines and 98.8% of branches. The mutants check caught 29 of 30 and 19 of 20 in control logic; the survivors
are the radio queue's ``entry_words`` and ``entry_region`` reset values, which ``make formal`` proves equivalent on
this RTL. The ``scan_en`` bounds hold with 480.8 ps to spare into ``clk_core``, 830.0 ps into ``clk_dec`` and 639.5
and 637.5 ps into the two synchronizers.

Run S25 is ``signoff run --release`` on run R13's folder with the pending list of commit de02e39, whose own row
``clock_tree`` holds the clock misses. The command does not judge the project's own rows, and passed:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS feed_arbiter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 2.3 is not signed off, since the specification's insertion and skew limits are measured by the project's
clock check, which fails by 5.1 ps of insertion and 4.5 ps of skew.
