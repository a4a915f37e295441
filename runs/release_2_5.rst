Release 2.5 repair and build (runs B7, S29, R17, T7 and S30)
============================================================

Release 2.5 is release 2.4's function with one repair: the crossing resets hold for any time high between two
pulses of one reset (review row R64). The ECO stage also slows the earliest clock leaves. Pins, outline, macros,
clocks, modes and registers are release 2.4's.

The fault and the repair
------------------------

Two pulses of one reset with 0.5 to about 5 ns high between them let the core side of a crossing leave reset before
its other side had entered reset for the second pulse. The core side's done flag took the slow side's cleared flag,
still high or still in the synchronizer after the first pulse, as the cleared state for the second. In the case
that showed it, the fiber port's write side worked at its third ``clk_rxb`` edge after the first rise and wrote a
one-word packet into entry 0, the core side left reset at its third edge after the second rise, read entry 0, and the
write pointer then went back to 0 under it. The core side read on until the pointers met again, through stale
entries and start words sampled in reset, and the decoder received up to three such packets as good copies. Entry 0
was written although the write side was in reset, because a port's ``accept`` had no reset term.

Each side of a crossing now raises a request once its own reset has been released and the answer to its previous
request has fallen, and leaves reset when the answer comes back through its two stages. The slow side of a port or
of the bus answers through a two-stage synchronizer in its own clock. An egress side answers only while its state is
cleared or after it has left reset. Every partner edge up to the answer comes after the last rise that the
requesting side saw, so the partner has sampled the last pulse low and entered reset by then. A port's write side
takes no word while in reset. The plan's Resets section derives the release times (a port's core side at most
13.7 ns after the rise, the bus side 18.0 ns, the egress sides 10.0 and 10.4 ns, and more when a pulse begins
shortly after a release), which were not measured.

Bench before and after (run B7)
-------------------------------

Run B7 is ``make bench-seeds`` outside the flow, on the RTL before the repair (commit bc5c322) at seeds 0 to 2 and
on the repaired RTL (commit 3b83a5a) with the bench of commit 82220c1 at seeds 0 to 19, at the core period of the
sign-off bench (0.853 ns). The bench now ends its ``reset_core``, ``reset_rxa``, ``reset_rxb``, ``reset_dec`` and
``ahb`` runs with pairs of pulses of one input, each low 5.0 to 5.5 ns with 0.5 to 10 ns high between them, every
third gap shorter than a ``clk_core`` period, while both ports carry packets. ``reset_core`` and ``reset_rxb`` also
meet 16 pairs with a one-word fiber packet at every ``clk_rxb`` edge from the first fall, of which only those from
the third edge after the last rise may reach the decoder.

.. list-table::
   :header-rows: 1

   * - run
     - RTL before the repair, seeds 0 to 2
     - repaired RTL, seeds 0 to 19
   * - ``reset_core``
     - FAIL at seeds 1 and 2 (``unexpected copy of source 1``, a one-word packet sampled in reset)
     - PASS, 20 of 20
   * - ``reset_rxa``
     - FAIL at 0, 1 and 2 (``counter 08c reads 254, expected 214``)
     - PASS, 20 of 20
   * - ``reset_rxb``
     - FAIL at seeds 1 and 2 (``unexpected copy of source 1``)
     - PASS, 20 of 20
   * - ``reset_dec``, ``ahb`` and the seven other runs
     - PASS
     - PASS, 20 of 20 each

The pairs were first written as a run of their own, which failed on the old RTL at each of seeds 0 to 19 in its
one-word parts. Sign-off allows twelve runs, so the parts were moved to the end of the five runs above, where the
phases that they meet differ and seed 0 of ``reset_core`` and ``reset_rxb`` passes on the old RTL. The pairs of
``rst_rxb_n``, ``rst_dec_n`` and ``hresetn`` with mixed traffic found no fault in the old RTL.

Sign-off's function checks on the repaired RTL (run S29, ``signoff run --only lock,design,bench,coverage,mutants`` of
commit 82220c1) passed: the bench's twelve runs, 98.9% of lines and branches, and 27 of 30 and 19 of 20 mutants.
``make formal`` passed its three proofs on the same RTL.

Layout (runs R17 and T7)
------------------------

Run R17 is ``make views`` of commit 3b83a5a from an empty build folder. Synthesis gave 81,042 cells. Global routing
and detailed routing met timing, with no overflow and no violations after detailed routing, which took 86 minutes
and 29.6 GB:

.. code-block:: text

   timing grt SS: setup wns 15.2 ps, tns 0.0 ps; hold wns 21.7 ps, tns 0.0 ps
   timing grt FF: setup wns 273.6 ps, tns 0.0 ps; hold wns 11.9 ps, tns 0.0 ps
   timing route SS: setup wns 12.4 ps, tns 0.0 ps; hold wns 11.0 ps, tns 0.0 ps
   timing route FF: setup wns 274.8 ps, tns 0.0 ps; hold wns -0.2 ps, tns -0.2 ps
   route: 0 violations after detailed routing, 0 antenna violations

The own clock check's session on the routed database read ``clk_core`` at 339.5 ps of insertion and 87.8 ps of
skew at SS. The latest sink was bank 5's SRAM clock pin behind its buffer, and the earliest were 160 registers of the
merger's bitmap on eight BUFx8 SLVT leaf buffers at 251.8 to 255.2 ps, about 8 ps ahead of every other leaf (a
second tier of eight leaves read 259.5 to 263.3 ps). The ECO stage's first start hangs late sinks only: with the
late limit at the earliest sink plus 70 ps (321.8 ps) it listed 889 sinks with no earlier net in its first round,
and the latest stayed at 340.4 ps. It was stopped in its third round.

Run T7 is an STA session on the routed database with its extracted wires (SS, the own clock check's script), with the
masters of leaf buffers swapped in place. The LVT BUFx8 added 5.4 ps to its sinks, the LVT BUFx4 15 ps (an LVT BUFx2
26 ps). With the eight earliest leaves as LVT BUFx4 and the second tier as LVT BUFx8, the skew read 75.7 ps, the
earliest sink then being another bitmap leaf at 263.8 ps. The clock trees may use LVT or SLVT cells (the plan, Clock
trees), so no RVT cell was tried. Commit 418fd33 gives the ECO stage that rule: a leaf whose earliest sink is more
than 76 ps ahead of its clock's latest sink becomes LVT, and an LVT BUFx4 when it is more than 5 ps short, before the
late sinks are hung. The late limit then counts from the earliest unslowed sink.

Run R17's ``make views`` was started again with that ECO stage, from the same routed database. It slowed the same
sixteen leaves in its first round and one more (``clkbuf_leaf_183``) in the second, hung seven late sinks on earlier
nets, and added hold buffers:

.. code-block:: text

   eco: clock leaf clkbuf_leaf_296_core_clock_regs of clk_core at 251.7 ps, 11.8 ps early, from BUFx8_ASAP7_75t_SL to BUFx4_ASAP7_75t_L
   eco: clock leaf clkbuf_leaf_180_core_clock_regs of clk_core at 259.5 ps, 4.0 ps early, from BUFx8_ASAP7_75t_SL to BUFx8_ASAP7_75t_L
   eco: round 1, 28 cells added, resized or moved, wires of 28 nets removed
   timing eco_1 SS: setup wns 12.3 ps, tns 0.0 ps; hold wns 2.5 ps, tns 0.0 ps
   timing eco_2 FF: setup wns 274.8 ps, tns 0.0 ps; hold wns -0.1 ps, tns -0.1 ps
   timing eco_3 SS: setup wns 12.3 ps, tns 0.0 ps; hold wns 2.5 ps, tns 0.0 ps
   timing eco_3 FF: setup wns 274.8 ps, tns 0.0 ps; hold wns 3.2 ps, tns 0.0 ps

Its last measurement read the earliest ``clk_core`` sink at 264.9 ps and the latest at 340.5 ps (75.6 ps).

Sign-off (run S30)
------------------

Run S30 is ``signoff run --record`` and ``make check-own`` on run R17's build, side by side, which are the two halves
of ``make signoff`` after its views. Every own check passed:

.. code-block:: text

   scan: PASS 16 chains shift 883 random bits intact, 683 to 683 flops (0.0% from the mean)
   vt: PASS SLVT 10.5% of 88180 cells (limit 28%)
   clocks: PASS worst skew 75.6 ps (SS clk_core, limit 80), worst insertion 340.5 ps (SS clk_core, limit 350)
   check-own: PASS 7 checks

Sign-off ended ``SIGNOFF PASS feed_arbiter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record`` and recorded its figures in ``runs/signoff.csv``:

.. code-block:: text

   setup/func/SS 0.012255 ns, u_merger.radio_op_request to u_merger.u_bitmap.c1_base_held[1]
   hold/func/FF 0.003208 ns, u_erasure_solver.solved_data[245] to u_erasure_solver.rebuild_write_data[245] (SI)
   drop/VDD 1.6399 % (at most 3), drop/VSS 1.5574 %
   figures: synth_cells=81025 cell_area_um2=11522 power_mw=153.99

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.4 (runs R16, S27)
     - release 2.5 (runs R17, S30)
   * - setup, worst mode and corner
     - +9.4 ps (SS)
     - +12.3 ps (SS)
   * - hold, worst mode and corner
     - +4.7 ps (shift, SS)
     - +3.2 ps (FF)
   * - ``clk_core`` insertion and skew at SS
     - 339.9 ps, 66.7 ps
     - 340.5 ps, 75.6 ps
   * - mutants caught
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.0%, 98.9%
     - 98.9%, 98.9%
   * - cells (``synth_cells``, final), cell area
     - 80,921, 89,348, 11,603 um2
     - 81,025, 88,180, 11,522 um2
   * - static IR drop, VDD and VSS
     - 1.73%, 1.54%
     - 1.64%, 1.56%

The mutants check left four survivors, as in run S29. The radio queue's lost reset and the rebuilt copy's ``d_cut``
are proved equivalent by ``make formal``. Mutant 19 lets the egress FIFO's ``clk_dec`` side raise its request
before the ``clk_core`` side's previous answer has fallen. That only shortens the ``clk_dec`` side's wait after a
pulse that begins just as it leaves reset, when the ``clk_core`` side, which sees a 5 ns pulse within three of its
periods, has long since stopped and cleared its pointers, so no port shows it. Mutant 26 inverts ``test_mode`` at
the A pin of a scan output's AND2 cell whose B pin the RTL ties low. Neither has a test or a proof (pending row
``mutant_survivors``).

The release run (``signoff run --release``) has not been made.

.. figure:: images/route_r17.png
   :width: 480

   Run R17's final database, release 2.5.
