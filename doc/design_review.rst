Design review
=============

The plan was reviewed before design work by an independent review that had only the requirements and the plan.
Each finding was shown with a concrete case worked through the plan. R14 to R16 were found on the plan after that
review, and R17 and R18 by the testbench. The specification (:doc:`plan`) carries every fix below, and no requirement
was eased. The fixes of R17 and R18 change the merger and what the egress port shows, and were reviewed the same way,
which found R19 to R23. The fiber-late counter of release 1.2, an ECO on the released block, had one more such review
with the requirements, the plan, the interface and the change, which found R24 to R30. The spare cells and the
mapping of each unit on its own in release 2.0 had one more with the requirements, the plan and the change, which
found R31 to R40. R41 to R47 came up while the metal-only change of release 2.1 was built and tested. R48 to R55
were found in release 2.1 by directed cases at legal input and by reading its RTL and constraints, and their fixes
make release 2.2. R56 was found while a mutant of release 2.2 was studied, after that release was laid out, and
R57 and R58 while its clock trees were studied. Their fixes make release 2.3. R59 to R61 were found in release 2.3
by directed cases at legal input, and their fixes, with the ECO stage's clock mend for R57, make release 2.4. R62
and R63 were found by sign-off on release 2.4's first routed database. R64 was found in release 2.4 by directed
cases at legal input, and its fix makes release 2.5. R65 was found by the test command on release 2.5's first
placement, after that layout had been signed off. R66 and R67 were found in release 2.5's GDS after its sign-off,
whose drc check reads only some windows of the die with a deck that leaves out the spacing rules at short edges,
and their fixes make release 2.6. R68 was found by the project's own check of the whole die on release 2.6's
grid, and is open.

A finding is serious when its case delivers wrong data, loses packets or misses a limit of the specification, and
minor when it costs area, a sign-off check or a later change without a wrong result. The last column names where each
case is exercised. It does not record a result.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * -
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - A 100-byte radio packet fills slot words 0 to 12, and its copy leaves the egress near core cycle 53. The MAC's
       CRC result comes only with slot word 31, near cycle 96, and here it reports a failure. The copy had already
       ended good and set its bitmap bit, so the fiber and rebuilt copies were dropped.
     - serious
     - The last egress word of a radio copy is held until the slot's last word brings the CRC result.
     - bench run ``review``: a short radio packet whose slot ends bad, whose copy must end with ``dec_error`` and whose
       fiber or rebuilt copy must be delivered good
   * - R2
     - A bit error makes sequence number 1,000 read as 66,536 in a packet whose CRC later fails. The header check moved
       the window, and channel 5 then dropped its next 65,000 packets as late. The bad copy also set its bit, so the
       good fiber copy was dropped.
     - serious
     - The header check only reads, and a number above the window reads as clear. The window moves and the bit is set
       only at the end of a good copy.
     - bench runs ``review`` and ``window``: a corrupted sequence number with a bad CRC, followed by the genuine
       packets. The copies model (:doc:`model_checking`) with a bad copy that carries a wrong number.
   * - R3
     - Sequence numbers 640 and 650 of channel 5 share bitmap word 10 and end good one cycle apart. The second
       read-modify-write restores the word without bit 640, and the fiber copy of 640 is later delivered as a second
       good copy.
     - serious
     - Each bitmap macro has a write-back register whose address is compared with every read, and a pending set is
       merged into the word read.
     - bench run ``window``: two good ends in one bitmap word on adjacent cycles, then their fiber copies. The
       pipeline model (:doc:`model_checking`) with two sequence numbers in one word.
   * - R4
     - Slot 4 ends bad. Word 0 of slot 5 and word 0 of the cancel both read syndrome word 0 within one three-cycle
       update, and one of the two XORs is lost. The rebuilt slot 4 is wrong and goes out good.
     - serious
     - The accumulator compares addresses and forwards its writes in flight. The cancel takes the bank read port ahead
       of the merger.
     - bench run ``review``: a bad data slot followed at once by the next slot while the merger drains a backlog from
       the same bank. The rebuilt slot must match the reference model.
   * - R5
     - Slots 3 and 11 of a block are lost. The block closes only on the next block's first packet, about 99 cycles
       after slot 10, and the first rebuilt word leaves near cycle 132 against the limit of 48.
     - serious
     - A block also closes at the end of its eighth good slot, because any eight slots decide the codeword and every
       data slot is received or lost by then.
     - ``latency``, with a lost data slot and a lost slot 11
   * - R6
     - Noise turns the link word of slot 5 of block B into block B + 1, slot 2. Block B closes with slot 1 never
       rebuilt, and the region of block B - 3 is reclaimed before its packets are delivered.
     - serious
     - The link word carries a CRC-16. A packet is stored only in a region that is free or holds its block, and a
       block opens, closes or reclaims a region only when the packet that calls for it ends good.
     - bench run ``review``: a bad packet whose link word names a later block, and one that names slot 11. No block may
       close and no region may be reclaimed.
   * - R7
     - ``rst_dec_n`` alone resets the egress read pointer from 30 to 0, and entries 0 to 29 go out a second time
       marked good. ``rst_core_n`` alone leaves both MAC FIFOs taking words and a counter read waiting, and leaves stale
       syndrome and bitmap words that drop the first new packets as duplicates.
     - serious
     - Each reset is synchronized into its partner domains, and both ends of a crossing are held while either side is
       in reset. Writers discard input until the next packet start. Counter reads during a core reset get an ERROR
       response. The core reset clears the valid flops of the 1,024 bitmap words and the 128 syndrome words.
     - ``reset_core``, ``reset_dec``, ``reset_rxa``, ``reset_rxb`` and ``ahb`` (``hresetn``), each reset alone in
       mid-traffic with an access in the first cycle after it ends
   * - R8
     - The lower leg is 79.2 um tall. Two rows of 33.6 um banks leave 12 um between them, less than the 14 um that a
       row needs for its taps.
     - serious
     - The eight banks move to the tall leg as two abutting rows of facing pairs. The lower leg keeps one row of
       bitmap macros, the merger and the egress FIFO.
     - first placement, and the floorplan check in CI (leg heights, channels, macro orientation)
   * - R9
     - The port register and the FIFO write were two ``clk_rxa`` stages. Counted from the link word, the radio
       pass-through comes to 16 or 17 cycles of 16.
     - serious
     - The FIFO entries are the port registers, and the limit counts from the edge that samples the packet's first
       word (the link word for radio). The budget is 13 of 16.
     - ``latency``, measured from that edge
   * - R10
     - At ``SOLVER_COLUMNS`` = 8 the solver needs every syndrome read cycle and a bank write in every cycle, more than
       the ports give while the next block arrives.
     - minor
     - The accumulator and the ingress take priority, and the solve stretches as the specification states.
     - ``workload`` at ``SOLVER_COLUMNS`` = 8, run only if that value is chosen. Not run at the planned 4.
   * - R11
     - A sequence jump clears a channel's 64 bitmap words one per cycle and holds the bitmap macro for up to 64
       cycles, longer than the fiber FIFO can wait.
     - minor
     - The bitmap valid flops of R7 clear a channel's passed words in one cycle.
     - bench run ``window``: a jump of 4,096 during fiber traffic on another channel of the same macro
   * - R12
     - The functional ports have no constraints in ``shift`` and ``capture``, so capture has unconstrained endpoints.
     - minor
     - In both test modes the ports of the domains on ``tclk`` are timed against ``tclk``, and the ports of the two OCC
       domains are asynchronous with a ``set_max_delay`` bound.
     - ``signoff run --early`` in ``func``, ``shift`` and ``capture``
   * - R13
     - Turning the macros a quarter turn, to put their pins toward the accumulator below, lays their M4 supply stripes
       along the M5 straps, which then cannot reach them.
     - minor
     - Every macro stays in R0 or MY, in facing pairs across vertical pin channels.
     - orientation rule of the floorplan check in CI
   * - R14
     - All packets of block N are lost except a parity slot that arrives bad. Its words are accumulated, and the region
       stays pending because no packet of N ends good. Block N + 4 later takes the region and its syndromes start from
       those stale words, so its rebuilt slot 3 is wrong and goes out good.
     - serious
     - A packet of another block that takes a pending region first clears the region's touched flops and slot states,
       as for a free region.
     - bench run ``review``: a fade in block N, and block N + 4 rebuilding slot 3
   * - R15
     - ``rst_core_n`` is asserted while the decoder's buffer is full, and the decoder keeps running. It drains and
       returns its credits during the core reset. A credit count that is reset with the core, or that stops counting
       while the egress FIFO is held, loses those credits, and the egress stops for good with words waiting.
     - serious
     - The credit count lives in the ``clk_dec`` domain and is reset by ``rst_dec_n`` only. It counts credits during a
       core reset, and a credit is spent only when a word leaves the port.
     - ``reset_core``, with a full decoder buffer
   * - R16
     - A block with four lost data slots drains 128 rebuilt words. Admitted one per core cycle, they queue in the
       egress FIFO, because the read side takes one word per ``clk_dec`` cycle. A radio header that arrives behind
       them waits about 128 x 0.147 ns, some 19 ns, and misses the pass-through limit, which has no exemption for
       contention.
     - serious
     - Live fiber and radio words go first, and rebuilt words are admitted only while the write side's queue level
       is 2 or less, so that they add at most 0.5 ns to the queue ahead of any live header (plan, Egress queue).
     - ``latency``, with the pass-through measured while a rebuilt block drains, and while two rebuilt slots of every
       block drain beside back-to-back fiber packets of one to three words
   * - R17
     - A radio packet of 8 bytes or less is one egress word, which is both its header and its last word. R1 holds the
       last word until the slot's CRC result, which comes with the slot's 32nd word, so the copy leaves about 94 ns
       after its link word against the 18.648 ns pass-through limit.
     - serious
     - A radio or rebuilt copy of one word sends its header at once and ends on an all-zero word, written when the
       slot's result is known, which carries ``dec_end``, ``dec_error`` and ``dec_empty`` 0. The decoder knows the
       copy's length from its header. The end word is the one that a copy cut short already uses, and the bitmap is
       still set only with it.
     - ``latency`` (six radio copies of one word, lengths 0 to 8, behind each other and behind long copies), ``review``
       and ``workload``
   * - R18
     - Under the sustained workload on both ports, 81 of the 832 copies delivered missed the limit, all of them radio
       copies, 8 of one word (R17) and 73 longer, the worst at 126 ns. The egress FIFO was not the cause: at each late
       header it held at most 6 words (waits of 3.0 to 7.5 ns), 58 to 64 of the 64 credits were in hand, and the read
       side had sent 3 to 56 words (median 29) in the 64 ``clk_dec`` cycles before. The late headers had reached the
       egress FIFO 17 to 122 ns after their link words, because each waited for the previous copy's bitmap set. That
       set must meet a free egress cycle, a fiber word takes one core cycle in three, and a refused set was asked
       again three cycles later, on the same phase. It was refused up to 29 times in a row, which held a copy's end
       for up to 92 cycles, and each late copy delayed the next.
     - serious
     - A radio copy does not ask for its set in a cycle in which a fiber word enters the fiber pipeline, so that the
       result does not meet that word at the egress, and a refused set is asked again one cycle later than before, off
       the fiber's phase. The set is also asked for as soon as the read of the copy's last word has been issued. No set
       is refused in the workload, and its worst copy takes 16.59 ns.
     - ``workload`` (every radio and fiber copy held to the limit)
   * - R19
     - Fiber packets of 8 to 24 bytes arrive at line rate while rebuilt slots drain. The live words keep two or more
       words queued at the egress, so a rebuilt copy's end set is refused, and it was asked again every four cycles.
       Each retry took a bitmap slot. Fiber operations go first and the port takes one operation every other cycle,
       so a radio copy's end set and the next radio header's check each waited several cycles for a grant. In bench
       run ``short_fiber`` the worst radio copy took 20.152 ns against the 18.648 ns limit.
     - serious
     - An end set asks only while it can take effect: a rebuilt set while the queue level is 2 or less, a radio
       set while the egress FIFO has two free entries and no fiber word enters the fiber pipeline. Rebuilt operations
       also keep out of the cycles around each radio slot's end (R48), and the worst copy of ``short_fiber`` takes
       18.432 ns.
     - ``short_fiber`` (every copy held to the limit)
   * - R20
     - ``rst_rxb_n`` falls during a fiber copy. The word that ends the copy is injected in a cycle in which the fiber
       ``word_valid`` is low, so a radio copy may ask for its end set in that cycle. The injected word reaches egress
       admission in the set's result cycle and goes first, the set is refused, and the next radio header waits four
       more cycles (3.4 ns), which the radio-after-radio path cannot take.
     - serious
     - The held stream counts as a fiber word entering the pipeline until its cut word has been injected, and the
       radio set waits for it.
     - none. The case needs the fiber reset to reach the core in the cycle of a radio set request, which
       ``reset_rxb`` does not aim for.
   * - R21
     - A checker written from the Packet header section expects a radio copy of 8 bytes or less to be one word, with
       ``dec_empty`` from the length on it. Since R17 such a copy is two words, and its all-zero end word carries
       ``dec_empty`` 0.
     - minor
     - Packet header gives the rule once: ceil(length / 8) words, one all-zero end word more when that is 1, and
       ``dec_empty`` 0 on that end word.
     - ``latency`` and ``review``, whose checks expect the extra word
   * - R22
     - The interface bounded the end word of a one-word radio copy at 32 MAC words after its header. A gap inside the
       MAC packet or a packet that stops keeps the copy open until the slot's last word or its cut, so a decoder that
       timed the copy out on that bound would discard a copy that later ends good.
     - minor
     - The interface states no time bound for the end word, and that a decoder keeps a copy open until its end word or
       the next ``dec_start`` of the same source.
     - none (a statement of the port's behaviour)
   * - R23
     - The Egress stream table of the interface left out a radio slot cut while a stored word is in hand, a fiber copy
       cut for lack of room or by ``rst_rxb_n``, and a copy in delivery at ``rst_core_n``, so a verifier working from
       the interface alone would flag each of them.
     - minor
     - The table lists these shapes as the specification already defines them.
     - ``review``, ``reset_rxb`` and ``reset_core``
   * - R24
     - With the change, bench run ``ahb`` still expects 0x090 to answer ERROR and fails, and no run reads the new
       counter, so its value and its reads after a core reset go unchecked.
     - minor
     - The bench patch of the ECO moves the unmapped probe to 0x094, reads 0x090 wherever the other counters are
       read, and checks a write to 0x090 and reads of the wrong size for ERROR.
     - ``ahb`` (bus responses, 40 late copies stepped against a read), the reset runs (the count after each reset),
       and every run that reads the counters
   * - R25
     - Fiber seq 0 ends good on a channel, seq 12800 moves its window up, and seq 0 comes again. It is dropped at the
       header as behind the window, and ``COUNT_FIBER_LATE`` does not count it, although a good copy of seq 0 had
       ended and the plan calls such copies late.
     - minor
     - None in the logic. Behind the window the block no longer knows whether that number ended good, so the counter
       counts only numbers whose bit it finds set. The interface defines it so and names what it leaves out.
     - ``window``
   * - R26
     - A duplicate fiber header that also finds no room at the egress is dropped for both reasons, and the interface
       did not say whether it is counted.
     - minor
     - It is counted, since its bit is set. The interface says so.
     - ``credits``, where the bench still takes the count as free while the egress may lack room, so this outcome is
       stated but not pinned by a test
   * - R27
     - A duplicate fiber copy whose own end word later fails its CRC is counted, since the header is judged first.
     - minor
     - The interface says so.
     - none (a statement of the count)
   * - R28
     - An earlier copy's end word enters the egress FIFO and sets the bit, and a ``rst_dec_n`` pulse then empties the
       FIFO, so nothing reaches the decoder. Its twin is still counted as late.
     - minor
     - The interface defines "ended good" as the good end word entering the egress FIFO, as the bitmap does.
     - none (a statement of the count)
   * - R29
     - The first version of the change fed the new count to the counters straight from the bitmap's last stage and
       the admission signals, while every other event leaves the merger from a register. The path crosses from the
       merger to the counters in one 853 ps cycle, and the counter did not follow the others.
     - minor
     - ``merger_fiber_late`` is a register beside ``merger_dropped``. The count is one cycle later, which the ports do
       not show.
     - sign-off timing of the ECO database
   * - R30
     - The plan, the microarchitecture notes and the integration notes spoke of four counters, and the interface had
       no row for 0x090.
     - minor
     - The documents name the fifth counter and the release that has it.
     - none (documents)
   * - R31
     - ECO 1 rebuilt from spares: its 34 counter registers sit at (28 to 54, 148 to 157) um, and within 22 um of
       their centre lie three clusters with 8 core flops, 6 AO22 and 9 XOR or XNOR, against 36 core flops, 32
       multiplexers and about 23 XOR gates needed. Giving each register a spare flop reaches 91.3 um. No cluster has
       a TIEHI, so a NAND3 used as a NAND2 costs a spare inverter.
     - minor
     - Open. Run P42 maps ECO 1's 37 registers and the 103 gates that only they use, with 63 inverters for the AND,
       OR, AO and OA gates, onto the release 2.0 placement (commit 6a83738). Of the 203 cells, 102 have a spare of
       their class within 22 um, with a median of 21.9 um and a worst of 67.3 um. Only 9 of the 36 core registers
       have a spare flop within 22 um (worst 59.5 um), the ``hclk`` register's nearest is 31.2 um away, and 38 of 81
       NAND and NOR gates fit. Clusters should follow where a change's registers go (more flops at the counters and
       the bus decode) and hold a TIEHI. The count of 1% holds only for the die as a whole.
     - ``make spares-fit`` (run P42, distance only, slack not computed)
   * - R32
     - Run P30 read ``clk_core`` skew of 82.1 ps at the tree stage, and the change that anchors clusters on their
       tree's flops was given as the fix. A latency ranking of every sink shows no spare flop as the earliest or
       latest sink in either run, and ``clk_dec``'s spread is set by ``u_reset_sync_credit.meta`` 60 um from the
       egress. The skew moves with the tree builder's topology, not with the spares as sinks.
     - minor (serious if the routed design repeated 82.1 ps)
     - The routed figure decides, and the record states the ranking.
     - ``make check-clocks`` in run R11: 60.8 ps of ``clk_core`` skew at SS after routing
   * - R33
     - With the default of run P23 the merger's copy engines, channel maps and rebuilt queue are mapped in one
       module with the merger's own logic. One removed term in ``u_merger.u_radio`` (run P40) changed every cell of
       that module, 9,495 of the merger's 29,972 with its 1,222 flops, and the module lost 285 cells. The bitmap,
       the fiber copy and the radio queue, mapped on their own inside the merger, stayed identical. A change in the
       merged module therefore remaps all of it, which is the regrouping that left release 1.2's equivalence
       undecided.
     - minor
     - Open. Those modules are merged because the engines and the merger's arbiter exchange request and grant in one
       cycle (run P21), and mapping them apart costs 160 ps at placement. Whether equivalence decides the merged
       module across such a change has not been run.
     - ``make synth-units UNITS_PATCH=tests/cases/synth_units_merger_radio.patch UNITS_CHANGED=u_merger`` (run P40)
   * - R34
     - ``make synth-units`` changes one constant inside the block tracker and no port. The top-level tie nets and the
       ``feedthrough_N`` buffers are numbered across the flat design, so a new wire at the top can show many units
       as changed, and ABC mapped the same block tracker input to 722.4, 727.8 and 818.6 ps in runs with other
       settings.
     - minor
     - Closed for changes between units. A condition in the radio engine (run P40) and a new port from the merger to
       the counters wired at the top (run P41) changed only the units named. The top's ties and 105 feedthrough
       buffers stayed the same, because the new net is driven by a flop and keeps its RTL name. Within a unit there
       is no stability: one OR term changed 1,168 of the counters' 1,206 cells. A port that passes straight through
       a unit or is tied to a constant, and ABC's spread under other settings, were not tested.
     - ``make synth-units`` with the block tracker, merger radio and merger port patches (runs P40, P41)
   * - R35
     - Spares with unit mapping had not been placed together. The spare pattern ``counter_*`` matches nothing once
       those registers carry their unit's name, and the spare check's reach margins are thin (block buffer 43.8
       against 45.7 um).
     - minor
     - The release 2.0 build places both together.
     - ``make check-spares`` in CI and in run R11 (placed and final databases), passed
   * - R36
     - Unit mapping keeps logic that flat mapping folded. In each OCC's ``scan_en`` synchronizer the reset by
       ``~test_mode`` stays as four cells in the raw-clock control path, and 17 more flops and 4,393 more placed cells
       are not analysed.
     - minor
     - None for function, which is unchanged; the extra cells are counted in the run records.
     - sign-off's rtl and equiv checks in run R11, passed
   * - R37
     - ``u_ahb_regs.channel_feed`` is placed near its core loads, so the bus unit's box is 28.4 by 126.9 um and two of
       its three clusters lie about 100 um from the bus decode and the read path.
     - minor
     - Open. The bus grid should be laid over the decode and read registers.
     - none yet
   * - R38
     - ``accumulator_1`` at (44.1, 131.6) um lies in the 14 um pin channel between syndrome stores 2 and 3, which the
       plan keeps for hold cells and the 64-bit buses.
     - minor
     - Open. Anchor points in a macro pin channel should be excluded.
     - none yet
   * - R39
     - The spare check runs only on the placed database, while the tree stage, the repairs and the timing ECO may
       resize, move or buffer the spare flops, which are not held.
     - minor
     - The spare check also runs on the final database in the release 2.0 build.
     - ``make check-spares`` on run R11's final database, passed
   * - R40
     - The plan called the kit inverting gates only, beside its AO22 and buffers, and did not describe the anchoring
       of clusters. The crossing entries renamed for unit mapping were matched by name only.
     - minor
     - The plan is corrected. The crossings check on the final database judges the entries.
     - sign-off's crossings check in run R11, passed
   * - R41
     - A fiber copy dropped at its header as late was counted in ``COUNT_FIBER_LATE`` and in ``COUNT_DROPPED``, so
       software that added the two counted it twice. The bench accepted it, because it expected the late copies
       inside the drop count too.
     - minor
     - Release 2.1 counts such a copy as late alone (the interface, Register map). The bench checks each counter and
       their sum, and fails on release 2.0's RTL.
     - ``review``, ``workload`` and 8 other bench runs in run B3 and in sign-off's bench check (runs S17 to S20)
   * - R42
     - A late fiber header drop and a drop of another engine in the same core cycle must each be counted once. The
       fiber engine's header drop and cut never meet, since one needs a start word and the other a word that is
       not, and the merger sums the four engines' drops of a cycle.
     - minor
     - None needed. The bench meets 16 late fiber copies with three rebuilt header drops and expects exact counts. A
       probe outside the bench saw one pair in the same cycle at seed 0 and at each of seeds 1 to 20, but the bench
       cannot tell whether they still meet after a change of timing.
     - ``review`` in run B3 (probe) and sign-off's bench check (run S17)
   * - R43
     - The synchronizer crossing entry named every bit of the binary FIFO counts, whose reason covers only the top
       bit that synthesis shares with the Gray count. A lower bit reaching the other domain would have passed as a
       synchronized crossing.
     - minor
     - The entry names only the top bit of each count.
     - sign-off's crossings check on release 2.0's build (run S16) and on the ECO (runs S17 to S20), passed
   * - R44
     - The patch is drop XOR late instead of drop AND NOT late, which is right only while the late flag implies the
       drop in the same cycle.
     - minor
     - Both flags come from the same header drop in the fiber engine, and the proof covers the whole cone.
     - ``make eco-dropped_once-cones`` and sign-off's equiv check (runs M1 to M3, S17 to S20), and the cones fault,
       which differs
   * - R45
     - A router session on the released database rewrites every net that it owns and moves neighbours. With the
       held nets as special wiring it crashed writing access points, and with those removed it finished but left the
       held nets without wires.
     - serious (a release without wiring)
     - The route step runs in a scratch database read from DEF, and the finish step writes only the changed nets'
       wiring into the edited database and checks it against the router's.
     - sign-off's frozen check (4 nets rerouted, 11 layers unchanged) and extraction of 89,432 nets in runs M1 to
       M3
   * - R46
     - The router keeps the LEF's corner-to-corner spacing only between wires that it owns, so new wires came
       within 20 nm of held wires' corners, on M2 and M3 in run M1 and on M2 in run M2, where the rerouted tie net
       ended just before a held via.
     - minor
     - The signal nets are routed at twice the spacing (run M2), and the tie net keeps its released wiring less the
       elements on the freed pins (run M3). The trimming judges only VIA12 elements and two-point M1 and M2 wires.
     - sign-off's routing and drc checks: failed in runs S17 and S18, passed in run S20
   * - R47
     - The spare XOR2 is 40.7 um from the AND2 that drives the drop, and that AND2 now drives the wire to it.
     - minor
     - None needed. The path through the spare keeps 133.7 ps of setup at SS and 73.8 ps of hold at FF in the flow's
       constraints, and sign-off's worst paths lie elsewhere.
     - the finish step's timing report (run M3) and sign-off's slack check (run S20)
   * - R48
     - Radio blocks at line rate lose data slots 1 and 5 and parity slots 9 and 10, while fiber sends 256-byte packets
       of channels 8 to 15 back to back. Rebuilt words were admitted only while the write side counted fewer than two
       words, and with live words at about 0.55 of the core cycles and the read pointer crossing back late, that count
       never fell below two. The regions stayed closed and every packet from block 5 on was dropped as busy. A 25GbE
       load (three idle words between fiber frames) dropped 40 of 100 radio packets.
     - serious
     - Rebuilt words take the core cycles that live words leave free while the queue level is 2 or less, at least one
       word per six cycles at both ports' line rate, and a block's region is free within about 2,000 cycles of its close
       (plan, Region turnover). Rebuilt bitmap operations wait from slot word 30 of each stored radio data slot until 16
       cycles after its end, since a rebuilt operation between the slot's set and the next header's check costs that
       check a cycle, and the radio-after-radio path has less than one to spare. The write side's limit of 16 words
       holds rebuilt words back only while the decoder holds its credits.
     - ``blocks`` (line rate and 25GbE cases, no packet dropped as busy), ``workload`` (fiber's own packets on
       channels 8 to 15, busy drops counted as lost), ``short_fiber`` (every copy held to the limit)
   * - R49
     - A parity slot ends with ``rxa_error`` and comes again good, 40 words later, while slots 1 and 5 are lost. The
       bad copy's words stay in the syndromes, since parity words are not kept in the banks and cannot be cancelled,
       and the good copy is accumulated on top of them and takes the slot out of the erasure set. Every rebuilt word
       of slots 1 and 5 is wrong, and a mapped feed leaves as a good copy with wrong data.
     - serious
     - A parity slot that ends bad, or is cut short after a slot word, stays erased until its block closes, and a
       later copy of it is dropped and counted. The solve puts the bad words into that slot's discarded value.
     - ``review`` (a bad and a cut parity slot sent again, each block losing slot 3 so that its rebuilt words show
       the syndromes)
   * - R50
     - Data slot 0 ends bad and is sent again in the next MAC word. The cancel of the bad copy is still pending, and
       the new copy was refused because it would overwrite the words that the cancel reads back, so it was dropped
       and slot 0 came only from the rebuild.
     - serious
     - The new copy is always stored. A cancel not yet started passes to the new copy, and the ingress reads each old
       word one word ahead of its overwrite and accumulates it with the new word. A running cancel reads at least one
       word every two cycles and keeps ahead of the new copy's writes, which come at most one every two cycles. This
       rests on a rate argument and simulation, not on a proof, and the case in which the cancel engine drops a job
       that it has just taken is reached only at core periods of 1.1 ns and more.
     - ``review`` (slot 0 sent again after 0 to 7 idle words, cut by its own next copy, three copies in a row, 16
       blocks of random bad and cut copies)
   * - R51
     - A data slot's link word is followed by its header word with ``rxa_end``. The start and the end of the slot
       reach the radio queue in one cycle, the start clears the end, and the header leaves without ``dec_end``. No
       other radio word leaves until another data slot is stored.
     - serious
     - The queue keeps an end that comes with the start, and the copy ends as a cut slot does.
     - ``review`` (a slot ending on its header with the copy engine idle and queued behind three copies)
   * - R52
     - A mapped fiber packet is cut short by the start word of an unmapped one. Only a held stream injected an end
       word, so the cut copy stayed open until the next forwarded fiber copy, without bound.
     - serious
     - The fiber engine ends the cut copy before the next packet's header: the word still in hand carries the end,
       or one all-zero word with ``dec_end``, ``dec_error`` and ``dec_empty`` 0 follows. The first form is not reached
       by the bench. A radio end set whose result meets the injected word is refused and asked again four cycles
       later, which the radio-after-radio path cannot absorb in that coincidence.
     - ``review`` (packets of 1 to 18 words cut by an unmapped, a late and a forwarded start word)
   * - R53
     - The map is programmed and ``rst_core_n`` alone pulses low. The core's copy of the configuration was cleared
       and came back only with the transfer after the reset, so a mapped packet at the third port edge after the rise
       was dropped as unmapped.
     - serious
     - The core's copy is cleared only while ``hresetn`` and ``rst_core_n`` are both low, so either reset alone keeps
       it, and headers are checked against it from the first start word.
     - ``reset_core`` (eight pulses of 5 to 200 ns, a fiber packet and a radio block at the third edge after the
       rise)
   * - R54
     - ``rst_core_n`` falls just before a ``clk_dec`` edge while words go out to the decoder. The synchronizer's
       output rose at once, and it reaches the credit count, which only ``rst_dec_n`` resets, so its bits could take
       a mix of old and new values. The same held for the copy engines through ``egress_held`` and for the AHB
       state through the transfer reset.
     - serious
     - Each synchronizer samples its reset like any asynchronous input, so every output changes only at an edge of
       its clock. A domain enters reset at the third edge after the fall, and a reset must stay low for 5 ns. The
       reset pins now reach the synchronizers' data inputs, bounded by set_max_delay.
     - ``reset_core`` and ``reset_dec`` (the egress sends at the first two ``clk_dec`` edges after the fall and stops
       at the third), ``reset_core`` (a counter read at the first ``hclk`` edge after the fall waits, then gets
       ERROR), the placement checks
   * - R55
     - The plan bounds the paths from ``scan_en`` into the clock controllers' domains, but no constraint applied the
       bounds, so a scan enable pin still high at the launch pulse would go unseen.
     - serious
     - The flow constraints bound them from the pin (853 ps into each synchronizer, two periods of the domain's
       clock into its registers), and an own check measures them on the routed database.
     - ``make check-scan-enable`` (run R12) and its fault target
   * - R56
     - Six words of a fiber copy have left, the MAC pauses, and ``rst_dec_n`` pulses for 30 ns in the gap. The fiber
       engine clears its open copy only when a word meets the held egress, so the copy stays open, and the packet's
       last two words leave after the hold without a start word. The copy can even end good and set its bitmap bit,
       where the plan discards the rest of such a packet.
     - serious
     - The fiber engine ends its open copy in every cycle in which the egress FIFO is held, with or without a word,
       so the rest of the packet is discarded. The radio and rebuilt copy engines end a copy in delivery on the hold
       alone, also while they wait for a word, and need no change. Release 2.2 still has the fault.
     - ``reset_dec`` (a fiber copy paused by its port, a radio copy waiting for its slot's words, and a rebuilt
       copy waiting for room at a stalled egress, each with ``rst_dec_n`` in the gap)
   * - R57
     - The clock tree builder left a last-level branch buffer of ``clk_core`` 68 um south of the leaf buffers that it
       drives, which lie between two block buffer SRAM columns. Its long output wire made those registers and SRAMs
       the latest of the domain, and the root buffer of the register tree only repeated the clock into the first
       branch buffer 7 um away. Release 2.2's core insertion was 366.0 ps and its skew 82.9 ps at SS.
     - serious
     - After the tree is built, a last-level branch buffer more than 20 um from the middle of its leaves moves there
       before legalization, and a register tree root buffer that drives only one buffer is taken out. This took
       release 2.3's tree stage to a skew of 59.7 ps, but after routing its core insertion is 355.1 ps and its skew
       84.5 ps: one leaf buffer in the channel between two bank SRAMs clocks three registers on the far side of one
       of them, and its routed wire is 17 ps slower than the tree stage's estimate. The ECO stage therefore measures
       every clock pin on the extracted wires and hangs a late sink, or its SRAM buffer or clock gate, on a nearby
       earlier net of its tree; on release 2.3's routed database that gave 330.6 ps and 64.1 ps. The tree stage also
       takes out the builder's buffers below small ``clk_core`` clock gates. The mend hangs sinks only on leaf nets,
       at most four new pins a net in a round, since pins hung on the nets above a clock gate's leaf buffers
       delayed every leaf below them by about 12 ps. Release 2.4's layout reads 339.9 ps and 66.7 ps at SS.
     - ``make check-clocks`` (runs R13, T3 and R16), tree-stage probes on release 2.2's and 2.4's placements (runs
       T2 and T4)
   * - R58
     - The project's clock check took the latest arrival of any kind at each clock pin. With ``test_mode`` free, the
       test multiplexers pass it from their select pins as an unclocked data arrival, so the check read the insertion
       of ``clk_rxa``, ``clk_rxb`` and ``hclk`` 87 to 139 ps later than their clocks arrive, and reported misses that
       were not there.
     - minor
     - The check takes only the paths of the clock pin's own clock.
     - ``make check-clocks`` on release 2.2's final database (run T2) and its fault target
   * - R59
     - Radio blocks at line rate lose two data and two parity slots each, while fiber packets of one to three words
       run back to back on other channels. While the radio engine holds a slot's last word, fiber and rebuilt words
       fill five core cycles of six, and the radio engine then writes its held word, the next header and two more
       words in consecutive cycles. Radio headers met a queue of about two words and left the egress 18.66 to
       19.51 ns after their link word, over the pass-through limit. The plan's bound of five writes in six cycles
       assumed that radio words come at most one in three cycles over short spans.
     - serious
     - Rebuilt words are admitted by a queue level kept on the egress write side (six for each word written, five
       off in every core cycle), only while it is 2 or less, in place of every other core cycle. Rebuilt words then
       add at most 0.5 ns to any live word, and still take one cycle in six at both ports' line rate.
     - ``latency`` (radio blocks with bad data and parity slots beside back-to-back short fiber packets)
   * - R60
     - The two sides of a crossing took the combined reset at their own third edges, up to three periods of the
       slower clock apart, while the design assumed they took it together. The egress FIFO's core side cleared the
       sideband entries while the ``clk_dec`` side still read them, which sent words with a zero sideband; a counter
       read cut by ``rst_core_n`` ended OKAY with 0; and after a 5 ns pulse a port FIFO's core side left reset before
       its MAC side entered it and read stale entries.
     - serious
     - Each core side of a crossing, and both sides of the egress FIFO, stop transfers at their own third edge but
       clear the state that the other side reads only once that side is seen in reset, and leave reset only after
       that side's state is cleared. The egress sideband entries have no reset, since they are read only after they
       are written. The 5 ns minimum pulse stands.
     - ``reset_core``, ``reset_dec``, ``reset_rxa`` and ``reset_rxb`` (resets of one input at many phases beside
       copies in delivery, a counter read cut by ``rst_core_n``, and pulses of 5.0 to 5.5 ns inside packets)
   * - R61
     - A configuration write that completes while the core is in reset reaches the headers later than the
       interface's bound, which counts from the end of the write's data phase: headers at the third and fourth
       ``clk_rxb`` edge after ``rst_core_n`` rises met the old map.
     - minor
     - The interface counts the bound for such a write from the third ``hclk`` edge after ``rst_core_n`` rises. The
       design is unchanged by this row.
     - ``reset_core`` (a map write made while the core is in reset, with fiber headers of the new feed at every
       ``clk_rxb`` edge from the third to about the eighteenth after the rise)

   * - R62
     - In shift mode a scan input missed hold at SS by 6.8 ps into the first register of its chain, a port FIFO
       entry. The flow budgets the test inputs against ``tclk``'s mean arrival in capture mode, where ``tclk``
       reaches only the MAC and bus trees. That reference came earlier than shift mode's until ``tclk`` was
       delayed into those trees to keep the port FIFOs' shift-mode hold off the core's read paths. The MAC and bus
       inputs, which shift mode also times against ``tclk``, share the cause: release 2.5's second layout missed
       hold by 8.8 ps from ``rxb_data[57]`` into a fiber FIFO entry.
     - serious
     - The ECO stage also repairs the hold of the test, MAC and bus inputs against shift mode's reference, the mean
       arrival over every tree.
     - sign-off's ``slack`` check in shift mode (runs S26, S27, S31 and S32)
   * - R63
     - The crossing resets of R60 send their stopped and cleared levels to the other side's synchronizers, and clear
       the pointer and request synchronizers. The sign-off configuration listed neither, so its crossings check
       failed on release 2.4's netlist.
     - minor
     - The levels are listed as synchronizer crossings, and the clears under the pointer and request entries'
       ``gated_by``.
     - sign-off's ``crossings`` check (runs S26 and S27)
   * - R64
     - Two pulses of one reset with 0.5 to about 5 ns high between them let the core side of a crossing leave reset
       before its other side had entered reset for the second pulse. The core side took the other side's cleared
       flag, left high by the first pulse, as the cleared state for the second. The port FIFO's write pointer then
       returned to 0 under a running read side, which read stale entries and start words sampled in reset, and
       delivered them as good copies. The egress FIFO and the configuration transfer and counter reads share the
       construction.
     - serious
     - A side leaves reset only when a request that it raises after its own reset has been released comes back as
       the other side's answer. The slow side of a port or of the bus answers through a synchronizer in its own
       clock, and an egress side answers only while its state is cleared or after it has left reset. A port's
       write side takes no word while in reset. No time high between pulses is required.
     - ``reset_core``, ``reset_rxa``, ``reset_rxb``, ``reset_dec`` and ``ahb`` (pairs of pulses of 5.0 to 5.5 ns of
       each reset, 0.5 to 10 ns apart, with traffic on both ports, a one-word fiber packet at every ``clk_rxb`` edge,
       map writes and counter reads)
   * - R65
     - The counters lie in two lumps of cells with a strand between them. The grid point of one spare cluster fell
       between the lumps and, finding no cell of the unit within 16 um, moved onto the unit's nearest cell 32 um
       away in the strand, which left one lump's cells 52.8 um from their nearest cluster against a bound of
       47.1 um. The release build ran the spare check only as part of the test command, so the release was signed
       off without it.
     - minor
     - A grid point with no cell of its unit within 16 um moves onto the nearest standard cell of any unit. The
       spare check is one of the own checks that every release build runs.
     - ``make check-spares`` on the placed database; ``make check-spares-fault``
   * - R66
     - Where the notch trims the M8 and M9 ground straps at its corner, they cross in a strip 47 nm high. The
       grid builder filled it with a row of nine V8 cuts with an enclosure of -13 nm, whose cuts overhang the M8
       strap (V8.AUX.1 at (143.824, 89.754) um and along the row). Sign-off's drc reads a fifth of the die's 10 um
       windows and its draw did not take that corner.
     - serious
     - The grid stage removes every grid via with a negative enclosure (one in the die) and checks that every
       shape stays connected. ``make check-drc`` runs the deck on windows that cover the whole die.
     - ``make check-drc`` on the final GDS; ``make check-drc-fault`` (a V8 cut on no metal)
   * - R67
     - The deck's spacing rules for M1 to M3 and M8 to M9 keep a marker only on a polygon with no edge of the other
       length class, so no wire end near another wire is reported. Measured from the design rule manual, the rail
       stacks' M3 pads of 90 by 34 nm stand 21 nm from M3 wires, where an edge of 36 nm or less wants 25 nm from a
       side (M3.S.2), and the VIA12 pads that the router puts at the end of a pin or 1 nm off its edge stand 18 to
       24 nm from the next pin (M1.S.2, S.4 and S.5). The router's end-of-line rule covers only ends under 25 nm.
     - serious
     - The grid stage grows the M3 pads to 40 nm, so that every edge of them is long. Pin access vias lie inside
       their M1 pins in detailed routing and the ECO stage. ``make check-drc`` measures those rules itself. The M1
       gaps that detailed routing still leaves (2,299 on release 2.6: pad steps, rails' ends, cells' tips beside
       routed wires) are not mended.
     - ``make check-drc`` on the final GDS; ``make check-drc-fault`` (an M3 pad 21 nm from a wire)
   * - R68
     - The M8 and M9 straps are 1.6 um wide and run in pairs 0.8 um apart. The design rule manual wants 1 um
       between two M8 or two M9 shapes where one is 1 um wide or more (M8.S.8, M9.S.8). The deck marks every pair;
       sign-off passes them with the stock blocks' errors, though no stock block has an M8 or M9 grid.
     - serious
     - None in release 2.6, whose change is limited to R66 and R67: the straps need 1 um between them, which moves
       the grid and every later stage. ``make check-drc`` holds both rules, so it fails on release 2.6.
     - ``make check-drc`` on the final GDS

The review also looked at the clock insertion delay, whose estimate with RVT clock cells exceeds the limit. It was not
shown as a fault, and the clock trees of the specification use LVT or SLVT cells and an upper-layer trunk for it.
