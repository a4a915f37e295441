Runs R3, E2 and S1: the frozen RTL to GDS and the first whole sign-off run
==========================================================================

Run R3 took the frozen RTL (commit 7c2964c) from an empty build folder to GDS and the hand-off views with
``make signoff``, and the sign-off command then ran whole, in all three modes (run S1). It took three ``make`` calls:
the first was stopped after the tree stage for the constraint changes below (commit d3d0c75), and the second
failed in the ECO stage (commit cac5773 mends it). Each stage's inputs are those of commit cac5773.

.. image:: images/route_r3.png
   :width: 600

Constraints for shift and capture hold
--------------------------------------

Run S0 found hold misses in shift and capture mode that the flow never saw. Two causes were found in the flow's
merged constraints:

* The flow cut the hold check between registers of different trees under ``tclk``, on the reasoning that shift
  selects the scan input. Sign-off times the functional input of a scan flop in shift mode all the same, because
  the library gives ``D`` of ``SDFHx1`` an unconditional hold arc beside those that apply only while ``SE`` is low.
  The cut was removed, and the tree stage now repairs those paths.
* In capture mode ``tclk`` reaches only the slow trees (``clk_rxa``, ``clk_rxb``, ``hclk``), so the mean arrival
  that capture mode's port budgets refer to is earlier than in the merged constraints, where ``tclk`` also reaches
  the core tree. The scan, radio, fiber and AHB inputs now get a second ``tclk`` budget against the register that
  is nearest capture mode's mean, measured under capture mode's case analysis. For ``rxb_data`` at FF that
  reference sits at 169.1 ps, against the fiber tree's own 129.9 ps.

Removing the cut cost about 2,000 hold buffers at the tree stage. The capture budgets added about 120 more:

.. list-table::
   :header-rows: 1

   * - constraints
     - cells after the tree stage
     - hold before repair, SS (TNS)
     - hold before repair, FF (TNS)
   * - hold cut between trees (run R2)
     - 74,852 at global routing
     -
     -
   * - no cut (stopped after the tree stage)
     - 76,842
     - -76.9 ps (-19,484 ps)
     - -76.9 ps (-35,013 ps)
   * - no cut, capture budgets (run R3)
     - 76,960
     - -76.9 ps (-34,684 ps)
     - -76.9 ps (-49,779 ps)

Each mode's own constraints, timed one corner a session on the global-routing estimate of run R3, showed no miss:

.. code-block:: text

   timing grt func SS: setup wns 7.8 ps, tns 0.0 ps; hold wns 24.4 ps, tns 0.0 ps
   timing grt func FF: setup wns 283.3 ps, tns 0.0 ps; hold wns 0.7 ps, tns 0.0 ps
   timing grt shift SS: setup wns 604.6 ps, tns 0.0 ps; hold wns 24.4 ps, tns 0.0 ps
   timing grt shift FF: setup wns 714.0 ps, tns 0.0 ps; hold wns 0.7 ps, tns 0.0 ps
   timing grt capture SS: setup wns 7.8 ps, tns 0.0 ps; hold wns 9.7 ps, tns 0.0 ps
   timing grt capture FF: setup wns 283.3 ps, tns 0.0 ps; hold wns 0.7 ps, tns 0.0 ps

Routing (R3)
------------

Global routing ended with no overflow (M2 at 50.4% and M3 at 39.7% of their resources, 681,363 um of wire).
Detailed routing took 54 minutes on 8 threads and 28.0 GB and ended clean:

.. code-block:: text

   route: 0 violations after detailed routing, 0 antenna violations
   timing route SS: setup wns -27.5 ps, tns -30.6 ps; hold wns -14.5 ps, tns -14.5 ps
   timing route FF: setup wns 273.5 ps, tns 0.0 ps; hold wns -7.3 ps, tns -23.2 ps
   clock route clk_core: u_occ_core.u_scan_mux.u_mux SS 8854 sinks, latency 242.8 to 321.1 ps, mean 279.2, skew 78.3 ps
   clock route clk_dec: u_occ_dec.u_scan_mux.u_mux SS 125 sinks, latency 177.9 to 253.1 ps, mean 221.7, skew 75.3 ps
   rules route: 34 slew, 0 capacitance violations

With extracted parasitics the core tree's insertion (321.1 ps) and skew (78.3 ps) are inside the specification's
350 ps and 80 ps, where the global-routing estimate had read 364.4 ps and 85.2 ps.

ECO stage (E2)
--------------

The ECO stage buffered the 26 scan ports that stitching had joined after ``buffer_ports``, mended 6 slew
violations, 3 setup and 21 hold endpoints (71 cells added, resized or moved in round 1), and routed the changed nets
again. Twice in a row, 17 minutes into that routing, the router stopped on two untouched scan flops:

.. code-block:: text

   [ERROR DRT-1231] Pin u_rx_fiber.entry\[226\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_egress.g_sideband\[27\].entry\[8\]$_DFF_P_/SE does not have access point

Neither flop lies next to a changed cell (the nearest new cell is 7.5 um from the second one), and neither net had
lost its wires. The stage now catches this error, removes the wires of the named pins' nets and routes again.
The second attempt routed the whole design anew (20,605 violations after its first pass, as many as a first
detailed route) and stalled at 721 violations from the fourth iteration to the fortieth. 662 of them are spacing
violations on M1 and M2 between the gated leaf nets of the radio, fiber and egress clock trees and the supply rails,
where run R3's own detailed routing had none. The stage took 118 minutes in all:

.. list-table::
   :header-rows: 1

   * -
     - setup at SS
     - hold at SS
     - hold at FF
     - slew violations
     - router violations
     - cells
   * - route (R3)
     - -27.5 ps
     - -14.5 ps
     - -7.3 ps
     - 34
     - 0
     - 77,244
   * - ECO round 1
     - -24.2 ps
     - +18.9 ps
     - +1.4 ps
     - 8
     - 721
     - not counted
   * - ECO round 2 (E2)
     - +4.4 ps
     - +18.9 ps
     - +2.2 ps
     - 1
     - 721
     - 77,322

These are the flow's own figures, with all three modes' paths under the merged constraints. The clock trees are
unchanged by the ECO (core 242.4 to 320.8 ps at SS, skew 78.4 ps; ``clk_dec`` skew 75.1 ps). The router's 721
violations stand in the pending list. An ECO that keeps run R3's clean wiring needs the cause of DRT-1231 on these
pins, which was not found in this run.

Sign-off (S1)
-------------

The whole sign-off run took 35 minutes on the database of E2 and ended ``SIGNOFF FAIL``, with 22 checks passed and
six failed. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 1 pins over; worst u_erasure_solver.g_lane[3].g_assembled.assembly[34]$_SDFF_PN0_/D 0.3437 ns (at most 0.32)
                      fail port_buffers: 2 ports meet logic with no buffer or pad between: clk_core, clk_dec
   FAIL  slack        fail output_hold/shift/FF: -0.001242 ns (at least 0), hrdata[30]$_SDFFE_PN0P_/QN to hrdata[30]; 8 of 50 endpoints miss
   FAIL  crossings    fail synchroniser/u_ahb_regs.transfer_request: in mode capture, counter_ack to u_ahb_regs.u_counter_ack_sync.meta:
                      stage 1 of 2 (u_ahb_regs.u_counter_ack_sync.meta) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[15], ...
   FAIL  clocks       fail tree/func: clk_core, clk_dec: drives 5 registers with no tree between
   FAIL  ir           fail drop/VDD: 3.1743 % (at most 3), 22.2 mV at u_block_buffer.g_bank[3].u_bank.u_macro (141.62, 143.184)
                      fail drop/VSS: 4.7949 % (at most 3), 33.6 mV at u_block_buffer.g_bank[3].u_bank.u_macro (141.62, 142.8)
   FAIL  rtl          fail registers: 3046 of 10156 registers' next states differ from the RTL
                      fail macros: 613 of 2196 macro inputs differ from the RTL

Every other setup and hold item passed in all three modes at SS, TT and FF: setup +4.4 ps at SS in func and
capture, hold +2.2 ps at FF, and capture mode's input hold +19.7 ps at SS (``rxb_start``), where run S0 had missed
by 24 ps. Bench, gatesim on the synthesized and final netlists, coverage, mutants, equiv, structure, placement,
macros, grid, routing, LVS, DRC (85 of 425 windows), power (151.6 mW), corners, parasitics, constrained, sdc,
exceptions and goals passed.

The causes, as far as they were traced:

* The tree stage unbuffers the ``clk_core`` and ``clk_dec`` port nets to save insertion delay, so each port now
  drives its OCC's five control registers directly. That fails both the clock tree item and the port buffer item.
  The extracted core insertion of 320.8 ps leaves room for one buffer back, which commit a7b03c5 adds (+15.6 ps at
  the tree stage, tried on run R3's placement and not routed).
* Chain 15 ends on a synchronizer's first stage. The stitching moved such a flop one place up, onto
  ``u_transfer_ack_sync.meta``; it now moves the last other flop to the end (commit 3354def, not yet routed).
* ``hrdata`` is budgeted against ``hclk`` in the flow's constraints, but against the mean of every tree under
  ``tclk`` in shift mode, which is later. The flow did not see the 1.2 ps miss. Commit a7b03c5 adds that budget to the flow's constraints.
* The drop peaks at the block buffer's SRAMs in the tall leg; the grid's pitch was chosen from an estimate.
* For the RTL comparison, 2,682 of the RTL's registers have no partner in the netlist, since synthesis names many
  flops after internal wires. The cause of the differing next states has not been traced. The bench passes on both
  netlists, and equiv proves the final netlist equal to the synthesized one.

The project's own checks ran after the sign-off command, on the final database and netlist:

.. code-block:: text

   xprop: PASS 0 unknown control samples of 83430 over 6000 ns after the five resets were released
   occ: PASS 6 triggers, u_occ_core 12 and u_occ_dec 12 pulses (2 per trigger at the 4th and 5th raw edges), 0 fast pulses in shift
   scan: PASS 16 chains shift 852 random bits intact, 651 to 652 flops (0.1% from the mean)
   capture_trace: PASS every fast-domain clock pin hangs from its OCC output (u_occ_core 8867, u_occ_dec 125; 10 OCC control registers on the raw clocks)
   vt: PASS SLVT 6.0% of 77322 cells (limit 28%); utilization 54.9% of the 31066 um2 L core (target 52% at the start)
   clocks: FAIL 1 misses: SS clk_core skew 81.1 ps; worst skew 81.1 ps (SS clk_core, limit 80), worst insertion 338.7 ps (SS clk_rxa, limit 350)

The own clock check counts from the block pin and includes the SRAM clock pins, so it reads 2.7 ps more skew than
the flow's report of the tree. Its earliest pin, ``u_merger.u_rebuilt.buffer_word[0][58]``, sits 15 ps ahead of the
next register of the tree at global routing, and the latest pins are the block buffer's SRAMs, whose clock pins are
hung on the register tree after it is built.

Every failure above stands in the pending list. ``make signoff`` therefore exited with an error, as it must.
