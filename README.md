# Quedgeley-L2C

Quedgeley-L2C is one 32 KB bank of the compressed second-level cache of a
mobile performance core: 8 ways, 64 sets and 64-byte lines, where two
adjacent lines that both compress to 32 bytes or less share one way under a
paired tag. It answers read hits 7 cycles after acceptance and streams them
at one 64-byte line per cycle. The bank is built flat on ASAP7 for
1.067 GHz at the slow corner, on eight 256x128 data macros and two 64x256
tag macros. The specification is in `doc/`.

![Routed bank, run r17](runs/img/r17_final.png)

The routed bank of the closing run r17 (RTL 04af4d2, flow and checks of
commit 6496efc): the eight data macros in two rows of four, the two tag
macros on the west side. Every figure in the table below comes from r17's
`make signoff THREADS=8 SIGNOFF_FLAGS=--record`, which ended `SIGNOFF PASS
l2c_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
record` (the record check writes `runs/signoff.csv` in a recording run and
compares nothing), with the project's own checks and the views passing
beside it. Its record is `runs/r17_eco_closing.rst`.

| Target | Specification | Result | Status | Run and commit |
|---|---|---|---|---|
| Core clock, SS, func mode | 937 ps (1.067 GHz), WNS >= 0 at sign-off | WNS +1.0 ps (0 of 38,887 endpoints over) | met | r17 sign-off, commit 6496efc (RTL 04af4d2) |
| Scan shift clock, SS | 10 ns | WNS +365.2 ps | met | r17 sign-off, commit 6496efc (RTL 04af4d2) |
| APB clock | 5 ns, asynchronous | timed; crossings 5 of 5 | met | r17 sign-off, commit 6496efc (RTL 04af4d2) |
| Hold | >= 0 in both modes at every corner | +14.2 ps at SS, +14.1 ps at TT, +6.8 ps at FF | met | r17 sign-off, commit 6496efc (RTL 04af4d2) |
| Clock skew | port registers within 46.9 ps of the mean arrival | 33.4 ps at SS, 26.0 ps at TT, 23.1 ps at FF | met | r17 sign-off, commit 6496efc (RTL 04af4d2) |
| Clock-pin slew | at most 60 ps at TT | 48.7 ps (0 of 18,106 pins over) | met | r17 sign-off, commit 6496efc (RTL 04af4d2) |
| Slew and capacitance | 320 ps; Liberty's capacitance limits | 306.5 ps worst at SS, 0 pins over; 0 capacitance misses | met | r17 sign-off, commit 6496efc (RTL 04af4d2) |
| Hit latency | at most 7 cycles | 7 cycles | met | r17 sign-off, commit 6496efc (RTL 04af4d2) |
| Hit throughput | 64 bytes per cycle (68.3 GB/s) | 64 bytes per cycle | met | r17 sign-off, commit 6496efc (RTL 04af4d2) |
| Fill and write rate | at most 2 cycles per line for fills, WRITEs, and both together | 2, 2 and 2 (sign-off bench; `make sim-lanes8`: 2.00 at 8 lanes, RTL 8ca6385) | met | r17 sign-off bench, commit 6496efc (RTL 04af4d2); 8 lanes: `make sim-lanes8` at RTL 8ca6385 |
| Coverage | 90% of lines and branches | 100% (976 of 976) and 100% (384 of 384) | met | r17 sign-off, commit 6496efc (RTL 04af4d2) |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 100% | met | r17 sign-off, commit 6496efc (RTL 04af4d2) |
| Outline | 1.25 times as tall as wide, 56% at start; die at most 45,800 um2 | core 189.162 x 236.520 um, die 45,768 um2, 57.18% at start | **missed** (utilization, listed in `signoff/pending`; the project's own floorplan and design checks print it as OPEN) | r17 `make checks` and sign-off, commit 6496efc (RTL 04af4d2; floorplan of r16, commit 672dfc5) |
| Vt mix | SLVT on at most 25% of instances | 600 of 91,479 routed cells (0.66%), fill excluded | met | r17 `make checks` and sign-off, commit 6496efc (RTL 04af4d2; floorplan of r16, commit 672dfc5) |
| Placed cells | about 48,000 (estimate); plan 78,451 placed, 92,360 routed | 67,122 synthesized, 83,089 placed, 91,479 routed | within the plan's margins | r17 `make checks` and sign-off, commit 6496efc (RTL 04af4d2; floorplan of r16, commit 672dfc5) |
| Static IR drop | within 3% per rail | 0.88% (6.2 mV) on VDD, 0.96% on VSS, at 84.7 mW in the workload activity | met | r17 sign-off, commit 6496efc (RTL 04af4d2) |
| Layout | DRC and LVS clean | DRC 3 of 3, routing 5 of 5, LVS 7 of 7 | met | r17 sign-off, commit 6496efc (RTL 04af4d2) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | met | r17 sign-off, commit 6496efc (RTL 04af4d2) |

Run r17 is a clean clone of the repository whose build folder was a copy of
run r16's: `make` decides by content, so it redid only the ECO stage and
what follows it, and took synthesis to detailed routing from r16, built from
commit 672dfc5 with the same RTL and flow files. Its clone moved from commit
e4aae25 to 6496efc during the first ECO round; the two commits between them
change only the project's design checks and their bad input, which ran after
the finish stage. A run from an empty build folder has not been made of
these commits; r16 is one from synthesis to detailed routing, and took
1 h 35 min at eight threads.

## Status

Closed by run r17:
- fills, WRITEs and both together issue once every two cycles at 4 and 8
  lanes (the WRITE's commit at `@11` on a held tag word; specification,
  section Fill and write rate; the `workload` run fails above two cycles per
  line, and three seeded faults show it);
- setup, hold in both modes at every corner, and the port registers' skew,
  by the ECO stage (`flow/eco.tcl`, two rounds by default): pad buffers ahead
  of the clock drivers of early port registers (243 pads), setup repair by
  sizing (421 cells resized, 331 of them to SLVT), hold repair (739 hold
  cells), each round routing the block again in detail on the kept global
  route;
- the floorplan check on the routed database in `make checks`, where all
  16 chains run from `scan_in` to `scan_out` without a fork on one clock
  (`make checks` also runs the scan shift simulation, 16 of 16, and the
  four-state simulation, 18 of 18);
- `runs/signoff.csv` written by the closing run.

Open, in `signoff/pending`:
- `floorplan_utilization`: 57.18% at start against 56% (+/- 0.5%), in the
  frozen outline. The held tag words and the commit copy of the line raise
  the scan netlist's cell area from 10,836 to 11,233 um2; a core at 56% for
  it needs a die of about 47,100 um2, over the locked 45,800 um2. The
  sign-off command does not judge this figure; the project's floorplan check
  and design checks print it as OPEN and fail on any unlisted miss.

Other open points:
- setup passes by 1.0 ps and hold at FF by 6.8 ps: a change that moves any
  path needs the ECO stage's two rounds and sign-off again;
- global routing needs 15 extra iterations to reach zero overflow (r16),
  against an aim of 5;
- the release bars passed on r17's database, and release 1.1 is declared
  on it (section Release); the figures above are of commit 6496efc's
  layout, and later commits change only documents and run records.

Weaknesses under which no check fails, so they stand here and not in
`signoff/pending`:
- only strict alternation of fills and WRITEs is measured; other mixes are
  slower (a fill that would issue 8 cycles after a WRITE waits), as the
  specification states, and no run measures them;
- read hits issued 9 or 11 cycles after a WRITE wait one cycle, and no run
  times them;
- the `model_cases` limits tightened for the new timing (flush steps within
  35 cycles, a READ behind a waiting fill at least 13 cycles after the
  WRITE) were not seen to fail on a bad input;
- gate simulation and the seeded faults ran at 4 lanes only; at 8 lanes
  only `make sim-lanes8` ran;
- survivors 4 and 19 of the mutation draw on RTL a0cc3ae (the flush
  walker's wait counter and the decompressor's REP8 select; survivor 98 of
  the earlier draw is not drawn on this RTL) are argued to change no port
  or register (design review, section Mutation survivors), not proven,
  because the prover cannot model the macros;
- the two-set pipeline model evicts nothing, so two evicting operations that
  push victims at once are checked only by the bench;
- why the detailed router reports violations at kept wires in an
  incremental ECO routing was not found (runs r13 and r17, trials A and B),
  so the ECO stage routes every net again in detail, the clock among them,
  on the kept global route; that moved repaired slacks by 5 to 7 ps in
  r17's trials, which the stage's margins (10 ps setup, 8 ps hold) cover;
- the flow's final report and sign-off agree on r17 to 0.1 ps (setup
  +1.0 ps, hold +6.8 ps at FF);
- the balance at global routing pads towards the latest branch rather than
  mending it: in r16 it added 1,274 pads against a detour of one trunk net
  in the first global route that the final route did not keep, and left the
  clock gates of `u_victim_queue`, `u_fill_queue` and the compressor input
  early; the ECO stage's pads mend the port registers only (clk sinks still
  spread 117.8 ps at SS), and power is 84.7 mW against 79.78 mW in r12;
- the equivalence of the old and new decompressor rests on a yosys proof
  run outside the repository (sign-off's `equiv` compares each RTL with its
  netlist, and passes);
- the testbench's one-cycle reset rounds need every kind of transfer in
  flight in only half of the 12 rounds, because the random stream does not
  always bring all four into flight within 4,000 cycles (6 to 12 of 12 per
  kind in `make sim` and `make sim-lanes8`);
- a register access that reaches the core in the first cycle after `rst_n`
  rises completes one core cycle later than before the reset copies (the
  specification's Resets section);
- the ECO stage finds port registers as `flow/clock_judge.tcl` does, with
  a copy of its code, and counts unrouted nets as `flow/detail_route.tcl`
  does; moving the shared code into `flow/common.tcl` would make every
  stage run again, and was left;
- the judge's TT figures at global routing read the SS estimate file (the
  kit gives one wire RC for every corner), and the global-route length
  columns of r14's level tables written by the stage itself stop after
  1,000 nets (mended in commit 92fc880; the record's routed tables were
  written with it).

Closed before this round and unchanged: the specification and review table,
both protocol models (the pipeline model at one and two sets) with no error
and each seen to fail on its seeded faults (`make model-faults`, 8 of 8), the
reference model, the bench (12 runs; hit latency and throughput measured as
the specification defines them and each seen to fail on a seeded slower
bank; in r17's sign-off the faults check catches 5 of 5).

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

Release 1.1 is declared on the closing run r17: the layout, netlist and
views that `make signoff` builds from a clone of commit 6496efc (RTL
04af4d2), with synthesis to detailed routing as built from commit 672dfc5,
whose RTL and flow files are the same. The bank is **signed off** in
release 1.1: its sign-off run ended `SIGNOFF PASS`, and `signoff run
signoff/l2c_bank.toml --release` on its database ended `SIGNOFF PASS
l2c_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels`
(`runs/r17_eco_closing.rst`, section 5). Open in release 1.1, outside the
sign-off command's checks: the starting utilization of 57.18% against 56%
(`signoff/pending`, `floorplan_utilization`). The runs r12 and r14 a lie
between the two releases and are not released.

## Hand-off views

`make views` writes these into `build/views/` from the final database. No
view is committed. `make signoff` of run r17 built them last, beside the
sign-off run and the own checks, and the figures in `doc/integration.rst`
come from r17's views, final DEF and sign-off report (`python3
flow/integration_tables.py --run r17`).

| View | File | Make target | Run |
|---|---|---|---|
| GDS | l2c_bank.gds | make views (after make finish) | r17 database |
| LEF, pins and obstructions per layer | l2c_bank.lef | make views | r17 database |
| Liberty at SS and FF | l2c_bank_slow.lib, l2c_bank_fast.lib | make views | r17 database |
| Netlist | l2c_bank.v | make views | r17 database |
| SPEF at SS and FF | l2c_bank_slow.spef, l2c_bank_fast.spef | make views | r17 database |
| SDC of func and shift | l2c_bank_func.sdc, l2c_bank_shift.sdc | make views | r17 database |
| Integration figures | doc/integration_figures.inc | python3 flow/integration_tables.py --run NAME | r17 |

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
taps). The chains are stitched after placement, so the floorplan check
reports its scan chain item there as not checked. Placement and every later
stage run only in `make signoff`. It ends with a line `ci: N passed, N failed`.

`make signoff` rebuilds every stage to GDS, then runs side by side the
sign-off command in both modes at both corners, the project's own checks
(`make checks`: the scan shift simulation through every chain, the
four-state simulation, the Vt mix, utilization and cell count, and the
floorplan check on the final database, where every chain must run from its
`scan_in` to its `scan_out` without a fork on one clock) and `make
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
| `make eco`, `eco2` | the ECO stage on the routed database (`flow/eco.tcl`): pad buffers ahead of the clock drivers of early port registers, setup and hold repair on the extracted parasitics, then detailed routing of the whole block again on the kept guides; `eco2` is a second round on the first round's database, which passes it through when nothing is left to repair; `make finish` reads the second round's database (`ECO_ROUNDS=2`, the default; 0 reads the routed database, 1 the first round's). The former stage of runs r13 and r14 is `flow/retired/eco_reroute_r14.tcl`, outside the build; it runs from a checkout of commit 1238997 |
| `make views` | hand-off views in `build/views/` (table below) |
| `make checks`, `checks_bad` | the project's own checks, and each on a broken input, where it must fail |

`build/` is best made a link to a folder under `/var/cache`. A stage is
redone only when the content of its inputs changes.
