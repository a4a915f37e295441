Metal-only ECO 2: each discarded copy counted once (runs S16, B3, M1, S17, M2, S18, M3, S20, S21)
===============================================================================================

Release 2.1 changes the meaning of ``COUNT_DROPPED``: a fiber copy that ``COUNT_FIBER_LATE`` counts is no longer
counted there too (interface, Register map). The change is built on release 2.0's final database (run R11) in the
metal layers alone, from one of its spare cells. No cell is added, removed, moved or resized, and the fill stays.

The RTL change is ``eco/dropped_once/rtl.patch``: the fiber copy engine's ``dropped`` output leaves out a header drop
that is late. The bench and reference model change in ``eco/dropped_once/bench.patch``. ``make eco-dropped_once``
applies both to a copy, so that main's ``make signoff`` still builds release 2.0.

The change as gates
-------------------

``scripts/eco_changes.py`` compares every register's next-state cone in the synthesis of release 2.0's RTL with that
of the patched RTL. A cone whose cells and wiring are unchanged matches by structure, and the rest are proved or
disproved with ABC (``scripts/prove_cones.py``). The unit mapping confined the change to the fiber copy unit and the
registers it feeds:

.. code-block:: text

   eco-changes: 10500 registers, 8788 with the same cone structure, 1712 to prove
   changed u_merger.dropped_seen[0] differ
   eco-changes: 1 registers changed, 1711 proved equal

The new next state of ``u_merger.dropped_seen[0]`` is its old one (the drop, ANDed with the core reset) with the
late flag taken out. In release 2.0 the late flag is the D net of ``u_merger.merger_fiber_late``, also ANDed with the
reset, and it implies the drop in the same cycle, since both come from the same header drop. Drop AND NOT late is
therefore drop XOR late, one spare XOR2 (``eco/dropped_once/patch.tcl``). No tool computes such a patch, so the
function was written from the two cones. It is proved by ``make eco-dropped_once-cones`` (the ECO's netlist against
the patched synthesis, register ``u_merger.dropped_seen[0]``, with ABC) and by sign-off's equiv check. With the XOR's
late input tied to its drop input, ``make eco-dropped_once-cones-fault`` finds the register to differ, and
``make eco-dropped_once-changes-fault`` (the released synthesis against itself) fails because it finds no change.

The spare and its wiring
------------------------

The stage ``flow/eco_metal.tcl`` runs in three sessions. The edit step takes the nearest free spare of the class to
the register that it drives, frees its inputs from the cluster's tie net and wires the patch. The tie net keeps its
released wiring less the elements that touch the freed pins (from run M3 on). The route step reads
the edited design from DEF into a scratch database, copies every other net's wiring into special wiring so that the
router takes it as fixed, and routes the touched nets on M1 to M4. The finish step writes the router's wiring of
those nets into the edited database with the wire encoder, checks that the written DEF gives them the same wiring,
and writes the GDS views, the netlist, the abstract and the extraction. The clock nets keep their wires and their
double-spacing rule, since the router never owns them.

The stage was first written as one session on the released database. That crashed in the router's write-back of
access points, and with those removed the router finished but took the wiring of every held net with it (the
extraction found 4 nets). The sign-off help's closing notes warn of both, and the DEF scratch session avoids them.
The lines below are run M3's.

.. code-block:: text

   eco: changed registers {u_merger.dropped_seen[0]}
   eco: dropped_once spare_merger_4_20/A reads u_merger.net_7207, driven by u_merger.cell_2564 (AND2x2_ASAP7_75t_R) 40.7 um away
   eco: dropped_once spare_merger_4_20/B reads u_merger.net_6117, driven by u_merger.cell_8089 (AND2x2_ASAP7_75t_R) 14.3 um away
   eco: dropped_once spare_merger_4_20/Y drives u_merger.dropped_seen[0]$_SDFF_PP0_/D, 9.3 um away (u_merger.net_7207 left it)
   eco: spare_merger_4_low_2 keeps its wiring less 2 elements on the pins that left it
   eco: 3 nets to route: eco_dropped_once u_merger.net_6117 u_merger.net_7207
   eco: 3 nets routed, 89429 signal and clock nets held with their wires

The four nets whose wiring changes are the two nets that the XOR reads, its new output net to the register's D pin,
and the tie net ``spare_merger_4_low_2`` that its inputs left. The spare's cluster, ``spare_merger_4``, keeps 26 gates and its 4
flops: 2 AO22, 2 AOI21, 1 AOI22, 1 BUFx2, 1 BUFx4, 4 INVx1, 2 INVx2, 3 NAND2, 1 NAND3, 3 NOR2, 1 NOR3, 2 OAI21,
1 OAI22, 1 XNOR2 and 1 XOR2 (the SLVT one), from ``make eco-dropped_once-image``.

.. image:: images/eco_dropped_once.png
   :width: 640
   :alt: final layout of release 2.1 with the used spare and the four rerouted nets highlighted

.. image:: images/eco_dropped_once_detail.png
   :width: 640
   :alt: the spare XOR2 and the four rerouted nets up close

Run S16: the crossing entry narrowed, on release 2.0's build
------------------------------------------------------------

The synchronizer entry of the FIFO pointers named every bit of the binary counts, while its reason covers only the
top bit, which synthesis shares with the Gray count. It now names ``write_count[3]`` and ``read_count[3]`` of the port
FIFOs and ``write_count[6]`` and ``read_count[6]`` of the egress. ``signoff run --only crossings`` on run R11's build
passed, 10 of 10 items.

Run B3: the bench
-----------------

The patched bench and model were built with Verilator as ``make bench-seeds`` builds them, in a scratch folder
outside the flow, on release 2.0's RTL and on the patched RTL. On release 2.0's RTL, 10 of the 12 runs fail on the
counters, for example:

.. code-block:: text

   review:  ERROR 29708.555 ns [counters] counter 08c reads 263, expected 247 to 247
   workload: ERROR 42272.556 ns [counters] counter 08c reads 335, expected 20 to 21
   workload: ERROR 42292.556 ns [counters] dropped and fiber late add up to 650, expected 335 to 335

``latency`` has no late copy, and ``reset_rxb``'s ranges after its reset are wide enough for either count. On the
patched RTL all 12 runs pass at seed 0, and seeds 1 to 20 of every run (240 runs) pass too. Every figure line equals
release 2.0's (pass-through 18.432 ns in ``short_fiber``, rebuild 27.112 ns, 49.997 Gb/s). Only ``review`` grows, by
the new case: 16 late one-word fiber copies meet the header drops of three rebuilt copies of an unmapped feed, and
``COUNT_DROPPED`` must rise by exactly 3 and ``COUNT_FIBER_LATE`` by exactly 16. On release 2.0's RTL the first rose
by 19. A probe bound into the scratch build showed a late fiber drop and a rebuilt drop in the same core cycle
(34552) at seed 0 and in each of seeds 1 to 20. The bench itself cannot see that the two meet, so a later change of
timing could separate them without a failure. The reference model's self-test passes with the new count and fails
with release 2.0's (``dropped fiber copies counted 6 times, expected 4``).

Run M1 and its sign-off, run S17 (commit 7492b65)
-------------------------------------------------

``make eco-dropped_once`` on run R11's build folder, whose stages make found unchanged by content. The stage took
22 s to edit, 92 s to route and about 5 minutes to finish, and left 0 router violations and 0 antenna violations.
The old wiring of the four nets lay on M1 to M4 and V1 to V3, and so did the new.

Sign-off ended ``SIGNOFF FAIL feed_arbiter_dropped_once (not signed off): 27 passed; failed: routing, drc, record``.
The frozen check passed all 17 items with 0 cells added, removed, resized or moved and 4 nets rerouted, and equiv
proved all 10,600 next states of the patched synthesis with none undecided. The two geometric failures are one
corner-to-corner spacing each, between a new wire and a held one:

.. code-block:: text

   fail rules/Corner_Spacing/M2: spare_merger_4_29_out and spare_merger_4_low_2 at 92.982 52.785 um
   fail rules/Corner_Spacing/M3: u_merger.net_6627 and u_merger.net_7207 at 96.075 52.986 um

The technology LEF has the rule (``LEF58_CORNERSPACING`` of 20 nm), and the router keeps it between wires that it
owns, but not against the special wiring that stands for the held nets. ``record`` failed because the ECO had no row
in ``runs/signoff.csv`` yet. Every own check passed.

Run M2 and its sign-off with ``--record``, run S18 (commit 479c7ae)
-------------------------------------------------------------------

The route step gave the changed nets a rule of twice the spacing, which the router holds against fixed wiring too,
and the finish step wrote their wiring back without it. The router left 0 violations, and the M3 corner of run M1
was gone. Run S18 recorded the ECO's figures in ``runs/signoff.csv`` (within 2% of release 2.0's everywhere, with
``synth_cells`` 79,389 for the patched synthesis) and ended ``SIGNOFF FAIL feed_arbiter_dropped_once (not signed
off): 27 passed; failed: routing, drc``, both on one corner:

.. code-block:: text

   fail rules/Corner_Spacing/M2: spare_merger_4_29_out and spare_merger_4_low_2 at 92.982 52.785 um
   fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (92.98, 52.78)

The tie net ``spare_merger_4_low_2`` had been routed anew. In release 2.0 its M2 wire ran past the via of
``spare_merger_4_29_out`` at (92.997, 52.803) um at plain spacing, and the new route ended it just before that via's
corner. A check of corners against the held wiring inside the route step, with obstructions over each corner found,
was tried outside the flow and dropped: it flagged seven corners, the deck's among them, and the router kept all of
them in three rounds.

Run M3 and its sign-off, runs S20 and S21 (commit 54e5b67)
----------------------------------------------------------

The tie net is no longer routed. It keeps its released wiring less the elements that touch the pins that left it,
found from the pins' shapes: the via onto pin A and the M2 wire over pin B, which has an M2 shape in the kit's
XOR2x1. Only the XOR's three signal nets are routed.

.. code-block:: text

   eco: spare_merger_4_low_2 loses M2 ( 94581 52839 ) ( 94689 * 0 )
   eco: spare_merger_4_low_2 loses M1 ( 94581 52839 ) VIA12
   eco: spare_merger_4_low_2 keeps its wiring less 2 elements on the pins that left it
   eco: 3 nets to route: eco_dropped_once u_merger.net_6117 u_merger.net_7207

The router routed the three nets with 0 violations in 311 s, and the finish step found 0 antenna violations. The
new wires lie on M1 to M4 and V1 to V3, like the old wires of the same nets. The path through the spare keeps 133.7 ps
of setup at SS and 73.8 ps of hold at FF in the flow's constraints. The AND2 that drives the drop now drives 7.3 fF
to the spare and takes 77.3 ps, and the XOR2 takes 59.5 ps:

.. code-block:: text

   u_merger.cell_2564/Y (AND2x2_ASAP7_75t_R)     7.30 fF  65.92 ps slew  77.26 ps   882.33 ps
   spare_merger_4_20/Y (XOR2x1_ASAP7_75t_R)      1.62 fF  41.05 ps slew  59.51 ps   941.84 ps
   eco: spare_merger_4_20 SS setup slack 133.7 ps, from u_reset_sync_core.released$_DFF_PN0_/QN to u_merger.dropped_seen[0]$_SDFF_PP0_/D
   eco: spare_merger_4_20 FF hold slack 73.8 ps, from u_merger.u_fiber.s3_start$_SDFF_PP0_/QN to u_merger.dropped_seen[0]$_SDFF_PP0_/D

Run S20, ``signoff run`` on the ECO's build, ended ``SIGNOFF PASS feed_arbiter_dropped_once: 30 passed; not
applicable: antenna, rebuilt, levels, faults``, with the figures of run S18 in ``record``. Run S21 is the release
run: ``SIGNOFF PASS feed_arbiter_dropped_once: 30 passed``, with the pending list of commit 54e5b67. The own checks passed (``check-own: PASS 6 checks``), the cone proof passed, and the abstract equals
release 2.0's file line for line. The SDC views differ from release 2.0's only in the order of two lines, and the SRAM
power list is the same.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run R11)
     - release 2.1 (runs M3, S20)
   * - cells added, removed, resized, moved; nets rerouted
     - 
     - 0, 0, 0, 0; 4
   * - frozen layers and keeps
     - 
     - base layers, placement, clock tree, pins, pin order, outline; V4 to V9 and M5 to M9 unchanged
   * - setup at SS, hold at FF (every mode)
     - +19.503 ps, +3.275 ps
     - +19.503 ps, +3.275 ps
   * - ``clk_core`` insertion and skew at SS
     - 329.8 ps, 60.8 ps
     - 329.9 ps, 60.8 ps
   * - pass-through (``short_fiber``)
     - 18.432 ns
     - 18.432 ns
   * - static IR drop, ``VDD`` and ``VSS``
     - 1.65%, 1.46%
     - 1.65%, 1.46%
   * - power, wire length
     - 152.6 mW, 554,358 um
     - 152.6 mW, 554,405 um
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20
   * - DRC and router violations
     - 0, 0
     - 0, 0

Two margins moved. The core clock's insertion grew by 0.1 ps at SS (latest sink the block buffer's bank 5 SRAM
clock), because extraction couples the new wires to 19 clock nets and changed their capacitance by at most 0.026 fF,
three level-5 nets among them. Clock wires and buffers are unchanged. The mutants check caught 18 of 20 control
mutants instead of 19, because its own proof of ``d_cut`` stayed undecided this time, as in release 1.1's runs. The
mutant is the same, the check still passes, and ``make formal`` proves it equivalent (pending row
``mutant_survivors``).

The frozen layers name V4 to V9 and M5 to M9 but not the kit's Pad routing layer, so the frozen check does not hold
Pad. Neither release has a wire on it (``wire_length_Pad_um`` 0 in runs S15 and S20).

Not run on the ECO: ``make bench-seeds`` over the patched RTL (run B3 ran the 240 seeded runs outside the flow),
``make formal`` and ``make spares-fit``.
