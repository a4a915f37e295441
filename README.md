# Driggs-ARB feed arbiter

The feed arbiter is one slice of the receive ASIC of a long-haul trading network. It merges a radio and a fiber
market-data feed from two 25GbE MACs, rebuilds radio packets lost on the microwave route from four Reed-Solomon
parity slots per block of eight, and delivers the first good copy of every packet to the market-data decoders on
their own clock. It is one flat ASAP7 block, `feed_arbiter`, with six clocks (`clk_core` at 1171.875 MHz), three
modes (functional, scan shift, at-speed capture), 17 SRAM macros and about 82,000 cells.

![routed feed arbiter, run R4 (RTL of commit a7306d1)](runs/images/route_r4.png)

**The design is not signed off.** The last whole sign-off run (run S1, commit cac5773) ended SIGNOFF FAIL. The runs
since then (R4, E3) route the post-freeze RTL with the fixes of every class that S1 failed, and no sign-off run has
judged them yet. What is met and what is open is listed below and in `signoff/pending`.

## Targets and results

Figures come from the commit and run named in each row. Runs are listed in `runs/index.rst`.

| target | limit | measured | source |
|---|---|---|---|
| sustained ingress, both ports | at least 49.9 Gb/s | 49.997 Gb/s | bench run `workload`, commit a7306d1 (run B2) |
| lost packets under the workload | 0 | 0 | bench run `workload`, commit a7306d1 (run B2) |
| rebuild latency | at most 45.944 ns (48 core + 5 `clk_dec` cycles) | 27.112 ns | bench run `latency`, commit a7306d1 (run B2) |
| pass-through latency, every copy of every run that prints it | at most 18.648 ns (16 core + 5 `clk_dec` cycles) | 18.432 ns (`short_fiber`), 16.592 ns (`workload`), 14.072 ns (`latency`) | commit a7306d1 (run B2) |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30 and 18 of 20; 3 survivors listed as open | commit a7306d1 (run B2) |
| line and branch coverage | 90% each | 98.6% lines, 98.7% branches | commit a7306d1 (run B2), and in CI |
| cells | about 50,000 (ceiling 100,000) | 75,026 at synthesis, 82,298 after routing | run R4 |
| setup at SS, global route | 0 | +5.1 ps with 15 ps of margin sought | run R4, commit 8f10c18 |
| hold at FF, global route | 0 | +4.5 ps with 15 ps of margin sought | run R4, commit 8f10c18 |
| setup and hold, routed | 0 | flow's own timing: setup -1.1 ps at SS, hold +9.3 ps at SS and +2.3 ps at FF; last sign-off: setup +4.4 ps, hold +2.2 ps, output hold -1.2 ps in shift (open) | runs R4 and S1 |
| routing | no overflow, no violation | 0 overflow and 0 violations after detailed routing (run R4); 656 after the ECO stage's reroute (run E3, open) | runs R4 and E3 |
| clock insertion delay | at most 350 ps | 332.6 ps to the latest core register, 368.0 ps to bank 5's SRAM clock pins, extracted at SS before the ECO stage (open) | run R4 |
| clock skew per domain | at most 80 ps | core 81.1 ps at SS (open); the tree stage now gives the core tree 64.4 ps at SS on the placement estimate | runs S1 and R4 |
| SLVT share | at most 28% | 6.9% of cells | run R4 |
| starting utilization | 52% | outline derived at 52% from the frozen RTL; 56.1% after routing | runs P11 and R4 |
| scan chains | 16, balanced within 10% | 16 chains of 651 to 652 flops shift 852 random bits intact on the final netlist (run S1); no chain ends on a synchronizer's first stage since commit 3354def | run S1, commit 3354def |
| OCC pulses | exactly two per trigger, none in shift | 2 per trigger at both OCCs, none in shift, on the final netlist | `make check-occ` in run S1 |
| capture clocking | every fast-domain register below its OCC | every fast-domain clock pin below its OCC output, on the final netlist | `make check-capture-trace` in run S1 |
| clock-domain crossings | every crossing listed with its scheme | all listed; failed only where scan chain 15 ended on a synchronizer (mended, not yet signed off) | run S1 |
| static IR drop | at most 3% per rail | VDD 3.17%, VSS 4.79% at the block buffer's SRAMs in run S1 (open); 10.8 and 9.9 mV (1.5%) from the macros alone with the new grid | runs S1 and G1 |
| die area (frozen outline) | at most 39,366 um2 | 39,366 um2 (243.00 x 162.00 um) | every run since P11 |
| sign-off (`signoff run`) | SIGNOFF PASS in all three modes | SIGNOFF FAIL: rtl, crossings, ir, slack, clocks and electrical failed, 22 checks passed | run S1, `make signoff` of commit cac5773 |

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
RTL, the reference model, the twelve-run testbench, which passes with every copy of its runs inside the pass-through
limit, coverage and the mutants check (both in CI), the hand-off views with their read-back (`make views`), and the
integration notes (`doc/integration.rst`). `make signoff` takes the RTL from a clean clone and an empty build
folder through scan, clock trees, routing, the ECO stage, GDS and the views, runs `signoff run` whole and then the
own checks. CI holds the placed design to its constraints (`signoff run --early`), to the floorplan and scan rules,
and to the own checks that a placed design allows.

Mended since run S1 and routed in run R4, but not yet judged by a sign-off run: the rtl comparison (synthesis now maps
arrays before its memory passes; the check passes on the synthesized netlist), scan chain 15's end, the IR grid
(run G1), the output hold at `hrdata` in shift mode, and the OCC clock ports' buffers.

Open, each with its figure and cause in `signoff/pending`:

- 73 pins over the 320 ps slew limit in run R4's extracted routing; global-routing repair keeps a 15% slew margin
  since commit 43b7390, not yet routed.
- The core clock tree: in run R4 the SRAM clock pins were the latest sinks (bank 5 at 368.0 ps); the ECO stage moves
  their buffers beside the macros, and no own clock check has measured it yet.
- The ECO stage's routing: the router stopped with DRT-1231 on an untouched pin again (run E3), and the reroute in
  the same session stalled at 656 violations. Stale access points are the suspected cause; the flow computes them
  again since commit 43b7390, not yet routed.
- Three mutants survive, with the reasons in the pending list.
- The pass-through margin in bench run `short_fiber` is 0.216 ns, less than a core cycle: one refused bitmap
  request at the worst alignment would break the limit (run B2).
- With other stimulus seeds than the committed ones, some runs of `workload` and `short_fiber` stop on the bench's
  check that a packet of block B + 4 arrives while B's region may or may not be free. This is a limit of the bench,
  since a rebuilt copy dropped at its header leaves nothing at the ports; the design released the region in time in
  every traced case (the plan, Region turnover). The bench then carries on with a guess and reports follow-on errors,
  and its shortcut of more than 72 unseen words counts words of copies that may never appear.
- The Liberty views' minimum clock path for `clk_core` and `clk_dec` is 0.3 to 0.8 ps, which has not been explained;
  the integration notes warn against using it for hold.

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
