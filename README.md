# Quedgeley-L2C

Quedgeley-L2C is one 32 KB bank of the compressed second-level cache of a
mobile performance core: 8 ways, 64 sets and 64-byte lines, where two
adjacent lines that both compress to 32 bytes or less share one way under a
paired tag. It answers read hits 7 cycles after acceptance and streams them
at one 64-byte line per cycle. The bank is built flat on ASAP7 for
1.067 GHz at the slow corner, on eight 256x128 data macros and two 64x256
tag macros. The specification is in `doc/`.

![Routed bank, run r10](runs/img/r10_final.png)

The routed bank of run r10, the closing run: the eight data macros in two
rows of four, the two tag macros on the west side.

| Target | Specification | Result | Status | Run and commit |
|---|---|---|---|---|
| Core clock, SS, func mode | 937 ps (1.067 GHz), WNS >= 0 at sign-off | WNS -121.1 ps, 811 of 37,490 endpoints | **missed** | r10 sign-off, commits 43023bf/e4d4b5a |
| Scan shift clock, SS | 10 ns | WNS +432.9 ps | met | r10 sign-off, commits 43023bf/e4d4b5a |
| APB clock | 5 ns, asynchronous | timed; crossings 5 of 5 | met | r10 sign-off, commits 43023bf/e4d4b5a |
| Hold, FF | >= 0 in both modes | -2.9 ps on 7 endpoints in both modes | **missed** | r10 sign-off, commits 43023bf/e4d4b5a |
| Clock skew | port registers within 46.9 ps of the mean arrival | up to 94.9 ps at SS (1,224 of 5,641 over) | **missed** | r10 sign-off, commits 43023bf/e4d4b5a |
| Clock-pin slew | at most 60 ps at TT | 77.6 ps (1 of 17,441 pins over) | **missed** | r10 sign-off, commits 43023bf/e4d4b5a |
| Slew | 320 ps | 124 pins over at SS, worst 556.9 ps | **missed** | r10 sign-off, commits 43023bf/e4d4b5a |
| Hit latency | at most 7 cycles | 7 cycles | met | r10 sign-off bench, RTL 666a4d1, commit 43023bf |
| Hit throughput | 64 bytes per cycle (68.3 GB/s) | 64 bytes per cycle | met | r10 sign-off bench, RTL 666a4d1, commit 43023bf |
| Coverage | 90% of lines and branches | 100% and 100% | met | r10 sign-off, commits 43023bf/e4d4b5a |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 95% | met | r10 sign-off, commits 43023bf/e4d4b5a |
| Outline | 1.25 times as tall as wide, 56% at start; die at most 45,800 um2 | core 189.162 x 236.520 um, die 45,768 um2, 56.24% at start | met | r10 make checks and sign-off, commit 43023bf |
| Vt mix | SLVT on at most 25% of instances | 1,528 of 89,695 routed cells (1.70%), fill excluded | met | r10 make checks, commit e4d4b5a |
| Placed cells | about 48,000 (estimate); plan 78,451 placed, 92,360 routed | 64,299 synthesized, 80,709 placed, 89,695 routed | within the plan's margins | r10 make checks, commit e4d4b5a |
| Static IR drop | within 3% per rail | 1.28% (8.96 mV) at 79.81 mW in the workload activity | met | r10 sign-off, commits 43023bf/e4d4b5a |
| Layout | DRC and LVS clean | 0 DRC violations, routing 5 of 5, LVS 7 of 7 | met | r10 sign-off, commits 43023bf/e4d4b5a |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (26 passed; open `slack`, `clocks`, `electrical`); release run SIGNOFF FAIL on the same three | **missed** | r10 sign-off and release runs, commit e4d4b5a |

Run r10 is `make signoff` from a clean checkout of commit 43023bf through
detailed routing, finished at commit e4d4b5a (43023bf with a fix to the
routed clock report only): RTL 666a4d1, bench and flow of those commits.
Its record is `runs/r10_closing_run.rst`; all runs are listed in
`runs/runs.rst`.

## Status

The bank is **not signed off**. Run r10's sign-off run gave `SIGNOFF OPEN l2c_bank (not signed off): 26 passed; open: slack, clocks, electrical`.

The project's own checks on r10 (`make checks`) pass: the scan shift
simulation of the routed netlist through all 16 chains, the four-state
simulation (18 of 18), and the Vt mix, utilization and cell counts (4 of 4;
89,695 routed cells, 0.971 of the plan).

Closed in this round, each confirmed by the sign-off command on r10's routed
layout:
- `rtl`: the final netlist matches the RTL (6 of 6; on r08 every output
  differed), since each flip-flop stores its RTL register's value;
- `gatesim`, `equiv` and `lvs`, which failed on r08, pass;
- the hold cells that scan paths needed: 3,822 after the tree (r09: 8,753),
  with the chains ordered by clock leaf group (6,273 in the routed database,
  after the repair at global routing);
- the planned size is the measured one (specification, section Cell count),
  and the project's cell-count check holds placed and routed counts to it.

Open, the misses each with its figure in `signoff/pending`:
- `slack`: setup -121.1 ps at SS in `func` on 811 endpoints, hold -2.9 ps
  at FF on 7. The worst paths start at input ports and end in registers of
  one late clock cluster; the hold cells those paths needed cost setup.
- `clocks`: port registers up to 94.9 ps from the mean `clk`
  arrival at SS against 46.9 ps (1,224 of 5,641 over), and one clock pin at
  77.6 ps of slew at TT against 60 ps. The `clk` sinks span 373.9 to
  529.5 ps at SS; the late end is one cluster group in the east half.
- `electrical`: 124 pins over the 320 ps slew limit at SS: 110 on signal
  nets (the worst, 556.9 ps, stood at 574.2 ps after the repair at global
  routing, which left it), 10 cluster-buffer
  inputs of the late clock group, and 4 `scan_en` tree pins, which no repair
  after global routing buffers.
- The ECO stage (`make eco`) is not part of `finish`. On r10's database its
  repair reached -15.3 ps setup and +2.2 ps hold on its estimates, but its
  detailed routing reported millions of violations in its first iteration
  and ran out of memory (`runs/r10_closing_run.rst`).
- The late cluster: the tree builder leaves the last-level trunk buffers of
  the east half at the macros' edge, up to 114 um from their loads. Commit
  fc6da59 moves each to the middle of its loads; from r10's placement to
  global routing (run r11, `runs/r11_trunk_buffers.rst`) no clock pin
  exceeds the slew limit, hold before repair goes from -102.9 to -54.0 ps and
  setup after the repair from -145.3 to -107.8 ps. It has had no complete
  run, so none of its figures is signed off.

Weaknesses under which no check fails, so they stand here and not in
`signoff/pending`:
- survivors 4, 19 and 98 of the mutation draw are argued to change no port or
  register (design review, section Mutation survivors), not proven, because
  the prover cannot model the macros;
- the two-set pipeline model evicts nothing, so two evicting operations that
  push victims at once are checked only by the bench;
- the flow's final timing report of r10 gives setup -102.5 ps and hold
  -15.5 ps where sign-off and the ECO stage's own extraction give -121.1 ps
  and -2.9 ps; the cause is not found, so that report is no stand-in for
  sign-off.

Closed before this round and unchanged: the specification and review table,
both protocol models (the pipeline model at one and two sets) with no error
and each seen to fail on its seeded faults (`make model-faults`, 8 of 8), the
reference model, the bench (12 runs; hit latency and throughput measured as
the specification defines them and each seen to fail on a seeded slower
bank, `signoff run --only faults` 2 of 2), and the hand-off views.

## Release

Release 1.0 is declared on the closing run r10: the layout, netlist and
views that `make signoff` builds from a clean checkout of commit 43023bf
through detailed routing and of commit e4d4b5a from the finish stage on. The
bank is **not signed off** in release 1.0. Its sign-off run ended `SIGNOFF
OPEN`, and `signoff run signoff/l2c_bank.toml --release` on r10's database
ended `SIGNOFF FAIL l2c_bank (not signed off): 27 passed; failed: slack,
clocks, electrical`, since the release bars allow nothing open
(`runs/r10_closing_run.rst`, section Release run).

Open in release 1.0: setup (-121.1 ps) and hold (-2.9 ps), the port-register
skew (94.9 ps) and one clock pin's slew (77.6 ps), 124 pins over the slew
limit, the ECO stage's routing, the clock tree of commit fc6da59 (trunk
buffers beside their loads), which has been run only to global routing, the
three argued mutation survivors and the pipeline model's scope. Release 1.0
serves chip integration for its pins, outline, macros, ports, power and clock
structure (`doc/integration.rst`); its timing views carry the misses above.

## Hand-off views

`make views` writes these into `build/views/` from the final database. No
view is committed. `make signoff` of run r10 built them last, after the
sign-off run and the own checks, and the figures in `doc/integration.rst`
come from those views, r10's final DEF and its sign-off report (`python3
flow/integration_tables.py --run r10`).

| View | File | Make target | Run |
|---|---|---|---|
| GDS | l2c_bank.gds | make views (after make finish) | r10 database |
| LEF, pins and obstructions per layer | l2c_bank.lef | make views | r10 database |
| Liberty at SS and FF | l2c_bank_slow.lib, l2c_bank_fast.lib | make views | r10 database |
| Netlist | l2c_bank.v | make views | r10 database |
| SPEF at SS and FF | l2c_bank_slow.spef, l2c_bank_fast.spef | make views | r10 database |
| SDC of func and shift | l2c_bank_func.sdc, l2c_bank_shift.sdc | make views | r10 database |
| Integration figures | doc/integration_figures.inc | python3 flow/integration_tables.py --run NAME | r10 |

## Tools

The project needs the installed sign-off command `signoff`, which judges
everything that is built (only its SIGNOFF PASS counts as signed off),
OpenROAD, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`,
and, for `make model` and `make model-faults` only, Debian's package `rumur`.
`make unit-size` also needs Tcl's `json` package (tcllib).

## Use

The test command, which continuous integration runs:

    make ci

It runs `signoff run signoff/l2c_bank.toml --only lock,design,bench,mutants,coverage`,
and beside it the flow through the floorplan with its constraint and
floorplan checks, the four-state simulation of the synthesized netlist, then
`signoff run --early` on the floorplan database (constraints, exceptions and
taps). Placement and every later stage run only in `make signoff`. It ends
with a line `ci: N passed, N failed`.

`make signoff` rebuilds every stage to GDS, runs the sign-off command in both
modes at both corners, then the project's own checks (`make checks`: the scan
shift simulation through every chain, the four-state simulation, the Vt mix,
utilization and cell count) and `make views`.
`make signoff SIGNOFF_FLAGS=--record` also writes the run's figures to
`runs/signoff.csv`.

Other targets:

| Target | What it does |
|---|---|
| `make sim` | every bench run in Verilator, outside sign-off |
| `make sim-lanes8` | the same on a copy of the RTL with `COMP_LANES` = 8 (the default is 4) |
| `make model` | the two Murphi protocol models, the pipeline model at one and at two sets (outside CI, about six minutes) |
| `make model-faults` | each protocol model on copies with seeded faults, each of which must fail |
| `make synth`, `floorplan`, `global`, `place` | the flow stages into `build/flow/` |
| `make floorplan_checks`, `global_checks` | the constraint checks of both modes and the floorplan check, on the floorplan or the globally placed database |
| `make unit-size` | cells by unit from a synthesis that keeps the hierarchy |
| `make stitch`, `cts`, `global_route`, `route`, `finish` | scan chains, clock trees, routing, final database and GDS |
| `make eco` | repair with the extracted parasitics of the routed database, then routing of the changed nets (not yet part of `finish`) |
| `make views` | hand-off views in `build/views/` (table below) |
| `make checks`, `checks_bad` | the project's own checks, and each on a broken input, where it must fail |

`build/` is best made a link to a folder under `/var/cache`. A stage is
redone only when the content of its inputs changes.
