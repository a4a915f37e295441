# Driggs-ARB feed arbiter

The feed arbiter is one slice of the receive ASIC of a long-haul trading network. It merges a radio and a fiber
market-data feed from two 25GbE MACs, rebuilds radio packets lost on the microwave route from four Reed-Solomon
parity slots per block of eight, and delivers the first good copy of every packet to the market-data decoders on
their own clock. It is one flat ASAP7 block, `feed_arbiter`, with six clocks (`clk_core` at 1171.875 MHz), three
modes (functional, scan shift, at-speed capture), 17 SRAM macros and about 87,000 cells.

<img src="runs/images/route_r19.png" width="480" alt="routed feed arbiter, release 2.6, run R19">

## Releases

| release | built by | figures from | verdict |
|---|---|---|---|
| 1.1 | commit ab875b0 (`make signoff`) | run S6, `make signoff` of commit 09671cd; rebuilt byte for byte by run S7 (commit f524061) | **signed off**: `SIGNOFF PASS feed_arbiter: 29 passed` in the release run, every own check passes |
| 1.2 | commit 10c2712 (`make signoff`, then `make eco-fiber_late`); commit 21916b0 adds its own equivalence proof | runs F3 and S10 on run S7's build folder | **not signed off**: `SIGNOFF FAIL`, 29 passed, failed: equiv |
| 2.0 | commit 6a83738 (`make signoff`) | run R11, `make signoff` in one call; figures recorded by run S14 (commit d2576ee) | **signed off**: `SIGNOFF PASS feed_arbiter: 29 passed` in the release run (run S15, commit d2576ee), every own check passes |
| 2.1 | commit 54e5b67 (`make signoff`, then `make eco-dropped_once`) | run M3 on run R11's build, sign-off run S20; figures recorded by run S18 | **signed off**: `SIGNOFF PASS feed_arbiter_dropped_once: 30 passed` in the release run (run S21, commit 54e5b67), every own check passes |
| 2.2 | commit 8cf6d39 (`make signoff`) | run R12, `make signoff SIGNOFF_FLAGS=--record` in one call, with its sign-off run S22 | **not signed off**: `SIGNOFF PASS feed_arbiter: 29 passed` in the release run (run S23, pending list of commit f41d7d6) and 28 passed in run S22, which recorded its figures, but `make check-clocks` fails (`clk_core` insertion 366.0 ps, skew 82.9 ps); every other own check passes |
| 2.3 | commit 14b6d41 (`make signoff`) | run R13, `make signoff SIGNOFF_FLAGS=--record` in one call, with its sign-off run S24 | **not signed off**: `SIGNOFF PASS feed_arbiter: 29 passed` in the release run (run S25, pending list of commit de02e39) and 28 passed in run S24, which recorded its figures, but `make check-clocks` fails (`clk_core` insertion 355.1 ps, skew 84.5 ps); every other own check passes |
| 2.4 | commit 2021e67 (`make signoff`; RTL of commit e2d1635) | run R16, `make signoff SIGNOFF_FLAGS=--record`, with its sign-off run S27 (commit 2021e67) | **signed off**: `SIGNOFF PASS feed_arbiter: 28 passed` in run S27, every own check passes; release run S28 (commit 43dd4fb): `SIGNOFF PASS feed_arbiter: 29 passed` |
| 2.5 | commit 483fcb7 (`make views`; RTL of commit 3b83a5a) | run R18, `make views` (its ECO stage run again after sign-off run S31), with its sign-off run S32 (`signoff run --record` and `make check-own`) | **signed off**: `SIGNOFF PASS feed_arbiter: 28 passed` in run S32, every own check passes (`clk_core` 324.4 ps, 72.0 ps); release run S33 (commit acac8d2): `SIGNOFF PASS feed_arbiter: 29 passed`; its GDS breaks the kit's rule V8.AUX.1 at the notch's corner, outside the windows that the command read (review row R66) |
| 2.6 | commit ba3fff7 (`make views`; RTL of commit 3b83a5a) | run R19, `make views` from synthesis on (its detailed routing started again from global routing with pin access vias inside the pins), with its sign-off run S34 (`signoff run --record` and `make check-own`) | **not signed off**: `SIGNOFF PASS feed_arbiter: 28 passed` in run S34, and every own check passes but `make check-drc` (run D3), which fails on the M8 and M9 strap spacing (review row R68), on gaps at short M1 edges and on four more metal rules of the deck (below) |

Release 1.2 adds one read-only register, `COUNT_FIBER_LATE` at 0x090, as an ECO on release 1.1's routed database.
Its equiv check leaves 22 registers that the ECO did not touch undecided, since its prover stops each SAT call at
50,000 conflicts (66 when the prover runs past its time-out on a loaded machine). An own proof shows all 66 equal
(`make eco-fiber_late-cones` of commit 21916b0, run Q1), and the check against the patched RTL passes.

Release 2.0 has the counter in its RTL, 775 spare cells in 25 clusters for metal-only changes, and synthesis that
maps each unit on its own, with the same pins, outline, macros, clocks and modes as release 1.1. Its build (run R11)
passed every own check and every sign-off check but `record`, which still held release 1.1's figures. With release
2.0's figures recorded (run S14), the release run passed (run S15), with 19.5 ps of setup and 3.3 ps of hold.
The release procedure, the spare cells and the RTL's history are in `doc/integration.rst` (Releases, Release 2.0),
and the builds that led to release 2.0 in `runs/release_2_0.rst`.

Release 2.1 counts each discarded copy once: a fiber copy that `COUNT_FIBER_LATE` counts is no longer counted in
`COUNT_DROPPED` too. It is a metal-only ECO on release 2.0's final database. One spare XOR2 is wired in, four nets are
routed again on M1 to M4, every other wire, cell, fill cell and clock net stays as released, and sign-off's frozen
check confirms it. Pins and abstract are release 2.0's. Its release run passed (run S21). The record is `runs/eco_dropped_once.rst`.

Release 2.2 is a new layout of release 2.1's function with eight repairs, each with a bench case that fails on
release 2.1's RTL and passes on release 2.2's (run B4): rebuilt words take every other free egress cycle, so regions
turn over with fiber near line rate on its own channels; a parity slot that ends bad stays erased; a data slot sent
again at once is stored; every copy gets its end word; the core keeps its map through `rst_core_n` alone; reset
synchronizers change only at clock edges; and the `scan_en` bounds are applied and checked. Pins, outline, macros,
clocks, modes and registers are release 2.1's. Its layout misses the clock insertion and skew limits (below), so it
is not signed off. The record is `runs/release_2_2.rst`, and what changes for the top level is in
`doc/integration.rst` (Release 2.2). The metal-only stage of release 2.1 runs at commit eff4728 and is not part of
this build.

Release 2.3 is release 2.2's function with one more repair: `rst_dec_n` in a gap of a fiber copy now ends the copy,
so the rest of its packet is discarded (review row R56, run B5). Its layout is new, with two fixes of the clock tree
stage (R57), and the project's clock check now reads only each pin's own clock (R58), which showed that release
2.2's MAC clocks were well inside the limits. The tree stage met the insertion and skew limits on its own estimate,
but after routing one leaf buffer between two bank SRAMs leaves `clk_core` 5.1 ps over the insertion limit and
4.5 ps over the skew limit, so release 2.3 is not signed off either. Pins, outline, macros, clocks, modes and
registers are release 2.2's. The record is `runs/release_2_3.rst`, and what changes for the top level is in
`doc/integration.rst` (Release 2.3).

Release 2.4 is release 2.3's function with two repairs, each with bench cases that fail on release 2.3's RTL and
pass on release 2.4's (run B6): rebuilt words are admitted by a queue level on the egress write side, so radio
copies keep the pass-through limit while rebuilt copies drain (review row R59), and both sides of every clock
crossing clear what the other side reads only once that side has stopped, and leave reset only once it is cleared
(R60). The interface now bounds when a map write made while the core is in reset reaches the headers (R61). The
flow measures the clock trees on extracted wires in the ECO stage and hangs late sinks on earlier nets, which took
release 2.3's routed database to 330.6 ps of insertion and 64.1 ps of skew (run T3), and the tree stage takes the
builder's buffers out below small `clk_core` clock gates (run T4). Its first two layouts, runs R14 and R15, were
refused at global routing, because hold repair for `tclk` in shift mode padded the core's read paths from the port
FIFOs. The tree stage now delays `tclk` into the MAC and bus trees, and run R16 laid release 2.4 out with
`clk_core` at 339.9 ps of insertion and 66.7 ps of skew at SS. Its sign-off first failed on the crossing resets'
listing and on 6.8 ps of shift-mode hold from a scan input (review rows R62 and R63); with both mended, run S27
passed. Pins, outline, macros, clocks, modes and registers are release 2.3's. The record is
`runs/release_2_4.rst`, and what changes for the top level is in `doc/integration.rst` (Release 2.4).

Release 2.5 is release 2.4's function with one repair: two pulses of one reset close together no longer let the core
side of a crossing leave reset before its other side has entered reset for the second pulse (review row R64). Each
side now leaves reset only when a request that it sends after its own reset has been released comes back as the
other side's answer, and a port takes no word while in reset. The bench's reset and bus runs end with pairs of short
pulses of each reset, which fail on release 2.4's RTL and pass on release 2.5's (run B7). Its first layout (run
R17, signed off by run S30) failed the spare check in CI, since one spare cluster of the counters had moved into the
strand between the unit's two lumps of cells (review row R65); the spare placement was mended and the spare check
joined the own checks. The layout was built again from placement (run R18). Its first sign-off (run S31) missed
hold in shift mode by 8.8 ps from a fiber input, which the flow had repaired against capture mode's later `tclk`
reference; the ECO stage now repairs the MAC and bus inputs against shift mode's reference too, as it did the test
inputs (review row R62). The ECO stage also gives the earliest clock leaves slower LVT drivers where they run ahead
of the skew limit (run T7); run R18 needed none. Pins, outline, macros, clocks, modes and registers are release
2.4's. The record is `runs/release_2_5.rst`, and what changes for the top level is in `doc/integration.rst`
(Release 2.5).

Release 2.6 is release 2.5's RTL on a new layout with two repairs of its GDS, which release 2.5's sign-off did not
see, since the command's drc check reads a fifth of the die's 10 um windows with a deck whose spacing rules report
nothing at a short edge of a routed wire. Where the notch trims the M8 and M9 ground straps at its corner, the grid
builder had put a V8 array with its cuts overhanging the M8 strap; the grid stage now removes every grid via with a
negative enclosure (review row R66). Measured from the design rule manual, the rail stacks' M3 pads stood 21 nm
from M3 wires and the router's VIA12 pads 18 to 24 nm from the next M1 pin, where an edge of 36 nm or less wants
25 nm from a side; the grid stage grows the pads to 40 nm, and detailed routing keeps pin access vias inside the
M1 pins (R67). `make check-drc` runs the deck on windows that cover the whole die and measures the gaps at short
edges itself. Its probe of the grid stage (run D2) found the M8 and M9 straps, 1.6 um wide in pairs 0.8 um apart,
under the 1 um that the manual wants beside a shape that wide (R68), which release 2.6 leaves as it was. On run
R19's routed database, before its ECO stage, the measurement finds no gap on M2, M3, M8 or M9 and 2,292 on M1
(M1.S.2 2,172, M1.S.4 44 and M1.S.5 76, closest 18.0 nm): where a routed M1 wire runs beside the rails' ends at
the core's edge, and where a VIA12 pad or a cell's own shape meets another shape; on the final GDS (run D3) it
finds 2,299 on M1 and none elsewhere, and the deck no V8.AUX.1. Pins, outline, macros, clocks,
modes and registers are release 2.5's. Its sign-off run S34 passed 28 checks, with +3.7 ps of setup at SS and +4.2
ps of hold in shift mode at SS (`scan_in[12]`), and every own check but `make check-drc` passes. The record is
`runs/release_2_6.rst`.

## Targets and results

| target | limit | release 1.1 (run S6) | release 1.2 (runs F3, S10) | release 2.0 (run R11) | release 2.1 (runs M3, S20) | release 2.2 (runs R12, S22) | release 2.3 (runs R13, S24) | release 2.4 (runs R16, S27) | release 2.5 (runs R18, S32) | release 2.6 (runs R19, S34) |
|---|---|---|---|---|---|---|---|---|---|---|
| sustained ingress, both ports | at least 49.9 Gb/s | 49.997 Gb/s, 0 lost | 49.997 Gb/s, 0 lost | 49.997 Gb/s, 0 lost | 49.997 Gb/s, 0 lost | 49.997 Gb/s, 0 lost (fiber's own channels added) | 49.997 Gb/s, 0 lost | 49.997 Gb/s, 0 lost | 49.997 Gb/s, 0 lost | 49.997 Gb/s, 0 lost |
| rebuild latency | at most 45.944 ns | 27.112 ns | 27.112 ns | 27.112 ns | 27.112 ns | 27.112 ns | 27.112 ns | 27.112 ns | 27.112 ns | 27.112 ns |
| pass-through latency | at most 18.648 ns | 18.432 ns (run B2) | 18.432 ns | 18.432 ns | 18.432 ns | 18.432 ns (`workload` 17.672 ns) | 18.432 ns (`workload` 17.672 ns) | 18.432 ns (`workload` 17.672 ns) | 18.432 ns (`workload` 17.672 ns) | 18.432 ns (`workload` 17.672 ns) |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 19 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 |
| line and branch coverage | 90% each | 98.6%, 98.7% | 98.6%, 98.7% | 98.6%, 98.7% | 98.6%, 98.7% | 98.8%, 98.8% | 98.8%, 98.8% | 99.0%, 98.9% | 98.9%, 98.9% | 98.9%, 98.9% |
| cells (`synth_cells`, placed) | about 50,000, ceiling 100,000 | 75,009, 82,503 | 74,599, 82,765 | 79,450, 89,154 | 79,389, 89,154 (0 added, removed, moved or resized) | 81,431, 92,426 | 81,535, 91,578 | 80,921, 89,348 | 81,025, 87,322 | 81,025, 87,323 |
| setup, every mode and corner | 0 | +21.0 ps (SS) | +19.9 ps (SS) | +19.5 ps (SS) | +19.5 ps (SS) | +13.9 ps (SS) | +24.6 ps (SS) | +9.4 ps (SS) | +16.5 ps (SS) | +3.7 ps (SS) |
| hold, every mode and corner | 0 | +6.0 ps (FF) | +3.2 ps (FF) | +3.3 ps (FF) | +3.3 ps (FF) | +2.4 ps (FF) | +3.3 ps (FF) | +4.7 ps (SS, shift) | +2.0 ps (SS, shift) | +4.2 ps (SS, shift) |
| clock insertion, skew | at most 350 ps, 80 ps | 340.6 ps, 69.5 ps (`clk_core`, SS) | 337.7 ps, 66.6 ps | 329.8 ps, 60.8 ps | 329.9 ps, 60.8 ps | **366.0 ps, 82.9 ps**: misses both (`make check-clocks`) | **355.1 ps, 84.5 ps**: misses both (`make check-clocks`) | 339.9 ps, 66.7 ps | 324.4 ps, 72.0 ps | 325.5 ps, 70.8 ps |
| static IR drop | at most 3% per rail | VDD 1.71%, VSS 1.63% | VDD 1.69%, VSS 1.61% | VDD 1.65%, VSS 1.46% | VDD 1.65%, VSS 1.46% | VDD 1.72%, VSS 1.66% | VDD 1.62%, VSS 1.79% | VDD 1.73%, VSS 1.54% | VDD 1.66%, VSS 1.58% | VDD 1.67%, VSS 1.58% |
| SLVT share | at most 28% | 6.8% | 6.8% | 11.2% | 11.2% | 11.5% | 11.9% | 10.6% | 10.6% | 10.6% |
| scan chains | 16, within 10% | 650 to 651 flops | 650 to 674 flops (3.2%) | 660 to 661 flops | 660 to 661 flops | 682 to 683 flops | 682 to 683 flops | 683 to 684 flops | 683 flops each | 683 flops each |
| die area | at most 39,366 um2 | 39,366 um2 | 39,366 um2, pins and outline kept | 39,366 um2, pins and outline kept | 39,366 um2, every cell and layer but M1 to M4 and V1 to V3 kept | 39,366 um2, pins and outline kept | 39,366 um2, pins and outline kept | 39,366 um2, pins and outline kept | 39,366 um2, pins and outline kept | 39,366 um2, pins and outline kept |
| sign-off | SIGNOFF PASS | PASS | FAIL on equiv (pending row `tool:`) | PASS (run S15) | PASS (run S21) | PASS (run S23); own clock check fails | PASS (run S25); own clock check fails | PASS (runs S27, S28) | PASS (runs S32, S33) | PASS (run S34); own `check-drc` fails |

OCC pulses, capture clocking, crossings, routing, DRC, LVS and the rtl comparison pass in every release. Every figure
names its run in `runs/index.rst`, and each run's record is in `runs/`.

## Closed and open

Closed: the specification and interface (`doc/`), the review table, the RTL, the reference model, the twelve-run
testbench, coverage and mutants, the flow from RTL to GDS and hand-off views, sign-off of release 1.1, the release 1.2
ECO with every check but equiv, release 2.0: the counter in the RTL, spare cells with their check in CI, unit
mapping with its stability runs, the abstract compared with release 1.1's, and sign-off (run S15), and release 2.1:
the metal-only ECO from one spare cell, with frozen cells, clock tree and upper layers, and sign-off (run S21), and
release 2.2's RTL: the eight repairs with their bench cases (run B4), the bench over seeds 1 to 5 (60 runs, all
pass), `make formal` on its survivors, and its layout through GDS and views (run R12), and release 2.3's RTL: the
repair of review row R56 with three `reset_dec` cases (run B5), the bench over seeds 1 to 20 (240 runs, all pass),
the tree stage's fixes and the corrected clock check (run T2), and its layout through GDS and views (run R13), and
release 2.4's RTL: the repairs of review rows R59 and R60 with their bench cases (run B6), the bench over seeds 1 to
20 (240 runs, all pass), the interface's map bound with its case (R61), the clock mend of the ECO stage (runs T3,
T5 and R16), and its layout and sign-off (runs R16 and S27, review rows R62 and R63). Release 2.5's RTL: the repair of review
row R64 with pairs of short resets in five bench runs (run B7), the bench over seeds 0 to 19 (240 runs, all pass),
its function checks (run S29), `make formal` on its survivors, the ECO stage's early-leaf rule (run T7), and its
layout and sign-off (runs R18 and S32), with the spare placement mended and the spare check among the own checks
(review row R65), and the MAC and bus inputs' shift-mode hold repaired in the ECO stage. Release 2.6: the grid via
that overhung its strap at the notch's corner removed and the rail stacks' M3 pads grown (review rows R66 and R67),
pin access vias inside the M1 pins, `make check-drc` over the whole die with its planted faults in CI, and the
layout and sign-off (runs R19, S34 and D3).

Open:

- `make check-drc` fails on release 2.6. The M8 and M9 straps, 1.6 um wide, run in pairs 0.8 um apart, where the
  design rule manual wants 1 um (M8.S.8 and M9.S.8, 152 and 149 markers in run D2; review row R68); sign-off passes
  them with the stock blocks' errors. Spacing them 1 um apart moves the grid and every later stage. On M1 the
  measurement finds 2,299 gaps at short edges on run R19's final GDS (run D3, closest 18.0 nm; review row R67). By
  source (run D4): VIA12 pads standing 2 nm proud of M1 wires that run across the M1 direction, beside another
  wire (628 and more); routed M1 wires 18 nm beyond the rails' ends at the core's edges and beside the SRAMs (395);
  a kit cell's own 18 nm tip 18 to 22 nm from a routed wire (347); and gaps between two edges of one kit cell
  where one edge merges with a rail, pad or wire. The deck also marks M1.S.6 631 times (VIA12 pads on the short arms
  of OAI21x1 and AOI21x1 output pins, 19 nm from a cell corner), M5.S.5 180 (short M5 pieces of the router's via
  stacks on adjacent tracks), M4.S.3 34 and M4.S.4 24 (routed M4 ends 15 to 21 nm from the rail stacks' M4 pads on
  the next track) and M1.S.4-5 once. All but the straps and the cells' own edges come from detailed routing, whose
  rules from the technology LEF are looser there; none is mended (`runs/release_2_6.rst`). The check counts a gap
  as the kit's only where the kit's cells alone show it with the same two edges, so a gap inside a cell whose edge
  merges with a rail or a via pad counts as the design's.
- Sign-off's drc check reads a fifth of the die's windows, and its deck leaves out the spacing rules at short edges
  (pending row `drc_whole_die`, `tool:`). `make check-drc` stands in; it takes about an hour on eight cores and is
  not part of CI, which runs only its planted faults. Seven deck classes that the flow's stock gcd block also breaks,
  two more of the same class above M6, and every rule of the layers that only the kit's cells draw (wells, gates,
  active, local interconnect, V0 and the like, which cells abutting in the rows break thousands of times) are
  counted and not held; the last is a judgement of the check, not a measurement against a stock block.
- The flow constraints of releases 2.4 and 2.5 budget the test, MAC and bus inputs against capture mode's `tclk`
  reference, which the tree stage's delay buffers put after shift mode's, and their comment that shift keeps a margin
  no longer holds. The ECO stage repairs those inputs' hold against shift mode's reference on the routed database
  (review row R62; the MAC and bus inputs since run S31), so global and detailed routing do not see the misses
  (6.8 ps from `scan_in[15]` in run S26, 8.8 ps from `rxb_data[57]` in run S31).
- Release 2.2 and release 2.3 miss the clock limits (`clk_core` 366.0 ps and 82.9 ps, 355.1 ps and 84.5 ps at SS)
  and stay unsigned; release 2.4 replaces them, and release 2.5 replaces release 2.4, whose crossing resets let a
  core side leave reset early after two close pulses (review row R64).
- Release 2.2 still has the fault of review row R56 (`rst_dec_n` in a gap of a fiber copy leaves the copy open);
  release 2.3 mends it.
- The rebuilt admission keeps the pass-through limit for a radio header that follows a stored slot only by
  simulation: rebuilt words add up to 0.5 ns ahead of a live word, more than that path's margin, and the worst such
  copy in `latency`'s case of bad slots beside short fiber packets was 18.392 ns over seeds 0 to 20 (run B6; review
  rows R48 and R59). The length of the radio engine's back-to-back runs is not derived, the bound for a radio header
  with no held word assumes fiber words one in three cycles (a fiber copy cut by a start word writes two in
  consecutive cycles), and the queue level's stop at 127 is argued, not shown. A fiber copy cut by a start word can
  refuse a radio end set in the cycle of its injected end word (R52), and the bench does not reach the form in which
  the cut packet's last word carries the end.
- The crossing resets' release times are derived by hand and not measured: a port's core side leaves reset at most
  13.7 ns after the rise (18.0 ns for the bus side, 10.0 and 10.4 ns for the egress sides), and up to 19.7, 28.4,
  12.4 and 12.8 ns when a pulse begins shortly after the side has left reset (the plan, Resets). The bench's pairs of
  pulses keep the radio port idle through a gap long enough for the port to leave reset between them, and excuse the
  fiber copies taken in such a gap. `short_resets` keeps the fiber port idle at the edges around each fall, since
  the bench's fiber scoreboard counts a word taken at the edge before the fall as delivered where the design empties
  the FIFO (review row R60).
- The data-slot resend of release 2.2 rests on a rate argument (a running cancel reads faster than the new copy
  writes), and the cancel engine drops a job that it has just taken only at core periods of 1.1 ns and more in the
  bench (review row R50).
- The spares serve a change of ECO 1's size only as a count over the die. Mapped onto release 2.0's placement, 102 of
  ECO 1's 203 cells find a spare of their class within 22 um, and 9 of its 36 core registers do (`make spares-fit`,
  run P42; review rows R31, R37 and R38).
- A change inside the merger remaps the merger's engines, channel maps and rebuilt queue together, 9,495 cells
  (run P40), since they are mapped as one unit for timing (review row R33). Units other than the changed one stay
  the same (runs P40, P41, P43).
- Release 1.2's equiv check (pending row `feed_arbiter_fiber_late:equiv` at commit 21916b0, a fault of the command's
  bound; run Q1 stands in). It was not tried again with the command's current version, since that needs release
  1.1's build and ECO again (about four hours), and the machine ran release 2.4's layout instead.
- Two mutants survive sign-off's mutants check in releases 2.0 and 2.3 (run S24), and three in releases 1.1, 2.1
  and 2.2, where the check's own proof of `d_cut` stayed undecided (runs S20, S22). The check passes in each, and
  `make formal` proves each survivor equivalent. Release 2.5's runs S30 and S32 leave four each: two that `make
  formal` proves equivalent on release 2.5's RTL (the radio queue's lost reset of `entry_words`, and in the control
  draw the rebuilt copy's `d_cut` in run S30 or the queue's lost reset of `entry_region` in run S32), the inversion
  of `test_mode` at a scan output's gate, which `make formal` proves harmless, and one with no test and no proof. It
  lets the egress FIFO's
  `clk_dec` side raise its request before the `clk_core` side's previous answer has fallen, which can only shorten
  that side's wait after a pulse that begins just as it leaves reset. The `clk_core` side has then taken the new
  pulse and cleared its pointers long before, since both sides see a 5 ns pulse within three of their periods, so
  no word at the ports changes (pending row `mutant_survivors`). The scan output's AND gate has its B pin tied low
  in the RTL; the check cuts kit cells out of its proofs, and `make formal` proves all sixteen scan outputs low
  with the gate's function from the kit's Liberty view and its A pins cut free (`formal/scan_out.tcl`).
- Release 2.1's bench meets a late fiber copy with a rebuilt copy's header drop in one cycle, which a probe outside
  the bench saw at seed 0 and seeds 1 to 20 (run B3), but the bench cannot see whether they still meet after a change
  of timing (review row R42).
- The router of the metal-only stage does not keep the corner-to-corner spacing against held wiring (review row
  R46). Release 2.1 avoids it by keeping the tie net's wiring and routing its signal nets at twice the spacing, and
  sign-off's routing and drc checks judge every such change. The stage was written for this change. Its tie-net
  trimming judges only VIA12 elements and two-point M1 and M2 wires against the freed pins and keeps every other
  element unjudged, so another change could leave a tie wire on a freed pin, which sign-off's routing and LVS
  checks would then report.
- Release 2.1's frozen layers leave out the kit's Pad routing layer, which holds no wire in either release.
- Release 2.1's core clock insertion is 0.1 ps above release 2.0's, from the new wires' coupling to clock nets
  (runs M3, S20). Every other margin is unchanged.
- The bench checks a late fiber copy meeting a counter read only as before or after the increment, accepts either
  count for a duplicate fiber header that finds no room, and has not run the replay branch of held packets.

## Using the repository

The test command is `bash .ci/run`: sign-off's bench, coverage and mutants checks, the reference model's self-test,
the flow through global placement, the floorplan and scan rules, the own checks on the placed design (the `scan_en`
bounds among them), the design rule check on its planted faults and `signoff run --early`.

| command | what it does |
|---|---|
| `make place` | synthesis, floorplan, scan flops, power grid, global placement and the spare cells into `build/flow` |
| `make signoff` | every stage to GDS and the views, `signoff run signoff/feed_arbiter.toml` and the own checks |
| `make check-drc`, `make check-drc-fault` | the flow's KLayout deck on 20 um windows that cover the whole die of `build/flow/final.gds`, eight at a time (about an hour), and the spacing rules at short edges of M1 to M3 and M8 to M9, which the deck leaves out, measured from the design rule manual; the fault target plants a V8 cut on no metal and an M3 pad 21 nm from a wire |
| `make check-spares`, `make spares-image` | the spare cells' count, mix and spread on a database, and their picture |
| `make spares-fit` | ECO 1's registers and their own gates mapped onto the nearest spares of their class, with distances |
| `make eco-dropped_once` (at commit eff4728) | release 2.1: the patched copy, its synthesis, the changed registers, the metal-only stage on release 2.0's final database, GDS, views, the cone proof, sign-off of `signoff/feed_arbiter_dropped_once.toml` and the own checks. Its script, patches and configuration stay in `flow/`, `eco/` and `signoff/`, outside the build, since this RTL holds the change |
| `make check-scan-enable` | the `scan_en` paths into the two OCC domains against their bounds, on the routed database (the placed one in CI) |
| `make synth-units` | a synthesis with one unit changed, compared unit by unit with the build's own |
| `make bench-seeds`, `make formal`, `make model` | the bench over 20 other seeds, the mutant proofs, the Murphi models |

Required tools: `signoff` (the sign-off command; only its SIGNOFF PASS counts as signed off), Yosys with
`read_slang`, OpenROAD with OpenSTA, Verilator, Icarus Verilog, Python 3, KLayout (`klayout` in batch mode and its Python module) for the design rule check and the pictures,
SymbiYosys with Yices for `make formal`, Debian's `rumur` for `make model`, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`, which is read where it lies. `build/` holds every result and is never committed.
