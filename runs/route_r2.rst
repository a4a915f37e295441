Runs P11, R2 and S0: the frozen outline, shorter clock roots and a first sign-off of the layout
===============================================================================================

Run S0 ran the sign-off command's layout, logic and timing groups on the routed and ECO-repaired database of run E1
(RTL of commit 956c92f), to find what the flow does not see before the frozen RTL was routed. Placement, macros, grid,
routing, LVS, DRC (89 of 442 windows, with 46,464 markers in the 21 rules that stock blocks also break), parasitics,
corners, clocks, constrained, sdc and exceptions passed. The other results were:

.. code-block:: text

   FAIL  crossings    2318 crossings with no [[crossing]] entry
   ERROR power        the workload test=workload fails on the final netlist: BENCH FAIL 24 errors
   FAIL  electrical   26 ports meet logic with no buffer or pad between: scan_in[10], ...
   FAIL  slack        hold/shift/SS: -0.08593 ns, counter_request to u_event_counters.u_request_sync.meta; 302 of 21052 endpoints miss
                      hold/capture/FF: -0.02007 ns, rxb_data[4] to u_rx_fiber.entry[220]; 555 of 21018 endpoints miss
                      hold/func/FF: -0.017389 ns, egress_data[1] to u_egress.u_fifo.u_macro/wdata_in[1]; 52 endpoints miss

The crossings were listed in the sign-off configuration with their schemes, and the check then passed on the same
netlist. The workload fails because that netlist predates the merger changes that the bench now expects. The ECO stage
now buffers the scan ports, and the hold misses in shift and capture stand in the pending list.

Run P11 placed the frozen RTL (commit 7c2964c) in the outline derived from its synthesized area at 52%, 243.00 by
162.00 um. The core reset's synchronous fan-out to about 9,000 registers is the worst path with ideal clocks
(-48.0 ps at SS); the tree stage's timing repair closes it (+0.4 ps at SS).

The tree stage then showed where the core clock's insertion delay went. The OCC's own registers on the port net
were delayed by the builder to 387 ps to match the tree below the OCC, the port net had two buffer stages, the clock
pins sat in the middle of the north edge, 60 um west of the point nearest the middle of the L, and two delay buffers
were added to the register branch. The clock and reset pins were moved to the east end of the north edge, as the plan
places them, the port nets' buffers are taken out after the tree, and the delay buffers were cut back:

.. list-table::
   :header-rows: 1

   * - tree stage, clk_core at SS
     - insertion (ps)
     - mean (ps)
     - skew (ps)
   * - stock pins and tree
     - 321.2 to 403.0
     - 355.1
     - 81.8
   * - pins at the east end, delay buffers cut back
     - 310.1 to 385.4
     - 343.2
     - 75.4
   * - port nets unbuffered as well
     - 272.2 to 347.6
     - 305.3
     - 75.4

Run R2 took that tree through global routing with no overflow (M2 at 50.1% and M3 at 39.0% of their resources,
671,324 um of wire). Its timing at global routing, in the flow's own view:

.. code-block:: text

   timing grt SS: setup wns -0.1 ps, tns -0.1 ps; hold wns 24.7 ps, tns 0.0 ps
   timing grt FF: setup wns 280.9 ps, tns 0.0 ps; hold wns 1.7 ps, tns 0.0 ps
   clock grt clk_core: u_occ_core.u_scan_mux.u_mux SS 8854 sinks, latency 278.5 to 363.0 ps, mean 315.7, skew 84.5 ps
   clock grt clk_dec: u_occ_dec.u_scan_mux.u_mux SS 125 sinks, latency 195.2 to 280.8 ps, mean 247.3, skew 85.6 ps
   rules grt: 85 slew, 0 capacitance violations

Detailed routing was stopped at 70% of its first pass (9,903 violations, 25.8 GB, 13 minutes), because the session
had no time left for the ECO, finish and sign-off stages after it. No layout picture was made of R2, and nothing after
global routing was measured on the frozen RTL.
