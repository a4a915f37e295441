Release 2.6 layout repairs, build and sign-off (runs D1, D2, R19, D3 and S34)
=============================================================================

Release 2.6 is release 2.5's RTL (commit 3b83a5a) on a new layout with two repairs of the GDS (review rows R66 and
R67), which release 2.5's sign-off did not see: its drc check reads a fifth of the die's 10 um windows, with a deck
whose spacing rules at short edges report nothing on routed wires. Pins, outline, macros, clocks, modes and registers
are release 2.5's. The machine that held release 2.5's build was replaced, so every stage ran again from synthesis.

The V8 array at the notch's corner (R66)
----------------------------------------

The notch keeps every routing layer free above the lower leg's last rail, from (145.80, 90.774) um. ``pdngen`` keeps
wide straps about 1 um from it, so the M8 ground strap that crosses the notch's height ends at x = 144.8 um and the
M9 ground strap beside the notch ends at y = 89.807 um. They overlap in a strip 1.04 um wide and 47 nm high, and
``pdngen`` filled it with a via of nine cuts and a bottom enclosure of -13 nm (``via8_9_1040_14_1_9_114_114``): its
M8 pad is 14 nm high under 40 nm cuts, whose lower 13 nm lie below the M8 strap, the V8.AUX.1 markers at
(143.824, 89.754) um and along the row. It is the only via of the grid with a negative enclosure. The grid stage now
removes every such via and prints it:

.. code-block:: text

   pdn: 1 vias with cuts outside their pads removed: VSS via8_9_1040_14_1_9_114_114 at (144.280, 89.767) um
   pdn: 15701 M2 and M3 pads grown to 40 nm
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Gaps at short edges (R67)
-------------------------

The deck's M1 to M3 rules keep a spacing marker only on polygons that have no edge of the other length class
(``m1.space(25.nm).polygons.not_interacting(m1.edges.with_length(36.nm..100.mm))`` for M1.S.2), and every routed
wire has both, so tip-to-side and tip-to-tip gaps are never reported. The same holds for M8 and M9. ``make
check-drc`` measures them itself (``scripts/check_drc.py``): every pair of facing edges closer than the layer's
largest limit, taken whole, is classed by the two edges' lengths as in the design rule manual (ASAP7 PDK Design Rule
Manual, M1-M3 and M8-M9 design rules) and held to that class's limit. A gap that the kit's standard cells show alone,
with the same two edges, is counted and not held.

Run D1 is that measurement, and the deck on windows, on the flow's stock gcd block for asap7, built by the flow as
installed (``make -f $FLOW_HOME/Makefile``, 4 threads) and once more with pin access vias inside the pins:

.. list-table::
   :header-rows: 1

   * - gcd, 6_final.gds
     - M1.S.2
     - M1.S.4
     - M1.S.5
     - M3.S.2
     - gaps in the kit's cells alone
   * - the flow's defaults
     - 69, closest 18.0 nm
     - 14, closest 22.0 nm
     - 5, closest 20.0 nm
     - 12, closest 21.0 nm
     - 0
   * - ``VIA_IN_PIN_MIN_LAYER = VIA_IN_PIN_MAX_LAYER = M1``
     - 1, closest 18.0 nm
     - 0
     - 0
     - 11, closest 21.0 nm
     - 0

Every M1 gap lies at a VIA12 pad (18 by 22 nm), placed at a pin's end or 1 nm off its edge, whose 22 nm side stands
18 to 24 nm from the next pin; the kit's cells alone keep 25 nm. Every M3 gap lies at the 90 by 34 nm M3 pad of a
rail-to-M5 via stack, 21 nm from an M3 wire. The router's end-of-line rule covers only line ends under 25 nm wide.
The grid stage now grows those pads to 40 nm about their centre (15,701 pads), and detailed routing and the ECO stage
keep pin access vias inside the M1 pins (``flow/feed_arbiter/pin_access.tcl``). On this design's global route, pin
access with that setting leaves no pin without an access point, with 11,784 via access points against 14,895.

The deck on the whole die
-------------------------

Run on the whole GDS at once, the deck did not finish one V1 enclosure step in 26 minutes: the rails' via arrays
hold 4.7 million cuts. It runs as it lies on windows instead, each with the whole placements of the kit's cells that
reach within 1 um of it and the wires and vias cut 1 um outside; a marker counts in the window whose core holds its
centre. On the stock gcd block, windows of 8 um gave the same seven rule classes as the whole die at once. Those
classes are not held (``DECK_EXEMPT`` in the script, each with its reason), nor V6.M7.AUX.2 and V7.M8.AUX.2, the same
class above M6, where the stock grid ends. Sixteen windows of run R19's routed database (a probe, stopped to free the
cores for the ECO stage) also marked rules of the layers that only the kit's cells draw, GATE.S.1 2,217 times where
cells abut, ACTIVE.LUP.1, and rules inside the kit's AO211x2, DLLx1 and TIELOx1 cells, which the gcd block's few
cell types do not show; the check counts every rule of those layers and does not hold it. A 40 um window of this design took over ten minutes, a 20 um window about
two and a half.

Run D2 is the deck on 117 windows of 20 um over a GDS streamed from this build's grid stage (macros, taps, rails and
straps; a probe, four windows at a time, 52 minutes). It finds no V8.AUX.1 marker and no marker of the grown pads.
It marks every pair of M8 and M9 straps (M8.S.8 152 times, M9.S.8 149 times): the straps are 1.6 um wide and 0.8 um
apart, where the design rule manual wants 1 um beside a shape 1 um wide or more (review row R68). Sign-off passes
those markers with the stock blocks' errors. Release 2.6 keeps the grid's pitches and widths, so ``make check-drc``
fails on them.

Layout (run R19)
----------------

Run R19 is ``make views`` in a new build folder, from synthesis on, with the grid stage of commit d5967d2. Its first
detailed route, with the router's default pin access, was stopped at 70% of its first pass once run D1 had shown the
VIA12 gaps; detailed routing then started again from the same global route with pin access vias inside the M1 pins
(commit ba3fff7). The global route came from ``route.tcl`` of commit d5967d2, whose global branch equals that of
ba3fff7, so its database was kept and the stage's input hash written anew. Pin access found an access point for every
pin. The router needed more passes than release 2.5's (run R18, 84 minutes in all):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 24443.
   [INFO DRT-0199]   Number of violations = 2283.
   [INFO DRT-0199]   Number of violations = 1116.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 violations after detailed routing, 0 antenna violations
   timing route SS: setup wns 2.2 ps, tns 0.0 ps; hold wns 14.4 ps, tns 0.0 ps
   timing route FF: setup wns 272.8 ps, tns 0.0 ps; hold wns 1.3 ps, tns 0.0 ps
   rules route: 102 slew, 0 capacitance violations

Streamed to GDS with the platform's layer map (a probe, not the final stream), the routed database measures:

.. code-block:: text

   drc: own M1.S.2 (tip to side, one edge 36 nm or less and the other over 36 nm) under 25 nm: 2172 places, closest 18.0 nm at (2.151, 33.543) um
   drc: own M1.S.4 (tip to tip, both edges under 24 nm) under 31 nm: 44 places, closest 18.0 nm at (84.915, 50.939) um
   drc: own M1.S.5 (tip to tip, one edge 24 to 36 nm and the other under 24 nm) under 31 nm: 76 places, closest 18.0 nm at (10.863, 26.280) um
   drc: own M1: 629829 merged polygons measured, 1201792 edge pairs under 31 nm classed
   drc: own M2: 421542 merged polygons measured, 323292 edge pairs under 31 nm classed
   drc: own M3: 263972 merged polygons measured, 204871 edge pairs under 31 nm classed

M2 and M3 have no gap, so the grown pads hold. About 650 of the M1 gaps lie where a routed M1 wire runs 18 nm beside
the rails' 18 nm ends at the core's left and right edges (the first place above: a wire at x = 2.124 to 2.142 um,
rails from 2.160 um). Most others involve a VIA12 pad or a cell's own shape whose edge is changed where it merges
with a pad or the grid's rail, which the check then counts as the design's (README, Open). None of these was mended
in release 2.6.

The ECO stage needed one round: 10 cells added, resized or moved, the loads of one block buffer net split behind two
buffers, and 0 violations after rerouting. The finish stage's own timing (the flow's extraction, one corner a
session):

.. code-block:: text

   timing final SS: setup wns 3.7 ps, tns 0.0 ps; hold wns 14.4 ps, tns 0.0 ps
   timing final FF: setup wns 272.8 ps, tns 0.0 ps; hold wns 6.4 ps, tns 0.0 ps
   clock final clk_core: u_occ_core.u_scan_mux.u_mux SS 9367 sinks, latency 247.7 to 321.8 ps, mean 282.0, skew 74.1 ps
   rules final: 0 slew, 0 capacitance violations
   area final: 87323 cells, 11459 um2 of cells, 6414 um2 of macros, utilization 58.0%, SLVT 10.6% of cells

.. image:: images/route_r19.png
   :width: 640
   :alt: run R19's final database: the L-shaped core with the notch at the upper right, the SRAM columns and rows,
         and the routing


The whole-die check on the final GDS (run D3)
---------------------------------------------

Run D3 is ``make check-drc`` on run R19's ``final.gds`` (117 windows of 20 um, eight at a time, 54 minutes, beside
the sign-off run). It fails. No V8.AUX.1 marker stands anywhere on the die, and no gap at a short edge on M2, M3, M8
or M9. What it holds:

.. code-block:: text

   drc: own M1.S.2 (tip to side, one edge 36 nm or less and the other over 36 nm) under 25 nm: 2178 places, closest 18.0 nm at (2.151, 33.543) um
   drc: own M1.S.4 (tip to tip, both edges under 24 nm) under 31 nm: 45 places, closest 18.0 nm at (84.915, 50.939) um
   drc: own M1.S.5 (tip to tip, one edge 24 to 36 nm and the other under 24 nm) under 31 nm: 76 places, closest 18.0 nm at (10.863, 26.280) um
   drc: deck 258 rules on 117 windows of 20 um covering the die, 8 at a time, in 3222 s
   drc: deck 'M1.S.4-5': 1 in the layout, 0 in cells' own layouts; first (84.915, 50.939) um
   drc: deck 'M1.S.6': 631 in the layout, 0 in cells' own layouts; first (10.539, 6.960) um
   drc: deck 'M4.S.3': 34 in the layout, 0 in cells' own layouts; first (35.104, 11.619) um
   drc: deck 'M4.S.4': 24 in the layout, 0 in cells' own layouts; first (35.104, 11.619) um
   drc: deck 'M5.S.5': 180 in the layout, 0 in cells' own layouts; first (218.376, 5.599) um
   drc: deck 'M8.S.8': 152 in the layout, 0 in cells' own layouts; first (12.296, 5.360) um
   drc: deck 'M9.S.8': 149 in the layout, 0 in cells' own layouts; first (16.160, 11.575) um
   drc: FAIL own short-edge spacing and the deck on every window of the die: M1.S.2 2178, M1.S.4 45, M1.S.5 76, M1.S.4-5 1, M1.S.6 631, M4.S.3 34, M4.S.4 24, M5.S.5 180, M8.S.8 152, M9.S.8 149

The stock gcd block breaks M4.S.5 and V1.S.4, which stand 1,612 and 808 times here and are not held. The counts of
the rules that are not held are in ``build/checks/drc.log``.

Where the held markers lie (run D4 and probes)
----------------------------------------------

Run D4 is ``scripts/check_drc.py --no-deck`` on run R19's ``final.gds`` (6 minutes), with the check placing each gap
at the middle of its shorter edge and naming what draws the shapes on either side. Its counts equal run D3's. By
source, shorter edge / longer edge (the first lines of its printout; ``a top-level wire`` is the top cell's own
rails, straps and routed wires; the counts by cell below are from its ``short_edges.txt``, which names the cells):

.. code-block:: text

   drc: own M1.S.2 (tip to side, one edge 36 nm or less and the other over 36 nm) under 25 nm: 2178 places, closest 18.0 nm at (2.160, 24.840) um
   drc: own M1.S.4 (tip to tip, both edges under 24 nm) under 31 nm: 45 places, closest 18.0 nm at (84.906, 50.959) um
   drc: own M1.S.5 (tip to tip, one edge 24 to 36 nm and the other under 24 nm) under 31 nm: 76 places, closest 18.0 nm at (10.872, 26.297) um
   drc: own M1 gaps by source, shorter edge / longer edge: 628 via VIA_VIA12 / a top-level wire
   drc: own M1 gaps by source, shorter edge / longer edge: 395 a top-level wire + a kit cell / a top-level wire
   drc: own M1 gaps by source, shorter edge / longer edge: 347 a kit cell / a top-level wire
   drc: own M1 gaps by source, shorter edge / longer edge: 229 a kit cell / a top-level wire + a kit cell
   drc: own M1 gaps by source, shorter edge / longer edge: 193 a kit cell / a kit cell
   drc: own M1 gaps by source, shorter edge / longer edge: 163 a top-level wire + via VIA_VIA12 / a kit cell
   drc: own M1 gaps by source, shorter edge / longer edge: 73 a top-level wire + a kit cell + via VIA_VIA12 / a kit cell
   drc: own M1 gaps by source, shorter edge / longer edge: 71 a kit cell + via VIA_VIA12 / a top-level wire + a kit cell
   drc: own M1 gaps by source, shorter edge / longer edge: 61 a kit cell / a top-level wire + a kit cell + via VIA_VIA12
   ...
   drc: FAIL own short-edge spacing only: M1.S.2 2178, M1.S.4 45, M1.S.5 76

The kinds, read on the layout at the places that ``short_edges.txt`` and ``deck_markers.txt`` give (KLayout's
database module on the final GDS, a few places of each kind):

- A VIA12 pad on an M1 wire that runs across the M1 direction (628 and more): the pad is 22 nm along y and the wire
  18 nm high, so the pad stands 2 nm proud of the wire on both sides, and those 2 nm edges face the side of another
  wire 18 nm away, often the same net's own bend (at (127.692, 156.727) um an L-shaped wire whose horizontal arm ends
  in the pad). The technology LEF's M1 end-of-line keep-out is written for line ends, and a pad's 2 nm step is
  none by that definition (reasoned, not tested in the router).
- The rails' ends (395): the rails end at the core's left and right edges and beside the SRAMs, and the router runs
  M1 wires in the free column beyond them, 18 nm from their 18 nm ends (at (2.160, 24.840) um the wire of net
  ``net12920`` from x = 2.124 to 2.142 um, 17.9 um long, beside rails that start at 2.160 um). The LEF's keep-out,
  31 nm ahead of an M1 end under 18.25 nm wide, would cover those ends; the router left them, with 0 violations
  reported (its code was not read).
- A kit cell's own 18 nm tip beside a routed M1 wire (347; OR3x1 238, AND3x1 58, OA31x2 15, OAI22x1 14): the
  router kept 18 to 22 nm from the cells' shapes at the places read, where the tip wants 25.
- Both edges in one kit cell (193: AND4x1 135, OR5x1 39, AND5x1 19), or a cell's tip beside its own pin where a routed
  wire or pad merges with the pin: the edges are the cells', but one of them merges with a rail, a pad or a wire, so
  it is longer or shorter than in the cells alone and the check's kit test, which needs the same two whole edges,
  does not match it. These stand in the count.

The deck's own markers on metal that the check holds:

- M1.S.6 (631, corner to corner under 20 nm): a VIA12 pad on the short upper or lower arm of the U-shaped output pin
  of OAI21x1 and AOI21x1 (at (10.539, 6.960), (205.587, 4.261), (97.479, 95.370) um): the pad overlaps the arm,
  which is 18 nm high, and reaches 11 nm past it into the cell, 19 nm from the corner of the cell's inner shape.
- M4.S.3 and M4.S.4 (34 and 24, tip to tip on adjacent tracks under 40 nm; the first four places of both lists
  are the same): a routed M4 wire ending 15 to 21 nm beside the 104 nm M4 pad of a rail-to-M5 via stack under an
  M5 strap, on the next track (at (35.104, 11.619), (72.904, 22.419) and (40.385, 108.867) um).
- M5.S.5 (180, parallel run on adjacent tracks under 44 nm): two short M5 pieces of the router's via stacks (VIA45
  and VIA56 pads, 46 and 54 nm long) on adjacent tracks, side by side for less than 44 nm (at (218.376, 5.599),
  (24.480, 132.998) and (106.656, 144.096) um).
- M1.S.4-5 (1): at (84.915, 50.939) um a horizontal M1 wire between two VIA12 pads, whose 2 nm steps face each
  other 18 nm apart.

Every kind but the strap spacing (R68) and the cells' own edges comes from detailed routing: the router's rules for
these layers (the technology LEF's spacing, end-of-line and corner rules) are looser than the design rule manual's
here, and the router reports 0 violations. None of them was mended in release 2.6. Whether release 2.5's layout had
them was not measured (its build is gone).

Sign-off (run S34)
------------------

Run S34 is ``signoff run signoff/feed_arbiter.toml --record`` on run R19's folder, with the own checks beside it
(``make check-drc`` is run D3; the other eight ran one after another):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3620 s
   PASS  slack        54 of 54 items passed, 3620 s
   PASS  ir           2 of 2 items passed, 4494 s
   SIGNOFF PASS feed_arbiter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   clocks: PASS worst skew 70.8 ps (SS clk_core, limit 80), worst insertion 325.5 ps (SS clk_core, limit 350), parasitics extracted on build/flow/final.odb
   scan: PASS 16 chains shift 883 random bits intact, 683 to 683 flops (0.0% from the mean) on /work/main/build/checks/final.v
   spares: PASS 25 clusters hold the kit, their flops and tie cells, on build/flow/place.odb

Setup is +3.7 ps at SS in functional mode (``writeback_word[3][53]`` to ``c2_bit_set`` in the bitmap), hold +4.2 ps
in shift mode at SS from ``scan_in[12]``, static drop 1.67% on VDD and 1.58% on VSS, mutants 27 of 30 and 19 of 20
(survivors 2, 19 and 26 of the whole draw and 104 of the control draw), coverage 98.9% of lines and branches.
Every stage hash at commit ba3fff7 equals the build's (a later commit rewrites two comments of the grid and pin
access scripts, after which make runs every stage from the grid on again); the global route's, written anew, stands for
``route.tcl`` of ba3fff7, whose global branch built it at d5967d2. Release 2.6 is not signed off, since ``make
check-drc`` fails (run D3), and its release run was not made.
