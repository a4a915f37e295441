Functional ECO 1: the fiber-late counter (runs F1, S8, F2, S9, F3, S10)
=======================================================================

The fiber-late counter (``COUNT_FIBER_LATE`` at 0x090) was added to release 1.1 as an ECO on its routed database.
The RTL and bench changes are the patches ``eco/fiber_late/rtl.patch`` and ``eco/fiber_late/bench.patch``, which
``make eco-fiber_late`` applies to a copy. The change itself is ``eco/fiber_late/logic.v``, the new logic written
against the released netlist's nets, mapped by ``flow/eco_logic.tcl`` as synthesis maps the design, and added to the
routed database by the stage ``flow/feed_arbiter/eco_fiber_late.tcl``. That stage removes the fill, creates the new
cells and nets, moves the 32 ``counter_value`` D pins and the two bus-decode loads of ``haddr[4]`` to the new logic,
legalizes only the new cells (every released cell is locked), takes each reset pin from the nearest copy of its
reset tree, clocks each new register from the nearest leaf buffer of its own tree, stitches it into the scan chain
ahead of the nearest register of that tree, and routes the new nets and the released nets whose pins changed. The
released timing ECO stage (``flow/feed_arbiter/eco.tcl``) and finish stage then run on the result unchanged.

The first two ECO builds (F1, F2) started from run S6's build folder, whose stages make found unchanged by content,
with the ECO's stages run in a private mount of a clean clone at the path of that build (stage hashes include the
RTL's absolute paths). The third (F3) ran on the build folder of run S7, which is ``make signoff`` of release 1.1 in
one call from a clean clone and an empty folder.

Run F1 and its sign-off, run S8 (commit d8fcaee for the physical stages, f524061 for the sign-off)
--------------------------------------------------------------------------------------------------

The first stage run met timing before repair at setup (+21.0 ps at SS) and left 0 router markers. A development
run of the same stage on the same database had shown -138.6 ps at SS: the mapped logic took the core reset early
in a five-input OR, the reset came from the copy of its tree nearest the counters, and the new event path ran from
the merger's registers straight to the counters. The reset pins now take the copy nearest each cell, kept wires in
``logic.v`` hold the resets to the last gate before each register, and ``merger_fiber_late`` is a register, as
review row R29 asked. Repair in the timing ECO stage added six hold buffers, and its router met one DRT-1231 pin,
handled by that stage's retry.

.. code-block:: text

   eco: 87434 cells in the released database, fill aside
   eco: 258 cells added, 37 of them registers; 32 counter_value D pins and 2 haddr[4] loads moved to the new logic
   eco: new cells legalized at most 21.70 um from their targets
   eco: 130 released nets and 258 new nets to route
   eco: 0 violations after detailed routing
   eco: 0 released cells moved, 0 resized
   timing eco_1 FF: setup wns 292.5 ps, tns 0.0 ps; hold wns 3.2 ps, tns 0.0 ps

Run S8 ended ``SIGNOFF FAIL feed_arbiter_fiber_late (not signed off): 25 passed; failed: equiv, rtl, crossings,
frozen``. Three of the four failures came from one fault of the ECO netlist and one of the RTL patch:

* ``crossings``: ``rst_core_n to counter_value[0]: stage 1 of 2 (counter_value[0]) must feed one flip-flop of its
  own clock``. The stage had taken the transfer reset from the net ``u_reset_sync_transfer_core.reset_n``, which is
  the synchronizer's raw input (``hresetn & rst_core_n``), not its output. The reset pins now take the QN of each
  synchronizer's last stage, which is the active-high reset.
* ``equiv``: 33 registers (the 32 ``counter_value`` bits and ``select_held[2]``) differed from the patched RTL's
  synthesis. Besides the reset, the patched read ``low[16*read_select +: 16]`` with a three-bit select was out of
  range for selects 5 to 7, which synthesis set to 0 and the ECO logic read as counter 4. The patch now reads
  counter 4 for any select with bit 2 set, with no out-of-range select.
* ``rtl``: 67 registers differed and 2,540 were unmatched in the check's second reading of the RTL, after the same
  ``counter_value`` difference.
* ``frozen``: ``1 frozen.except names that match no change: FILLER_*``. The check does not count fill, so the
  exception was removed.

Everything else passed, the bench and gate-level simulation of the patched bench among them. The frozen check's
figures were ``cells_added`` 264, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0 and
``nets_rerouted`` 484, and the slack +21.0 ps setup (func and capture, SS) and +3.2 ps hold (FF).

Run F2 and its sign-off, run S9 (commit 77252f1)
------------------------------------------------

The second build redid the ECO stage and what follows it on the same released database. It added 256 new cells
(258 in F1: the mapped logic now reads the active-high transfer reset directly), and the timing ECO stage again
added six hold buffers and met one DRT-1231 pin. The first attempt at its views kept run F1's SPEF view, because
the views rule took the ECO's database as old, and the view read-back failed on 1,824 parasitics lines naming cells
that the database no longer had. The rule now takes the main flow's finish hash as old, and the GDS and the SPEF
view are made again from the ECO's database.

.. code-block:: text

   eco: 256 cells added, 37 of them registers; 32 counter_value D pins and 2 haddr[4] loads moved to the new logic
   eco: new cells legalized at most 21.98 um from their targets
   eco: 8 reset pins on the nearest copy of their tree
   eco: 129 released nets and 256 new nets to route
   eco: 0 violations after detailed routing
   eco: 0 released cells moved, 0 resized
   timing eco_start FF: setup wns 292.4 ps, tns 0.0 ps; hold wns -48.8 ps, tns -332.9 ps
   [INFO RSZ-0032] Inserted 6 hold buffers.
   eco: round 1, 0 violations after detailed routing
   timing eco_1 FF: setup wns 292.8 ps, tns 0.0 ps; hold wns 3.2 ps, tns 0.0 ps
   abstract: PASS macro, size, pins and layers (2879 lines) equal build/flow/views/feed_arbiter.lef

Run S9 (``make eco-fiber_late SIGNOFF_FLAGS=--record`` of commit e41101a) ended ``SIGNOFF FAIL
feed_arbiter_fiber_late (not signed off): 28 passed; failed: equiv``. Crossings, frozen and rtl now pass. equiv
proves the ports, all 111 outputs, every register's clock and reset and all 2,196 macro inputs equal to the patched
RTL's synthesis, but leaves 66 registers undecided: ``link_valid``, ``link_invalid`` and 64 bits of the erasure
solver's ``assembly`` registers, none of which the ECO touched. Synthesis of the patched RTL maps the whole design
again (``synth_cells`` 74,599 in this run, against release 1.1's 75,009 in run S7), and its ABC run builds the solver's GF(2^8) logic
differently from the release 1.1 netlist that the ECO keeps. The rtl check, which compares the same final netlist
with the patched RTL, passes: 10,565 of 10,695 registers proved and 0 differences in 64 random runs of 20,000
cycles. The miss stands in the pending list, since commit 7da83a1 as ``equiv`` and later
as ``feed_arbiter_fiber_late:equiv``: the first key had no configuration and check prefix, so sign-off read it as
an own row and the release run below still failed on equiv. The own checks all passed on the ECO's database.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run S6)
     - release 1.2 (runs F2, S9)
   * - cells added, removed, resized, moved (frozen check)
     - 
     - 262, 0, 0, 0
   * - nets rerouted (frozen check)
     - 
     - 477
   * - cells in the final database, cell area
     - 82,503, 10,884 um2
     - 82,765, 10,919 um2
   * - setup, worst mode and corner
     - +21.0 ps (func and capture, SS)
     - +19.9 ps (func and capture, SS)
   * - hold, worst mode and corner
     - +6.0 ps (capture, FF)
     - +3.2 ps (every mode, FF)
   * - worst slew
     - 293.8 ps
     - 289.7 ps
   * - ``clk_core`` insertion and skew at SS (own check)
     - 340.6 ps, 69.5 ps
     - 337.7 ps, 66.6 ps
   * - ``clk_dec`` insertion and skew at SS (own check)
     - 268.4 ps, 56.4 ps
     - 277.0 ps, 60.3 ps
   * - ``hclk`` insertion and skew at SS (own check)
     - 261.6 ps, 14.2 ps
     - 263.4 ps, 15.1 ps
   * - scan chains (own check)
     - 16 chains of 650 to 651 flops
     - 16 chains of 650 to 674 flops (3.2% from the mean), 874 random bits shifted intact
   * - static IR drop, VDD and VSS
     - 1.71%, 1.63%
     - 1.69%, 1.61% (at ``clkbuf_macro_1``)
   * - power
     - 151.7 mW
     - 151.8 mW
   * - SLVT share
     - 6.8%
     - 6.8%

The 37 new registers went into three chains, 1 into chain 13, 13 into chain 14 and 23 into chain 15, whose
registers lie nearest the new cells; the other chains keep release 1.1's lengths. Both OCCs still give exactly two
pulses per trigger and none in shift, and every fast-domain clock pin hangs from its OCC output on the ECO's final
netlist (8,890 below ``u_occ_core``, the 36 new core registers more than release 1.1's 8,854; the 37th new register
is on ``hclk``).

.. figure:: images/eco_fiber_late_detail.png

   The ECO's 256 cells (highlighted) in the northwest part of the die, between the syndrome stores and the bus
   registers; ``images/eco_fiber_late.png`` shows the whole die.

Not checked
-----------

The bench sees a late fiber copy meet a read capture only from the ports, so it checks each such read as either
before or after the increment, not the exact cycle. A duplicate fiber header that also finds no room is stated as
counted (review row R26), but the bench takes its count as free.

The equiv miss was probed with ``signoff run --only equiv`` on the same build and copies of the configuration with
``patience`` set to 4, 16 and 64, and each left the 22 registers undecided that run S10 left at the default. A
synthesis of release 1.1's own RTL from a copy at another path gave release 1.1's netlist byte for byte, so the new
mapping of the solver comes from the patch's logic in the one flat ABC run, not from the files' paths. The cause of
the 22, the 66 of run S9, and the own proof of the 22 next states are in :doc:`eco_fiber_late_equiv`. The committed
configuration has no ``patience``.

Release 1.2
-----------

``signoff run signoff/feed_arbiter_fiber_late.toml --release`` ran once on the build of runs F2 and S9, with the
pending list of commit 7da83a1, and ended ``SIGNOFF FAIL feed_arbiter_fiber_late (not signed off): 29 passed;
failed: equiv; not applicable: antenna, rebuilt, levels, faults``. Every check but equiv passed again, the record
check among them (19 of 19 figures within 2% of run S9's).

Run F3 and its sign-off, run S10 (commit 10c2712), on run S7's build folder
---------------------------------------------------------------------------

``make eco-fiber_late-views`` and then ``make eco-fiber_late SIGNOFF_FLAGS=--record`` ran on the build folder of
run S7, in which make found every stage of release 1.1 unchanged by content. They made the patched copy and its
synthesis, the ECO stage, the timing ECO stage, the finish stage, the GDS and the views again from those files. The
ECO's routed, timing-ECO and final databases are byte for byte those of run F2; the GDS differs in its bytes, as
run S7's did from run S6's. Of the views, the SPEF differs only in its date line and the functional SDC only in
the order of four ``set_timing_derate`` lines of the macros; the abstract, netlists, Liberty views and the other
SDCs are byte for byte run F2's.
The pictures of run F2 above therefore show run F3's database as well; no new picture was made.

.. code-block:: text

   route.odb      61c9ff9ea96931b0   (sha256, first 16 digits; the same in runs F2 and F3)
   eco.odb        67ab3f26e7c232dc
   final.odb      885f5d12a57603ed
   eco_fiber_late 1115.37 s 29324220 KB
   eco            1070.56 s 31220508 KB
   finish          147.63 s  4234944 KB
   eco: round 1, 0 violations after detailed routing
   timing eco_1 SS: setup wns 19.9 ps, tns 0.0 ps; hold wns 9.0 ps, tns 0.0 ps
   timing eco_1 FF: setup wns 292.8 ps, tns 0.0 ps; hold wns 3.2 ps, tns 0.0 ps
   abstract: PASS macro, size, pins and layers (2879 lines) equal build/flow/views/feed_arbiter.lef

Run S10, the sign-off with ``--record``, used the pending list of commit 10c2712, whose row
``feed_arbiter_fiber_late:equiv`` sign-off matched. It ended ``SIGNOFF OPEN feed_arbiter_fiber_late (not signed
off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record``, and ``check-own: PASS 6
checks``. equiv left 22 registers undecided (``link_valid``, ``link_invalid`` and 20 assembly bits), the set of the
patience probes above. Its 17 recorded figures equal run S9's in ``runs/signoff.csv`` to the last digit, so that
file did not change: ``cells_added`` 262, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0,
``nets_rerouted`` 477, setup +19.9 ps (SS), hold +3.2 ps (FF), 82,765 cells, 151.8 mW and 1.69% of static drop.

``signoff run signoff/feed_arbiter_fiber_late.toml --release`` then ran once on this build. The release bars admit
no open item, and it ended ``SIGNOFF FAIL feed_arbiter_fiber_late (not signed off): 29 passed; failed: equiv; not
applicable: antenna, rebuilt, levels, faults``, with the record check 19 of 19 within 2% of run S10's figures.
Release 1.2 is therefore still not signed off; this is its release run of record, since it follows the procedure of
the release in full (release 1.1 rebuilt in one make call, then the ECO target and its sign-off on that folder).
