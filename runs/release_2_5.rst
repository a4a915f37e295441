Release 2.5 repair and build (runs B7, S29, R17, T7, S30, P44, R18, S31, S32 and S33)
=====================================================================================

Release 2.5 is release 2.4's function with one repair: the crossing resets hold for any time high between two
pulses of one reset (review row R64). The ECO stage also slows the earliest clock leaves. Its first layout (run R17) failed the
spare check in CI, and the layout was built again from placement with the spare placement mended (run R18), whose
ECO stage was run again for a shift-mode hold miss that its first sign-off found. Pins, outline, macros, clocks,
modes and registers are release 2.4's.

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

Sign-off of the first layout (run S30)
--------------------------------------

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

Run S30 was the sign-off of run R17's layout, which the next section replaces.

.. figure:: images/route_r17.png
   :width: 480

   Run R17's final database, release 2.5's first layout.

Spare check on the first placement (CI of commit b25967a)
---------------------------------------------------------

``.ci/run`` on a clean clone of commit b25967a failed in its floorplan and scan rules: ``make check-spares`` on the
placed database read the counters' cells up to 52.8 um from their nearest spare cluster, against the check's bound
of 47.1 um for a unit of two clusters over a box of 39.7 by 95.6 um. Run R17's build had run ``make views`` and the
sign-off, and ``make check-own`` did not hold the spare check, so the miss was not seen before (review row R65).

The counters lie in two lumps, at 54 to 72 um and 150 to 159 um in y, with a strand of cells between them. The grid
of two points fell at 85 and 133 um. The lower point found no counters flop and no counters cell within 16 um and
moved onto the unit's nearest cell, 32 um away at (59.2, 102.8) um in the strand, so that the lower lump's corner
was 52.8 um from either cluster. At the grid points themselves every counters cell lay within 30.4 um.

A first try, not committed (run P44), moved each unit's grid points by Lloyd's algorithm where that brought the
farthest cell nearer, measured at the points. It kept the grid for every unit, since the moved points reached 48.1 um
for the counters against the grid's 30.4, and the placement came out as run R17's. The cause was the move onto a far
cell, not the grid. Commit 16bc98c keeps the move onto the unit's nearest flop or cell only within 16 um of the grid
point, and otherwise moves the point onto the nearest standard cell of any unit. Commit 903969b adds the spare check
to ``make check-own``, so that every release build runs it.

``.ci/run`` on a clean clone of commit 16bc98c passed, 7 of 7 steps in 3,283 s, with the counters within 30.7 um
of a cluster:

.. code-block:: text

   spares: unit counters      2 clusters over  39.7 x  95.6 um, every cell within  30.7 um of one (bound  47.1 um)
   spares: unit ingress       1 clusters over  34.9 x  38.9 um, every cell within  36.2 um of one (bound  42.1 um)
   spares: PASS 25 clusters hold the kit, their flops and tie cells, on build/flow/place.odb
   ci: 7 passed, 0 failed

Second layout (run R18)
-----------------------

The spares sit in the placement, so release 2.5 was laid out again from there. Run R18 is ``make place`` and then
``make views`` of commit 16bc98c in run R17's build folder: synthesis, floorplan, scan flops and power grid were
kept, since their inputs had not changed, and every stage from placement on ran again. The ECO stage started after
commit 32a5334, which computes the ECO clock mend's floor once (on run R17's routed database it gives the same
sixteen slowed leaves and twenty listed or moved pins as before), so its hash was that commit's.

.. code-block:: text

   timing cts SS: setup wns 0.6 ps, tns 0.0 ps; hold wns 5.6 ps, tns 0.0 ps
   timing grt SS: setup wns 14.9 ps, tns 0.0 ps; hold wns 15.4 ps, tns 0.0 ps
   timing grt FF: setup wns 274.3 ps, tns 0.0 ps; hold wns 13.9 ps, tns 0.0 ps
   timing route SS: setup wns 16.5 ps, tns 0.0 ps; hold wns 14.8 ps, tns 0.0 ps
   timing route FF: setup wns 284.2 ps, tns 0.0 ps; hold wns 2.6 ps, tns 0.0 ps
   route: 0 violations after detailed routing, 0 antenna violations
   eco: loads of u_block_buffer.net_3129 (64) split behind two BUFx4_ASAP7_75t_R
   eco: round 1, 6 cells added, resized or moved, wires of 5 nets removed
   timing eco_1 SS: setup wns 16.5 ps, tns 0.0 ps; hold wns 1.8 ps, tns 0.0 ps
   timing eco_1 FF: setup wns 283.7 ps, tns 0.0 ps; hold wns 2.8 ps, tns 0.0 ps

Global routing had no overflow, and took 51 minutes; detailed routing took 84 minutes and 29.3 GB, and the ECO
stage one round in 29 minutes. The tree came out closer than run R17's: the ECO stage's clock measurement on the routed database read ``clk_core``
at 324.4 ps of insertion and 71.9 ps of skew at SS, the earliest sink a bitmap register at 252.5 ps. No leaf was
ahead of the floor (248.4 ps), so none was slowed, and the stage listed 21 sinks above its late limit (322.5 ps, the
earliest plus 70 ps), registers of the bus's configuration up to 324.4 ps, with no earlier net within 15 um. The flow's report at SS reads 20 ``clk_core`` clock pins between 60 and 62.6 ps of slew; sign-off
judges clock slew at the typical corner.

Sign-off of the second layout (run S31)
---------------------------------------

Run S31 is ``signoff run --record`` and ``make check-own`` on run R18's build, side by side. Every own check passed,
the spare check among them:

.. code-block:: text

   scan: PASS 16 chains shift 883 random bits intact, 683 to 683 flops (0.0% from the mean)
   vt: PASS SLVT 10.6% of 87319 cells (limit 28%)
   clocks: PASS worst skew 72.0 ps (SS clk_core, limit 80), worst insertion 324.4 ps (SS clk_core, limit 350)
   spares: PASS 25 clusters hold the kit, their flops and tie cells, on build/flow/place.odb
   check-own: PASS 8 checks

Sign-off failed on one check:

.. code-block:: text

   FAIL  slack        53 of 54 items passed, 2156 s
         fail hold/shift/SS: -0.008835 ns (at least 0), rxb_data[57] to u_rx_fiber.entry[203]$_DFF_P_/D; 8 of 23274 endpoints miss, by 0.06362 ns in all
   SIGNOFF FAIL feed_arbiter (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

In shift mode the MAC inputs are timed against ``tclk`` at the mean arrival over every tree (here a core register at
272.5 ps), and the fiber FIFO's entry registers take ``tclk`` through the tree stage's three delay buffers at
363.3 ps. The flow's constraints budget those inputs against capture mode's ``tclk`` reference, which those delay
buffers put after shift mode's, so the flow repaired their hold against a later reference than sign-off's. The ECO
stage had moved only the test inputs to shift mode's reference (review row R62), and run R17 had met the MAC inputs'
hold without it. Commit 483fcb7 moves the MAC and bus inputs' ``tclk`` minimum delays to shift mode's reference in
the ECO stage too. Its figures were recorded in ``runs/signoff.csv`` by ``--record`` and not committed.

ECO stage again (run R18)
-------------------------

Run R18's ``make views`` was started again at the ECO stage with commit 483fcb7, from the same routed database. In
the ECO session's own timing the moved reference showed the miss (hold -9.2 ps at SS over 11 endpoints before the
first round), and the round inserted six hold buffers:

.. code-block:: text

   timing eco_start SS: setup wns 16.5 ps, tns 0.0 ps; hold wns -9.2 ps, tns -79.1 ps
   eco: round 1, 9 cells added, resized or moved, wires of 7 nets removed
   eco: round 1, 0 violations after detailed routing
   timing eco_1 SS: setup wns 16.5 ps, tns 0.0 ps; hold wns 1.8 ps, tns 0.0 ps
   timing eco_1 FF: setup wns 283.7 ps, tns 0.0 ps; hold wns 6.8 ps, tns 0.0 ps

The flow's timing of shift mode alone at SS (``flow/mode_timing.tcl``, one corner loaded) reproduces sign-off's
figure on the first ECO database with run S31's extracted wires (hold -8.8 ps, -63.6 ps in all), and reads +2.0 ps on
the new final database with its own extraction. At commit 483fcb7 the hash of every stage equals the build's.

Sign-off (run S32)
------------------

Run S32 is ``signoff run --record`` and ``make check-own`` on run R18's build after the second ECO stage, side by
side. Every own check passed:

.. code-block:: text

   scan: PASS 16 chains shift 883 random bits intact, 683 to 683 flops (0.0% from the mean)
   vt: PASS SLVT 10.6% of 87322 cells (limit 28%)
   clocks: PASS worst skew 72.0 ps (SS clk_core, limit 80), worst insertion 324.4 ps (SS clk_core, limit 350)
   spares: PASS 25 clusters hold the kit, their flops and tie cells, on build/flow/place.odb
   check-own: PASS 8 checks

``make check-spares`` on the final database also passed (counters within 30.4 um, ``spare_counters_0`` at
(44.4, 84.6) um). Sign-off ended ``SIGNOFF PASS feed_arbiter: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`` and recorded its figures in ``runs/signoff.csv``:

.. code-block:: text

   setup/func/SS 0.016507 ns, u_merger.u_bitmap.c1_channel[3] to u_merger.u_bitmap.c2_bit_set
   hold/shift/SS 0.001952 ns, scan_in[6] to u_ahb_regs.channel_feed[5] (SI)
   hold/func/FF 0.006762 ns, u_rx_radio.word_end to u_ahb_regs.config_block_timeout[4] (SI)
   drop/VDD 1.6591 % (at most 3), drop/VSS 1.5757 %
   figures: synth_cells=81025 cell_area_um2=11459 power_mw=153.89

.. list-table::
   :header-rows: 1

   * - figure
     - first layout (runs R17, S30)
     - release 2.5 (runs R18, S32)
   * - setup, worst mode and corner
     - +12.3 ps (SS)
     - +16.5 ps (SS)
   * - hold, worst mode and corner
     - +3.2 ps (FF)
     - +2.0 ps (shift, SS)
   * - ``clk_core`` insertion and skew at SS
     - 340.5 ps, 75.6 ps
     - 324.4 ps, 72.0 ps
   * - mutants caught
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - coverage, lines and branches
     - 98.9%, 98.9%
     - 98.9%, 98.9%
   * - cells (``synth_cells``, final), cell area
     - 81,025, 88,180, 11,522 um2
     - 81,025, 87,322, 11,459 um2
   * - static IR drop, VDD and VSS
     - 1.64%, 1.56%
     - 1.66%, 1.58%

The mutants check left four survivors: 2, 19 and 26 of the full draw, as in run S30, and in the control draw the
radio queue's lost reset of ``entry_region`` (111) where run S30 left the rebuilt copy's ``d_cut`` (104). ``make
formal`` proves 2, 111 and 104 equivalent, and now also shows 26 harmless: ``formal/scan_out.tcl`` reads the RTL
with the AND2 cell's function from the kit's Liberty view, cuts the gates' A pins free and proves all sixteen scan
outputs low (``make formal``: 4 proofs pass; ``make formal-selftest`` refutes the same proof with the B pins freed).
Mutant 19 still has no test and no proof.

Release run (run S33)
---------------------

Run S33 is ``signoff run --release`` of commit acac8d2 on run R18's build, with its own output folder. It ended
``SIGNOFF PASS feed_arbiter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, its ``record``
check passing 19 of 19 items against the figures that run S32 recorded (setup 0.016507 ns, hold 0.001952 ns).
``.ci/run`` on a clean clone of the same commit passed 7 of 7 steps in 2,423 s.

.. figure:: images/route_r18.png
   :width: 480

   Run R18's final database, release 2.5.
