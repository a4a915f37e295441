Release 2.0 builds (runs R8 to R11, E8, S13 to S15)
===================================================

Release 2.0 puts the fiber-late counter into the RTL, adds spare cells at placement (:doc:`spares_place`), and maps
each unit on its own in synthesis (:doc:`synth_units`). Each build below is ``make signoff`` in one call from a
clean clone and an empty build folder. Stage hashes name their inputs relative to the checkout since commit
1285bee, so a clone at another path reuses a build folder.

Flat mapping with spares (runs R8, E8, S13)
-------------------------------------------

Commit 6f0123b has the spares but still maps the design in one flat ABC run. It was built first, to take the spares
through routing, the ECO stage and sign-off while unit mapping was still judged at placement.

.. code-block:: text

   timing grt SS: setup wns 12.6 ps, tns 0.0 ps; hold wns 25.8 ps, tns 0.0 ps
   flow: route done, route 3138.75 s 28213632 KB
   route: 0 violations after detailed routing, 0 antenna violations
   eco: round 1, 26 violations after detailed routing
   timing final SS: setup wns 18.2 ps, tns 0.0 ps; hold wns 20.1 ps, tns 0.0 ps
   timing final FF: setup wns 281.1 ps, tns 0.0 ps; hold wns 3.8 ps, tns 0.0 ps
   clock final clk_core: u_occ_core.u_scan_mux.u_mux SS 8953 sinks, latency 262.0 to 332.4 ps, mean 283.9, skew 70.3 ps
   clock final clk_dec: u_occ_dec.u_scan_mux.u_mux SS 129 sinks, latency 178.6 to 233.8 ps, mean 215.1, skew 55.2 ps
   abstract: PASS macro, size, pins and layers (2879 lines) equal signoff/abstract_release_1.1.txt
   spares: PASS 24 clusters hold the kit, their flops and tie cells, on build/flow/final.odb
   SIGNOFF FAIL feed_arbiter (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Global routing took 23 minutes against 84 in run S7. Its repair met 1,195 setup and 5,038 hold endpoints and
inserted 4,182 hold buffers, where run S7's met 607 and 5,147 and inserted 31 before it gave up on the hold margin.
Why the two repairs differ this much was not looked into. The ECO stage's router left
26 markers (14 shorts, 9 end-of-line keep-outs and 3 cut spacings, most on clock nets), and sign-off's routing and
DRC checks then found none on the final database (``router_violations`` 0, ``drc_violations`` 0). Every check but
``record`` passed: crossings, equiv and rtl with the spares in the netlist, LVS, both rails' static drop, and the
clocks. ``record`` compares with the figures that ``runs/signoff.csv`` holds for release 1.1, and failed on the count
of excepted endpoints (2,696 against 2,692). The spare check passed on the final database too, so the tree stage and
the repairs left every spare in place (review row R39).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run S6)
     - run S13
   * - setup, SS
     - +21.0 ps
     - +18.2 ps
   * - hold, FF
     - +6.0 ps
     - +3.8 ps
   * - ``clk_core`` skew and insertion at SS (``make check-clocks``)
     - 69.5 ps, 340.6 ps
     - 69.2 ps, 339.3 ps
   * - static drop, worst rail
     - 1.71%
     - 2.02%
   * - cells in the final database
     - 82,503
     - 82,975
   * - power
     - 151.7 mW
     - 151.8 mW
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20

.. figure:: images/spares_r8.png

   Run R8's final database with the 24 spare clusters highlighted (``make spares-image SPARES_IMAGE_STAGE=final``).

The make call of this build was stopped by mistake after sign-off's gatesim check, with a command meant for another
build. The sign-off run went on to its verdict, whose lines and report are those above, but make did not start the
own checks, so ``make check-own`` ran afterwards on the same folder. Every own check passed:

.. code-block:: text

   scan: PASS 16 chains shift 860 random bits intact, 659 to 660 flops (0.1% from the mean) on build/checks/final.v
   capture_trace: PASS every fast-domain clock pin hangs from its OCC output (u_occ_core 8966, u_occ_dec 129; ...)
   clocks: PASS worst skew 69.2 ps (SS clk_core, limit 80), worst insertion 339.3 ps (SS clk_core, limit 350), ...
   check-own: PASS 6 checks

The core clock's margins are 10.8 ps of skew and 10.7 ps of insertion, against 10.5 and 9.4 ps in release 1.1. The hold margin shrank by 2.2 ps and the
setup margin by 2.8 ps against release 1.1, and the static drop rose by 0.31 points, which was not analysed.

Unit mapping with spares (run R9)
---------------------------------

Commit 0a1c176 maps each unit on its own with the settings of run P23, and places the spares (run P32). Global
routing ended below the stage's floor, so the stage kept ``grt_rejected.odb`` and stopped:

.. code-block:: text

   timing global SS: setup wns -49.2 ps, tns -4741.0 ps; hold wns 14.4 ps, tns 0.0 ps
   timing grt SS: setup wns -48.9 ps, tns -165.6 ps; hold wns 15.3 ps, tns 0.0 ps
   Error: route.tcl, 93 route: setup -48.9 ps against -25.0, hold 13.1 ps against -2.0; grt_rejected.odb kept

Every failing path after repair runs inside the fiber port FIFO, from ``u_rx_fiber.read_count[0]`` or ``[1]`` through
the read multiplexer to ``u_rx_fiber.word_data``, and each carries seven to nine hold buffers (``hold*``) besides an
``INVx4`` select driver of 119 ps. In run S13 the same paths met, since flat mapping built a faster multiplexer. The
port FIFOs were mapped at the core period as units off the paths that cross several units. Commit e8d3c3e maps
``u_rx_radio`` and ``u_rx_fiber`` at their own shortest delay, with the units of the cross-unit paths.

Unit mapping with the port FIFOs mapped for delay (run R10)
-----------------------------------------------------------

Run R10 is ``make signoff`` of commit e8d3c3e in a new empty folder. Global routing passed its floor with margin:

.. code-block:: text

   timing cts SS: setup wns 0.1 ps, tns 0.0 ps; hold wns 21.6 ps, tns 0.0 ps
   flow: grt done, grt 2756.18 s 3696192 KB
   timing grt SS: setup wns 14.7 ps, tns 0.0 ps; hold wns 22.2 ps, tns 0.0 ps
   timing grt FF: setup wns 295.0 ps, tns 0.0 ps; hold wns 10.6 ps, tns 0.0 ps
   area grt: 89151 cells, 11516 um2 of cells, 6414 um2 of macros, utilization 58.2%, SLVT 11.2% of cells

Mapping the port FIFOs for delay took back the 48.9 ps of run R9, and setup at this stage is 2.1 ps better than run
R8's flat mapping. The unit mapping costs 6,178 cells (89,151 against 82,973) and 534 um2 of cell area at this
stage, and doubles the SLVT share (11.2% against 5.2%, within the 28% limit). The run was stopped in detailed
routing, and its build folder was lost.

Release 2.0 (runs R11, S14 and S15)
-----------------------------------

Run R11 is ``make signoff`` of commit 6a83738 in one call, from a clean clone and an empty build folder. Its flow
inputs are those of commit e8d3c3e, and every figure up to global routing equals run R10's. The build took 2 h 48 min
to the sign-off verdict on eight threads (global routing 32 min, detailed routing 68 min at 29.9 GB, the ECO stage
22 min at 32.3 GB).

.. code-block:: text

   timing grt SS: setup wns 14.7 ps, tns 0.0 ps; hold wns 22.2 ps, tns 0.0 ps
   timing route SS: setup wns 19.5 ps, tns 0.0 ps; hold wns 13.9 ps, tns 0.0 ps
   timing route FF: setup wns 300.2 ps, tns 0.0 ps; hold wns 7.0 ps, tns 0.0 ps
   eco: double-spacing rule taken off 195 clock nets
   eco: loads of u_block_buffer.net_3129 (64) split behind two BUFx4_ASAP7_75t_R
   eco: round 1, 0 violations after detailed routing
   timing final SS: setup wns 19.5 ps, tns 0.0 ps; hold wns 13.8 ps, tns 0.0 ps
   timing final FF: setup wns 299.0 ps, tns 0.0 ps; hold wns 3.3 ps, tns 0.0 ps
   abstract: PASS macro, size, pins and layers (2879 lines) equal signoff/abstract_release_1.1.txt
   PASS  equiv        6 of 6 items passed, 265 s
   PASS  lvs          7 of 7 items passed, 364 s
   PASS  crossings    10 of 10 items passed, 486 s
   OPEN  record       15 of 19 items passed, 0 s
   SIGNOFF OPEN feed_arbiter (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults
   clocks: PASS worst skew 60.8 ps (SS clk_core, limit 80), worst insertion 329.8 ps (SS clk_core, limit 350), ...
   check-own: PASS 6 checks

Every check passed but ``record``, which still compared with release 1.1's figures: synthesized cells (79,450
against 75,009), cell area (11,517 against 10,884 um2), wire length (554,358 against 535,862 um) and excepted
endpoints (2,696 against 2,692). Equivalence now compares a unit-mapped netlist with the RTL and decides every point
in 265 s. The crossings check passed with the entries renamed for unit mapping (review row R40). After this run,
``make check-spares SPARES_ODB=build/flow/final.odb`` passed (25 clusters, 0.88% of 87,967 standard cells), so the
tree, the repairs and the ECO stage left every spare in its cluster (review row R39).

Run S14 is ``signoff run signoff/feed_arbiter.toml --record`` on run R11's folder, which wrote release 2.0's figures
into ``runs/signoff.csv`` and ended SIGNOFF FAIL on one item, the ``record`` pending row under which nothing failed
any more. Run S15 is ``signoff run signoff/feed_arbiter.toml --release`` on the same folder at commit d2576ee, which
removes that row:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS feed_arbiter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 2.0 is signed off by run S15.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run S6)
     - release 2.0 (run R11)
   * - setup, SS
     - +21.0 ps
     - +19.5 ps
   * - hold, FF
     - +6.0 ps
     - +3.3 ps
   * - ``clk_core`` skew and insertion at SS (``make check-clocks``)
     - 69.5 ps, 340.6 ps
     - 60.8 ps, 329.8 ps
   * - static drop, VDD and VSS
     - 1.71%, 1.63%
     - 1.65%, 1.46%
   * - cells, synthesized and in the final database
     - 75,009, 82,503
     - 79,450, 89,154
   * - cell area
     - 10,884 um2
     - 11,517 um2
   * - SLVT share
     - 6.8%
     - 11.2%
   * - power
     - 151.7 mW
     - 152.6 mW
   * - scan chains
     - 650 to 651 flops
     - 660 to 661 flops
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20

The core clock's margins grew, to 19.2 ps of skew and 20.2 ps of insertion (release 1.1: 10.5 and 9.4 ps). Two
margins shrank:

- Setup, by 1.5 ps. The worst path runs inside the bitmap unit, from ``u_merger.u_bitmap.c1_channel[2]`` to
  ``c2_bit_set``, and the same figure stood after detailed routing, so the ECO stage did not move it. The bitmap is
  mapped for delay as its own unit, and release 1.1 mapped it with the rest of the design. Why its path is 1.5 ps
  slower was not analysed.
- Hold, by 2.7 ps. The worst path is the write data of bitmap SRAM 0 at FF
  (``u_merger.u_bitmap.writeback_word[0][41]`` to ``g_macro[0].u_bitmap.u_macro/wd_in[41]``), in every mode. FF hold
  was +7.0 ps after detailed routing and +3.3 ps after the ECO stage. Timing this path at FF on both databases in
  a ``report_checks`` session outside the flow, with the func constraints and each stage's extraction, gave +12.8 ps after routing and +3.3 ps after the ECO
  stage. The launch side and the data path are the same to 0.1 ps. The SRAM's clock pin arrives 9.6 ps later,
  because the wire from ``clkbuf_5_30_0_core_clock_regs`` to ``clkbuf_macro_10`` takes 16.8 ps instead of 7.9 ps
  and the slew at the buffer's input rises from 35 to 59 ps. Neither buffer moved. The clock net's wiring changed in
  the ECO stage, which took the double-spacing rule off 195 clock nets before it routed (its capacitance went from
  23.3 to 24.3 fF). Which segment the router changed was not read.

The pass-through margin is unchanged at 0.216 ns. The short_fiber run of sign-off's bench in run S14 printed
18.432 ns, as in run B2, and sign-off's own figure stays 16.592 ns. The build used 6,651 more cells than release 1.1 (unit mapping
and the spares), and the SLVT share is 4.4 points higher, within its 28% limit.

.. figure:: images/route_r11.png

   Run R11 after detailed routing (``make backend-image``).

.. figure:: images/spares_r11.png

   Run R11's final database with the 25 spare clusters highlighted (``make spares-image SPARES_IMAGE_STAGE=final``).

Not checked
-----------

Run R9's hold buffers were not traced to the mode or clock pair that asked for them. Run R8's 26 ECO-stage markers
were not traced either, and run R11's ECO stage left none. The slowest path of run R11 was not compared path for path
with release 1.1's.
