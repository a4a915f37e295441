Route R1: first clock trees and routing
=======================================

Run R1 took the placed database of run P9 (RTL of commit 956c92f, ``SOLVER_COLUMNS`` = 2) through clock tree
synthesis, global routing and detailed routing on M1 to M7. The SRAM clock pins were taken off the nets before the
tree was built and hung on the nearest leaf buffer of the register tree afterwards (30 pins), clock wires were
estimated on M5, and the tree was built with the flow's LVT and SLVT buffers.

.. image:: images/route_r1.png
   :width: 600

Clock trees at SS, as the flow measures them after routing (nominal, without OCV):

.. code-block:: text

   clock route clk_core: u_occ_core.u_scan_mux.u_mux SS 8218 sinks, latency 301.5 to 389.2 ps, mean 325.0, skew 87.7 ps
   clock route clk_dec: u_occ_dec.u_scan_mux.u_mux SS 125 sinks, latency 256.5 to 294.1 ps, mean 266.7, skew 37.6 ps
   clock route clk_rxa: u_test_mux_rxa.u_mux SS 585 sinks, latency 182.2 to 200.3 ps, mean 188.1, skew 18.1 ps
   clock route hclk: u_test_mux_hclk.u_mux SS 352 sinks, latency 150.8 to 175.0 ps, mean 158.4, skew 24.2 ps
   clock route clk_core: u_occ_core.u_scan_mux.u_mux slew at most 64.5 ps, 15 pins over 60 ps

Global routing ended with no overflow (M2 at 42.8% and M3 at 33.9% of their resources, 640,513 um of wire).
Detailed routing took 67 minutes on 8 threads and 27.7 GB and ended with no violation and no antenna violation:

.. code-block:: text

   route: 0 violations after detailed routing, 0 antenna violations
   timing route SS: setup wns -18.7 ps, tns -55.8 ps; hold wns 13.0 ps, tns 0.0 ps
   timing route FF: setup wns 269.1 ps, tns 0.0 ps; hold wns -6.8 ps, tns -57.0 ps

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at SS
     - hold at FF
     - cells
     - utilization
   * - after the tree and its repair
     - -0.4 ps
     - +22.7 ps
     - +3.7 ps
     - 71,035
     - 48.8%
   * - global route, after repair
     - -0.2 ps
     - +15.5 ps
     - -0.9 ps
     - 71,554
     - 48.9%
   * - detailed route
     - -18.7 ps
     - +13.0 ps
     - -6.8 ps
     - 71,554
     - 48.9%

The session crashed (signal 11 in OpenSTA's fanout check) after it had written ``route.odb`` and its SPEF, so the
closing rule report of this run is missing. The misses that remain (setup -18.7 ps, hold -6.8 ps at FF, core
insertion delay 389 ps against 350 and skew 87.7 ps against 80, and 15 clock pins over the 60 ps slew limit) are
the work of the ECO stage and of the next tree. The sign-off command has not yet been run on this database, and the
database predates the merger change of commit 06f9f40, so it is not the design of the current RTL.

ECO round on R1
---------------

The scripted ECO stage (``flow/feed_arbiter/eco.tcl``) read the routed database with its SPEF, repaired setup,
hold and slew in place (29 cells added, the wires of 45 nets removed) and routed those nets again:

.. code-block:: text

   rules eco_start: 53 slew, 0 capacitance violations
   eco: round 1, 0 violations after detailed routing
   timing eco_1 SS: setup wns 1.0 ps, tns 0.0 ps; hold wns 19.2 ps, tns 0.0 ps
   timing eco_1 FF: setup wns 269.1 ps, tns 0.0 ps; hold wns 2.1 ps, tns 0.0 ps
   rules eco_1: 0 slew, 0 capacitance violations

.. list-table::
   :header-rows: 1

   * - database
     - setup at SS
     - hold at FF
     - slew violations
     - router violations
     - cells
   * - route (R1)
     - -18.7 ps
     - -6.8 ps
     - 53
     - 0
     - 71,554
   * - ECO round 1 (E1)
     - +1.0 ps
     - +2.1 ps
     - 0
     - 0
     - 71,583

The clock trees are unchanged by the ECO (core insertion 389 ps at SS, skew 87.7 ps). These figures are the flow's
own timing; the sign-off command has not judged this database, whose RTL predates commit 06f9f40.
