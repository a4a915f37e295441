# Driggs-ARB feed arbiter

The feed arbiter is one slice of the receive ASIC of a long-haul trading network. It merges a radio and a fiber
market-data feed from two 25GbE MACs, rebuilds radio packets lost on the microwave route from four Reed-Solomon
parity slots per block of eight, and delivers the first good copy of every packet to the market-data decoders on
their own clock. It is one flat ASAP7 block, `feed_arbiter`, with six clocks (`clk_core` at 1171.875 MHz), three
modes (functional, scan shift, at-speed capture), 17 SRAM macros and about 75,000 cells.

![routed feed arbiter, run E2 (frozen RTL, commit cac5773)](runs/images/route_r3.png)

**The design is not signed off.** The first whole sign-off run (run S1) ended SIGNOFF FAIL, with six checks failing. What is met and what is open is listed below and
in `signoff/pending`.

## Targets and results

Figures come from the commit and run named in each row. Runs are listed in `runs/index.rst`.

| target | limit | measured | source |
|---|---|---|---|
| sustained ingress, both ports | at least 49.9 Gb/s | 49.997 Gb/s | bench run `workload`, commit 06f9f40 |
| lost packets under the workload | 0 | 0 | bench run `workload`, commit 06f9f40 |
| rebuild latency | at most 45.944 ns (48 core + 5 `clk_dec` cycles) | 30.112 ns | bench run `latency`, commit 06f9f40 |
| pass-through latency | at most 18.648 ns (16 core + 5 `clk_dec` cycles) | 13.472 ns; 93.8 ns for a one-word radio copy (open); at most 14.953 ns for longer copies that follow another radio copy, measured with a probe on the same run | bench run `latency`, commit 06f9f40 |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30 and 18 of 20; 3 survivors listed as open | run S1, commit cac5773 |
| cells | about 50,000 (ceiling 100,000) | 75,460 at synthesis, 77,322 in the final database | runs R3 and E2 |
| setup at SS, placement | within about 5% of 853 ps | -48.0 ps in func and capture with ideal clocks (the core reset's fan-out), +601.9 ps in shift; +0.4 ps after the tree stage's repair | runs P11 and R2, RTL 7c2964c |
| setup at SS, global route | 0 | -1.1 ps (flow's own timing); +7.8 ps in func and capture with each mode's own constraints | run R3, commit d3d0c75 |
| hold at FF, global route | 0 | +1.7 ps (flow's own timing); +0.7 ps in every mode with its own constraints | run R3, commit d3d0c75 |
| setup and hold, routed | 0 | sign-off: setup +4.4 ps at SS, hold +2.2 ps at FF in every mode but one; output hold -1.2 ps at `hrdata` in shift at FF (open) | run S1, commit cac5773 |
| routing | no overflow, no violation | 0 overflow; 0 violations after detailed routing (run R3), 721 after the ECO stage's reroute (run E2, open); sign-off's routing and DRC (85 of 425 windows) passed | runs R3, E2 and S1 |
| clock insertion delay | at most 350 ps | at most 338.7 ps (`clk_rxa` at SS), core 329.8 ps, from the block pin, extracted | `make check-clocks` in run S1 |
| clock skew per domain | at most 80 ps | core 81.1 ps at SS (open), 69.1 ps at TT, 63.7 ps at FF; `clk_dec` at most 63.8 ps | `make check-clocks` in run S1 |
| SLVT share | at most 28% | 6.0% of cells | `make check-vt` in run S1 |
| starting utilization | 52% | outline derived at 52% from 9,357 um2 of cells and 6,414 um2 of macros; 50.8% at synthesis after rounding the die to the row grid, 54.9% in the final database | runs P11 and S1 |
| line and branch coverage | 90% each | passed (branches were 89.7% before bench run `blocks` took the erasure solver through every denominator) | `signoff run --only design,bench,coverage` on the commit that declares the freeze, and in CI |
| scan chains | 16, balanced within 10% | 16 chains of 651 to 652 flops shift 852 random bits intact on the final netlist; chain 15 ends on a synchronizer's first stage (open) | `make check-scan` and `crossings` in run S1 |
| OCC pulses | exactly two per trigger, none in shift | 2 per trigger at both OCCs, none in shift, on the final netlist | `make check-occ` in run S1 |
| capture clocking | every fast-domain register below its OCC | every fast-domain clock pin below its OCC output, on the final netlist | `make check-capture-trace` in run S1 |
| clock-domain crossings | every crossing listed with its scheme | all listed; fails only where scan chain 15 ends on a synchronizer (open) | run S1 |
| static IR drop | at most 3% per rail | VDD 3.17%, VSS 4.79% at the block buffer's SRAMs (open), at 151.6 mW | run S1 |
| sign-off (`signoff run`) | SIGNOFF PASS in all three modes | SIGNOFF FAIL: rtl, crossings, ir, slack, clocks and electrical fail, 22 checks pass | run S1, `make signoff` of commit cac5773 |


## RTL freeze

The RTL is frozen at commit 7c2964c: nothing under `rtl/` has changed since, and the freeze was declared with the
commit that added this section. From here on a change to the design is made as an ECO on the frozen design's
database. The outline was fixed at freeze from the synthesized area of that RTL at 52% utilization: a die of
243.00 by 162.00 um (39,366 um2), with the northeast notch from (145.80, 90.72) um and an L core of 31,066 um2. The
derivation is in the plan (Floorplan, Outline), and `flow/feed_arbiter/settings.tcl` holds the die.

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table, the Murphi models of the
merger (`make model`, outside CI), the full-size RTL, frozen, the reference model, the twelve-run testbench, which
passes with its four figures inside the specification's goals, line and branch coverage, which CI runs, and the
mutants check. `make signoff` takes the frozen RTL from an empty build folder through scan, clock trees, routing,
the ECO stage, GDS and the hand-off views, runs `signoff run` whole in all three modes and then the own checks
(run S1 on the database of run E2, commit cac5773; that database was built by three successive `make` calls, each
stage from the content that commit holds). Setup and hold pass in every mode at SS, TT and FF but one output hold
item, and the scan shift, OCC, capture clocking, four-state and Vt checks pass on the final netlist. CI holds the
placed design to its constraints (`signoff run --early`), to the floorplan and scan rules, and to the own checks that
a placed design allows.

Open, each with its figure and cause in `signoff/pending`: sign-off's rtl comparison (3,046 registers differ, cause
not yet traced; the bench passes on both netlists and equiv proves the final netlist equal to the synthesized one),
scan chain 15 ending on a synchronizer's first stage (the stitching is mended in commit 3354def but not yet routed),
static IR drop of 3.17% on VDD and 4.79% on VSS, 1.2 ps of output hold at `hrdata` in shift mode, the unbuffered
`clk_core` and `clk_dec` port nets (both mended in the flow in commit a7b03c5, not yet routed), one slew violation, 81.1 ps of core clock skew at SS, and 721 router violations
left by the ECO stage's reroute after the router stopped twice with DRT-1231. A one-word radio copy misses the
pass-through limit, and some radio copies miss it under the sustained workload. Three mutants survive.

`runs/signoff.csv` holds the figures of run S1 and is written by `signoff run --record` (`make signoff
SIGNOFF_FLAGS=--record`).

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
