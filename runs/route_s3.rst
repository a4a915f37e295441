Runs R5, E4 and S3: the grid's last row and the ECO's routing rule
====================================================================

Run R5 took the RTL of commit a7306d1 from a clean clone and an empty build folder through
``make signoff SIGNOFF_FLAGS=--record``. Synthesis to detailed routing ran on commit e5b3e0e. The ECO stage's
changes (commit 7f48532) were merged into the run's clone while detailed routing ran, ahead of the ECO stage, so
every stage's inputs are those of commit 7f48532.

.. image:: images/route_s3.png
   :width: 600

What changed since run S2
-------------------------

.. list-table::
   :header-rows: 1

   * - class
     - cause found in run S2
     - change
   * - static IR drop
     - the lower leg's top row has its upper rail on the notch edge, above the last M6 strap that the lower leg's
       straps reach, so its cells drew their ground current along the M1 and M2 rails from the tall leg (all 64
       points over 3% lay on that rail)
     - the lower leg has no row at the notch edge (e5b3e0e); a probe on S2's layout with the grid rebuilt and
       those points left out gave 12.3 mV (1.76%)
   * - ECO routing
     - a new router session judged the tree's double-spacing rule on routed wiring that the route stage had left
       (864 markers before E3 changed a net, 649 of them M1 and M2 spacing), could not clear them, and stopped
       with DRT-1231 on an untouched pin
     - the rule is taken off every net before the ECO routes, and DRT-1231 is answered first by rerouting the
       named cells' nets (7f48532)
   * - global-routing repair
     - stale access points suspected behind DRT-1231; 73 slew misses after extraction in run R4
     - access points computed again after repair, and a 15% slew margin (43b7390, first routed here)

Global and detailed routing (R5)
--------------------------------

Global routing took 25 minutes, with a CI run beside it, and was accepted at setup -0.8 ps and hold +0.2 ps
(S2: +5.1 and +4.5 ps). Detailed routing took 49 minutes on 8 threads and 28.3 GB and ended clean:

.. code-block:: text

   route: 0 violations after detailed routing, 0 antenna violations
   timing route SS: setup wns -24.1 ps, tns -37.8 ps; hold wns 11.1 ps, tns 0.0 ps
   timing route FF: setup wns 284.8 ps, tns 0.0 ps; hold wns -6.1 ps, tns -7.3 ps
   rules route: 31 slew, 0 capacitance violations

ECO stage (E4)
--------------

With the spacing rule off its 198 nets, one round moved the 17 macro clock buffers beside their macros and repaired
setup, hold and slew with 24 changed cells, whose 32 nets were rerouted without a DRT-1231 and with no marker left.
The stage took 17 minutes and 31.1 GB, against 111 minutes in run E3.

.. code-block:: text

   eco: double-spacing rule taken off 198 clock nets
   eco: round 1, 24 cells added, resized or moved, wires of 32 nets removed
   eco: round 1, 0 violations after detailed routing
   timing eco_1 SS: setup wns 7.3 ps, tns 0.0 ps; hold wns 11.1 ps, tns 0.0 ps
   timing eco_1 FF: setup wns 284.8 ps, tns 0.0 ps; hold wns 5.4 ps, tns 0.0 ps
   rules eco_1: 0 slew, 0 capacitance violations

Sign-off (S3)
-------------

Sign-off took 14 minutes and ended ``SIGNOFF FAIL`` with 26 checks passed. Two items failed:

.. code-block:: text

   FAIL  crossings    9 of 10 items passed
         fail synchroniser/u_ahb_regs.transfer_request: ... stage 1 of 2 (u_ahb_regs.u_transfer_request_sync.meta)
         must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_15_1, u_ahb_regs.request_sync
   FAIL  ir           2 of 3 items passed
         fail pending/drop/VSS: nothing fails under the pending row feed_arbiter:ir:drop/VSS: remove the row

Static drop closed: VDD 1.26% (8.79 mV at bank 0's clock buffer, (96.12, 158.49)) and VSS 1.23% (8.62 mV at
bank 7), where S2 had 1.25% and 4.30%. The ir failure is the pending row that the run made stale.

The crossing failure is new. Scan chain 15 left the ``hclk`` tree on the first stage of the AHB transfer-request
synchronizer, so a lockup latch hung on that stage's output. The stitching code kept first stages off a chain's end
only, and this placement put one at the end of a run of one tree. From commit 43b0bd4 the last flop of every run
that is not a first stage moves to the run's end, and the own floorplan rules look for a lockup latch after a first
stage. Run on R5's placed database, they fail with
``synchronizer first stage u_ahb_regs.u_transfer_request_sync.meta$_SDFF_PN0_ feeds lockup latch scan_lockup_15_1``.

.. list-table::
   :header-rows: 1

   * - item
     - run S2
     - run S3
   * - setup, worst over modes and corners
     - +20.0 ps at SS
     - +7.3 ps at SS (func and capture), to the syndrome store's read address
   * - hold, worst over modes and corners
     - +4.6 ps
     - +8.8 ps (FF)
   * - slew and capacitance
     - worst slew 318.4 ps against 320
     - worst slew 309.8 ps against 320
   * - static IR drop, VDD / VSS
     - 1.25% / 4.30%
     - 1.26% / 1.23%
   * - crossings
     - every crossing holds its scheme
     - chain 15's lockup latch on a synchronizer's first stage
   * - rtl comparison
     - 10,524 of 10,654 registers proved
     - 10,525 of 10,655 registers proved, the rest over 64 random runs with no difference; 2,196 of 2,196 macro
       inputs
   * - power (workload, TT)
     - 151.7 mW
     - 151.8 mW
   * - routing and DRC
     - passed, the router's 656 markers open
     - passed, and the router left no marker
   * - cells in the final database
     - 82,303
     - 83,132 (10,932 um2, 56.3% of the L core)

The own checks passed except the clock check:

.. code-block:: text

   clocks: FAIL 1 misses: SS clk_core insertion 353.1 ps; worst skew 66.8 ps (SS clk_dec, limit 80), worst
   insertion 353.1 ps (SS clk_core, limit 350), parasitics extracted on build/flow/final.odb

The latest core sink was bank 1's SRAM write clock. A session on the final database at SS put each macro clock
buffer's input 38 to 58 ps after the input of the level-5 buffer that drives it: the level-5 net, loaded with 10 to
23 leaf and macro buffers, runs across the macro to the buffer beside it. Registers hang on the same net through
leaf buffers placed among them. From commit 43b0bd4 each macro buffer hangs on the net one level up and stands
beside its macro from the tree stage on.

Run S4a and a tree-stage probe
------------------------------

Run S4a (commit 43b0bd4) hung each SRAM clock buffer on the net one level above the leaf buffer nearest the macro,
beside the macro. On that placement the level above was a level-2 trunk for the block buffer's banks, and the tree
stage reported core latency of 311.0 to 412.1 ps at SS with 101.1 ps of skew (S3: 303.9 to 374.6 ps, 70.7 ps), and
``clk_dec`` skew of 116.0 ps. The run was stopped at global routing and the change taken back (commit 1b4d0c1).

A probe then ran the tree stage alone on the same placement with the buffers on the leaf buffer's net but placed
beside the macro from the start, where the ECO stage otherwise moves them. It reported 303.9 to 364.1 ps and 60.2 ps
of skew at SS, against 374.6 ps and 70.7 ps for run S4's tree stage on that placement. These are placement
estimates; since the ECO stage already puts the buffers there, the routed latency may not gain as much, and the
change was not put into a run.
