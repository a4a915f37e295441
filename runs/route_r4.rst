Runs R4, E3 and S2: closure of the post-freeze RTL
==================================================

Run R4 took the RTL of commit a7306d1 (the pass-through fixes of runs B1 and B2 on the RTL frozen at 7c2964c) from a
clean clone and an empty build folder through ``make signoff SIGNOFF_FLAGS=--record``. The tree stage to detailed
routing ran on commit 8f10c18. The ECO stage was stopped a few minutes in, mended in commit 1b8d6de (below) and run
again by a second ``make signoff`` in the same folder, which redid only the ECO stage and what follows it. Every
stage's inputs are those of commit 1b8d6de.

.. image:: images/route_r4.png
   :width: 600

What changed since run S1
-------------------------

.. list-table::
   :header-rows: 1

   * - class
     - cause found in run S1
     - change
   * - RTL comparison
     - Yosys's memory passes folded address and data registers of the RTL's arrays into read ports and repacked
       words (``u_erasure_solver.coefficient`` 16 x 8 became 2 x 64), so the check found no partner for 360 RTL
       registers, and their fan-out then differed
     - arrays are mapped to flip-flops named after their words before the generic passes (commit 07278e8); the
       check passed on the synthesized netlist before this run
   * - static IR drop
     - sign-off gives each 128x64 macro 7.9 mW, and the core M5 straps and the M7 straps at 21.6 um fed it through
       one or two straps of each net (run G1)
     - macro M5 straps at 1.08 um, M7 at 10.8 um, no halo on the macro grid (commit adfbb05)
   * - clock trees
     - the port nets of ``clk_core`` and ``clk_dec`` unbuffered; one register hung on a branch net 19 ps ahead of the
       rest; the SRAM pins the latest sinks
     - one buffer kept at each OCC port (a7b03c5), stray branch registers given a leaf buffer (373fbbc), SRAM clock
       buffers beside their macros in the ECO stage (1b8d6de)
   * - timing
     - extraction took 27.5 ps of setup and 14.5 ps of hold from global routing in run R3; ``hrdata`` had no
       ``tclk`` budget in the flow's constraints
     - 15 ps of setup and hold margin at global routing (91f0066); the AHB outputs' ``tclk`` budget (a7b03c5)
   * - crossings
     - scan chain 15 ended on a synchronizer's first stage
     - stitching ends no chain on one (3354def)
   * - ECO stage
     - the scan ports were buffered in the ECO stage, and DRT-1231 made it reroute around the old wiring
     - the ports are buffered at placement; on DRT-1231 every signal wire is removed and the design routed anew
       along its guides (91f0066)
   * - pass-through latency
     - one-word radio copies waited for their slot's CRC, and end sets were refused on the fiber phase
     - runs B1 and B2

Global and detailed routing (R4)
--------------------------------

The tree stage took 5 minutes and global routing 30, most of it in hold repair with the 15 ps margin (4,885
endpoints below it at FF). Global routing ended with no overflow (M2 at 50.9%, M3 at 40.1%, M7 at 1.5% with the
denser power grid) and was accepted at setup +5.1 ps and hold +4.5 ps. Detailed routing took 59 minutes on 8 threads
and 28.7 GB and ended clean:

.. code-block:: text

   route: 0 violations after detailed routing, 0 antenna violations
   timing route SS: setup wns -1.1 ps, tns -1.1 ps; hold wns 9.3 ps, tns 0.0 ps
   timing route FF: setup wns 295.3 ps, tns 0.0 ps; hold wns 2.3 ps, tns 0.0 ps
   clock route clk_core: u_occ_core.u_scan_mux.u_mux SS 8841 sinks, latency 276.9 to 359.6 ps, mean 299.5, skew 82.7 ps
   clock route clk_core: u_occ_core.u_scan_mux.u_mux slew at most 124.6 ps, 1 pins over 60 ps
   rules route: 73 slew, 0 capacitance violations

The margins left the routed design within 1.1 ps of setup and with hold met, where run R3 had missed by 27.5 and
14.5 ps. The core tree did not close: a session on the routed database with the own clock check's constraints put
the latest register at 332.6 ps and the SRAM clock pins at 335 to 368 ps, bank 5 at 368.0 ps with 124.6 ps of slew.
The tree stage had placed each macro's clock buffer beside its leaf buffer, which the placement estimate favoured by
1.7 ps, and the long wire from that buffer to the macro made the SRAM pins late once extracted. The ECO stage now
moves each of those buffers beside its macro in its first round.

ECO stage (E3)
--------------

The first round moved the 17 macro clock buffers beside their macros, inserted 3 buffers for slew and resized one
cell for setup (22 cells in all, the wires of 32 nets removed). Its repair_design works on wire-load estimates
(``EST-0027 no estimated parasitics``) and found 3 of the 73 slew violations that the extracted routing shows. 20
minutes into routing the changed nets, after two passes (864 and 658 violations), the router stopped on an
untouched scan flop again:

.. code-block:: text

   [ERROR DRT-1231] Pin u_merger.u_radio_queue.entry_region\[23\]\[1\]$_SDFFCE_PN0P_/SI does not have access point
   eco: DRT-1231, wires of all 83205 routed nets removed, routing again from the guides

The reroute along the guides, in the same session, began at 20,065 violations, as a first detailed route does, and
stalled at 656 from its fifth pass on (647 metal spacing, 7 cut spacing, 2 shorts, nearly all between the root nets
of gated clock trees, such as ``clknet_0_u_rx_fiber.g_entry[2].u_entry_gate.gated_clk``, and the M1/M2 rails). Run
E2's retry stalled the same way at 721, while detailed routing in a session of its own routed the same kind of
placement clean in runs R3 and R4. Both observations point at the router's state after an aborted run and at the
access points kept in the database, which were computed before global-routing repair moved cells; the flow now
computes them again after that repair (commit 43b7390), which no run has tried yet. The violations lie on nets with
the tree builder's non-default rule (double spacing), at their M1 and M2 pin connections beside the rails, which a
fresh routing session met; dropping that rule on the short root nets of gated trees is the other candidate.

A second round mended the setup miss with three cells and routed their five nets, again to 656 violations. The ECO
stage took 111 minutes and 33.8 GB:

.. list-table::
   :header-rows: 1

   * -
     - setup at SS
     - hold at SS
     - hold at FF
     - slew violations
     - core tree at SS (flow's report)
     - router violations
   * - route (R4)
     - -1.1 ps
     - +9.3 ps
     - +2.3 ps
     - 73
     - 276.9 to 359.6 ps, skew 82.7 ps
     - 0
   * - ECO round 1
     - -1.4 ps
     - +9.1 ps
     - +4.6 ps
     - 6
     -
     - 656
   * - ECO round 2 (E3)
     - +20.0 ps
     - +9.1 ps
     - +4.6 ps
     - 0
     - 276.1 to 340.0 ps, skew 63.9 ps
     - 656

These are the flow's own figures under the merged constraints. Moving the macro clock buffers took the core tree's
latest sink from 359.6 to 340.0 ps and its skew from 82.7 to 63.9 ps. The final database has 82,303 cells and
10,860 um2 of cells (56.1% of the L core).

Sign-off (S2)
-------------

The whole sign-off run took 21 minutes on the database of E3 and ended ``SIGNOFF FAIL`` with 22 checks passed. One
item failed on the design:

.. code-block:: text

   FAIL  ir   fail drop/VSS: 4.2963 % (at most 3), 30.1 mV at clkbuf_macro_11 (173.826, 90.72)

Every other failed item was a pending row under which nothing failed any more, which sign-off counts as a failure
until the row is removed (``nothing fails under the pending row ...: remove the row``): the rtl comparison, the
crossing of scan chain 15, output hold in shift mode, the clock tree and port buffer items, slew, and static drop on
VDD. Those rows left the pending list with this record. Figures from the run's report, against run S1:

.. list-table::
   :header-rows: 1

   * - item
     - run S1
     - run S2
   * - setup, worst over modes and corners
     - +4.4 ps at SS
     - +20.0 ps at SS (func)
   * - hold, worst over modes and corners
     - -1.2 ps (output hold, shift, FF)
     - +4.6 ps
   * - slew and capacitance
     - 1 pin over at SS
     - none over (worst 318.4 ps against 320)
   * - rtl comparison
     - 3,046 registers and 613 macro inputs differ
     - 10,524 of 10,654 registers proved, the other 130 over 64 random runs of 20,000 cycles with no difference,
       and 2,196 of 2,196 macro inputs proved
   * - crossings
     - chain 15 ends on a synchronizer
     - every crossing holds its scheme
   * - static IR drop, VDD
     - 3.17%
     - 1.25% (8.75 mV at bank 7)
   * - static IR drop, VSS
     - 4.79% at bank 3
     - 4.30% at the lower leg's top row (open)
   * - power (workload, TT)
     - 151.6 mW
     - 151.7 mW
   * - routing and DRC
     - passed (85 of 425 windows)
     - passed (85 of 425 windows)
   * - bench and goals
     - passed
     - passed; worst pass-through 18.432 ns, rebuild 27.112 ns

The VSS peak lies on the lower leg's top row, just under the notch, where the lower leg's M9 straps end at
y = 89.77 um and the row's rails reach the grid only along M1 and M2. The cells there dropped 26 mV in run S1
already. The ECO stage's move put the clock buffer of bitmap macro 1 on that row, and its current made it the
worst point. The grid has to reach the lower leg's last rows; that is the next fix and was not tried here. The
router's 656 markers are spacing against the tree builder's double-spacing rule, which sign-off does not apply (it
holds such nets to the LEF's spacing, and found no violation).

The project's own checks passed on the final database and netlist:

.. code-block:: text

   xprop: PASS 0 unknown control samples of 83430 over 6000 ns after the five resets were released
   occ: PASS 6 triggers, u_occ_core 12 and u_occ_dec 12 pulses (2 per trigger at the 4th and 5th raw edges), 0 fast pulses in shift
   scan: PASS 16 chains shift 851 random bits intact, 650 to 651 flops (0.1% from the mean)
   capture_trace: PASS every fast-domain clock pin hangs from its OCC output (u_occ_core 8854, u_occ_dec 125; 10 OCC control registers on the raw clocks)
   vt: PASS SLVT 6.9% of 82303 cells (limit 28%)
   clocks: PASS worst skew 60.2 ps (SS clk_core, limit 80), worst insertion 342.9 ps (SS clk_core, limit 350)

The core tree keeps 7.1 ps of insertion margin and 19.8 ps of skew margin at SS; its latest pin is bank 2's SRAM
read clock and its earliest a bitmap register.
