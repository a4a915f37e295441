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
(the OCCs' ``scan_en`` synchronizers, whose first stage flat mapping gave the reset by ``~test_mode`` as
``meta$_DFF_P_``, now keep that reset in both stages as ``$_SDFF_PP0_``, with four cells beside them; the reset
synchronizers such as ``u_reset_sync_credit`` keep ``$_DFF_PN0_`` in both mappings). The
constraints (``u_occ_core.*`` clock gates), the scan exclusions (``u_occ_*``, ``*reset_sync*``, 32 flops in both),
the synchronizer pattern ``*sync*meta*`` (47 flops in both) and the clock tree roots match as before. The crossing
entries of the sign-off configuration that name ``counter_request``, ``counter_ack``, ``counter_select``,
``counter_value`` and ``u_*.u_write_pointer_sync.d`` no longer name a register, and the fiber-late ECO script
named release 1.1's registers with the old suffixes and has left the repository with the fiber-late ECO targets.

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
No run went past placement. Until run P23 the settings kept every unit separate (P14), the mapping that ``make
synth-units`` was first shown on; runs P15 to P19 set ``merged_units`` and ``abc_delay_ps`` in a copy of the
settings.

Timing recovered at placement
=============================

Runs P20 to P23 look for a mapping that keeps each top-level unit on its own and still meets the flat mapping's
timing at placement. Each run is ``make place`` in its own build folder, on the same RTL and with the same checks
as runs P12 to P19. The settings gained ``delay_units``: the modules that it names are mapped by the kit's ABC
script as it is, at their own shortest delay, and every other module at ``abc_delay_ps``. Module names end with
their instance path, so the lists name instances (``*.u_merger``).

Runs
----

Run P20 maps the nine modules on the failing paths of run P14 (radio ingress, block buffer, erasure solver, block
tracker, merger, and the merger's rebuilt queue, radio and rebuilt copy engines and bitmap) at their shortest
delay. Their mapping is then the same as in run P13, while the rest stays as in run P14. SLVT at synthesis drops
to 15.7%, but the worst path is run P13's path again:

.. code-block:: text

   u_radio_ingress.ingress_write_slot[0] > u_block_buffer > u_erasure_solver > u_merger.u_rebuilt_queue
     > u_merger.u_rebuilt > u_merger > u_merger.u_rebuilt.d_next_read[5]      arrival 1002.8 ps, slack -209.8 ps

A shortest-delay mapping is still relaxed to the unit's own longest path, which in a large unit is close to the
period (791.6 ps in ABC's model for the block tracker alone). The path's pieces are therefore built from slow
cells, for example an ``OA211x2_ASAP7_75t_R`` of 72 ps in the rebuilt queue and an ``OR3x1_ASAP7_75t_R`` of
50 ps in the rebuilt engine. SLVT does not limit this mapping, so the variant without SLVT in these units was
not run, since it can only slow them. Mapping without ABC's area recovery, which would stop the relaxation, was
tried on the block tracker alone. It crashed ABC (an assertion in ``&nf`` with ``-F 1 -A 0``) or, with ``-F 1``,
gave a longer delay (851.8 ps), so it was dropped.

The path enters and leaves the merger three times within one cycle. The rebuilt engine's read request goes to
the merger's arbiter, and the grant comes back to the engine in the same cycle, which also holds for the radio
engine. Run P21 therefore maps the radio and rebuilt copy engines and the rebuilt queue inside the merger, at
the merger's shortest delay. That removed the group, and WNS rose to -45.2 ps. The worst path then crossed the
radio engine's channel map, a small combinational lookup that still stood alone at the 853 ps target:

.. code-block:: text

   u_radio_ingress.ingress_write_data[57] > u_merger > u_merger.u_radio.u_channel_map > u_merger
     > u_merger.radio_op_bit[3]      arrival 843.7 ps, slack -45.2 ps

The channel map's six cells on this path take 272 ps, five of them RVT. Run P22 checks the narrower choice of
mapping the rebuilt queue alone in the merger. It gains nothing (-228.0 ps on run P20's path), because the
queue's outputs go to the rebuilt engine and not to the merger's own logic.

Run P23 maps the two engines' channel maps in the merger as well. The radio ingress into the merger goes to
-21.4 ps, and TNS rises to -591.1 ps. The worst path is now a loop of the block tracker through the radio ingress
(six endpoints):

.. code-block:: text

   u_block_tracker.cancel_request_region[1] > u_radio_ingress > u_block_tracker.cancel_request_words[3]
                                                                  arrival 853.1 ps, slack -50.0 ps

Both units on it are mapped at their shortest delay already. The rest of the failing endpoints are the radio
ingress into the block buffer (six, -22.0 ps), the radio ingress through the solver into the merger (twelve,
-21.4 ps) and the fiber copy into the bitmap through the merger (twenty, -18.8 ps).

.. list-table::
   :header-rows: 1

   * - run
     - mapped at the shortest delay
     - mapped in the merger
     - cells at synthesis
     - SLVT at synthesis
     - cells after placement, area (um2)
     - WNS (ps)
     - TNS (ps)
     - place stage WNS, TNS (ps)
   * - P12
     - flat mapping
     -
     - 74,616
     - 10.0%
     - 70,901, 9,894.2
     - -27.9
     - -97.3
     - -559.4, -5,689.5
   * - P14
     - none (853 ps target)
     - none
     - 79,082
     - 6.7%
     - 75,830, 10,360.7
     - -413.4
     - -24,387.8
     - -761.1, -30,639.5
   * - P19
     - none (600 ps target, five core units in the top)
     -
     - 78,789
     - 7.1%
     - 75,215, 10,266.1
     - -64.3
     - -4,995.5
     - -646.6, -11,132.0
   * - P20
     - nine modules on the failing paths
     - none
     - 79,082
     - 15.7%
     - 74,989, 10,284.0
     - -209.8
     - -3,504.9
     - -720.9, -10,509.4
   * - P21
     - radio ingress, block buffer, solver, block tracker, merger, bitmap
     - copy engines, rebuilt queue
     - 78,823
     - 15.3%
     - 74,653, 10,258.2
     - -45.2
     - -1,483.9
     - -741.2, -7,844.1
   * - P22
     - as P20, less the rebuilt queue
     - rebuilt queue
     - 78,989
     - 15.0%
     - 75,019, 10,286.4
     - -228.0
     - -2,989.5
     - -724.1, -9,322.3
   * - P23
     - as P21
     - as P21, and the engines' channel maps
     - 79,467
     - 15.1%
     - 75,294, 10,305.0
     - -50.0
     - -591.1
     - -728.3, -6,173.7

SLVT counts the cells of ``synth.v`` without the macros. Runs P20 to P22 were run with the lists in a copy of
the settings, and run P23 both that way and as the default, which gave the same ``synth.v`` byte for byte and the
same figures.

Default
-------

The settings now take run P23's lists, with the reason beside each. The merger keeps its prefix, so every
top-level unit is still mapped on its own. Inside the merger, the copy engines, their channel maps and the
rebuilt queue lose their own prefixes, so a change in any part of the merger renumbers all its cells. The 88
registers that drive the engines' outputs are named after the merger's nets, as flat mapping did (for example
``u_merger.radio_op_bit`` for ``u_merger.u_radio.op_bit``). No constraint or sign-off entry names them. Against
flat mapping, run P23 still loses 22.1 ps of WNS and 493.8 ps of TNS, and uses 4,393 more cells after placement.

``make synth-units`` passes on the default (28 units, only ``u_block_tracker`` changed, 4,113 against 4,147
cells, and ``u_merger`` the same at 29,972).

Crossing names
--------------

The crossing entries of the sign-off configuration now name the registers as unit mapping does:
``u_ahb_regs.counter_request`` and ``u_event_counters.read_ack`` for the counter handshake,
``u_ahb_regs.counter_select`` and ``u_event_counters.read_value`` for its held data, and ``write_gray`` with
``write_count[*]`` of the two port FIFOs and the egress FIFO for the write pointers. Every name of the crossing
entries was matched against the register names of run P23's ``synth.v`` and of run P12's flat-mapped one:

.. code-block:: text

   name                           P23   P12 (flat mapping)
   u_rx_radio.write_gray            3     0
   u_rx_radio.write_count[*]        4     3
   u_rx_fiber.write_gray            3     0
   u_rx_fiber.write_count[*]        4     3
   u_egress.write_gray              6     0
   u_egress.write_count[*]          7     0
   u_ahb_regs.counter_request       1     0
   u_event_counters.read_ack        1     0
   u_ahb_regs.counter_select        3     0
   u_event_counters.read_value     32     0

Every other name of the crossing entries matches in both. In run P23's netlist no name matches nothing. The eight
names with a count of zero in the last column name no register of a flat-mapped netlist, since flat mapping
called these registers after their parent's nets.

Checks on the default
---------------------

On the default's build (``build/flow``, the same figures as run P23), ``make check-floorplan`` passes (utilization
54.3%, 16 chains of 654 to 655 flops, 10,468 of 10,468 scan flops stitched). ``make check-xprop check-occ
check-scan check-capture-trace check-vt CHECK_STAGE=place`` passes, with SLVT at 9.4% of 75,294 cells after
placement. ``signoff run signoff/feed_arbiter.toml --early build/flow/place.odb --out build/ci/early`` ends
SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc passed.

Not checked
-----------

The crossings check needs the final database and was not run, so the new crossing names are checked by name
against the synthesized netlists only. No run went past placement, and setup at placement still misses by 50.0
ps against 27.9 ps for flat mapping. The fiber-late ECO script still names release 1.1's registers.

The block tracker's loop was at -0.4 ps in run P22. Its mapping differs from run to run although ABC receives the
same netlist of 5,395 gates in each (ABC's delay 722.4 ps in run P20, 727.8 ps in runs P21 and P23, 818.6 ps in
run P22). A unit's mapping therefore depends also on what else the run maps, probably through the order in which
the gates are handed to ABC. A change inside one unit leaves the others the same (``make synth-units``), but a
change of ``delay_units`` or ``merged_units`` can move any unit's mapping, so part of the spread between runs P20
to P23 is of that kind. The cause was not analysed.

Changes in the merger
=====================

Runs P40 and P41 are ``make synth-units`` on commit 6a83738 with its default settings, each against a base
synthesis of the same commit in the same build folder. The base has 79,467 cells, with ``u_merger`` at 29,972, as
in run P23. Both cases pass.

Radio copy engine (run P40)
---------------------------

``tests/cases/synth_units_merger_radio.patch`` changes one condition in ``merger_bank_copy``, the module of
``u_merger.u_radio``. A header taken from the bypass goes to the bitmap check without waiting for
``check_allowed``. The rebuilt engine is the same module, but its ``copy_bypass`` is tied low, so the edited branch
is unreachable there.

.. code-block:: text

   make synth-units UNITS_PATCH=tests/cases/synth_units_merger_radio.patch UNITS_CHANGED=u_merger

   unit                            cells    cells  outcome
   top                               127      127  same
   u_event_counters                 1206     1206  same
   u_merger                        29972    29687  differs (18705 lines)
   units: PASS 28 units, only u_merger changed

The script's count is the lines found in one netlist and not in the other, here 9,495 lines of the base and 9,210
of the patched netlist. To see where they lie, each unit's lines were normalized as the script does (cell type,
name and sorted pins), grouped by the instance path in the cell's name, and matched exactly. The merged group is
the module that holds the merger's own logic with its copy engines, their channel maps and the rebuilt queue.

.. list-table::
   :header-rows: 1

   * - part
     - cells in base
     - P40 cells, identical
     - P41 cells, identical
   * - ``u_merger``, merged group
     - 9,495
     - 9,210, 0
     - 9,260, 1
   * - ``u_merger.u_bitmap``
     - 16,615
     - 16,615, 16,615
     - 16,615, 16,615
   * - ``u_merger.u_fiber`` with its channel map
     - 1,516
     - 1,516, 1,516
     - 1,516, 1,516
   * - ``u_merger.u_radio_queue``
     - 2,346
     - 2,346, 2,346
     - 2,346, 2,346
   * - ``u_event_counters``
     - 1,206
     - 1,206, 1,206
     - 1,206, 38

The change in the radio engine reached every cell of the merged group, 31.7% of the merger's cells, and none of
the three submodules that are mapped on their own. The group lost 285 cells for one removed term, and its counts by
cell type differ by 1,941 cells summed over 119 types, so ABC mapped the group anew and did not merely renumber
it. The group's 1,222 flops keep their RTL names, but each differs in at least one pin, because the nets between
them are numbered too.

New port from the merger to the counters (run P41)
--------------------------------------------------

``tests/cases/synth_units_merger_port.patch`` adds the merger output ``merger_rebuilt_sent``, a flop set when the
egress takes a rebuilt copy's last word. It is wired at the top to a new input of the event counters and ORed into
the fiber-late increment.

.. code-block:: text

   make synth-units UNITS_PATCH=tests/cases/synth_units_merger_port.patch \
       UNITS_CHANGED="u_merger u_event_counters"

   unit                            cells    cells  outcome
   top                               127      127  same
   u_event_counters                 1206     1206  differs (2336 lines)
   u_merger                        29972    29737  differs (18753 lines)
   units: PASS 28 units, only u_merger, u_event_counters changed

No third unit changed. The top, which holds the two tie cells and the 105 feedthrough buffers, is the same. The new
net is driven by a flop and drives a gate, so it takes neither a buffer nor a tie, and it keeps its RTL name. In
the merger the merged group differs again in all but one cell, one flop larger and 235 cells smaller, and the
submodules are identical. In the counters the OR term was absorbed without a new cell, yet 1,168 of the 1,206
cells differ, 216 of the 218 flops among them. Only the request synchronizer, a module of its own, and 32 cells of
the counters' own module kept every name and net.

A unit is therefore stable against a change in another unit, including a new port between two units, but not
within itself. Every cell of a mapped module can change names or nets for a one-term edit, and only submodules
mapped on their own are spared.

Stale patched copy
------------------

The first attempt at run P41 compared run P40's netlist again. The patched copy depends on the time of
``UNITS_PATCH``, and the port patch was older than the copy made for run P40, so the copy was not patched again
and the synthesis saw unchanged inputs. The log has neither the patch line nor a synthesis, and the script caught
it only because the counters were the same:

.. code-block:: text

       79467 1.61E+04 cells
       79182  1.6E+04 cells
   u_merger                        29972    29687  differs (18705 lines)
   units: FAIL u_event_counters was patched but is the same
   make: *** [mk/synth_units.mk:15: synth-units] Error 1

Run P41 is the second attempt, made after ``build/synth_units`` was removed. The rule now copies and patches the
sources on every call, so a case follows another without removing the folder (run P43 below).

Run P43 repeats the block tracker case on the same folder right after run P41, with the rule that copies the
sources on every call:

.. code-block:: text

   units: build/synth_units/source patched with tests/cases/synth_units_block_tracker.patch
   u_block_tracker                  4113     4147  differs (8260 lines)
   u_merger                        29972    29972  same
   units: PASS 28 units, only u_block_tracker changed

Not checked
-----------

No equivalence check was run between the base and the patched netlists, and neither case was placed. A new port
that passes straight through a unit, or a new constant, would add a feedthrough buffer or a tie in the top, and
that case was not run. Each case ran once, so the repeatability of ABC's mapping of the merged group was not
measured. The block tracker case was not run again on this commit. Every synthesis ran with Yosys limited to two
threads (``YOSYS_MAX_THREADS=2``), and the base has the same cell count as run P23.
