# Quedgeley-L2C

Quedgeley-L2C is one 32 KB bank of the compressed second-level cache of a
mobile performance core: 8 ways, 64 sets and 64-byte lines, where two
adjacent lines that both compress to 32 bytes or less share one way under a
paired tag. It answers read hits 7 cycles after acceptance and streams them
at one 64-byte line per cycle. The bank is built flat on ASAP7 for
1.067 GHz at the slow corner, on eight 256x128 data macros and two 64x256
tag macros. The specification is in `doc/`.

![Routed bank, run r12](runs/img/r12_final.png)

The routed bank of run r12, the closing run of this round: the eight data
macros in two rows of four, the two tag macros on the west side.

| Target | Specification | Result | Status | Run and commit |
|---|---|---|---|---|
| Core clock, SS, func mode | 937 ps (1.067 GHz), WNS >= 0 at sign-off | WNS -134.3 ps, 344 of 37,490 endpoints | **missed** | r12 sign-off, commits f5cffdc/7ced027 |
| Scan shift clock, SS | 10 ns | WNS +426.0 ps | met | r12 sign-off, commits f5cffdc/7ced027 |
| APB clock | 5 ns, asynchronous | timed; crossings 5 of 5 | met | r12 sign-off, commits f5cffdc/7ced027 |
| Hold, FF | >= 0 in both modes | -2.7 ps on 1 endpoint in both modes | **missed** | r12 sign-off, commits f5cffdc/7ced027 |
| Clock skew | port registers within 46.9 ps of the mean arrival | up to 67.3 ps at SS (638 of 5,641 over), 54.4 at TT, 48.1 at FF | **missed** | r12 sign-off, commits f5cffdc/7ced027 |
| Clock-pin slew | at most 60 ps at TT | 48.0 ps (0 of 17,441 pins over) | met | r12 sign-off, commits f5cffdc/7ced027 |
| Slew | 320 ps | 99 pins over at SS (33 at TT, 30 at FF), worst 606.4 ps | **missed** | r12 sign-off, commits f5cffdc/7ced027 |
| Hit latency | at most 7 cycles | 7 cycles | met | r12 sign-off bench, RTL 666a4d1, commit f5cffdc |
| Hit throughput | 64 bytes per cycle (68.3 GB/s) | 64 bytes per cycle | met | r12 sign-off bench, RTL 666a4d1, commit f5cffdc |
| Coverage | 90% of lines and branches | 100% and 100% | met | r12 sign-off, commits f5cffdc/7ced027 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 95% | met | r12 sign-off, commits f5cffdc/7ced027 |
| Outline | 1.25 times as tall as wide, 56% at start; die at most 45,800 um2 | core 189.162 x 236.520 um, die 45,768 um2, 56.24% at start | met | r12 make checks and sign-off, commit f5cffdc |
| Vt mix | SLVT on at most 25% of instances | 2,763 of 88,062 routed cells (3.14%), fill excluded | met | r12 finish report, commit 7ced027 |
| Placed cells | about 48,000 (estimate); plan 78,451 placed, 92,360 routed | 64,299 synthesized, 80,709 placed, 88,062 routed | within the plan's margins | r12 make checks, commit 7ced027 |
| Static IR drop | within 3% per rail | 1.03% (7.2 mV) on VDD, 0.86% on VSS, at 79.78 mW in the workload activity | met | r12 sign-off, commits f5cffdc/7ced027 |
| Layout | DRC and LVS clean | 0 DRC violations, routing 5 of 5, LVS 7 of 7 | met | r12 sign-off, commits f5cffdc/7ced027 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (26 passed; open `slack`, `clocks`, `electrical`) | **missed** | r12 sign-off run, commit 7ced027 |

Run r12 is `make route` from a clean checkout of commit f5cffdc, then
`make signoff` in the same checkout, into which commits c04d65a (before
global routing), 1952fb3 (finish-stage reports) and 7ced027 (sign-off, checks
and views side by side) were pulled before the stages that read them: RTL
666a4d1, bench of f5cffdc, flow of 7ced027. Its record is
`runs/r12_closing_run.rst`; all runs are listed in `runs/runs.rst`. Commits
after 7ced027 change the ECO stage, which is not part of `make signoff`, the
records and the documents only.

## Status

The bank is **not signed off**. Run r12's sign-off run gave `SIGNOFF OPEN l2c_bank (not signed off): 26 passed; open: slack, clocks, electrical`.

The project's own checks on r12 (`make checks`) pass: the scan shift
simulation of the routed netlist through all 16 chains, the four-state
simulation (18 of 18), and the Vt mix, utilization and cell counts (4 of 4;
88,062 routed cells, 0.953 of the plan).

Closed in this round:
- the clock tree of commit fc6da59 (last-level trunk buffers beside their
  loads) has had its complete run: no clock pin over the 60 ps slew limit at
  TT (r10: one at 77.6 ps), `clk` sinks 363.6 to 511.9 ps at SS routed
  (r10: 373.9 to 529.5 ps), 4,538 hold cells (r10: 6,273);
- the flow's final timing report agrees with sign-off: it read the
  constraints before the extracted parasitics, and on r10's database that
  gave -102.5/-15.5 ps where sign-off gave -121.1/-2.9 ps; reading the
  parasitics first gives -121.3/-2.9 ps (commit 1952fb3);
- the ECO stage's detailed routing completes: every signal net is routed
  again on the repaired placement's guides, with no violation, in 74 minutes
  (run r13 on r10's database, `runs/r13_eco_routing.rst`);
- `make signoff` runs the sign-off command, the own checks and the views side
  by side (commit 7ced027).

Open, the misses each with its figure, cause and attempts in `signoff/pending`:
- `slack`: setup -134.3 ps at SS in `func` on 344 endpoints (TNS -10.94 ns; r10: -121.1 ps on 811, -16.45 ns), hold -2.7 ps at FF on 1 endpoint (r10: -2.9 ps on 7). The worst paths run from
  `u_data_array.frame` to `u_decompressor.out_line`, launched 140 ps later
  than they are captured: the frame registers hang on the late branch
  (`clkbuf_3_6_0_clk`, 87 ps), so the setup miss is a skew miss.
- `clocks`: port registers up to 67.3 ps from the mean `clk` arrival at SS against 46.9 ps (638 of 5,641 over; r10: 94.9 ps, 1,224 over); clock-pin slew now passes. The `clk` sinks span 148.3 ps at SS; the trunk
  relocation of fc6da59 cut the last-level wires but lengthened the
  third-level ones.
- `electrical`: 99 pins over the 320 ps slew limit at SS (r10: 124), all on signal nets: no `scan_en` or clock pin is over since `scan_en` is released during the repair at global routing (commit c04d65a). The worst, 606.4 ps, is at a buffer that the repair at global routing placed on a long `u_rsp_queue` net across the macro rows, judged on the global router's estimates.
- The ECO stage (`make eco`) is not part of `finish`. On r10's database
  (run r13) it mended every hold miss and cut total negative slack to a
  quarter (-16.45 to -4.46 ns), but worst setup went from -121.1 to -143.1 ps,
  and new slew and capacitance misses appeared on `scan_en` nets, because
  the whole block is routed anew after a repair made on estimates.

Weaknesses under which no check fails, so they stand here and not in
`signoff/pending`:
- survivors 4, 19 and 98 of the mutation draw are argued to change no port or
  register (design review, section Mutation survivors), not proven, because
  the prover cannot model the macros;
- the two-set pipeline model evicts nothing, so two evicting operations that
  push victims at once are checked only by the bench;
- why the detailed router reports violations at kept wires in an
  incremental ECO routing was not found (`runs/r13_eco_routing.rst`);
- in `shift` the flow's final report gives -3.1 ps of hold at FF where
  sign-off gives -2.7 ps (r12); the `func` figures agree to 0.1 ps.

Closed before this round and unchanged: `rtl`, `gatesim`, `equiv` and `lvs`
(passing since r10), the specification and review table,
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
limit, the ECO stage's routing, the three argued mutation survivors and the
pipeline model's scope. Release 1.0
serves chip integration for its pins, outline, macros, ports, power and clock
structure (`doc/integration.rst`); its timing views carry the misses above.

The closing run r12 is newer than release 1.0 and is not released: no
`--release` run was made on its database. Its figures are those of the
targets table above.

## Hand-off views

`make views` writes these into `build/views/` from the final database. No
view is committed. `make signoff` of run r12 built them last, beside the
sign-off run and the own checks, and the figures in `doc/integration.rst`
come from those views, r12's final DEF and its sign-off report (`python3
flow/integration_tables.py --run r12`).

| View | File | Make target | Run |
|---|---|---|---|
| GDS | l2c_bank.gds | make views (after make finish) | r12 database |
| LEF, pins and obstructions per layer | l2c_bank.lef | make views | r12 database |
| Liberty at SS and FF | l2c_bank_slow.lib, l2c_bank_fast.lib | make views | r12 database |
| Netlist | l2c_bank.v | make views | r12 database |
| SPEF at SS and FF | l2c_bank_slow.spef, l2c_bank_fast.spef | make views | r12 database |
| SDC of func and shift | l2c_bank_func.sdc, l2c_bank_shift.sdc | make views | r12 database |
| Integration figures | doc/integration_figures.inc | python3 flow/integration_tables.py --run NAME | r12 |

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

`make signoff` rebuilds every stage to GDS, then runs side by side the
sign-off command in both modes at both corners, the project's own checks
(`make checks`: the scan shift simulation through every chain, the
four-state simulation, the Vt mix, utilization and cell count) and `make
views`; their logs are `build/checks.log` and `build/views.log`.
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
| `make eco` | repair with the extracted parasitics of the routed database, then detailed routing of the whole block again (not part of `finish`; run r13) |
| `make views` | hand-off views in `build/views/` (table below) |
| `make checks`, `checks_bad` | the project's own checks, and each on a broken input, where it must fail |

`build/` is best made a link to a folder under `/var/cache`. A stage is
redone only when the content of its inputs changes.
