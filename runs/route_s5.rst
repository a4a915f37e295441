Runs T1, R7, E6, S5, E7 and S6: core insertion met, sign-off passes
====================================================================

Run S6 is ``make signoff SIGNOFF_FLAGS=--record`` of commit 09671cd on the RTL of commit a7306d1. It ended
``SIGNOFF PASS feed_arbiter: 28 passed``, and every own check passed, the clock check at 340.6 ps of core insertion
against the specification's 350 ps (run S4: 352.2 ps). Its stages up to the routed database are those of run R7
(commit 67060ce), whose tree stage came from the probes below; its ECO stage (E7) split one net that run S5's ECO had
left over the slew limit.

.. image:: images/route_s5.png
   :width: 600

Tree-stage probes (T1)
----------------------

Run S4 missed core insertion at its SRAM clock pins. A session on run S4's tree stage, repeated on the placement of
commit 85e118c (the same as S4's), traced the latest SRAM pin back to the clock pin at SS with placement parasitics:
176 ps of every core sink's latency lay before the register tree's root. The OCC's scan multiplexer (an AO22x2
beside the clock pin) drove the 72 um wire to the tree's first buffer itself (47 ps in the multiplexer, then 14 ps of
wire to a buffer placed at the wire's far end), and the builder had padded the register tree by a delay buffer (20
ps) to meet the mean latency of its tree of clock gates. Below the root, the SRAM buffer's input came 13 ps after its
level-5 buffer's output, and with the buffer beside the leaf buffer the wire to the two SRAM pins added 35 ps.
Each probe ran the tree stage alone on that placement (6 threads; the base is ``make cts``, 8); figures are the
stage's own report at SS with placement parasitics (clock wires at M5's resistance):

.. list-table::
   :header-rows: 1

   * - probe
     - change to run S4's tree code
     - ``clk_core`` latency, SS
     - skew
     - setup / hold after repair, SS
   * - base
     - none (run S4's tree stage repeated exactly)
     - 303.9 to 374.6 ps
     - 70.7 ps
     - +3.2 / +20.8 ps
   * - A
     - the trunk's first buffer beside the multiplexer, as BUFx16f
     - 297.7 to 368.4 ps
     - 70.7 ps
     - -0.9 / +20.3 ps
   * - B
     - A, and each SRAM clock buffer fed by a copy of its level-5 buffer, beside the macro
     - 301.1 to 386.9 ps
     - 85.8 ps
     - -11.0 / +24.8 ps
   * - C
     - A, and one buffer for each SRAM clock pin, beside the pin
     - 297.7 to 368.6 ps
     - 70.9 ps
     - -4.1 / +20.2 ps
   * - D
     - A, and each SRAM clock buffer beside its macro from the tree stage on
     - 297.7 to 366.3 ps
     - 68.6 ps
     - -1.5 / +20.2 ps
   * - E
     - D, and a second trunk repeater halfway
     - 297.9 to 364.5 ps
     - 66.6 ps
     - +3.2 / +20.2 ps
   * - F
     - D, with each SRAM buffer on the level-5 net whose driver is nearest
     - 297.7 to 363.9 ps
     - 66.2 ps
     - -1.5 / +20.2 ps
   * - G
     - D, and the delay buffer above the register tree taken out
     - 283.3 to 350.2 ps
     - 67.0 ps
     - +3.2 / +20.2 ps

B put eight more BUFx16f inputs on one level-2 net (17 loads against 9), and the copies' inputs came 21 ps after the level-5 buffers' inputs beside them. E and F moved only
the latest sink (the mean stayed at 314.6 and 314.3 ps) and were left out. In G the register tree's sinks came 14.6 ps
earlier at the median (305.5 against 320.1 ps) and its SRAM pins 14.6 ps earlier at the latest (352.3 against 366.9
ps), while the 1,061 registers behind clock gates stayed at 311.8 to 333.5 ps, inside the register tree's spread.
Commit 67060ce put D and G into the flow (``drive_trunk_at_root``, ``remove_register_tree_delay`` and the SRAM
buffers' new place in ``attach_macro_clocks``); with the SRAM buffers beside their macros, the tree stage also had no
clock pin over 60 ps of slew (four SRAM pins at up to 123.5 ps before).

Runs R7, E6 and S5: core insertion met, one slew miss
-----------------------------------------------------

Run R7 took the RTL of commit a7306d1 through ``make signoff SIGNOFF_FLAGS=--record`` on commit 67060ce, from a clean
clone; the build folder of that clone was empty up to placement, which ``make place`` had built from commit 85e118c
(the same sources up to placement; ``make`` found their content unchanged and did not run those stages again). Placement is that of run S4. The tree stage repeated probe G exactly (283.3 to 350.2 ps, skew 67.0 ps) and
took 4 minutes; global routing took 36 minutes and was accepted at setup -2.2 ps and hold +12.9 ps; detailed routing
took 77 minutes on 8 threads and 29.9 GB and ended with no violation, at setup +20.6 ps (SS) and hold +5.2 ps (FF),
with 149 slew misses. The ECO stage (E6) took 21 minutes and 31.5 GB:

.. code-block:: text

   eco: double-spacing rule taken off 197 clock nets
   eco: round 1, 4 cells added, resized or moved, wires of 4 nets removed
   eco: round 1, 0 violations after detailed routing
   eco: round 2, 0 cells added, resized or moved, wires of 0 nets removed
   timing eco_1 SS: setup wns 21.0 ps, tns 0.0 ps; hold wns 9.0 ps, tns 0.0 ps
   timing eco_1 FF: setup wns 293.0 ps, tns 0.0 ps; hold wns 5.2 ps, tns 0.0 ps
   rules eco_1: 25 slew, 0 capacitance violations
   clock eco clk_core: u_occ_core.u_scan_mux.u_mux SS 8841 sinks, latency 263.0 to 333.7 ps, mean 283.5, skew 70.7 ps

Sign-off (S5) ended ``SIGNOFF FAIL feed_arbiter (not signed off): 27 passed; failed: electrical``, on one net:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
           fail slew/func/FF: 25 pins over; worst _132148_/A1 0.335 ns (at most 0.32), _132151_/A1 0.3348 ns (at most 0.32)

The 25 pins are loads of ``net11782``, which a placement buffer (BUFx10) drives to 86 erasure-solver gates over
18.6 fF of wire (9.0 kohm summed over the net's extracted segments). The driver's own output slew is 13 ps; the wire
adds 110 ps of delay to the far loads. The ECO's ``repair_design`` reported the net in its second round
(``RSZ-0034 Found 1 slew violations``) and changed nothing. Everything else passed: setup +21.0 ps (func and capture,
SS), hold +6.0 ps (capture, FF), static drop 1.71% on VDD and 1.63% on VSS, both at ``clkbuf_macro_1`` beside bank 1's
clock pins on the north edge (run S4: 1.25% and 1.23%, with that buffer elsewhere), power 151.7 mW, the rtl comparison
as in run S4, DRC and routing clean.

All own checks passed, the clock check among them:

.. code-block:: text

   clocks: PASS worst skew 69.5 ps (SS clk_core, limit 80), worst insertion 340.6 ps (SS clk_core, limit 350), parasitics extracted on build/flow/final.odb

Core insertion fell from 352.2 ps (run S4) to 340.6 ps at SS, still at bank 2's SRAM write clock, and core skew rose
from 64.7 to 69.5 ps, from a radio queue register as before; ``clk_dec`` skew fell from 62.6 to 56.4 ps. At TT and FF
core insertion is 280.7 and 251.1 ps.

Commit f7794e7 added ``split_slow_nets`` to the ECO stage: a net that ``repair_design`` leaves over its slew limit has
its loads split in two along the longer side of their spread, each half behind a copy of the driver's cell at its
centre. On S5's final database at FF with placement parasitics for the new nets it split ``net11782`` behind two BUFx10
and left no slew miss. Commit 09671cd then took a comment change in ``flow/backend.tcl`` back, so that the tree
stage's inputs kept the content of commit 67060ce and the next run could start from R7's routed database.

Runs E7 and S6
--------------

``make signoff SIGNOFF_FLAGS=--record`` on commit 09671cd found the tree stage's, global and detailed routing's
inputs unchanged by content and started from R7's routed database at the ECO stage, which took 23 minutes:

.. code-block:: text

   eco: double-spacing rule taken off 197 clock nets
   eco: loads of net11782 (86) split behind two BUFx10_ASAP7_75t_L
   eco: round 1, 6 cells added, resized or moved, wires of 5 nets removed
   eco: round 1, 0 violations after detailed routing
   timing eco_1 SS: setup wns 21.0 ps, tns 0.0 ps; hold wns 8.9 ps, tns 0.0 ps
   timing eco_1 FF: setup wns 293.0 ps, tns 0.0 ps; hold wns 5.1 ps, tns 0.0 ps
   rules eco_1: 0 slew, 0 capacitance violations

Sign-off (S6):

.. code-block:: text

   SIGNOFF PASS feed_arbiter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - run S4
     - run S6
   * - setup, worst over modes and corners
     - +12.9 ps at SS (func)
     - +21.0 ps at SS (func and capture), ``u_merger.u_bitmap.c1_channel[3]`` to ``c2_bit_set``
   * - hold, worst over modes and corners
     - +5.8 ps (shift, FF)
     - +6.0 ps (capture, FF), ``scan_in[14]`` to a radio FIFO entry's scan input
   * - slew and capacitance
     - worst slew 307.1 ps against 320
     - worst slew 293.8 ps against 320 (SS); at FF 274.2 ps
   * - static IR drop, VDD / VSS
     - 1.25% / 1.23%
     - 1.71% / 1.63%, at ``clkbuf_macro_1`` beside bank 1's clock pins on the north edge
   * - rtl comparison
     - 10,525 of 10,655 registers proved, the rest over 64 random runs with no difference; 2,196 of 2,196 macro inputs
     - the same
   * - power (workload, TT)
     - 151.7 mW
     - 151.7 mW
   * - routing and DRC
     - passed (DRC on 85 of 425 windows), and the router left no marker
     - the same
   * - cells in the final database
     - 82,655 (10,896 um2)
     - 82,503 (10,884 um2, 56.1% of the L core)

The drop rose by about 0.45 points on each rail, and its worst point is now an SRAM clock buffer (BUFx16f) that the
tree stage places in the top row beside bank 1's clock pins. The drop there was not analysed further; it stays under
the block's budget of 2.5%.

All own checks passed:

.. code-block:: text

   xprop: PASS 0 unknown control samples of 83430 over 6000 ns after the five resets were released (17 unknown while they were asserted, 0 unknown data samples of dec_data and hrdata) (design.json)
   occ: PASS 6 triggers, u_occ_core 12 and u_occ_dec 12 pulses (2 per trigger at the 4th and 5th raw edges), 0 fast pulses in shift (24 tclk pulses passed by each) on build/checks/final.v
   scan: PASS 16 chains shift 851 random bits intact, 650 to 651 flops (0.1% from the mean) on build/checks/final.v
   capture_trace: PASS every fast-domain clock pin hangs from its OCC output (u_occ_core 8854, u_occ_dec 125; 10 OCC control registers on the raw clocks) on build/checks/final.v
   vt: PASS SLVT 6.8% of 82503 cells (limit 28%) on build/flow/final.odb
   clocks: PASS worst skew 69.5 ps (SS clk_core, limit 80), worst insertion 340.6 ps (SS clk_core, limit 350), parasitics extracted on build/flow/final.odb

The core clock's latest sink is bank 2's SRAM write clock and its earliest a radio queue register, as in run S5; at
TT and FF core insertion is 280.7 and 251.1 ps. The pending row ``clock_insertion`` is removed with this record.

Release run
-----------

``signoff run signoff/feed_arbiter.toml --release`` then ran once on S6's build with the pending list of commit
ab875b0 (only the project's own row ``mutant_survivors``) and ended:

.. code-block:: text

   SIGNOFF PASS feed_arbiter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
