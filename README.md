# Driggs-ARB feed arbiter

The feed arbiter is one slice of the receive ASIC of a long-haul trading network. It merges a radio and a fiber
market-data feed from two 25GbE MACs, rebuilds radio packets lost on the microwave route from four Reed-Solomon
parity slots per block of eight, and delivers the first good copy of every packet to the market-data decoders on
their own clock. It is one flat ASAP7 block, `feed_arbiter`, with six clocks (`clk_core` at 1171.875 MHz), three
modes (functional, scan shift, at-speed capture), 17 SRAM macros and about 82,000 cells.

![routed feed arbiter, run R4 (RTL of commit a7306d1)](runs/images/route_r4.png)

**The design is not signed off.** The last whole sign-off run (run S2, `make signoff` of commit 1b8d6de from a
clean clone and an empty build folder, on the RTL of commit a7306d1) ended SIGNOFF FAIL with one item failing on the
design, static IR drop on VSS (4.30% against 3%), and pending rows that no longer failed, which sign-off counts as
failures until they are removed (they were, with its record). Every own check passed. What is met and what is open
is listed below and in `signoff/pending`.

## Targets and results

Figures come from the run named in each row. Runs R4, E3 and S2 are `make signoff` of commit 1b8d6de (RTL of commit a7306d1), run B2 is the bench on commit a7306d1, run G1 is the power grid stage of commit adfbb05, and run P11 placed the frozen RTL of commit 7c2964c. Runs are listed in `runs/index.rst`.

| target | limit | measured | source |
|---|---|---|---|
| sustained ingress, both ports | at least 49.9 Gb/s | 49.997 Gb/s | bench run `workload`, run S2 |
| lost packets under the workload | 0 | 0 | bench run `workload`, run S2 |
| rebuild latency | at most 45.944 ns (48 core + 5 `clk_dec` cycles) | 27.112 ns | bench run `latency`, run S2 |
| pass-through latency, every copy of every run that prints it | at most 18.648 ns (16 core + 5 `clk_dec` cycles) | 18.432 ns (`short_fiber`), 16.592 ns (`workload`), 14.072 ns (`latency`) | run S2 (figures of run B2) |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30 and 18 of 20; 3 survivors listed as open | run S2 |
| line and branch coverage | 90% each | 98.6% lines, 98.7% branches | run B2, run S2 and CI |
| cells | about 50,000 (ceiling 100,000) | 75,009 at synthesis, 82,303 in the final database | run S2 |
| setup, every mode and corner | 0 | +20.0 ps (func, SS) | run S2 |
| hold, every mode and corner | 0 | +4.6 ps | run S2 |
| slew and capacitance | Liberty's limits | none over (worst slew 318.4 ps against 320) | run S2 |
| routing | no overflow, no violation | 0 overflow (R4); sign-off's routing and DRC (85 of 425 windows) pass; the router's 656 markers on double-spacing nets (open) | runs R4, E3 and S2 |
| clock insertion delay | at most 350 ps | 342.9 ps (`clk_core` at SS, from the block pin, extracted) | `make check-clocks` in run S2 |
| clock skew per domain | at most 80 ps | 60.2 ps (`clk_core` at SS); `clk_dec` 49.9 ps | `make check-clocks` in run S2 |
| SLVT share | at most 28% | 6.9% of cells | `make check-vt` in run S2 |
| starting utilization | 52% | outline derived at 52% from the frozen RTL; 56.1% in the final database | runs P11 and S2 |
| scan chains | 16, balanced within 10% | 16 chains of 650 to 651 flops shift 851 random bits intact on the final netlist | `make check-scan` in run S2 |
| OCC pulses | exactly two per trigger, none in shift | 2 per trigger at both OCCs, none in shift, on the final netlist | `make check-occ` in run S2 |
| capture clocking | every fast-domain register below its OCC | every fast-domain clock pin below its OCC output, on the final netlist | `make check-capture-trace` in run S2 |
| clock-domain crossings | every crossing listed with its scheme | all listed and held | run S2 |
| RTL against the final netlist | proved equal | 10,524 of 10,654 registers and all 2,196 macro inputs proved, 130 registers over 64 random runs with no difference | run S2 |
| static IR drop | at most 3% per rail | VDD 1.25%; VSS 4.30% at the lower leg's top row (open), at 151.7 mW | run S2 |
| die area (frozen outline) | at most 39,366 um2 | 39,366 um2 (243.00 x 162.00 um) | run S2 |
| sign-off (`signoff run`) | SIGNOFF PASS in all three modes | SIGNOFF FAIL: drop/VSS on the design, and stale pending rows | run S2, `make signoff` of commit 1b8d6de |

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

The RTL of commit a7306d1 is the one that the layout of run R4 implements.

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table with the fresh review of the
post-freeze changes (rows R17 to R23), the Murphi models of the merger (`make model`, outside CI), the full-size
RTL, the reference model, the twelve-run testbench, coverage and the mutants check (both in CI), the hand-off views
with their read-back (`make views`), and the integration notes (`doc/integration.rst`). In run S2, `make signoff`
took the RTL from a clean clone and an empty build folder through scan, clock trees, routing, the ECO stage, GDS and
the views, and sign-off passed timing in all three modes at SS, TT and FF, the rtl comparison, equivalence, gatesim,
crossings, clocks, electrical rules, power, placement, macros, grid, routing, LVS, DRC and the goals. The own checks
(scan shift, OCC pulses, capture clocking, four-state start, Vt share and clock skew and insertion) passed on the
final netlist and database. CI holds the placed design to its constraints (`signoff run --early`), to the floorplan
and scan rules, and to the own checks that a placed design allows.

Open, each with its figure and cause in `signoff/pending`:

- Static IR drop on VSS, 4.30% at the lower leg's top row under the notch, where the lower leg's M9 straps end and
  the row's rails reach the grid only along M1 and M2. The grid has to reach that row.
- The ECO stage's routing: the router stopped with DRT-1231 on an untouched pin again (run E3), rerouted everything
  in the same session, and left 656 markers against the tree's double-spacing rule, which the kit's rules and
  sign-off do not require. Stale access points are the suspected cause; the flow computes them again, and
  global-routing repair keeps a 15% slew margin, since commit 43b7390, which no run has routed yet.
- Three mutants survive, with the reasons in the pending list.
- The pass-through margin in bench run `short_fiber` is 0.216 ns, less than a core cycle: one refused bitmap
  request at the worst alignment would break the limit (run B2).
- With other stimulus seeds than the committed ones, some runs of `workload` and `short_fiber` stop on the bench's
  check that a packet of block B + 4 arrives while B's region may or may not be free. This is a limit of the bench,
  since a rebuilt copy dropped at its header leaves nothing at the ports; the design released the region in time in
  every traced case (the plan, Region turnover). The bench then carries on with a guess and reports follow-on errors,
  and its shortcut of more than 72 unseen words counts words of copies that may never appear.

`runs/signoff.csv` holds the figures of run S2 and is written by `signoff run --record` (`make signoff
SIGNOFF_FLAGS=--record`).

## Release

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
| `make signoff` | every stage to GDS, then `signoff run signoff/feed_arbiter.toml` and the own checks |
| `make check-own` | the project's own checks on the final database (`CHECK_STAGE=place` on the placed one) |
| `make model` | the Murphi models of the merger (needs the Debian package `rumur`; not in CI) |

Required tools: `signoff` (the sign-off command; only its SIGNOFF PASS counts as signed off), Yosys with
`read_slang`, OpenROAD with OpenSTA, Verilator, Icarus Verilog, Python 3, KLayout's Python module for the pictures,
and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, which is read where it lies.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, and `rtl/models/` with the macro simulation models |
| `tb/`, `tests/` | the self-checking testbench, its vector files (`tests/cases`, generated by the reference model) and the benches of the own checks |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC for `func`, `shift`, `capture` and the merged flow constraints |
| `flow/`, `mk/`, `Makefile` | the Tcl flow library and its stages, driven by make |
| `scripts/` | the own checks and the generator of the RTL's constant tables |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the plan (specification with floorplan and clocking), the interface, the microarchitecture, the review table and the model checking |
| `runs/` | the table of runs and a record of each run that decided something |

`build/` holds every result and is never committed.
