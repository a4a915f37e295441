Placement with spare cells (run P30)
====================================

Run P30 places the release 2.0 RTL (commit 8ce8474, the fiber-late counter merged) with the spare cells of the
plan (Spare cells), from an empty build folder. The placement stage inserts 24 clusters after global placement and
before scan stitching. The same RTL placed without spares, with the flow of commit 8ce8474, is the reference.

The first two attempts stopped. Stitching takes each flop's output net for the next scan input, and a spare flop
had none:

.. code-block:: text

   [ERROR ODB-0440] Attempt to connect iterm spare_egress_1_29/SI to a null net

Each spare flop now gets an output net. The next attempt placed but failed the placement checks on 1,536 supply
pins (``spare_merger_7_15/VDD is not on VDD``), because ``global_connect`` passes over ``dont_touch`` cells. The
spare script now connects the supplies before it holds the gates. A probe of sign-off's structure and equiv checks
on that database then stopped in the netlist reader, on a cell and a net of one name (``scan_tie_low``, which the
scan stage leaves on the placed database). The spare tie nets had the names of their tie cells too, so they are now
named ``spare_UNIT_N_low_M``, and the spare check fails on such a pair. That last change moved no cell.

.. code-block:: text

   spares: 648 gates and 96 flops (core 76, hclk 12, dec 4, rxa 2, rxb 2) in 24 clusters, 120 tie cells
   scan: 16 chains of 659 to 660 flops, 34 lockup latches
   spares: unit merger        8 clusters over 116.5 x  61.3 um, every cell within  21.5 um of one (bound  37.1 um)
   spares: unit bus           3 clusters over  28.4 x 126.9 um, every cell within  23.0 um of one (bound  41.5 um)
   spares: 744 spare cells (648 gates, 96 flops, 103.6 um2) and 120 tie cells in 24 clusters, 1.04% of 71640 standard cells
   spares: PASS 24 clusters hold the kit, their flops and tie cells, on build/flow/place.odb

Every cell of a cluster ended within 2.8 um of its centre after legalization (the plan allows 8 um). Timing at
placement did not move. The worst path in func and capture is still ``counter_select[0]`` on ``hclk``.

.. list-table::
   :header-rows: 1

   * - figure
     - without spares
     - with spares (P30)
   * - cells (``make check-vt``)
     - 70,901
     - 71,763
   * - cell area
     - 9,894.2 um2
     - 10,003.5 um2
   * - utilization of the L core (``make check-floorplan``)
     - 53.0%
     - 53.3%
   * - setup at SS, flow, func and capture (placement checks)
     - -27.9 ps, TNS -97.3 ps
     - -27.9 ps, TNS -97.3 ps
   * - setup at SS, shift
     - +586.0 ps
     - +586.0 ps
   * - scan chains
     - 16 of 653 to 654 flops
     - 16 of 659 to 660 flops
   * - SLVT share
     - 3.8%
     - 4.0%

.. figure:: images/spares_place.png

   The 24 clusters of run P30 (highlighted) among the macros; ``make spares-image`` writes the picture.

Checks
------

``make place`` from an empty folder, ``make check-floorplan check-spares``, ``make check-xprop check-occ check-scan
check-capture-trace check-vt CHECK_STAGE=place`` and ``signoff run signoff/feed_arbiter.toml --early
build/flow/place.odb --out build/ci/early`` all passed (early: ``SIGNOFF PARTIAL``, 5 passed). The scan check shifted
860 random bits through every chain, and the capture check found 8,966 clock pins below OCC A and 129 below OCC B,
the 76 and 4 spare flops among them.

The spare check was seen to fail twice. ``make check-spares-fault`` runs it with settings that take one cluster off
the merger's grid, against the placed design that has it:

.. code-block:: text

   spares: FAIL cluster merger_7 is not in the settings
   check-spares-fault: failed on the planted fault, as it must

A copy of the database with cluster ``merger_3`` deleted (odb refused until ``dont_touch`` was cleared on its cells
and tie nets, ODB-0362 and ODB-0372) failed too:

.. code-block:: text

   spares: FAIL cluster merger_3 is missing
   spares: FAIL unit merger has a cell 45.1 um from its nearest cluster, over 37.1 um

Sign-off's structure and equiv checks were run on the placed database through a copy of the configuration under
``build/ci`` whose database is a copy of P30's with the net ``scan_tie_low`` renamed, and so was the rtl check.
All three passed with no new ``[[allow]]`` or ``[[inserted]]`` entry: ``structure`` 7 of 7 items, ``equiv`` 6 of 6
and ``rtl`` 7 of 7, both with ``scan_en`` at 0. rtl left 130 of 34,410 compare points to 20,000 random cycles
(``link_valid``, ``link_invalid`` and solver assembly bits), as on release 1.1.

Clock tree stage
----------------

``make cts`` ran once on the placement before the tie nets were renamed, whose cells are in the same places, and the
stage's script ran once on the reference placement. The tree reached every spare flop: the spare check passed on the
clock tree database, tracing each flop's clock through the tree's buffers to its root, and the capture check found
the same 8,966 and 129 clock pins below the OCCs. The 120 held tie cells were kept as they were.

.. list-table::
   :header-rows: 1

   * - clock tree stage, placement parasitics
     - without spares
     - with spares
   * - setup at SS
     - -13.1 ps, TNS -63.9 ps
     - -6.3 ps, TNS -42.1 ps
   * - hold at FF
     - +4.8 ps
     - +4.9 ps
   * - ``clk_core`` below OCC A at SS: sinks, latest, skew
     - 8,877, 356.1 ps, 72.1 ps
     - 8,953, 365.3 ps, 82.1 ps
   * - ``clk_dec`` below OCC B at SS: sinks, latest, skew
     - 125, 267.5 ps, 61.5 ps
     - 129, 280.8 ps, 78.0 ps
   * - ``clk_core`` clock pins over 60 ps of slew
     - 0
     - 10 (61.0 ps)

Clusters anchored on their smallest tree (run P31)
--------------------------------------------------

The wider trees were taken to come from clusters whose grid points sat away from the sinks of their flops' trees.
Commit e114143 moves each cluster onto the unit's nearest flop of the cluster's
smallest clock tree (``clk_dec`` in the egress, ``clk_rxa`` and ``clk_rxb`` in the ports, ``hclk`` in the bus
registers, ``clk_core`` elsewhere) instead of onto its nearest cell. ``make place``, ``make check-floorplan
check-spares`` and ``make cts`` then ran from an empty build folder.

.. code-block:: text

   spares: egress_0         at ( 205.5,   37.4) um, 27 gates, 4 flops (core 2, dec 2), 5 tie cells, within 2.5 um
   spares: PASS 24 clusters hold the kit, their flops and tie cells, on build/flow/place.odb
   timing cts SS: setup wns -3.2 ps, tns -15.8 ps; hold wns 21.4 ps, tns 0.0 ps
   clock cts clk_core: u_occ_core.u_scan_mux.u_mux SS 8953 sinks, latency 283.2 to 357.9 ps, mean 303.3, skew 74.7 ps
   clock cts clk_dec: u_occ_dec.u_scan_mux.u_mux SS 129 sinks, latency 200.6 to 272.0 ps, mean 230.1, skew 71.4 ps
   clock cts clk_core: u_occ_core.u_scan_mux.u_mux slew at most 60.2 ps, 3 pins over 60 ps

.. list-table::
   :header-rows: 1

   * - clock tree stage, SS
     - without spares
     - P30
     - P31
   * - ``clk_core`` skew, latest sink
     - 72.1 ps, 356.1 ps
     - 82.1 ps, 365.3 ps
     - 74.7 ps, 357.9 ps
   * - ``clk_dec`` skew, latest sink
     - 61.5 ps, 267.5 ps
     - 78.0 ps, 280.8 ps
     - 71.4 ps, 272.0 ps
   * - setup at SS
     - -13.1 ps
     - -6.3 ps
     - -3.2 ps

The skew fell by 7.4 ps on ``clk_core`` and 6.6 ps on ``clk_dec``, and stays 2.6 and 9.9 ps above the design
without spares. A ranking of every sink by latency on the databases of P30, P31 and the design without spares (review
row R32) shows no spare flop as the earliest or the latest sink in any of them, and ``clk_dec``'s spread is set by
``u_reset_sync_credit.meta``, 60 um from the egress. The anchoring is therefore not shown to be the cause of the
gain, and the swing is more likely the tree builder's topology moving with any change of its sinks. Both trees stay
under the specification's 80 ps here, and the routed figures decide.

With unit mapping (run P32)
---------------------------

Run P32 is ``make place``, ``make check-floorplan check-spares`` and ``make cts`` of commit 0a1c176, the release 2.0
candidate with the unit mapping of run P23 and the spares, from an empty build folder. Two placements before it
stopped. In the first, every ``clk_rxa`` flop of the radio port lay within 16 um of another cluster, and the spare
stage found no anchor for the radio cluster, so a cluster now falls back to the unit's cells. In the second, the spare
check failed, since the block buffer's one cluster, anchored on a flop far from its grid point, left a cell in the
middle of the unit 61.0 um away against a bound of 54.9 um. A cluster now takes a flop of its tree only within twice
the cluster radius of its grid point, and the block buffer has two clusters (775 spare cells and 125 tie cells in 25
clusters).

.. code-block:: text

   spares: unit merger        8 clusters over 116.6 x  60.2 um, every cell within  28.7 um of one (bound  37.0 um)
   spares: unit banks         2 clusters over  54.4 x  55.6 um, every cell within  31.8 um of one (bound  46.6 um)
   spares: 775 spare cells (675 gates, 100 flops, 107.9 um2) and 125 tie cells in 25 clusters, 1.02% of 76069 standard cells
   spares: PASS 25 clusters hold the kit, their flops and tie cells, on build/flow/place.odb
   timing func: setup wns -49.4 ps, tns -587.0 ps
   timing cts SS: setup wns 0.6 ps, tns 0.0 ps; hold wns 16.2 ps, tns 0.0 ps
   timing cts FF: setup wns 285.6 ps, tns 0.0 ps; hold wns 4.8 ps, tns 0.0 ps
   clock cts clk_core: u_occ_core.u_scan_mux.u_mux SS 8974 sinks, latency 288.7 to 359.9 ps, mean 314.3, skew 71.2 ps
   clock cts clk_dec: u_occ_dec.u_scan_mux.u_mux SS 129 sinks, latency 234.3 to 268.6 ps, mean 246.7, skew 34.2 ps

Under unit mapping the merger's cells spread further than under flat mapping, where only its registers carried its
name, and the farthest merger cell in the middle of the unit lies 28.7 um from a cluster, beyond the 22 um of the
fiber-late change.

Not checked
-----------

In run P30 the spares widened both fast trees at this stage: ``clk_core`` skew rose by 10.0 ps to 82.1 ps and ``clk_dec`` by
16.5 ps, and ten core clock pins exceed the 60 ps slew limit by up to 1 ps. The specification's 80 ps is judged on
the routed design, which was not built, and which sinks set the spread was not looked into. The placement stage's
own end-of-stage report read -559.4 ps without spares and -711.0 ps with them, while a fresh session on each saved
database reads -27.9 ps for both, as the placement checks do; the cause of the difference was not looked into.
Routing, a metal-only ECO that uses a spare, sign-off's other checks and every stage after the clock trees were not
run.

ECO 1 mapped onto the spares (run P42)
--------------------------------------

Run P42 is ``make spares-fit`` on a copy of the placed database of run R11, the release 2.0 build of commit 6a83738
(``build/flow/place.odb`` of that build, SHA-256 beginning ``e2afaeb4``, with 775 spare cells in 25 clusters). The
script takes the 37 registers that ECO 1 added to release 1.1, by their release 2.0 names (``merger_fiber_late`` in
the merger, ``step[16]``, ``low[79:64]``, ``low_carry[4]``, ``high[79:64]`` and ``select_held[2]`` in the event
counters, ``counter_select[2]`` in the bus registers), and the gates whose every load is one of those registers or
another such gate. Each cell is mapped to a spare of its class, a register to a spare flop of its own clock domain,
and an AND, OR, AO or OA gate whose type the kit lacks asks for a spare inverter at its place as well. In each class
a maximum matching first gives as many cells as possible a spare of their own within 22 um, and the other cells then
take the nearest free spare. Distances are straight lines between cell centres.

.. code-block:: text

   spares-fit: cells placed over (25.0 to 139.5, 43.1 to 153.8) um
   spares-fit: 37 registers match, 103 gates feed them alone, 63 inverters added after AND, OR, AO and OA gates, 12 gates wider than every spare of their class
   spares-fit: farthest u_event_counters.cell_534                 67.3 um (NAND/NOR)
   spares-fit: measured, no bound on distance: 203 cells of ECO 1 on 775 spares, 102 within 22 um, worst 67.3 um, median 21.9 um, 0 without a spare of their class; slack not computed

.. list-table::
   :header-rows: 1

   * - class
     - needed
     - spares in the die
     - within 22 um
     - worst (um)
     - median (um)
   * - flop, ``clk_core``
     - 36
     - 80
     - 9
     - 59.5
     - 28.6
   * - flop, ``hclk``
     - 1
     - 12
     - 0
     - 31.2
     - 31.2
   * - inverter or buffer
     - 67
     - 200
     - 37
     - 50.6
     - 18.1
   * - NAND, NOR (AND, OR)
     - 81
     - 200
     - 38
     - 67.3
     - 23.3
   * - AOI, OAI, AO, OA
     - 9
     - 200
     - 9
     - 16.9
     - 12.4
   * - XOR, XNOR
     - 9
     - 75
     - 9
     - 21.1
     - 14.8

Half of the cells (102 of 203) find a spare of their class within the 22 um over which release 1.2 legalized ECO 1's
cells. The XOR and AO or OA gates all do, the registers do not. Only 9 of the 36 core registers have a spare flop
within 22 um and the farthest goes 59.5 um, and the nearest ``hclk`` spare flop lies 31.2 um from
``counter_select[2]``. Of the 81 NAND and NOR gates, most of them AND or OR gates, 38 fit within 22 um, and the carry
logic near the top of ``high`` goes 67.3 um. Placement spreads the counter's cells over 115 by 111 um, while the
counters' two clusters hold 8 core flops and 16 NAND or NOR spares, so the other cells take spares of other units'
clusters. ECO 1 could therefore not be rebuilt within 22 um of its cells from the spares as placed, as review row R31
found.

The script was seen to fail. ``make spares-fit-fault`` gives it a register name that the database does not hold:

.. code-block:: text

   spares-fit: FAIL could not run: no register matches ^u_event_counters.fiber_late_count
   spares-fit-fault: failed on the planted fault, as it must

With the registers of ``u_occ_core`` as the target it failed on a class that has no spare in the die (``spares-fit:
FAIL no spare of class flop port clk_core (5 needed) in the die``), on the scan stage's database on ``no spare
cells``, and on a truncated copy of the database on ``no design read``.

Slack was not computed. No spare was connected and no wire was estimated, so the run says nothing about timing. The
count follows release 2.0's synthesis of the counter inside the event counters, not ECO 1's 262 cells mapped on their
own. The read multiplexer of the fifth counter and the decode of 0x090 share gates with the other counters' read path
here, so they are outside the cone, and so are the merger's gates of the fiber-late event that also feed other merger
logic. The 12 gates wider than any spare of their class (OR4, OR5, AND4) would each take a second spare, and gates are
matched by class rather than by exact function (the kit has no OA211 in any form), so both are left out of the
count. Tie cells, the TIEHI of row R31 among them, hold buffers and routing were not looked at.
