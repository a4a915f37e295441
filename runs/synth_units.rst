Synthesis: each unit mapped on its own
======================================

Runs P12 to P19, on the RTL of commit 8ce8474 (release 2.0, fiber-late counter merged). Until release 2.0 the
design was flattened before generic synthesis and mapped in one ABC run, so a resynthesis after a change in one
unit mapped every unit again, and an ECO's equivalence check had to compare two unrelated mappings of untouched
logic. Synthesis now keeps the hierarchy that ``read_slang --keep-hierarchy`` gives (every instance is a module
of its own) through ``dfflibmap`` and ABC, enumerates each module's private names from zero
(``rename -enumerate``, cells ``cell_N`` and nets ``net_N``), flattens, and then adds the tie cells and the
feedthrough buffers of the flat design (``tie_N``, ``feedthrough_N``). Every cell then carries its unit's path,
for example ``u_erasure_solver.g_lane[0].g_column[1].u_term2.cell_14``.

Stability between syntheses
---------------------------

``make synth-units`` applies ``tests/cases/synth_units_block_tracker.patch`` (the block tracker closes a block at
its seventh good slot instead of its eighth, one constant) to a copy of the RTL, synthesizes the copy, and compares
it with ``build/flow/synth.v`` by ``scripts/compare_units.py``. The script splits the flat netlist by the first
component of each instance name and compares each unit's cells (type, name and every pin's net) and assignments
exactly. It ignores only declarations and the order of statements. It fails when a unit other than the patched one
differs, when the patched one does not, or when a netlist cannot be read.

.. code-block:: text

   unit                            cells    cells  outcome
   top                               127      127  same
   u_ahb_regs                       3170     3170  same
   u_block_buffer                   6766     6766  same
   u_block_tracker                  4100     4022  differs (8122 lines)
   u_egress                         3382     3382  same
   u_erasure_solver                15013    15013  same
   u_event_counters                 1206     1206  same
   u_merger                        29614    29614  same
   u_radio_ingress                  2306     2306  same
   u_rx_fiber                       2111     2111  same
   u_rx_radio                       2111     2111  same
   u_syndrome_accumulator           9099     9099  same
   units: PASS 28 units, only u_block_tracker changed

The two OCCs, the eleven reset synchronizers and the three test clock multiplexers are the same too and are cut
from the listing. The patched synthesis has 79,004 cells against 79,082. With the flat netlist of run P12 as the
base (``make synth-units UNITS_BASE=build/flat/synth.v``) the target fails as it must, since 25 of 28 units differ:
flat synthesis numbers its cells across the whole design and leaves 65,259 of them without a unit prefix.

Placement
---------

Each run is ``make place`` in its own build folder. WNS and TNS are setup at SS from the placement checks, in func
(capture is equal in every run). The place stage's own figure is listed too. That stage reads the flow constraints
before the chains are stitched, so the borrow limit on the lockup latches is not set there. Timed that way in a
session of its own, the worst path of run P12 is a scan path into ``u_merger.u_bitmap.valid_row[5][9]/SI``.

.. list-table::
   :header-rows: 1

   * - run
     - mapping
     - ABC delay target
     - cells at synthesis
     - SLVT at synthesis
     - cells after placement, area (um2)
     - WNS (ps)
     - TNS (ps)
     - place stage WNS, TNS (ps)
   * - P12
     - flat (release 2.0 script)
     - none
     - 74,616
     - 10.0%
     - 70,901, 9,894.2
     - -27.9
     - -97.3
     - -559.4, -5,689.5
   * - P13
     - every unit
     - none
     - 79,082
     - 33.3%
     - 74,729, 10,386.4
     - -166.0
     - -2,549.3
     - -755.5, -9,552.6
   * - P14
     - every unit
     - 853 ps
     - 79,082
     - 6.7%
     - 75,830, 10,360.7
     - -413.4
     - -24,387.8
     - -761.1, -30,639.5
   * - P15
     - merger with its submodules as one unit
     - 853 ps
     - 79,186
     - 6.6%
     - 75,791, 10,312.3
     - -274.4
     - -12,563.4
     - -709.3, -19,413.2
   * - P16
     - radio ingress, tracker, buffer, solver control and merger in the top
     - 853 ps
     - 78,789
     - 6.6%
     - 75,543, 10,294.8
     - -147.7
     - -9,582.2
     - -642.1, -15,682.7
   * - P17
     - every unit
     - 600 ps
     - 79,082
     - 6.8%
     - 75,553, 10,329.5
     - -347.7
     - -10,333.4
     - -734.2, -16,987.3
   * - P18
     - merger with its submodules as one unit
     - 600 ps
     - 79,186
     - 7.0%
     - 75,651, 10,309.5
     - -255.3
     - -6,507.1
     - -726.4, -12,608.1
   * - P19
     - as P16
     - 600 ps
     - 78,789
     - 7.1%
     - 75,215, 10,266.1
     - -64.3
     - -4,995.5
     - -646.6, -11,132.0

The kit's ABC script maps at the shortest delay that a run reaches and does not read ``-D``. In the flat run that
delay is set by the design's longest path (942 ps in ABC's model), and shorter paths are relaxed to it. Mapped
alone, every small unit reached its own short delay on all its paths, so run P13 made a third of the cells SLVT
(the limit is 28%). Synthesis therefore passes ``abc_delay_ps`` (default the core period) to ``&nf``, ``upsize``
and ``dnsize``, which brought SLVT to 6.7%.

The unit boundaries cost timing. The worst path of run P14 runs combinationally through seven units in one
``clk_core`` cycle:

.. code-block:: text

   u_radio_ingress.ingress_write_slot[2] > u_block_buffer > u_erasure_solver > u_merger.u_rebuilt_queue
     > u_merger.u_rebuilt > u_merger > u_merger.u_rebuilt.d_next_read[0]      arrival 1211.2 ps, slack -413.4 ps

Each unit maps its piece as if its inputs arrived at the clock edge and its outputs had the whole period, so the
pieces add up. The other failing groups are ``u_merger.u_radio`` into ``u_merger.u_bitmap`` (60 endpoints, -349.7
ps), ``u_block_tracker`` through ``u_radio_ingress`` back into itself (-155.0 ps) and ``u_erasure_solver`` into
``u_block_tracker`` (-66.1 ps). Mapping the merger's submodules inside the merger (P15, P18) and the five coupled
core units inside the top (P16, P19) removes these boundaries, and a target of 600 ps leaves room for wires that
ABC does not see. The best of these, P19, still misses flat mapping by 36 ps of WNS and 4.9 ns of TNS. Its worst
path (``u_radio_ingress.stage_word`` to ``u_block_tracker.copies[2][5]``, -64.3 ps) lies inside the merged core
group and is mapped mostly with RVT cells. These groupings also give up what was wanted for those units: their
logic cells are named in the top (``cell_N``) and are renumbered by a change in any of the five.

Cost of the boundaries
----------------------

Unit mapping adds 4,466 cells (6.0%) and 404 um2 (2.6%) at synthesis, and 4,929 cells after placement (P14
against P12). Constants no longer cross unit boundaries, so the tie cells drive 141 pins instead of 53. The
netlist holds 10,500 flops against 10,483. Mapping the five core units together (P16) saves only 293 of the added
cells, and where the rest come from was not analysed.

Names
-----

Every register keeps its RTL name, now with its unit's path. In flat synthesis a register that drives a unit's
output took the name of the parent's net, so 4,558 of the 10,483 register names change, for example
``counter_request`` becomes ``u_ahb_regs.counter_request``, and the write pointer that was named after its
synchronizer's input (``u_rx_radio.u_write_pointer_sync.d``) is now ``u_rx_radio.write_gray`` and
``u_rx_radio.write_count``. Reset polarities are no longer folded across a boundary, so suffixes change as well
(``u_reset_sync_*`` and the synchronizers' ``meta`` stages go from ``$_SDFF_PN0_`` to ``$_SDFF_PP0_``). The
constraints (``u_occ_core.*`` clock gates), the scan exclusions (``u_occ_*``, ``*reset_sync*``, 32 flops in both),
the synchronizer pattern ``*sync*meta*`` (47 flops in both) and the clock tree roots match as before. The crossing
entries of the sign-off configuration that name ``counter_request``, ``counter_ack``, ``counter_select``,
``counter_value`` and ``u_*.u_write_pointer_sync.d`` no longer name a register, and the fiber-late ECO script
names release 1.1's registers with the old suffixes.

Checks
------

On run P14's build (``build/flow``), ``make place`` and ``make check-floorplan`` pass (16 chains of 654 to 655
flops, 10,468 scan flops stitched, utilization 54.5%), and so do ``make check-xprop check-occ check-scan
check-capture-trace check-vt CHECK_STAGE=place`` (SLVT 1.7% of 75,830 cells) and ``signoff run
signoff/feed_arbiter.toml --early build/flow/place.odb`` (SIGNOFF PARTIAL, lock, placement, constrained, sdc and
exceptions passed).

Not checked
-----------

The crossings, equiv and rtl checks of sign-off need the final database, so they were not run on these netlists.
No run went past placement. The settings keep every unit separate (P14), the mapping that ``make synth-units``
was shown on; runs P15 to P19 set ``merged_units`` and ``abc_delay_ps`` in a copy of the settings.
