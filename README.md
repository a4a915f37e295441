# Driggs-ARB feed arbiter

The feed arbiter is one slice of the receive ASIC of a long-haul trading network. It merges a radio and a fiber
market-data feed from two 25GbE MACs, rebuilds radio packets lost on the microwave route from four Reed-Solomon
parity slots per block of eight, and delivers the first good copy of every packet to the market-data decoders on
their own clock. It is one flat ASAP7 block, `feed_arbiter`, with six clocks (`clk_core` at 1171.875 MHz), three
modes (functional, scan shift, at-speed capture), 17 SRAM macros and about 75,000 cells.

![routed feed arbiter, run R1 (RTL of commit 956c92f, before the freeze)](runs/images/layout.png)

**The design is not signed off.** No run has yet given SIGNOFF PASS. What is met and what is open is listed below and
in `signoff/pending`.

## Targets and results

Figures come from the commit and run named in each row. Runs are listed in `runs/index.rst`.

| target | limit | measured | source |
|---|---|---|---|
| sustained ingress, both ports | at least 49.9 Gb/s | 49.997 Gb/s | bench run `workload`, commit 06f9f40 |
| lost packets under the workload | 0 | 0 | bench run `workload`, commit 06f9f40 |
| rebuild latency | at most 45.944 ns (48 core + 5 `clk_dec` cycles) | 30.112 ns | bench run `latency`, commit 06f9f40 |
| pass-through latency | at most 18.648 ns (16 core + 5 `clk_dec` cycles) | 13.472 ns; 93.8 ns for a one-word radio copy (open); at most 14.953 ns for longer copies that follow another radio copy, measured with a probe on the same run | bench run `latency`, commit 06f9f40 |
| mutants caught | 85% of 30, 70% of 20 in control | passed; 6 survivors listed as open | `signoff run --only mutants`, commit 06f9f40 |
| cells | about 50,000 (ceiling 100,000) | 75,477 at synthesis of the frozen RTL (run P11); 74,852 at global routing (run R2); 71,554 after routing of the older RTL (run R1, commit 956c92f) | |
| setup at SS, placement | within about 5% of 853 ps | -48.0 ps in func and capture with ideal clocks (the core reset's fan-out), +601.9 ps in shift; +0.4 ps after the tree stage's repair | runs P11 and R2, RTL 7c2964c |
| setup at SS, global route | 0 | -0.1 ps (flow's own timing) | run R2, RTL 7c2964c |
| hold at FF, global route | 0 | +1.7 ps (flow's own timing) | run R2, RTL 7c2964c |
| setup and hold, routed | 0 | +1.0 ps setup at SS, +2.1 ps hold at FF in the flow's timing after the ECO stage; sign-off found hold misses in shift (-86 ps), capture (-24 ps) and at the egress FIFO macro (-17 ps) | runs E1 and S0, RTL 956c92f |
| routing | no overflow, no violation | 0 overflow at global routing (run R2); 0 router markers and 0 antenna violations after detailed routing of the older RTL (run R1) | |
| clock insertion delay (core) | at most 350 ps | 272.2 to 347.6 ps at SS after the tree, 278.5 to 363.0 ps at global routing | run R2, RTL 7c2964c |
| clock skew per domain | at most 80 ps | core 84.5 ps, `clk_dec` 85.6 ps at SS at global routing | run R2, RTL 7c2964c |
| SLVT share | at most 28% | 6.1% of cells | run R2, RTL 7c2964c |
| starting utilization | 52% | outline derived at 52% from 9,357 um2 of cells and 6,414 um2 of macros; 50.8% at synthesis after rounding the die to the row grid, 54.4% at global routing | run R2, RTL 7c2964c |
| line and branch coverage | 90% each | passed (branches were 89.7% before bench run `blocks` took the erasure solver through every denominator) | `signoff run --only design,bench,coverage` on the commit that declares the freeze, and in CI |
| scan chains | 16, balanced within 10% | 16 chains of 651 to 652 flops, 34 lockup latches | run P11 |
| OCC pulses | exactly two per trigger, none in shift | 2 per trigger at both OCCs, none in shift (placed netlist) | `make check-occ CHECK_STAGE=place` in the CI run of commit b6e4475 |
| capture clocking | every fast-domain register below its OCC | every fast-domain clock pin below its OCC output | `make check-capture-trace CHECK_STAGE=place` in the CI run of commit b6e4475 |
| clock-domain crossings | every crossing listed with its scheme | passed once listed | run S0 (netlist of run E1) |
| static IR drop | at most 3% per rail | not measured; the grid pitch rests on an estimate of 1.8% | flow README, power grid |
| sign-off (`signoff run`) | SIGNOFF PASS in all three modes | no whole run yet; the layout, logic and timing groups ran on the database of run E1 (run S0) | |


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
mutants check. The flow reaches global placement with timing near the 5% bar, and CI holds that placed design to its
constraints (`signoff run --early`), to the floorplan and scan rules, and to the own checks that a placed design
allows.

Open, each with its figure in `signoff/pending`: no whole `signoff run` has finished. The frozen RTL has been taken
through the clock trees and global routing (run R2); its detailed routing, the ECO stage, GDS and the views have not
been run. The only routed database (runs R1 and E1) predates the last merger changes. On it, sign-off found hold
misses in shift and capture mode and at the egress FIFO macro, and 28 scan ports without buffers. The core clock tree
misses the insertion (363.0 ps) and skew (84.5 ps) targets at global routing by a little, and `clk_dec` the skew target.
A one-word radio copy misses the pass-through limit, and some radio copies miss it under the sustained workload. Six
mutants survive. The static IR drop is unmeasured.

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
