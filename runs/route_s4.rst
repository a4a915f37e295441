Runs R6, E5 and S4: sign-off passes
===================================

Run R6 took the RTL of commit a7306d1 from a clean clone and an empty build folder through
``make signoff SIGNOFF_FLAGS=--record`` on commit 1b4d0c1, which adds to run S3 the stitching rule that keeps
every synchronizer's first stage inside a run of one clock tree (commit 43b0bd4). The tree code is that of run S3.

.. image:: images/route_s4.png
   :width: 600

Routing and the ECO stage
-------------------------

Global routing took 26 minutes and was accepted at setup +0.9 ps and hold +6.7 ps. Detailed routing took 54 minutes
on 8 threads and 28.1 GB and ended with no violation, at setup -11.1 ps (SS) and hold -2.5 ps (FF), with 110 slew
misses. The ECO stage took one round, 24 minutes and 31.2 GB:

.. code-block:: text

   eco: double-spacing rule taken off 198 clock nets
   eco: round 1, 25 cells added, resized or moved, wires of 33 nets removed
   eco: round 1, 0 violations after detailed routing
   timing eco_1 SS: setup wns 12.9 ps, tns 0.0 ps; hold wns 13.4 ps, tns 0.0 ps
   timing eco_1 FF: setup wns 274.2 ps, tns 0.0 ps; hold wns 4.3 ps, tns 0.0 ps
   rules eco_1: 0 slew, 0 capacitance violations

Sign-off (S4)
-------------

.. code-block:: text

   SIGNOFF PASS feed_arbiter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - run S3
     - run S4
   * - setup, worst over modes and corners
     - +7.3 ps at SS
     - +12.9 ps at SS (func), ``rebuild_slots[4]`` to ``rebuild_write_data[27]``
   * - hold, worst over modes and corners
     - +8.8 ps
     - +5.8 ps (shift, FF), to the egress read-pointer synchronizer
   * - slew and capacitance
     - worst slew 309.8 ps against 320
     - worst slew 307.1 ps against 320
   * - static IR drop, VDD / VSS
     - 1.26% / 1.23%
     - 1.25% / 1.23%
   * - crossings
     - chain 15's lockup latch on a synchronizer's first stage
     - every crossing holds its scheme
   * - rtl comparison
     - 10,525 of 10,655 registers proved
     - 10,525 of 10,655 registers proved, the rest over 64 random runs with no difference; 2,196 of 2,196 macro
       inputs
   * - power (workload, TT)
     - 151.8 mW
     - 151.7 mW
   * - routing and DRC
     - passed
     - passed (DRC on 85 of 425 windows), and the router left no marker
   * - cells in the final database
     - 83,132
     - 82,655 (10,896 um2, 56.2% of the L core)

The own checks passed except the clock check, which missed core insertion again:

.. code-block:: text

   xprop: PASS 0 unknown control samples of 83430 over 6000 ns after the five resets were released
   occ: PASS 6 triggers, u_occ_core 12 and u_occ_dec 12 pulses (2 per trigger at the 4th and 5th raw edges), 0 fast pulses in shift
   scan: PASS 16 chains shift 851 random bits intact, 650 to 651 flops (0.1% from the mean)
   capture_trace: PASS every fast-domain clock pin hangs from its OCC output (u_occ_core 8854, u_occ_dec 125; 10 OCC control registers on the raw clocks)
   vt: PASS SLVT 6.8% of 82655 cells (limit 28%)
   clocks: FAIL 1 misses: SS clk_core insertion 352.2 ps; worst skew 64.7 ps (SS clk_core, limit 80), worst insertion 352.2 ps (SS clk_core, limit 350)

The latest core sink is again bank 1's SRAM write clock, and the earliest a radio queue register. The cause is the
one found in run S3: the SRAM clock buffers hang on the level-5 nets that feed the leaf buffers and wait for those
nets' wire across the macro. Hanging them one level up (run S4a) broke the skew, and placing them beside their macros
from the tree stage on was only probed at that stage (run S3's record).
