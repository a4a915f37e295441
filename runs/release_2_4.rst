Release 2.4 repairs and builds (runs B6, T3, T4, T5, R14, R15, T6, R16, S26 to S28)
===================================================================================

Release 2.4 is release 2.3's RTL with two repairs, the rebuilt words' egress admission (review row R59) and the
reset of every clock crossing (R60), laid out again with a clock mend in the ECO stage (R57). The interface's bound
for a map write made while the core is in reset is corrected (R61). Pins, outline, macros, clocks and modes are
release 2.3's.

Bench before and after (run B6)
-------------------------------

Run B6 is the bench outside the flow, each new case once on release 2.3's RTL and once on the repaired RTL, at the
core period of the sign-off bench (0.853 ns).

The ``latency`` run now ends with twelve radio blocks at line rate whose data slots are 256-byte packets of channels
0 to 7, with two data slots and two parity slots of every block ending with ``rxa_error``, beside back-to-back fiber
packets of one to three words on channels 8 to 15 and prompt credits. With release 2.3's admission (a rebuilt word in
every other free core cycle) radio copies that follow a stored slot miss the pass-through limit of 18.648 ns:

.. code-block:: text

   ERROR 20237.124 ns [latency] pass-through latency 18.712 ns of radio copy 1976 (feed a333 seq 262258)
   ERROR 22349.124 ns [latency] pass-through latency 18.712 ns of radio copy 2415 (feed a777 seq 524400)
   BENCH FAIL 2 errors

Seeds 0, 3, 4 and 14 of 0 to 20 failed, the worst at 19.672 ns. With the queue level the case passes at every one of
those seeds, with a worst copy of 17.232 ns at seed 0 and 18.392 ns over seeds 0 to 20. In ``blocks`` at seed 0 the
worst pass-through fell from 17.312 to 16.792 ns, no region was held and nothing was dropped as busy.

Three reset cases were added:

.. list-table::
   :header-rows: 1

   * - case
     - runs
     - release 2.3's RTL
     - repaired RTL
   * - ``egress_split_resets``: 16 pulses of ``rst_core_n`` or ``rst_dec_n`` alone, 15 to 40 ns, each falling just
       before a ``clk_core`` edge at one of five distances behind a ``clk_dec`` edge, with copies in delivery
     - ``reset_core``, ``reset_dec``
     - FAIL, 16 and 7 errors (``word 12 on channel 0, expected 11``, ``word of source 0 outside a copy``)
     - PASS
   * - ``counter_read_split``: a read of ``COUNT_RECEIVED`` with ``rst_core_n`` falling about one ``hclk`` cycle
       later, low 5 to 40 ns
     - ``reset_core``
     - FAIL, 4 of 4 (``ended OKAY with 0, expected ERROR or 3``)
     - PASS
   * - ``short_resets``: 24 pulses of 5.0 to 5.5 ns per input inside radio packets, each falling just after a MAC
       clock edge
     - ``reset_core``, ``reset_rxa``, ``reset_rxb``
     - FAIL, 9, 22 and 13 errors (``unexpected copy of source 0``, a fiber word from before the reset)
     - PASS

A first version of the repair let the core side of a port FIFO leave reset once the MAC side's reset was seen,
before that side's registers were cleared, and ``reset_core`` at seed 6 caught it (a fiber word from before the
reset). The core side now waits for a flag that the MAC side registers one edge after its reset. The fiber words
sampled at the edges around a short fall are kept idle in ``short_resets``: a word taken at the edge before the
fall can still be in the FIFO when the core side stops, and the bench's fiber scoreboard counts it as delivered
where the FIFO is emptied.

The bench of the merged RTL (commit e2d1635) passed all 36 runs at seeds 0 to 2 and all 240 runs of ``make
bench-seeds`` (seeds 1 to 20). The case of review row R61, added afterwards (commit 011fcf3), checks 312 map writes
made while the core is in reset: the last header that met the old map was sampled 0.094 ns before the third
``hclk`` edge after the rise, 4.95 ns ahead of the bound, and a copy of the case that checks the bound from the end
of the write's data phase failed with 13 errors. ``reset_core`` passed at seeds 0 to 5 and ``make bench-seeds``
passed all 240 runs on that commit's branch. ``.ci/run`` on a clean clone of commit 404812e with an empty home
folder passed 7 of 7 checks in 1,672 s.

Clock mend on release 2.3's routed database (run T3)
----------------------------------------------------

Release 2.3's tree met the limits on the tree stage's estimate and missed them after routing, and routing moves
most sinks the other way: on run R13, 9,342 ``clk_core`` sinks read 13 ps earlier (median) on extracted wires than on
the tree stage's estimate, and only 68 read later, by up to 16.6 ps. Only 13 sinks were above 340 ps. The ECO stage
now measures the tree itself, with the project's clock check session (SS, one corner, ``route.spef``), and hangs each
sink later than 338 ps, or than the earliest sink of its clock plus 70 ps, on the nearest net of the same tree whose
load within 15 um arrives early enough. An SRAM's clock pins move with their buffer. The nets above a late sink are
not chosen, since a load there slows that sink further.

Run T3 is that ECO stage (commit d850eb4) on run R13's ``route.odb`` and ``route.spef``, in a folder of its own. The
measurement took 40 s. Round 1 moved eight pins; round 2 measured again and moved none:

.. code-block:: text

   eco: clock pin u_erasure_solver.rebuild_write_data\[39\]$_SDFFE_PP0P_/CLK of clk_core at 354.4 ps moved from
        clknet_leaf_152_core_clock_regs to clknet_leaf_141_core_clock_regs (0.9 um, about 318.5 ps)
   eco: clock pin clkbuf_macro_4/A of clk_core at 347.6 ps moved from clknet_5_15_0_core_clock_regs to
        clknet_5_13_0_core_clock_regs (8.6 um, about 323.7 ps)
   eco: clock pin clkbuf_macro_1/A of clk_core at 343.6 ps has no earlier net within 15 um
   eco: round 1, 10 cells added, resized or moved, wires of 7 nets removed
   timing eco_1 SS: setup wns 25.3 ps, tns 0.0 ps; hold wns 26.6 ps, tns 0.0 ps
   timing eco_1 FF: setup wns 303.7 ps, tns 0.0 ps; hold wns 7.2 ps, tns 0.0 ps

The other moves took the two other erasure-solver registers to ``clknet_leaf_151_core_clock_regs`` and three spare
flops to ``clknet_5_13_0_core_clock_regs``, and one to ``clknet_leaf_153_core_clock_regs``. ``make check-clocks`` on
the ECO database:

.. list-table::
   :header-rows: 1

   * - database
     - ``clk_core`` at SS, insertion and skew
     - latest sink
   * - run R13, final
     - 355.1 ps, 84.5 ps
     - ``u_erasure_solver.rebuild_write_data[39]``
   * - run T3, ECO
     - 330.6 ps, 64.1 ps
     - bank 1's ``rclk``

The SRAM buffers of banks 1 and 0 found no earlier net within 15 um, and still arrived 13 ps earlier than before,
after the branch net that feeds them lost bank 4's buffer and its leaf lost the wire around bank 0. How much each move
contributed was not measured. The other domains did not change. The stage took
24.8 minutes against 28.7 in run R13. A pin that is the last load of its buffer is left in place (commit ac33543),
which would not have changed run T3.

.. figure:: images/eco_t3.png
   :width: 480

   Run T3's ECO database on run R13's routing, without the power grid.

Tree stage on release 2.4's placement (runs T4 and T5)
------------------------------------------------------

The build of commit e2d1635 was started with ``make signoff SIGNOFF_FLAGS=--record`` and stopped by hand after its
tree stage, which was then changed and run again on the same placement, three times in all. Each tree was measured
at SS with one corner loaded and the clock wires estimated on M5 (run T4):

.. list-table::
   :header-rows: 1

   * - tree stage
     - ``clk_core``, registers and SRAMs
     - latest sinks
   * - first start (flow of release 2.3 with the ECO mend)
     - 293.3 to 363.4 ps, skew 70.2 ps
     - the egress sideband entries, 12 registers below each of 64 clock gates with two buffer levels under each gate
   * - buffers below gates of at most 16 sinks taken out (probe)
     - 293.3 to 362.2 ps, skew 69.0 ps
     - the configuration copy gate's 293 registers, with three buffer levels under the gate
   * - and the copy gate's lone output buffer taken out, the gate made x4 (second start)
     - 293.3 to 354.9 ps, skew 61.6 ps
     - the copy gate's registers; 505 ``clk_core`` clock pins over 60 ps of slew at SS in the flow's report
   * - and the gates without buffers made x4 too (third start, run R14)
     - 293.3 to 354.9 ps, skew 61.6 ps
     - the copy gate's registers; clock slew at most 56.7 ps

Release 2.3's tree stage read 282.5 to 342.2 ps on its own placement. The copy gate stands at (49.9, 63.7) um, and its
clock pin is fed through the gate tree's root buffer at (142.7, 40.8) um and its branch at (185.2, 44.0) um, which the
builder placed near the 64 sideband gates in the southeast corner, so the gate's clock arrives at 258 ps. That is
left to the ECO stage, which can hang a gate's clock pin on an earlier net of the tree. Setup and hold after the
tree stage's repair did not change between the starts (0.0 ps at SS, hold +3.3 ps at FF).

Run T5 called the ECO mend alone on run R13's routed database, with the insertion target lowered to 325 ps to reach
the gated sinks there. It moved 36 pins, among them the clock pins of egress sideband gates from the builder's delay
buffers to a leaf net of the gate tree, and removed the three delay buffers left without a load:

.. code-block:: text

   eco: clock pin u_egress.g_sideband\[52\].u_entry_gate.u_icg/CLK of clk_core at 327.9 ps moved from
        delaynet_1_clk_core to clknet_leaf_14_core_clock (6.6 um, about 311.0 ps)
   eco: delaybuf_1_clk_core drives nothing now and is removed

The run did not route; a removed buffer is rerouted by the ECO stage as a repair's would be.

Global routing refused (run R14)
--------------------------------

Run R14 is the third start, ``make signoff SIGNOFF_FLAGS=--record`` of commit 5dda2a4 from the placement of commit
e2d1635 (both commits leave synthesis and placement unchanged). Its tree stage also shortened the clock gates of
the MAC clocks' FIFO entries, since the rule then held for every gate. Global routing's repair refused the result:

.. code-block:: text

   timing global SS: setup wns -40.8 ps, tns -4350.3 ps; hold wns 11.8 ps, tns 0.0 ps
   timing global FF: setup wns 288.5 ps, tns 0.0 ps; hold wns -29.3 ps, tns -2237.0 ps
   [INFO RSZ-0046] Found 5435 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5568 hold buffers.
   timing grt SS: setup wns -187.3 ps, tns -2194.7 ps; hold wns 18.8 ps, tns 0.0 ps
   Error: route.tcl, 93 route: setup -187.3 ps against -25.0, hold 8.3 ps against -2.0; grt_rejected.odb kept

Setup repair had reached +15.6 ps before the hold repair, whose 5,568 buffers were legalized with 6% more wire
length and moves of up to 19.1 um. The worst path runs from ``u_rx_radio.read_count[0]`` through the radio FIFO's
read multiplexer into ``u_rx_radio.word_data[4]``, through eleven hold buffers that sit on the multiplexer's data
inputs from the entries. The refused database holds 12,248 hold buffers in all, the most before the bitmap (1,275),
the configuration registers (994), the egress sideband entries (660) and the two port FIFOs' entries (566 and 562)
and read registers (342 and 312). Which modes and paths asked for the entries' buffers was not traced, and release
2.3's counts were not kept to compare. The next start takes the shortening back to ``clk_core``'s gates (commit
ca5640d), which leaves the MAC clocks' trees as release 2.3 built them.

Global routing refused again (run R15)
--------------------------------------

Run R15 is ``make signoff SIGNOFF_FLAGS=--record`` of commit ca5640d, from run R14's placement, with only the
``clk_core`` gates shortened (the copy gate alone among the larger gates). Global routing's repair refused it too:

.. code-block:: text

   timing global FF: setup wns 288.5 ps, tns 0.0 ps; hold wns -16.4 ps, tns -912.2 ps
   [INFO RSZ-0046] Found 5418 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5278 hold buffers.
   timing grt SS: setup wns -150.6 ps, tns -1889.1 ps; hold wns 29.0 ps, tns 0.0 ps

The worst path is again ``u_rx_radio.read_count[0]`` into ``u_rx_radio.word_data[29]`` through the read
multiplexer, with eight hold buffers on it. An OpenSTA session on the refused database with the flow's constraints
(FF, placement parasitics) names the hold path that asked for them:

.. code-block:: text

   Startpoint: u_rx_radio.entry[455]$_DFF_P_ (rising edge-triggered flip-flop clocked by tclk)
   Endpoint: u_rx_radio.word_data[29]$_DFFE_PN_ (rising edge-triggered flip-flop clocked by tclk)
   166.95 ^ u_rx_radio.entry[455]$_DFF_P_/CLK
   270.87 ^ u_rx_radio.word_data[29]$_DFFE_PN_/CLK
   63.33   slack (MET)

The flow's constraints leave ``scan_en`` and ``test_mode`` free, so ``tclk`` clocks every tree at once, and a port
FIFO's entries (through the ``clk_rxa`` test multiplexer) are clocked about 104 ps at FF before the core registers
that read them. Hold repair pads the entries' paths into the read registers by that much, and the multiplexer
segment that it pads is shared with the core's setup path from the read pointer. The same session with shift mode's
case analysis (``test_mode`` and ``scan_en`` at 1) still times the hold at the read register's D pin against
``tclk`` (64.0 ps of slack there): the scan enable's case analysis does not switch that check off, so sign-off's
shift mode presumably asks for the same padding, which was not checked in a sign-off run. With ``scan_en`` at 0
the path is timed only against ``clk_core`` (138.1 ps). Release 2.3's layout met setup with the same structure (+15.3 ps after global
routing), and this placement's core tree came about 10 ps later at the tree stage (earliest sink 293.3 against 282.5
ps), which adds to that skew. Whether the two repairs' RTL changed these paths was not looked into. The next layout
needs a test clock that reaches the MAC trees about as late as the core tree in shift mode, or hold buffers placed on
the entries' own outputs rather than on the shared multiplexer segment; an exception would not serve, since shift
mode times the path. Neither was tried, since a further build takes about four hours.

.. figure:: images/grt_r15.png
   :width: 480

   Run R15's database as refused after global routing: placement with the repair's buffers, without the power grid.
   It has no detailed wires.

Test clock delayed into the MAC and bus trees (run T6)
------------------------------------------------------

Run T6 is the tree stage and global routing of commit cb25f34's flow with three ``BUFx2`` on ``tclk``'s input of
the ``clk_rxa`` and ``clk_rxb`` test multiplexers and five on the ``hclk`` multiplexer's, on run R14's placement, in
a folder of its own. The MAC trees' ``tclk`` arrival moved next to the core tree's (SS, flow report):

.. code-block:: text

   clock cts tclk: u_occ_core.u_scan_mux.u_mux SS 9361 sinks, latency 310.2 to 392.4 ps, mean 336.7, skew 82.1 ps
   clock cts tclk: u_test_mux_rxa.u_mux SS 588 sinks, latency 348.0 to 375.0 ps, mean 351.9, skew 27.1 ps
   clock cts tclk: u_test_mux_hclk.u_mux SS 366 sinks, latency 328.0 to 370.3 ps, mean 341.3, skew 42.3 ps
   [INFO RSZ-0032] Inserted 4259 hold buffers.
   timing grt SS: setup wns 11.3 ps, tns 0.0 ps; hold wns 20.0 ps, tns 0.0 ps
   timing grt FF: setup wns 288.5 ps, tns 0.0 ps; hold wns 8.7 ps, tns 0.0 ps

Global routing accepted it, with 1,019 fewer hold buffers than run R15. The change is in the flow from the next commit
on. Detailed routing, the ECO stage, the views and sign-off were not run on it, so its effect on the shift and capture
modes' port budgets and on sign-off's clock checks is not known.

.. figure:: images/grt_t6.png
   :width: 480

   Run T6's database after global routing and its repair, without the power grid. It has no detailed wires.

Layout of release 2.4 (runs R16, S26 and S27)
----------------------------------------------

Run R16 is ``make signoff SIGNOFF_FLAGS=--record`` with the flow of commit a27ad96, which holds run T6's change. Its
tree stage and global routing ran again from run R14's placement and gave run T6's figures (setup +11.3 ps at SS, hold
+8.7 ps at FF, 4,259 hold buffers). The make call was cut after global routing by the end of a working period, and
started again from the saved databases, whose inputs had not changed. Detailed routing took 84 minutes and 29.8 GB,
and ended with no violations:

.. code-block:: text

   timing route SS: setup wns 9.4 ps, tns 0.0 ps; hold wns 3.4 ps, tns 0.0 ps
   timing route FF: setup wns 300.7 ps, tns 0.0 ps; hold wns 3.5 ps, tns 0.0 ps
   route: 0 violations after detailed routing, 0 antenna violations

The ECO stage was started three times on this routed database.

1. Commit 80b3294. The clock mend measured ``clk_core`` at 346.0 ps and 72.8 ps at SS, inside the limits, and moved
   36 registers towards its own targets (338 ps, 70 ps). 29 of them were configuration registers of the core
   (``u_ahb_regs.config_*``) below the copy clock gate, hung on the nets between the gate's first buffers and its
   leaf buffers. The added load delayed every leaf below those nets, and the third round measured the gate's other
   registers at 352.1 ps. The stage was stopped in its third round.
2. Commit da9b74b hangs late sinks only on leaf nets, at most four new pins on a net in a round. The mend moved six
   erasure-solver registers, and the own clock check then read 339.9 ps and 66.7 ps. Sign-off (run S26) failed two
   checks. ``crossings`` found the crossing resets' stopped and cleared levels unlisted, and their clears inside the
   pointer and request synchronizers. ``slack`` found hold in shift mode at SS 6.8 ps short, from ``scan_in[15]``
   into ``u_rx_radio.entry[490]``, the head of its chain. The flow's constraints budget the test inputs against
   capture mode's ``tclk`` reference, which the delay buffers of run T6 moved after shift mode's. Every other check
   passed, and every own check passed.
3. Commit 0f7eb00 repairs the test inputs' hold against shift mode's reference as well. The stage started at -6.2 ps
   of hold at SS, as sign-off had measured, and inserted 11 hold buffers. Commit 9ad8236 lists the crossing resets in
   the sign-off configuration; ``signoff run --only crossings`` on run S26's netlist passed 11 of 11.

.. code-block:: text

   timing eco_start SS: setup wns 9.4 ps, tns 0.0 ps; hold wns -6.2 ps, tns -7.9 ps
   eco: round 1, 14 cells added, resized or moved, wires of 7 nets removed
   eco: round 1, 0 violations after detailed routing
   timing eco_1 SS: setup wns 9.4 ps, tns 0.0 ps; hold wns 5.4 ps, tns 0.0 ps
   timing eco_1 FF: setup wns 300.8 ps, tns 0.0 ps; hold wns 7.5 ps, tns 0.0 ps
   clocks: SS group clk_core sinks 9390 insertion 339.9 skew 66.7

Sign-off of that build (run S27) passed 28 checks, and every own check passed. Figures of runs S26 and S27 (sign-off
and ``make check-own`` on the final database):

.. list-table::
   :header-rows: 1

   * - figure
     - run S26
     - run S27
   * - setup, worst mode and corner
     - +9.4 ps (func and capture, SS)
     - +9.4 ps (func and capture, SS)
   * - hold, worst mode and corner
     - -6.8 ps (shift, SS)
     - +4.7 ps (shift, SS)
   * - hold in capture mode
     - +3.5 ps (FF)
     - +7.5 ps (FF)
   * - ``clk_core`` insertion and skew at SS
     - 339.9 ps, 66.7 ps
     - 339.9 ps, 66.7 ps
   * - crossings
     - 6 of 10 items
     - 11 of 11 items
   * - mutants caught
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - cells, cell area
     - 89,346, 11,602 um2
     - 89,348, 11,603 um2
   * - static IR drop
     - 1.73%
     - 1.73%

Run S27's bench holds a new case in ``review`` for mutant 28 of run S26's draw (``block_tracker.v``, region 1's
cancel takeover compared as if the region's bit 1 were set). A slot's copy ends bad while another slot's cancel
runs and comes again good at once, so the good copy takes over a cancel that still waits. Emulated on a copy of the
RTL, the mutant fails ``review`` at seeds 0 to 2 (a rebuilt copy missing), and the design passes them and the bench
over seeds 1 to 20 (240 runs). Two survivors of the draw have no test and no proof: the egress FIFO's ``clk_dec``
side cleared flag with its clear inverted, and ``transfer_hclk_cleared`` inverted. Each lets a core-side crossing
reset stop waiting for the other side's cleared flag. Reasoning and a cycle model of the synchronizers, outside the
project, found only a shift of one or two ``clk_core`` cycles in when the core side leaves reset after pulses of 5.0
to 5.5 ns, or one more configuration copy taken while ``hclk``'s side is in reset. The documents give no bound that
a port-level case could check against, so the bench does not see them (pending row ``mutant_survivors``).

The release run (run S28, ``signoff run --release`` on this build with the pending list of commit 43dd4fb) ended
``SIGNOFF PASS feed_arbiter: 29 passed``, with the recorded figures compared.

The flow's constraints still budget the test inputs against capture mode's reference, and their comment says that
shift then keeps a margin, which no longer holds. The ECO stage mends it on the routed database. Global routing and
detailed routing do not see those misses, which were 6.8 ps here.

.. figure:: images/route_r16.png
   :width: 480

   Run R16's final database, release 2.4.
