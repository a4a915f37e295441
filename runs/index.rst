Runs
====

Each row is one run of the flow. WNS and TNS are setup at SS in func (capture in brackets where it differs), with
OCV derates and the specification's uncertainties. Hold, overflow and DRC are blank where the run stopped before
the stage that measures them. Area is the standard-cell area at that stage. Records of the runs that decided
something are linked.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells, area (um2)
     - record
   * - P2
     - d876b13
     - global placement
     - capture -1,274.0
     - capture -29,094.7
     -
     -
     -
     - 75,788
     - :doc:`place_scan_chains`
   * - P3
     - d876b13
     - global placement
     - capture -1,001.5
     - capture -15,091.5
     -
     -
     -
     - 75,788
     - :doc:`place_scan_chains`
   * - P4
     - d876b13
     - global placement
     - -230.3 (flow -1,414.5)
     -
     -
     -
     -
     - 75,788
     - :doc:`place_scan_chains`
   * - P5
     - d876b13
     - global placement
     - -30.5
     - -469.4
     -
     -
     -
     - 75,788
     - :doc:`place_scan_chains`
   * - P6
     - d876b13
     - global placement
     - +2.8
     - 0
     -
     -
     -
     - 75,788
     - :doc:`place_legalize`
   * - P7, P8
     - d876b13
     - global placement
     - -0.2
     - -0.2
     -
     -
     -
     - 75,788 at synthesis (71,213 placed), 9,424
     - :doc:`place_open_gate_view`
   * - P9
     - 956c92f
     - global placement
     - -8.2
     - -8.2
     -
     -
     -
     - 71,740 at synthesis, 8,770
     - :doc:`place_open_gate_view`
   * - R1
     - 956c92f
     - detailed route
     - -18.7
     - -55.8
     - FF -6.8
     - 0
     - 0
     - 71,554, 9,853
     - :doc:`route_r1`
   * - P10
     - 06f9f40
     - global placement
     - +10.4
     - 0
     -
     -
     -
     - 74,934 at synthesis
     - the CI run of commit b6e4475 from a clean clone (18 min 23 s in all); merger with whole bad copies and the
       overlapped header check; 16 chains of 651 to 652 flops, utilization 47.5%
   * - E1
     - 956c92f
     - ECO on R1
     - +1.0
     - 0
     - FF +2.1
     - 0
     - 0
     - 71,583, 9,855
     - :doc:`route_r1`
   * - P11
     - 7c2964c
     - global placement
     - -48.0 (ideal clocks)
     - -10,097.0
     -
     -
     -
     - 75,477 at synthesis, 9,357
     - :doc:`route_r2`
   * - R2
     - 7c2964c
     - global route (detailed route stopped)
     - -0.1
     - -0.1
     - FF +1.7
     - 0
     -
     - 74,852, 10,329
     - :doc:`route_r2`
   * - S0
     - 956c92f
     - sign-off groups on the database of E1
     - +1.0
     -
     - -86 (shift, SS)
     - 0
     - 0
     - 71,583, 9,855
     - :doc:`route_r2`
   * - R3
     - 7c2964c
     - detailed route
     - -27.5
     - -30.6
     - FF -7.3
     - 0
     - 0
     - 77,244, 10,504
     - :doc:`route_r3`
   * - E2
     - 7c2964c
     - ECO on R3, GDS and views
     - +4.4
     - 0
     - FF +2.2
     - 0
     - 721
     - 77,322, 10,511
     - :doc:`route_r3`
   * - S1
     - 7c2964c
     - whole sign-off run on E2 (SIGNOFF FAIL, six checks)
     - +4.4
     - 0
     - -1.2 (shift, FF)
     - 0
     - 0 (85 of 425 windows)
     - 77,322, 10,511
     - :doc:`route_r3`
   * - G1
     - 7c2964c
     - power grid stage on R3's scan database, macros' drop alone (VDD 10.8 mV, VSS 9.9 mV with the chosen grid)
     -
     -
     -
     -
     -
     -
     - :doc:`grid_g1`
   * - B1
     - 1714522
     - bench runs latency and workload with every copy held to the pass-through limit (worst 16.592 ns)
     -
     -
     -
     -
     -
     -
     - :doc:`bench_b1`
   * - B2
     - a7306d1
     - bench run short_fiber, fiber packets of 8 to 24 bytes at line rate while rebuilt slots drain (worst 20.152 ns
       before the fix, 18.432 ns after)
     -
     -
     -
     -
     -
     -
     - :doc:`bench_b2`
   * - R4
     - a7306d1
     - detailed route
     - -1.1
     - -1.1
     - FF +2.3
     - 0
     - 0
     - 82,298, 10,859
     - :doc:`route_r4`
   * - E3
     - a7306d1
     - ECO on R4, two rounds (macro clock buffers moved; DRT-1231, rerouted in the same session), GDS and views
     - +20.0
     - 0
     - FF +4.6
     - 0
     - 656
     - 82,303, 10,860
     - :doc:`route_r4`
   * - S2
     - a7306d1
     - whole sign-off run on E3 (SIGNOFF FAIL: static drop on VSS, and pending rows that no longer failed)
     - +20.0
     - 0
     - FF +4.6
     - 0
     - 0 (85 of 425 windows)
     - 82,303, 10,860
     - :doc:`route_r4`
   * - R5
     - a7306d1
     - detailed route (lower leg's top row cut at the notch)
     - -24.1
     - -37.8
     - FF -6.1
     - 0
     - 0
     - 83,127, 10,932
     - :doc:`route_s3`
   * - E4
     - a7306d1
     - ECO on R5, one round (spacing rule off the clock nets), GDS and views
     - +7.3
     - 0
     - FF +5.4
     - 0
     - 0
     - 83,132, 10,932
     - :doc:`route_s3`
   * - S3
     - a7306d1
     - whole sign-off run on E4 (SIGNOFF FAIL: a synchronizer's first stage before a lockup latch, and the stale drop row)
     - +7.3
     - 0
     - FF +8.8
     - 0
     - 0 (85 of 425 windows)
     - 83,132, 10,932
     - :doc:`route_s3`
   * - S4a
     - a7306d1
     - tree stage (SRAM clock buffers hung one level up; stopped at global routing)
     -
     -
     -
     -
     -
     - 77,641, 10,523
     - :doc:`route_s3`
   * - R6
     - a7306d1
     - detailed route (stitching keeps synchronizer first stages inside a tree's run)
     - -11.1
     - -31.6
     - FF -2.5
     - 0
     - 0
     - 82,649, 10,894
     - :doc:`route_s4`
   * - E5
     - a7306d1
     - ECO on R6, one round, GDS and views
     - +12.9
     - 0
     - FF +4.3
     - 0
     - 0
     - 82,655, 10,896
     - :doc:`route_s4`
   * - S4
     - a7306d1
     - whole sign-off run on E5 (SIGNOFF PASS; own clock check: core insertion 352.2 ps)
     - +12.9
     - 0
     - FF +5.8
     - 0
     - 0 (85 of 425 windows)
     - 82,655, 10,896
     - :doc:`route_s4`
   * - T1
     - a7306d1
     - tree stage, eight probes on run S4's placement (trunk, SRAM clock buffers, the register tree's delay buffer)
     - +3.2 (probe G)
     - 0
     - FF +3.8 (probe G)
     -
     -
     - 77,799 to 78,097
     - :doc:`route_s5`
   * - R7
     - a7306d1
     - detailed route (trunk driven beside the OCC, no delay buffer above the register tree, SRAM buffers beside their macros)
     - +20.6
     - 0
     - FF +5.2
     - 0
     - 0
     - 82,497, 10,883
     - :doc:`route_s5`
   * - E6
     - a7306d1
     - ECO on R7, one round, GDS and views
     - +21.0
     - 0
     - FF +5.2
     - 0
     - 0
     - 82,501, 10,884
     - :doc:`route_s5`
   * - S5
     - a7306d1
     - whole sign-off run on E6 (SIGNOFF FAIL: one net over the slew limit at FF; own clock check passes at 340.6 ps)
     - +21.0
     - 0
     - FF +6.0
     - 0
     - 0 (85 of 425 windows)
     - 82,501, 10,884
     - :doc:`route_s5`
   * - E7
     - a7306d1
     - ECO on R7 with the slow net split, one round, GDS and views
     - +21.0
     - 0
     - FF +5.1
     - 0
     - 0
     - 82,503, 10,884
     - :doc:`route_s5`
   * - S6
     - a7306d1
     - whole sign-off run on E7 (SIGNOFF PASS; every own check passes, core insertion 340.6 ps)
     - +21.0
     - 0
     - FF +6.0
     - 0
     - 0 (85 of 425 windows)
     - 82,503, 10,884
     - :doc:`route_s5`
   * - F1
     - a7306d1 with the ECO patch of d8fcaee
     - functional ECO on run S6's routed database: the fiber-late counter, the timing ECO stage's repair, finish
     - +21.0
     - 0
     - FF +3.2
     - 0
     - 0
     - 82,767, 10,920
     - :doc:`eco_fiber_late`
   * - S8
     - a7306d1 with the ECO patch of f524061
     - sign-off of F1 (SIGNOFF FAIL: equiv, rtl, crossings, frozen; the ECO took the raw transfer reset)
     - +21.0
     - 0
     - FF +3.2
     - 0
     - 0
     - 82,767, 10,920
     - :doc:`eco_fiber_late`
   * - F2
     - a7306d1 with the ECO patch of 77252f1
     - functional ECO again on run S6's routed database, with the transfer reset taken from its synchronizer
     - +19.9
     - 0
     - FF +3.2
     - 0
     - 0
     - 82,765, 10,919
     - :doc:`eco_fiber_late`
   * - S9
     - a7306d1 with the ECO patch of e41101a
     - sign-off of F2 (SIGNOFF FAIL: equiv, 66 registers undecided in untouched solver logic; every own check passes)
     - +19.9
     - 0
     - FF +3.2
     - 0
     - 0
     - 82,765, 10,919
     - :doc:`eco_fiber_late`
   * - F3
     - a7306d1 with the ECO patch of 10c2712
     - the ECO target's stages and views on run S7's build folder (databases equal run F2's byte for byte)
     - +19.9
     - 0
     - FF +3.2
     - 0
     - 0
     - 82,765, 10,919
     - :doc:`eco_fiber_late`
   * - S10
     - a7306d1 with the ECO patch of 10c2712
     - sign-off of F3 with --record (SIGNOFF OPEN: equiv, 22 registers undecided; every own check passes), then the release run (SIGNOFF FAIL: equiv, 29 passed)
     - +19.9
     - 0
     - FF +3.2
     - 0
     - 0
     - 82,765, 10,919
     - :doc:`eco_fiber_late`
   * - S11
     - a7306d1 with the ECO patch of 10c2712
     - ``signoff run --only equiv`` of release 1.2 again on F3's build (22 registers undecided, the same as S10)
     -
     -
     -
     -
     -
     -
     - :doc:`eco_fiber_late_equiv`
   * - S12
     - a7306d1 with the ECO patch of 10c2712
     - ``signoff run --only equiv`` with the reworded pending row (66 registers undecided, the ABC step past its time-out; the row matched)
     -
     -
     -
     -
     -
     -
     - :doc:`eco_fiber_late_equiv`
   * - Q1
     - a7306d1 with the ECO patch of 10c2712
     - ``make eco-fiber_late-cones`` on F3's build (all 66 next states that equiv has left undecided proved equal)
     -
     -
     -
     -
     -
     -
     - :doc:`eco_fiber_late_equiv`
   * - Q2
     - a7306d1 with the ECO patch of 10c2712
     - ``make eco-fiber_late-cones-fault`` (the planted change in ``link_valid``'s cone found)
     -
     -
     -
     -
     -
     -
     - :doc:`eco_fiber_late_equiv`
   * - P12
     - 8ce8474
     - global placement, flat mapping (release 2.0 synthesis)
     - -27.9
     - -97.3
     -
     -
     -
     - 70,901, 9,894
     - :doc:`synth_units`
   * - P13
     - 8ce8474
     - global placement, every unit mapped alone at its shortest delay (33.3% SLVT)
     - -166.0
     - -2,549.3
     -
     -
     -
     - 74,729, 10,386
     - :doc:`synth_units`
   * - P14
     - 8ce8474
     - global placement, every unit mapped alone, ABC target 853 ps
     - -413.4
     - -24,387.8
     -
     -
     -
     - 75,830, 10,361
     - :doc:`synth_units`
   * - P15
     - 8ce8474
     - global placement, merger mapped with its submodules, ABC target 853 ps
     - -274.4
     - -12,563.4
     -
     -
     -
     - 75,791, 10,312
     - :doc:`synth_units`
   * - P16
     - 8ce8474
     - global placement, five core units mapped in the top, ABC target 853 ps
     - -147.7
     - -9,582.2
     -
     -
     -
     - 75,543, 10,295
     - :doc:`synth_units`
   * - P17
     - 8ce8474
     - global placement, every unit mapped alone, ABC target 600 ps
     - -347.7
     - -10,333.4
     -
     -
     -
     - 75,553, 10,330
     - :doc:`synth_units`
   * - P18
     - 8ce8474
     - global placement, merger mapped with its submodules, ABC target 600 ps
     - -255.3
     - -6,507.1
     -
     -
     -
     - 75,651, 10,310
     - :doc:`synth_units`
   * - P19
     - 8ce8474
     - global placement, five core units mapped in the top, ABC target 600 ps
     - -64.3
     - -4,995.5
     -
     -
     -
     - 75,215, 10,266
     - :doc:`synth_units`
   * - P20
     - 8ce8474
     - global placement, cross-unit core units mapped at their shortest delay, the rest at 853 ps (15.7% SLVT)
     - -209.8
     - -3,504.9
     -
     -
     -
     - 74,989, 10,284
     - :doc:`synth_units`
   * - P21
     - 8ce8474
     - global placement, as P20 with the merger's copy engines and rebuilt queue mapped in the merger
     - -45.2
     - -1,483.9
     -
     -
     -
     - 74,653, 10,258
     - :doc:`synth_units`
   * - P22
     - 8ce8474
     - global placement, as P20 with the rebuilt queue alone mapped in the merger
     - -228.0
     - -2,989.5
     -
     -
     -
     - 75,019, 10,286
     - :doc:`synth_units`
   * - P23
     - 8ce8474
     - global placement, as P21 with the engines' channel maps mapped in the merger too (default)
     - -50.0
     - -591.1
     -
     -
     -
     - 75,294, 10,305
     - :doc:`synth_units`
   * - P30
     - 8ce8474
     - global placement with 744 spare cells in 24 clusters (clock tree stage once, outside CI)
     - -27.9
     - -97.3
     -
     -
     -
     - 71,763, 10,003.5
     - :doc:`spares_place`
   * - P31
     - 8ce8474
     - clock tree stage, spare clusters anchored on their smallest tree (``clk_core`` skew 74.7 ps, ``clk_dec`` 71.4 ps at SS)
     - -3.2
     - -15.8
     - FF +3.7
     -
     -
     - 78,601, 10,656
     - :doc:`spares_place`
   * - P32
     - 0a1c176
     - clock tree stage, unit mapping of P23 with 775 spare cells (``clk_core`` skew 71.2 ps, ``clk_dec`` 34.2 ps at SS); placement -49.4 ps
     - +0.6
     - 0
     - FF +4.8
     -
     -
     - 84,217, 11,156
     - :doc:`spares_place`
   * - R8, E8, S13
     - 6f0123b
     - ``make signoff``, flat mapping with spares: SIGNOFF FAIL on ``record`` alone (28 passed, figures of release 1.1 recorded)
     - +18.2
     - 0
     - FF +3.8
     - 0
     - 0
     - 82,975, 10,982
     - :doc:`release_2_0`
   * - R9
     - 0a1c176
     - ``make signoff``, unit mapping with spares: stopped at the global routing floor (port FIFO read paths)
     - -48.9
     - -165.6
     - FF +13.1
     - 0
     -
     -
     - :doc:`release_2_0`
   * - R10
     - e8d3c3e
     - ``make signoff``, the port FIFOs mapped for delay: global routing passed; stopped in detailed routing
     - +14.7
     - 0
     - FF +10.6
     - 0
     -
     - 89,151, 11,516
     - :doc:`release_2_0`
   * - R11, S14
     - 6a83738
     - ``make signoff`` of release 2.0 in one call: SIGNOFF OPEN on ``record`` alone (28 passed, release 1.1's figures
       recorded); S14 recorded release 2.0's figures
     - +19.5
     - 0
     - FF +3.3
     - 0
     - 0
     - 89,154, 11,517
     - :doc:`release_2_0`
   * - S15
     - 6a83738
     - ``signoff run --release`` on run R11's folder, pending list of commit d2576ee: SIGNOFF PASS, 29 passed
     - +19.5
     - 0
     - FF +3.3
     - 0
     - 0
     - 89,154, 11,517
     - :doc:`release_2_0`
   * - S16
     - 6a83738
     - ``signoff run --only crossings`` on run R11's folder with the FIFO count entries narrowed to their top bits:
       10 of 10 items passed
     -
     -
     -
     -
     -
     -
     - :doc:`eco_dropped_once`
   * - B3
     - 6a83738 with the ECO 2 patches of eb4e85b
     - the release 2.1 bench on release 2.0's RTL (10 of 12 runs fail on the counters) and on the patched RTL (12 of
       12 pass at seed 0, 240 of 240 at seeds 1 to 20), outside the flow
     -
     -
     -
     -
     -
     -
     - :doc:`eco_dropped_once`
   * - M1, S17
     - 6a83738 with the ECO 2 patches, stage of 7492b65
     - ``make eco-dropped_once`` on run R11's folder: one spare XOR2, 4 nets rerouted; SIGNOFF FAIL on routing and
       drc (one corner spacing each on M2 and M3) and record, 27 passed, every own check passes
     - +19.5
     - 0
     - FF +3.3
     - 0
     - 2
     - 89,154, 11,517
     - :doc:`eco_dropped_once`
   * - M2, S18
     - 6a83738 with the ECO 2 patches, stage of 479c7ae
     - the stage again with the changed nets at twice the spacing, and ``signoff run --record``: SIGNOFF FAIL on
       routing and drc (one M2 corner spacing at the rerouted tie net), 27 passed, figures recorded
     - +19.5
     - 0
     - FF +3.3
     - 0
     - 1
     - 89,154, 11,517
     - :doc:`eco_dropped_once`
   * - M3, S20
     - 6a83738 with the ECO 2 patches, stage of 54e5b67
     - the stage again with the tie net trimmed instead of rerouted, and ``signoff run``: SIGNOFF PASS, 30 passed,
       every own check passes
     - +19.5
     - 0
     - FF +3.3
     - 0
     - 0
     - 89,154, 11,517
     - :doc:`eco_dropped_once`
   * - S21
     - 6a83738 with the ECO 2 patches, stage of 54e5b67
     - ``signoff run --release`` on run M3's folder, pending list of commit 54e5b67: SIGNOFF PASS, 30
       passed
     - +19.5
     - 0
     - FF +3.3
     - 0
     - 0
     - 89,154, 11,517
     - :doc:`eco_dropped_once`
   * - B4
     - 35e3d61 and 8cf6d39
     - the bench of 8cf6d39 on release 2.1's RTL (6 of 12 runs fail, ``lost_packets`` 125) and on release 2.2's RTL
       (12 of 12 pass), outside the flow
     -
     -
     -
     -
     -
     -
     - :doc:`release_2_2`
   * - R12, S22
     - 8cf6d39
     - ``make signoff SIGNOFF_FLAGS=--record`` of release 2.2 in one call: SIGNOFF PASS, 28 passed, figures recorded;
       own checks pass but ``check-clocks`` (``clk_core`` insertion 366.0 ps, skew 82.9 ps)
     - +13.9
     - 0
     - FF +2.4
     - 0
     - 0
     - 92,426, 11,871
     - :doc:`release_2_2`
   * - S23
     - 8cf6d39
     - ``signoff run --release`` on run R12's folder, pending list of commit f41d7d6: SIGNOFF PASS, 29 passed (the
       own row ``clock_tree`` is not the command's to judge)
     - +13.9
     - 0
     - FF +2.4
     - 0
     - 0
     - 92,426, 11,871
     - :doc:`release_2_2`
   * - B5
     - 14f6ae1 and 58a79f2
     - the bench of 58a79f2 with release 2.2's fiber engine (``reset_dec`` fails, 2 errors) and the repaired one (12
       of 12 pass), then sign-off's bench and mutants checks on the repaired RTL, outside the flow
     -
     -
     -
     -
     -
     -
     - :doc:`release_2_3`
   * - T2
     - 8cf6d39
     - tree stage, four probes on run R12's placement (branch buffers moved to their leaves, the register tree's root
       buffer), and the corrected clock check on run R12's final database
     - +0.6 (probe C)
     - 0
     - FF +4.7 (probe C)
     -
     -
     - 85,835, 11,385 (probe C)
     - :doc:`release_2_3`
   * - R13, S24
     - 14b6d41
     - ``make signoff SIGNOFF_FLAGS=--record`` of release 2.3 in one call: SIGNOFF PASS, 28 passed, figures recorded;
       own checks pass but ``check-clocks`` (``clk_core`` insertion 355.1 ps, skew 84.5 ps)
     - +24.6
     - 0
     - FF +3.3
     - 0
     - 0
     - 91,578, 11,826
     - :doc:`release_2_3`
   * - S25
     - 14b6d41
     - ``signoff run --release`` on run R13's folder, pending list of commit de02e39: SIGNOFF PASS, 29 passed (the
       own row ``clock_tree`` is not the command's to judge)
     - +24.6
     - 0
     - FF +3.3
     - 0
     - 0
     - 91,578, 11,826
     - :doc:`release_2_3`
   * - B6
     - 172f3b9 and e2d1635
     - the new ``latency`` and reset cases on release 2.3's RTL (fail) and on the repaired RTL (pass), then
       ``make bench-seeds`` of e2d1635 (240 of 240 pass), outside the flow
     -
     -
     -
     -
     -
     -
     - :doc:`release_2_4`
   * - T3
     - 14b6d41
     - the ECO stage of commit d850eb4 on run R13's routed database: 8 clock pins moved, ``make check-clocks``
       passes (``clk_core`` 330.6 ps, skew 64.1 ps at SS)
     - +25.3
     - 0
     - FF +7.2
     -
     -
     - 91,582, 11,827
     - :doc:`release_2_4`
   * - T4
     - e2d1635
     - tree stage of release 2.4 on its placement, three versions of the gated trees (293.3 to 354.9 ps, skew 61.6
       ps at SS on the estimate for the last)
     - 0.0
     - 0
     - FF +3.3
     -
     -
     - 86,196, 11,364
     - :doc:`release_2_4`
   * - T5
     - 14b6d41
     - the ECO stage's clock mend alone on run R13's routed database with a 325 ps target (36 pins moved, gates
       among them), not routed
     -
     -
     -
     -
     -
     -
     - :doc:`release_2_4`
   * - R14
     - e2d1635 (flow of 5dda2a4)
     - ``make signoff SIGNOFF_FLAGS=--record``, refused at global routing: setup -187.3 ps after 5,568 hold buffers
     - -187.3
     - -2,194.7
     - FF +8.3
     - 0
     -
     -
     - :doc:`release_2_4`
   * - R15
     - e2d1635 (flow of ca5640d)
     - ``make signoff SIGNOFF_FLAGS=--record``, refused at global routing: setup -150.6 ps after 5,278 hold buffers
       asked for by shift-mode ``tclk`` paths from the port FIFOs' entries into the core
     - -150.6
     - -1,889.1
     - FF +11.4
     - 0
     -
     -
     - :doc:`release_2_4`
   * - T6
     - e2d1635 (flow of cb25f34 with the test clock delayed)
     - tree stage and global routing on run R14's placement, ``tclk`` delayed into the MAC and bus trees: accepted,
       4,259 hold buffers
     - +11.3
     - 0
     - FF +8.7
     - 0
     -
     -
     - :doc:`release_2_4`
   * - R16, S26
     - e2d1635 (flow of a27ad96, ECO stage of da9b74b)
     - ``make signoff SIGNOFF_FLAGS=--record`` from run R14's placement: SIGNOFF FAIL, 26 passed, failed: crossings
       (the crossing resets unlisted), slack (shift hold at SS -6.8 ps from ``scan_in[15]``); every own check passes
       (``clk_core`` 339.9 ps, 66.7 ps)
     - +9.4
     - 0
     - SS -6.8 (shift)
     - 0
     - 0
     - 89,346, 11,602
     - :doc:`release_2_4`
   * - R16, S27
     - e2d1635 (flow of 0f7eb00, sign-off configuration of 2021e67)
     - the same make call again from run R16's routed database, with the ECO stage repairing the test inputs against
       shift mode's reference: SIGNOFF PASS, 28 passed, figures recorded; every own check passes (``clk_core``
       339.9 ps, 66.7 ps)
     - +9.4
     - 0
     - SS +4.7 (shift)
     - 0
     - 0
     - 89,348, 11,603
     - :doc:`release_2_4`
   * - S28
     - 2021e67 (records of 43dd4fb)
     - ``signoff run --release`` on run R16's folder, pending list of commit 43dd4fb: SIGNOFF PASS, 29 passed
     - +9.4
     - 0
     - SS +4.7 (shift)
     - 0
     - 0
     - 89,348, 11,603
     - :doc:`release_2_4`
   * - B7
     - bc5c322 and 3b83a5a (bench of 82220c1)
     - the pairs of short resets on the RTL before the repair (7 of 36 runs fail at seeds 0 to 2) and on the repaired
       RTL (240 of 240 pass at seeds 0 to 19), ``make bench-seeds`` outside the flow
     -
     -
     -
     -
     -
     -
     - :doc:`release_2_5`
   * - S29
     - 3b83a5a (bench of 82220c1)
     - ``signoff run --only lock,design,bench,coverage,mutants``: 5 passed, mutants 27 of 30 and 19 of 20, coverage
       98.9% and 98.9%
     -
     -
     -
     -
     -
     -
     - :doc:`release_2_5`
   * - R17
     - 3b83a5a (ECO stage of bc5c322)
     - ``make views`` from an empty folder, through detailed routing; the ECO stage's first start was stopped in its
       third round with ``clk_core`` at 340.4 ps and about 88 ps of skew at SS
     - +12.4
     - 0
     - FF -0.2
     - 0
     - 0
     - 88,167, 11,522
     - :doc:`release_2_5`
   * - T7
     - 3b83a5a
     - leaf buffers of the earliest ``clk_core`` sinks swapped in an STA session on run R17's routed database:
       skew 87.8 to 75.7 ps at SS
     -
     -
     -
     -
     -
     -
     - :doc:`release_2_5`
   * - R17, S30
     - 3b83a5a (ECO stage of 418fd33, sign-off configuration of ae7a83a)
     - ``make views`` again from run R17's routed database with the early-leaf rule, then ``signoff run --record`` and
       ``make check-own``: SIGNOFF PASS, 28 passed, figures recorded; every own check passes (``clk_core`` 340.5 ps,
       75.6 ps)
     - +12.3
     - 0
     - FF +3.2
     - 0
     - 0
     - 88,180, 11,522
     - :doc:`release_2_5`
   * - P44
     - 3b83a5a (spare placement not committed)
     - placement with the spare clusters' grid points moved by Lloyd's algorithm where that brought the farthest cell
       nearer: the grid was kept for every unit, and the counters' cluster stayed in the strand (``make
       check-spares`` fails, 52.8 um against 47.1)
     -
     -
     -
     -
     -
     -
     - :doc:`release_2_5`
   * - R18
     - 3b83a5a (placement of 16bc98c, ECO stage of 32a5334)
     - ``make place`` and ``make views`` in run R17's folder, from placement on; CI of commit 16bc98c passes
       (``check-spares``: counters within 30.7 um); ``clk_core`` 324.4 ps, 71.9 ps at SS after routing
     - +16.5
     - 0
     - FF +2.8
     - 0
     - 0
     - 87,319, 11,459
     - :doc:`release_2_5`
   * - S31
     - 3b83a5a (run R18's build)
     - ``signoff run --record`` and ``make check-own``: SIGNOFF FAIL, 27 passed, failed ``slack`` (hold in shift
       mode at SS, -8.8 ps from ``rxb_data[57]``); every own check passes (8 checks, the spare check among them)
     - +16.5
     - 0
     - shift SS -8.8
     - 0
     - 0
     - 87,319, 11,459
     - :doc:`release_2_5`
   * - R18, S32
     - 3b83a5a (ECO stage of 483fcb7)
     - ``make views`` again from run R18's routed database with the MAC and bus inputs at shift mode's reference,
       then ``signoff run --record`` and ``make check-own``: SIGNOFF PASS, 28 passed, figures recorded; every own
       check passes (``clk_core`` 324.4 ps, 72.0 ps)
     - +16.5
     - 0
     - shift SS +2.0
     - 0
     - 0
     - 87,322, 11,459
     - :doc:`release_2_5`
   * - S33
     - 3b83a5a (records of acac8d2)
     - ``signoff run --release`` on run R18's folder, pending list of commit acac8d2: SIGNOFF PASS, 29 passed
     - +16.5
     - 0
     - shift SS +2.0
     - 0
     - 0
     - 87,322, 11,459
     - :doc:`release_2_5`
   * - D1
     - none (the flow's gcd block)
     - ``scripts/check_drc.py`` on the flow's stock gcd block for asap7, routed by the flow as installed and once more
       with pin access vias inside the M1 pins: 88 gaps at short M1 edges and 12 at M3 with the defaults, 1 and 11
       with the setting; the deck on 9 windows of 8 um gives the same seven rule classes as on the whole die at once
     -
     -
     -
     -
     - 0
     -
     - :doc:`release_2_6`
   * - D2
     - 3b83a5a (grid stage of d5967d2)
     - the deck on 117 windows of 20 um over a GDS streamed from run R19's grid stage, a probe (52 minutes at four
       windows at a time): no V8.AUX.1, M8.S.8 152 and M9.S.8 149 markers on the strap pairs
     -
     -
     -
     -
     -
     -
     - :doc:`release_2_6`
   * - R19
     - 3b83a5a (grid stage of d5967d2, global routing of route.tcl at d5967d2, detailed routing of ba3fff7)
     - ``make views`` from synthesis on in a new build folder; detailed routing stopped at 70% of its first pass and
       started again from the global route with pin access vias inside the M1 pins: 24,443 violations after the
       first pass, 0 after the last; 2,292 gaps at short M1 edges, none on M2, M3, M8 or M9 (a probe on a GDS streamed
       from the routed database); one ECO round (10 cells, 0 violations after rerouting); figures of the finish
       stage, the flow's own timing (``clk_core`` 321.8 ps, 74.1 ps at SS)
     - +3.7
     - 0
     - FF +6.4
     - 0
     - 0
     - 87,323, 11,459
     - :doc:`release_2_6`
   * - D3
     - 3b83a5a (run R19's build)
     - ``make check-drc`` on run R19's final GDS, 117 windows of 20 um, eight at a time, 54 minutes: FAIL; no
       V8.AUX.1, no gap at a short edge on M2, M3, M8 or M9; M1 gaps 2,299 (closest 18.0 nm); held deck rules
       M1.S.6 631, M5.S.5 180, M8.S.8 152, M9.S.8 149, M4.S.3 34, M4.S.4 24, M1.S.4-5 1
     -
     -
     -
     -
     - 0 (router)
     - 87,323, 11,459
     - :doc:`release_2_6`
   * - S34
     - 3b83a5a (run R19's build, commit ba3fff7)
     - ``signoff run --record`` and ``make check-own`` on run R19's folder: SIGNOFF PASS, 28 passed, figures recorded;
       every own check passes but ``check-drc`` (run D3); ``clk_core`` 325.5 ps, 70.8 ps at SS
     - +3.7
     - 0
     - shift SS +4.2
     - 0
     - 0
     - 87,323, 11,459
     - :doc:`release_2_6`
   * - D4
     - 3b83a5a (run R19's build)
     - ``scripts/check_drc.py --no-deck`` on run R19's final GDS, 6 minutes: FAIL; the same M1 gaps as run D3
       (2,299), placed at their shorter edge and named by source: 628 VIA12 pad steps beside a wire, 395 rails' ends
       beside a routed wire, the rest kit cells' tips beside routed wires and pads, and cells' own edges merged with
       a rail, pad or wire
     -
     -
     -
     -
     - 0 (router)
     - 87,323, 11,459
     - :doc:`release_2_6`

The bench over 20 other stimulus seeds for each run is recorded in :doc:`bench_seeds`, and the rebuild of release
1.1 in one make call (run S7) in :doc:`release_s7`. Synthesis-only runs of ``make synth-units`` (P40, P41 and P43)
are recorded in :doc:`synth_units`, and the spare fit of ECO 1 (run P42) in :doc:`spares_place`. The cone proofs of
release 2.1 and their faults are part of runs M1 to M3.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells, area (um2)
     - record
   * - S7
     - a7306d1 (commit f524061)
     - make signoff in one call from an empty folder (SIGNOFF PASS, 29 passed; every own check passes; databases equal run S6's)
     - +21.0
     - 0
     - FF +6.0
     - 0
     - 0
     - 82,503, 10,884
     - :doc:`release_s7`
