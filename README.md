# Driggs-ARB feed arbiter

The feed arbiter is one slice of the receive ASIC of a long-haul trading network. It merges a radio and a fiber
market-data feed from two 25GbE MACs, rebuilds radio packets lost on the microwave route from four Reed-Solomon
parity slots per block of eight, and delivers the first good copy of every packet to the market-data decoders on
their own clock. It is one flat ASAP7 block, `feed_arbiter`, with six clocks (`clk_core` at 1171.875 MHz), three
modes (functional, scan shift, at-speed capture), 17 SRAM macros and about 83,000 cells.

<img src="runs/images/route_s5.png" width="480" alt="routed feed arbiter, run S6">

## Releases

| release | built by | figures from | verdict |
|---|---|---|---|
| 1.1 | commit ab875b0 (`make signoff`) | run S6, `make signoff` of commit 09671cd; rebuilt byte for byte by run S7 (commit f524061) | **signed off**: `SIGNOFF PASS feed_arbiter: 29 passed` in the release run, every own check passes |
| 1.2 | commit 10c2712 (`make signoff`, then `make eco-fiber_late`); commit 21916b0 adds its own equivalence proof | runs F3 and S10 on run S7's build folder | **not signed off**: `SIGNOFF FAIL`, 29 passed, failed: equiv |
| 2.0 | commit e8d3c3e (`make signoff`) | run R10, routing at this commit | **not signed off**: no sign-off run of its unit mapping yet |

Release 1.2 adds one read-only register, `COUNT_FIBER_LATE` at 0x090, as an ECO on release 1.1's routed database.
Its equiv check leaves 22 registers that the ECO did not touch undecided, since its prover stops each SAT call at
50,000 conflicts (66 when the prover runs past its time-out on a loaded machine). An own proof shows all 66 equal
(`make eco-fiber_late-cones` of commit 21916b0, run Q1), and the check against the patched RTL passes.

Release 2.0 has the counter in its RTL, 775 spare cells in 25 clusters for metal-only changes, and synthesis that
maps each unit on its own, with the same pins, outline, macros, clocks and modes as release 1.1. Its first full
build with unit mapping (run R9) stopped at the global routing floor, 48.9 ps short on the fiber port's read
multiplexer, and commit e8d3c3e maps the port FIFOs for delay. Its build (run R10) passed global routing at
+14.7 ps of setup and +10.6 ps of hold, and was routing at this commit. The same spares with flat mapping (run S13) passed
every sign-off check but `record`, which compares with release 1.1's recorded figures. The release procedure and the
RTL's history are in `doc/integration.rst` (Releases, Release 2.0).

## Targets and results

| target | limit | release 1.1 (run S6) | release 1.2 (runs F3, S10) |
|---|---|---|---|
| sustained ingress, both ports | at least 49.9 Gb/s | 49.997 Gb/s, 0 lost | 49.997 Gb/s, 0 lost |
| rebuild latency | at most 45.944 ns | 27.112 ns | 27.112 ns |
| pass-through latency | at most 18.648 ns | 18.432 ns (run B2) | 18.432 ns |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | 29 of 30, 19 of 20 |
| line and branch coverage | 90% each | 98.6%, 98.7% | 98.6%, 98.7% |
| cells (`synth_cells`, placed) | about 50,000, ceiling 100,000 | 75,009, 82,503 | 74,599, 82,765 |
| setup, every mode and corner | 0 | +21.0 ps (SS) | +19.9 ps (SS) |
| hold, every mode and corner | 0 | +6.0 ps (FF) | +3.2 ps (FF) |
| clock insertion, skew | at most 350 ps, 80 ps | 340.6 ps, 69.5 ps (`clk_core`, SS) | 337.7 ps, 66.6 ps |
| static IR drop | at most 3% per rail | VDD 1.71%, VSS 1.63% | VDD 1.69%, VSS 1.61% |
| SLVT share | at most 28% | 6.8% | 6.8% |
| scan chains | 16, within 10% | 650 to 651 flops | 650 to 674 flops (3.2%) |
| die area | at most 39,366 um2 | 39,366 um2 | 39,366 um2, pins and outline kept |
| sign-off | SIGNOFF PASS | PASS | FAIL on equiv (pending row `tool:`) |

OCC pulses, capture clocking, crossings, routing, DRC, LVS and the rtl comparison pass in both releases. Every figure
names its run in `runs/index.rst`, and each run's record is in `runs/`.

## Closed and open

Closed: the specification and interface (`doc/`), the review table, the RTL, the reference model, the twelve-run
testbench, coverage and mutants, the flow from RTL to GDS and hand-off views, sign-off of release 1.1, the release 1.2
ECO with every check but equiv, and for release 2.0 the counter in the RTL, the spare cells with their check in CI,
unit mapping with its stability target, and the comparison of the abstract with release 1.1's.

Open:

- Release 2.0 is not built to sign-off with unit mapping (run R10 was running at this commit). Unit mapping places
  22 ps behind flat mapping (run P23), and the merger's copy engines are mapped inside the merger for timing, so a
  merger change remaps the whole merger (review rows R33 and R34).
- Sign-off's `record` check compares with release 1.1's figures until release 2.0's sign-off records its own
  (pending row `feed_arbiter:record`; run S13 differed in excepted endpoints, 2,696 against 2,692).
- The spares serve a change of ECO 1's size only as a count over the die, not near the counters or the bus decode
  (review rows R31, R37 and R38).
- Release 1.2's equiv check (pending row `feed_arbiter_fiber_late:equiv` at commit 21916b0, a fault of the command's
  bound; run Q1 stands in).
- Three mutants survive sign-off's mutants check, which still passes; `make formal` proves each equivalent.
- Small margins in release 1.1: core clock insertion 9.4 ps, core skew 10.5 ps, pass-through 0.216 ns.
- The bench checks a late fiber copy meeting a counter read only as before or after the increment, accepts either
  count for a duplicate fiber header that finds no room, and has not run the replay branch of held packets.

## Using the repository

The test command is `bash .ci/run`: sign-off's bench, coverage and mutants checks, the reference model's self-test,
the flow through global placement, the floorplan and scan rules, the own checks on the placed design and
`signoff run --early`.

| command | what it does |
|---|---|
| `make place` | synthesis, floorplan, scan flops, power grid, global placement and the spare cells into `build/flow` |
| `make signoff` | every stage to GDS and the views, `signoff run signoff/feed_arbiter.toml` and the own checks |
| `make check-spares`, `make spares-image` | the spare cells' count, mix and spread on a database, and their picture |
| `make spares-fit` | ECO 1's registers and their own gates mapped onto the nearest spares of their class, with distances |
| `make synth-units` | a synthesis with one unit changed, compared unit by unit with the build's own |
| `make bench-seeds`, `make formal`, `make model` | the bench over 20 other seeds, the mutant proofs, the Murphi models |

Required tools: `signoff` (the sign-off command; only its SIGNOFF PASS counts as signed off), Yosys with
`read_slang`, OpenROAD with OpenSTA, Verilator, Icarus Verilog, Python 3, KLayout's Python module for the pictures,
SymbiYosys with Yices for `make formal`, Debian's `rumur` for `make model`, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`, which is read where it lies. `build/` holds every result and is never committed.
