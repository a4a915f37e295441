# Driggs-ARB feed arbiter

The feed arbiter is one slice of the receive ASIC of a long-haul trading network. It merges a radio and a fiber
market-data feed from two 25GbE MACs, rebuilds radio packets lost on the microwave route from four Reed-Solomon
parity slots per block of eight, and delivers the first good copy of every packet to the market-data decoders on
their own clock. It is one flat ASAP7 block, `feed_arbiter`, with six clocks (`clk_core` at 1171.875 MHz), three
modes (functional, scan shift, at-speed capture), 17 SRAM macros and about 70,000 cells.

![routed feed arbiter, run R1](runs/images/layout.png)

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
| cells | about 50,000 (ceiling 100,000) | 74,934 at synthesis with `SOLVER_COLUMNS` = 2 (run P10, commit 06f9f40); 71,554 after routing (run R1, commit 956c92f) | |
| setup at SS, placement | within about 5% of 853 ps | +10.4 ps in func and capture, +556.0 ps in shift | run P10, commit 06f9f40 |
| setup at SS, routed | 0 | -18.7 ps after detailed routing, +1.0 ps after the ECO stage (flow's own timing) | runs R1 and E1, RTL of commit 956c92f |
| hold at FF, routed | 0 | -6.8 ps after detailed routing, +2.1 ps after the ECO stage (flow's own timing) | runs R1 and E1, RTL of commit 956c92f |
| routing | no overflow, no violation | 0 overflow, 0 DRC markers of the router, 0 antenna violations | run R1, commit 956c92f |
| clock insertion delay (core) | at most 350 ps | 389 ps at SS after routing | run R1, commit 956c92f |
| clock skew per domain | at most 80 ps | core 87.7 ps, `clk_dec` 37.6, `clk_rxa` 18.1, `hclk` 24.2 at SS | run R1, commit 956c92f |
| SLVT share | at most 28% | 8.4% of cells | run R1, commit 956c92f |
| starting utilization | 52% | 47.5% after placement (run P10); 48.9% after routing (run R1) | |
| scan chains | 16, balanced within 10% | 16 chains of 651 to 652 flops, shifted intact in simulation | `make check-scan CHECK_STAGE=place` in the CI run of commit b6e4475 |
| OCC pulses | exactly two per trigger, none in shift | 2 per trigger at both OCCs, none in shift (placed netlist) | `make check-occ CHECK_STAGE=place` in the CI run of commit b6e4475 |
| capture clocking | every fast-domain register below its OCC | every fast-domain clock pin below its OCC output | `make check-capture-trace CHECK_STAGE=place` in the CI run of commit b6e4475 |
| static IR drop | at most 3% per rail | not measured; the grid pitch rests on an estimate of 1.8% | flow README, power grid |
| sign-off (`signoff run`) | SIGNOFF PASS in all three modes | not run on a routed database yet | |


## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table, the Murphi models of the
merger (`make model`, outside CI), the full-size RTL, the reference model, the twelve-run testbench, which passes with
its four figures inside the specification's goals, and the mutants check. The flow reaches global placement with
timing within the 5% bar in all three modes, and CI holds that placed design to its constraints (`signoff run
--early`), to the floorplan and scan rules, and to the own checks that a placed design allows.

Open, each with its figure in `signoff/pending`: no whole `signoff run` has finished. The routed and ECO-repaired
database (runs R1 and E1) meets setup and hold in the flow's own timing, but it was built from the RTL before the last
merger change, the sign-off command has not judged it, and its core clock tree misses the insertion (389 ps) and skew
(87.7 ps) targets. A one-word radio copy misses the pass-through limit, and some radio copies miss it under the
sustained workload. Six mutants survive. The static IR drop is unmeasured. Coverage is not run yet and the RTL is not
frozen, so the outline is still derived from the synthesized area at each run (252.72 by 168.48 um for the RTL of
run P9).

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
