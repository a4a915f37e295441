# Driggs-ARB feed arbiter

The feed arbiter is one slice of the receive ASIC of a long-haul trading network. It merges a radio and a fiber
market-data feed from two 25GbE MACs, rebuilds radio packets lost on the microwave route from four Reed-Solomon
parity slots per block of eight, and delivers the first good copy of every packet to the market-data decoders on
their own clock. It is one flat ASAP7 block, `feed_arbiter`, with six clocks (`clk_core` at 1171.875 MHz), three
modes (functional, scan shift, at-speed capture), 17 SRAM macros and about 82,000 cells. Release 1.2 adds one
register, the count of fiber copies that lost the race (`COUNT_FIBER_LATE`), as an ECO on release 1.1's routed
database.

![routed feed arbiter, run S6 (RTL of commit a7306d1)](runs/images/route_s5.png)

**Sign-off passes, and so does every own check.** The last whole sign-off run (run S6, `make signoff
SIGNOFF_FLAGS=--record` of commit 09671cd on the RTL of commit a7306d1, whose stages up to routing are those of run
R7 from a clean clone on commit 67060ce) ended `SIGNOFF PASS feed_arbiter: 28 passed`, and all own checks passed,
the clock check at 340.6 ps of core insertion against the specification's 350 ps. `signoff run --release` on the
same build then ended `SIGNOFF PASS feed_arbiter: 29 passed` (Release 1.1, below). Run S7, `make signoff` of commit
f524061 in one call from a clean clone and an empty build folder, rebuilt release 1.1's routed and final databases
byte for byte and ended `SIGNOFF PASS feed_arbiter: 29 passed` within run S6's record, with every own check passing
(`runs/release_s7.rst`; its first attempt was killed by the machine running out of memory in detailed routing).

**Release 1.2 is not signed off.** Its ECO (`make eco-fiber_late`, runs F3 and S10 on run S7's build folder, the
same databases as runs F2 and S9 on run S6's) passed every check but one and every own check; sign-off's
equivalence check left 22 registers of logic that the ECO did not touch undecided against the patched RTL's
synthesis (66 in run S9), while the comparison with the patched RTL passed. Its release run ended `SIGNOFF FAIL`
on that check alone (Release, below).

## Targets and results

Figures come from the run named in each row. Release 1.2's column comes from the ECO build F3 and its sign-off run S10 (commit 10c2712), `make eco-fiber_late SIGNOFF_FLAGS=--record` on run S7's build folder; runs F2 and S9 (commit e41101a, on run S6's build folder) made the same databases byte for byte and the same recorded figures. Run S6 is `make signoff` of commit 09671cd on the routed database of run R7 (commit 67060ce, which differs from 09671cd only in the ECO stage), with the ECO stage E7; runs R6, E5 and S4 are `make signoff` of commit 1b4d0c1, runs R5, E4 and S3 that of commit 7f48532, all on the RTL of commit a7306d1; run B2 is the bench on commit a7306d1, and run P11 placed the frozen RTL of commit 7c2964c. Runs are listed in `runs/index.rst`.

| target | limit | release 1.1 | release 1.2 (runs F3, S10) | source |
|---|---|---|---|---|
| sustained ingress, both ports | at least 49.9 Gb/s | 49.997 Gb/s | 49.997 Gb/s | bench run `workload`, run S6 |
| lost packets under the workload | 0 | 0 | 0 | bench run `workload`, run S6 |
| rebuild latency | at most 45.944 ns (48 core + 5 `clk_dec` cycles) | 27.112 ns | 27.112 ns | bench run `latency`, run S6 |
| pass-through latency, every copy of every run that prints it | at most 18.648 ns (16 core + 5 `clk_dec` cycles) | 18.432 ns (`short_fiber`), 16.592 ns (`workload`), 14.072 ns (`latency`) | 18.432 ns (longest) | run S6 (figures of run B2) |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30 and 18 of 20; the 3 survivors proved equivalent by `make formal` | 29 of 30 and 19 of 20 | run S6; `make formal` on commit 99f2b7d |
| line and branch coverage | 90% each | 98.6% lines, 98.7% branches | 98.6% lines, 98.7% branches | run B2, run S6 and CI |
| cells | about 50,000 (ceiling 100,000) | 75,009 at synthesis, 82,503 in the final database | 74,599 at synthesis of the patched RTL, 82,765 in the final database | run S6 |
| setup, every mode and corner | 0 | +21.0 ps (func and capture, SS) | +19.9 ps (func and capture, SS) | run S6 |
| hold, every mode and corner | 0 | +6.0 ps (capture, FF) | +3.2 ps (every mode, FF) | run S6 |
| slew and capacitance | Liberty's limits | none over (worst slew 293.8 ps against 320) | none over (worst slew 289.7 ps) | run S6 (run S5: 25 pins of one net at up to 335 ps at FF) |
| routing | no overflow, no violation | 0 overflow; the router left 0 markers after the ECO stage; sign-off's routing and DRC (85 of 425 windows) pass | 0 router markers after the ECO and timing ECO stages; routing and DRC pass | runs R7, E7 and S6 |
| clock insertion delay | at most 350 ps | 340.6 ps (`clk_core` at SS, bank 2's SRAM write clock, from the block pin, extracted) | 337.7 ps (`clk_core` at SS) | `make check-clocks` in run S6 (352.2 ps in S4) |
| clock skew per domain | at most 80 ps | 69.5 ps (`clk_core` at SS); `clk_dec` 56.4 ps | 66.6 ps (`clk_core` at SS); `clk_dec` 60.3 ps | `make check-clocks` in run S6 |
| SLVT share | at most 28% | 6.8% of cells | 6.8% of cells | `make check-vt` in run S6 |
| starting utilization | 52% | outline derived at 52% from the frozen RTL; 56.1% in the final database | 56.3% in the final database | runs P11 and S6 |
| scan chains | 16, balanced within 10% | 16 chains of 650 to 651 flops shift 851 random bits intact on the final netlist | 16 chains of 650 to 674 flops (3.2% from the mean) shift 874 random bits intact | `make check-scan` in run S6 |
| OCC pulses | exactly two per trigger, none in shift | 2 per trigger at both OCCs, none in shift, on the final netlist | 2 per trigger at both OCCs, none in shift | `make check-occ` in run S6 |
| capture clocking | every fast-domain register below its OCC | every fast-domain clock pin below its OCC output, on the final netlist | every fast-domain clock pin below its OCC output | `make check-capture-trace` in run S6 |
| clock-domain crossings | every crossing listed with its scheme | all listed and held | all listed and held | run S6 |
| RTL against the final netlist | proved equal | 10,525 of 10,655 registers and all 2,196 macro inputs proved, 130 registers over 64 random runs with no difference | 10,565 of 10,695 registers and all 2,196 macro inputs proved, 130 registers over 64 random runs with no difference (against the patched RTL) | run S6 |
| static IR drop | at most 3% per rail | VDD 1.71%, VSS 1.63%, at 151.7 mW | VDD 1.69%, VSS 1.61%, at 151.8 mW | run S6 |
| die area (frozen outline) | at most 39,366 um2 | 39,366 um2 (243.00 x 162.00 um) | 39,366 um2, pins and outline kept (frozen check) | run S6 |
| sign-off (`signoff run`) | SIGNOFF PASS in all three modes | SIGNOFF PASS, 28 passed | SIGNOFF OPEN in run S10 (28 passed, open: equiv, 22 registers undecided); the release run SIGNOFF FAIL, 29 passed, failed: equiv | run S6, `make signoff` of commit 09671cd |

## RTL freeze

The RTL was frozen at commit 7c2964c, and the outline was fixed then from the synthesized area of that RTL at 52%
utilization: a die of 243.00 by 162.00 um (39,366 um2), with the northeast notch from (145.80, 90.72) um and an L
core of 31,066 um2. The derivation is in the plan (Floorplan, Outline), and `flow/feed_arbiter/settings.tcl` holds
the die.

Two changes to the merger were made after freeze, each for a failing pass-through figure, reviewed as the plan was
(review rows R17 to R23) and recorded in the plan and the interface:

| commit | change | reason |
|---|---|---|
| 6d4dd10, 1714522 | a one-word radio or rebuilt copy sends its header at once and ends on an all-zero word; a radio end set waits for fiber words and retries off their phase, and is asked for once the last read has been issued | a one-word radio copy took 93.8 ns, and under the workload 81 of 832 copies missed the limit (run B1) |
| a7306d1 | an end set asks for the bitmap only while it can take effect | with short fiber packets at line rate while rebuilt slots drain, radio copies took up to 20.152 ns (run B2) |

The RTL of commit a7306d1 is the one that the layouts of runs R4 to R7 implement. Release 1.2's RTL is that RTL with
`eco/fiber_late/rtl.patch` applied, and its layout is release 1.1's with the ECO of `flow/feed_arbiter/eco_fiber_late.tcl`
(review rows R24 to R30 cover the change).

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table with the fresh review of the
post-freeze changes (rows R17 to R23), the Murphi models of the merger (`make model`, outside CI), the full-size
RTL, the reference model, the twelve-run testbench, coverage and the mutants check (both in CI), the equivalence
proofs of the three surviving mutants (`make formal`, outside CI), the hand-off views with their read-back
(`make views`), and the integration notes (`doc/integration.rst`). In runs R7 and S6, `make signoff` took the RTL
from a clean clone through scan, clock trees, routing, the ECO stage, GDS and the views (the build folder was empty,
and `make place` filled it up to placement from the same sources first; run S6 then redid the ECO stage and what
follows after commit 09671cd changed only that stage), and sign-off passed timing in all three modes at SS, TT and FF, the rtl comparison, equivalence, gatesim, clocks,
crossings, electrical rules, power, static IR drop on both rails, placement, macros, grid, routing, LVS, DRC and the goals. The
ECO stage routed its changes in one round with no router marker left. The own checks (clock insertion and skew, scan
shift, OCC pulses, capture clocking, four-state start and Vt share) passed on the final netlist and database. CI holds the placed
design to its constraints (`signoff run --early`), to the floorplan and scan rules, and to the own checks that a
placed design allows.

Release 1.2 closed the fiber-late counter's review (rows R24 to R30), the RTL and bench patches, the ECO stage on the
routed database with scan stitching and clocking from the nearest leaf buffer, its timing repair and views, and every
sign-off check but equiv, with every own check passing on the ECO's database.

Open:

- Three mutants survive sign-off's mutants check, which still passes. `make formal` proves each equivalent, with the
  reasons in the pending list.
- Core clock insertion has 9.4 ps of margin and core skew 10.5 ps (run S6); the latest core sinks are still the
  SRAM clock pins, whose buffers hang on level-5 nets driven from tens of um away (bank 2's from 63 um at the
  tree stage of probe D). Static drop rose to 1.71% (VDD) at one of
  those buffers, now in the top row beside bank 1's clock pins; that point was not analysed further.
- The pass-through margin in bench run `short_fiber` is 0.216 ns, less than a core cycle: one refused bitmap
  request at the worst alignment would break the limit (run B2).
- Release 1.2 is not signed off: sign-off's equiv check leaves 22 registers undecided in run S10 (66 in run S9;
  22 again at patience 4, 16 and 64; pending row `feed_arbiter_fiber_late:equiv`), all in erasure-solver and
  link-word logic that the ECO did not touch, because synthesis of the patched RTL maps that logic anew. Its rtl
  check against the patched RTL passes. A synthesis of release 1.1's RTL from a copy at another path gave release
  1.1's netlist byte for byte, so the new mapping comes from the patch's logic itself, not from file paths.
- The bench sees a late fiber copy meet a counter read only at the ports, so it checks such a read as before or after
  the increment, not the exact capture cycle. A duplicate fiber header that also finds no room is counted by the
  design, but the bench accepts either count there.
- The bench now accepts either outcome where a packet of block B + 4 meets block B's region in doubt, and all twelve
  runs pass over 20 other seeds each (`make bench-seeds`, outside CI; `runs/bench_seeds.rst`). A turnover whose held
  packets show nothing at the egress would stop the bench; no seed met one, so the replay of held packets has run
  only in its stored branch.
- Release 1.2's abstract is not byte for byte release 1.1's: its macro, size, pins and layers are equal line for line
  (`scripts/compare_abstract.py`, run by `make eco-fiber_late`), but 1,423 of its obstruction rectangles are gone and 1,620 are new, since they
  follow the new cells and wires (runs F2 and F3). Every other view changes as well (`doc/integration.rst`, Release 1.2).

`runs/signoff.csv` holds the figures of run S6 (`feed_arbiter`) and of runs S9 and S10 (`feed_arbiter_fiber_late`, equal to the last digit), and is written by `signoff run --record` (`make signoff
SIGNOFF_FLAGS=--record`).

## Release

Release 1.2 is the fiber-late counter as an ECO on release 1.1: commit 10c2712, with the records of runs S7, F3 and
S10 (`runs/eco_fiber_late.rst`). Run S7 is `make signoff` of release 1.1 in one call from a clean clone and an
empty build folder (SIGNOFF PASS, above). `make eco-fiber_late SIGNOFF_FLAGS=--record` of commit 10c2712 then ran
on that folder, where make found every release 1.1 stage unchanged by content, and rebuilt the ECO's databases byte
for byte as run F2 had made them. Its sign-off (run S10) ended `SIGNOFF OPEN feed_arbiter_fiber_late (not signed
off): 28 passed; open: equiv`, with every own check passing. `signoff run signoff/feed_arbiter_fiber_late.toml
--release` then ran once on that build and ended `SIGNOFF FAIL feed_arbiter_fiber_late (not signed off): 29
passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults`. Release 1.2 is therefore not signed off.

An earlier release run of release 1.2, on the build of runs F2 and S9 (commit e41101a, run S6's folder) with the
pending list of commit 7da83a1, ended with the same verdict and 29 passed; its pending row was keyed `equiv`, which
sign-off read as an own row rather than as the ECO configuration's check. The row is now
`feed_arbiter_fiber_late:equiv`, which run S10 matched, and which leaves release 1.1's equiv check uncovered. Its
hand-off views are those that `make eco-fiber_late` builds in `build/eco/fiber_late/flow/views`, and
`doc/integration.rst` (Release 1.2) says which of them changed.

Release 1.1 is commit ab875b0 with the records of run S6: the build of runs R7 and S6 (see Status), then
`signoff run signoff/feed_arbiter.toml --release` once on that build with the pending list of commit ab875b0, which
holds only the project's own row `mutant_survivors`. The release run ended
`SIGNOFF PASS feed_arbiter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`. Its hand-off views
are those that `make views` builds from run E7's database.

Release 1.0 is commit 1b8d6de with the records of run S2: `make signoff SIGNOFF_FLAGS=--record` from a clean clone
and an empty build folder (run S2), then `signoff run signoff/feed_arbiter.toml --release` once on the same build
with the pending list brought to that run (commit 580a736). The release run ended
`SIGNOFF FAIL feed_arbiter (not signed off): 28 passed; failed: ir`, on static IR drop on VSS (4.30%). Release 1.0
is therefore not signed off; its hand-off views are those that `make views` builds from run E3's database.

## Using the repository

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: bench, mutants and project checks of sign-off, the reference model's self-test, the flow through global placement, the floorplan and scan rules, the own checks on the placed design and `signoff run --early` |
| `make place` | synthesis, floorplan, scan flops, power grid and global placement into `build/flow` |
| `make route`, `make eco`, `make final`, `make views` | clock trees, routing, the ECO stage and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | every stage to GDS, then `signoff run signoff/feed_arbiter.toml` and the own checks (release 1.1) |
| `make eco-fiber_late` | release 1.1's database if it is missing, the patched copy and its synthesis, the ECO on the routed database, GDS and views, then `signoff run signoff/feed_arbiter_fiber_late.toml` and the own checks on the ECO (release 1.2) |
| `make bench-seeds` | the twelve bench runs over 20 other stimulus seeds each (not in CI) |
| `make check-own` | the project's own checks on the final database (`CHECK_STAGE=place` on the placed one) |
| `make model` | the Murphi models of the merger (needs the Debian package `rumur`; not in CI) |
| `make formal`, `make formal-selftest` | the equivalence proofs of the surviving mutants, and a planted mutant that the same miter must refute (SymbiYosys with Yices; not in CI) |

Required tools: `signoff` (the sign-off command; only its SIGNOFF PASS counts as signed off), Yosys with
`read_slang`, OpenROAD with OpenSTA, Verilator, Icarus Verilog, Python 3, KLayout's Python module for the pictures,
SymbiYosys with Yices for `make formal`, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, which is read where it lies.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, and `rtl/models/` with the macro simulation models |
| `tb/`, `tests/` | the self-checking testbench, its vector files (`tests/cases`, generated by the reference model) and the benches of the own checks |
| `formal/` | the mutant equivalence proofs and the script that writes each mutated copy |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC for `func`, `shift`, `capture` and the merged flow constraints |
| `flow/`, `mk/`, `Makefile` | the Tcl flow library and its stages, driven by make |
| `eco/` | the RTL and bench patches of the fiber-late ECO and its logic, written against the released netlist |
| `scripts/` | the own checks and the generator of the RTL's constant tables |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the plan (specification with floorplan and clocking), the interface, the microarchitecture, the review table and the model checking |
| `runs/` | the table of runs and a record of each run that decided something |

`build/` holds every result and is never committed.
