Release 2.3 repair and build (runs B5, T2, R13, S24, S25)
========================================================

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
buffer's output, and the four SRAM buffers fed from the same net made the bank clocks the latest pins (366.0 ps). Three more branch buffers stood 30 to 39 um from the middle of their leaves. Above the register tree,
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
