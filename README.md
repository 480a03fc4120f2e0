# Quedgeley-L2C

Quedgeley-L2C is one 32 KB bank of the compressed second-level cache of a
mobile performance core: 8 ways, 64 sets and 64-byte lines, where two
adjacent lines that both compress to 32 bytes or less share one way under a
paired tag. It answers read hits 7 cycles after acceptance and streams them
at one 64-byte line per cycle. The bank is built flat on ASAP7 for
1.067 GHz at the slow corner, on eight 256x128 data macros and two 64x256
tag macros. The specification is in `doc/`.

![Routed bank, run r16](runs/img/r16_final.png)

The routed bank of run r16 (RTL 04af4d2, flow 672dfc5), the newest layout:
the eight data macros in two rows of four, the two tag macros on the west
side. Run r16 went through sign-off's timing, clock and electrical checks
only; the other rows of the table are r14 a's full sign-off on RTL 666a4d1.

| Target | Specification | Result | Status | Run and commit |
|---|---|---|---|---|
| Core clock, SS, func mode | 937 ps (1.067 GHz), WNS >= 0 at sign-off | WNS -55.1 ps, 304 of 38,887 endpoints (TNS -5.13 ns) | **missed** | r16 sign-off timing checks, RTL 04af4d2, flow 672dfc5 |
| Scan shift clock, SS | 10 ns | WNS +429.0 ps | met | r14 a sign-off, flow 5130fe3 |
| APB clock | 5 ns, asynchronous | timed; crossings 5 of 5 | met | r14 a sign-off, flow 5130fe3 |
| Hold | >= 0 in both modes at every corner | -18.5 ps at SS (1 endpoint), -2.7 at TT (5), -5.3 at FF (38), all on scan paths, both modes | **missed** | r16 sign-off timing checks |
| Clock skew | port registers within 46.9 ps of the mean arrival | 71.9 ps at SS (602 of 5,016 over), 51.5 at TT (213 over) | **missed** (listed in `signoff/pending`) | r16 sign-off clock checks, RTL 04af4d2, flow 672dfc5 |
| Clock-pin slew | at most 60 ps at TT | 47.5 ps (0 of 17,441 pins over) | met | r14 a sign-off, flow 5130fe3 |
| Slew | 320 ps | 0 pins over at any corner (r14 a: 109 at SS) | met | r16 sign-off electrical check |
| Hit latency | at most 7 cycles | 7 cycles | met | r14 a sign-off bench, RTL 666a4d1 |
| Hit throughput | 64 bytes per cycle (68.3 GB/s) | 64 bytes per cycle | met | r14 a sign-off bench, RTL 666a4d1 |
| Fill and write rate | at most 2 cycles per line for fills, WRITEs, and both together | 2.00, 2.00 and 2.00 at 4 and 8 lanes (RTL 0c8ac23: WRITEs 3.98) | met | `make sim`, `make sim-lanes8` and sign-off bench, RTL 8ca6385 |
| Coverage | 90% of lines and branches | 100% and 100% | met | r14 a sign-off, flow 5130fe3 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 95% | met | r14 a sign-off, flow 5130fe3 |
| Outline | 1.25 times as tall as wide, 56% at start; die at most 45,800 um2 | core 189.162 x 236.520 um, die 45,768 um2, 57.18% at start | **missed** (utilization, listed in `signoff/pending`) | r16 floorplan, RTL 04af4d2 |
| Vt mix | SLVT on at most 25% of instances | 1,660 of 88,264 routed cells (1.88%), fill excluded | met | r14 a make checks, flow 5130fe3 |
| Placed cells | about 48,000 (estimate); plan 78,451 placed, 92,360 routed | 64,299 synthesized, 80,709 placed, 88,264 routed | within the plan's margins | r14 a make checks, flow 5130fe3 |
| Static IR drop | within 3% per rail | 1.29% (9.0 mV) on VDD, 0.89% on VSS, at 82.09 mW in the workload activity | met | r14 a sign-off, flow 5130fe3 |
| Layout | DRC and LVS clean | 0 DRC violations, routing 5 of 5, LVS 7 of 7 | met | r14 a sign-off, flow 5130fe3 |
| Sign-off | SIGNOFF PASS | r16, four checks only: SIGNOFF FAIL (`slack`, `clocks`, and `electrical` on the pending row that nothing fails under any more, since removed); r14 a full run: SIGNOFF FAIL | **missed** | r16 sign-off timing checks; r14 a sign-off run |

Run r14 a is `make signoff THREADS=8 CLOCK_TREE_MODE=leaves
CLOCK_WIRE_LAYER=M6` on RTL 666a4d1 and the flow of commit 5130fe3. It is
not a closing run from a clean checkout of one commit: its checkout was a
clone of commit dc8f9d9 with the flow of 5130fe3 laid over it, and its build
folder was seeded with a stitched placement built in another folder from the
same content (80,709 cells, as r12). Its `clocks` check failed only on the
pending row for clocks, which nothing failed under any more (the row is
removed since), and its `record` check failed because setup and power moved
beyond `runs/signoff.csv`, which holds r12's figures until a closing run
writes it again. Its record is `runs/r14_clock_levels.rst`, section 5; all
runs are listed in `runs/runs.rst`. The last closing run from a clean
checkout is r12 (commits f5cffdc to 7ced027, `SIGNOFF OPEN`: setup
-134.3 ps, hold -2.7 ps, port registers 67.3 ps, 99 slew pins;
`runs/r12_closing_run.rst`).

The flow's defaults since commit c39a4b2 are r14 a's distribution (tree
sized with M6's RC, every trunk level beside its loads, the balance at
global routing with one pad a member and round); run r14 a4 checks them to
global routing on r14 a's tree stage and then through `make finish`
(`runs/r14_clock_levels.rst`, sections 2 and 3). Commits after 5130fe3 also
add the 20% slew and capacitance margin to the repair at global routing
(a6f5430): in r14 a4, on the flow's report with extracted parasitics (not
sign-off), it leaves 25 pins over the slew limit at SS (r14 a: 109), setup
-70.7 ps, and new small hold misses on input-port paths (-6.9 ps at SS,
-0.5 ps at FF).

The table's figures therefore come from RTL 666a4d1. The RTL of commit
a0cc3ae and later (the decompressor's prefix kept, the core reset
registered in each unit) has been taken through global routing only, in
run r15 p with the flow of commit 168d239 and a 10 ps hold margin, which
are the flow's defaults from commit 3d73f8a on: on the flow's estimate
after the repair, setup -23.2 ps at SS on 24 endpoints, hold +10.0 ps at
FF and +19.0 ps at SS, and 16 pins over the margined 256 ps slew limit
with none over 320 ps (`runs/r15_closure_classes.rst`). With the constraints
read again before each repair at global routing (run r15 s, the flow's
default from the last commit on), setup is -6.5 ps on 5 endpoints and hold
+9.1 ps at FF and +12.9 ps at SS, short of the gate to detailed routing. The testbench's
figures (hit latency 7 cycles, 64 bytes per cycle, coverage 100% and
100%, mutants 93.3% and 100%) hold on that RTL in `make ci-function`.

## Status

This round (run r16, `runs/r16_write_rate.rst`) moves the WRITE's commit to
`@11` on a held tag word, so that fills, WRITEs and both together issue once
every two cycles (specification, section Fill and write rate; the
`workload` run fails above two cycles per line, and three seeded faults show
it). The held words raise the starting utilization to 57.18% in the frozen
outline, listed in `signoff/pending` as `floorplan_utilization`; the
floorplan check prints it as OPEN and fails on any unlisted miss. Run r16 laid
the new RTL out to a routed database in a clean clone of commit 672dfc5 and
ran sign-off's `parasitics`, `slack`, `clocks` and `electrical` checks on it:
setup -55.1 ps, hold misses on scan paths at every corner (listed item by
item in `signoff/pending`), port-register skew 71.9 ps at SS (listed by item), and no slew miss. The full `make signoff` has not run on r16, so
equivalence, gate simulation, DRC, LVS, power, the record and the project's
checks on the final database are not yet known for this RTL. The figures of
this section's older paragraphs are r14 a's and r15's.


The bank is **not signed off**. Run r14 a's sign-off run gave `SIGNOFF FAIL l2c_bank (not signed off): 26 passed; failed: clocks, record; open: slack, electrical`.

The project's own checks on r14 a (`make checks`) pass: the scan shift
simulation of the routed netlist through all 16 chains, the four-state
simulation (18 of 18), and the Vt mix, utilization and cell counts (4 of 4;
88,264 routed cells, 0.956 of the plan). The floorplan check on a stitched
database joined `make checks` later. It has run on the tree-stage database
of the current RTL (`make floorplan_stitched DB=build/flow/4_cts.odb`), where
all 16 chains pass, but not yet on a routed one.

This round (run r15, `runs/r15_closure_classes.rst`) sorted the failing
setup endpoints into classes at their cause and judged fixes at global
routing. Its closing run did not finish, so the sign-off figures above are
still r14 a's:
- The closing run r15 of commit cb4530e, `make signoff THREADS=8
  SIGNOFF_FLAGS=--record` from a clean checkout with an empty build folder,
  reproduced r14 a's tree stage and r14 a4's first global route, and was
  stopped after 3 h 9 min at global routing. Its 22 ps hold margin there
  took in 17,655 endpoints, each followed by incremental global routing.
  The margin is back at 10 ps (commit d4c4dfd).
- Before the repair at global routing r15 fails on 1,179 endpoints in 28
  classes (-331.1 ps). The worst are the write path in `u_pipeline`
  (`write_out` to `compress_line`, -331.1 ps, with 304 ps of wire gained
  since the tree stage), the decompressor from `half_copy` (-312.0 ps) and
  from `u_data_array.frame` (-299.4 ps), and `rst_n` into every control
  register (-52.8 ps on 206 endpoints). Of the 20 worst paths, 13 share only
  the root buffer of the clock tree.
- The decompressor's prefix and delta carries keep their nodes through
  synthesis (commit f844ba7, +19.1 um2), and `rst_n` is registered once in
  each unit, with the port handshake registers cleared by the pin or the
  copy (commit a0cc3ae, +10.1 um2, start utilization 56.29%). With both,
  run r15 b fails on 642 endpoints in 19 classes before the repair, the
  decompressor's classes at -239.1 and -140.5 ps, and the reset's gone.
  After the repair, on the flow's estimate at global routing, run r15 p has
  setup -23.2 ps on 24 endpoints, hold +10.0 ps at FF and +19.0 ps at SS,
  and no pin over the slew limit; the same stage of r15 had reached
  -56.6 ps after its setup repair. The testbench's `resets` run adds
  one-cycle `rst_n` pulses in mid-traffic and idle, and `make sim`, `make
  sim-lanes8` and `make ci-function` (bench, coverage 100%, mutants 93.3%
  and 100%) pass on the new RTL.
- Routing the clock tree's detoured nets again before the balance at
  global routing, with the balance padding at 34 ps a step (commit
  bc6afcd), was tried. On r15's placement it gave 452 pads against 1,123 and a mean insertion
  delay of 456.4 ps against 497.4 ps (run r15 c, before the repair). On
  the new RTL's placement the same change left the sinks 135 ps apart and
  setup at -452.5 ps after the repair (run r15 q), so it is off (commit
  3d73f8a), and the flow's defaults there are r15 p's settings.
- Overflow of the first global route lies in the north macro row and its
  pin channel (4,559 of 5,684 edges), not in the band, and the
  decompressor's nets carry the most (`make congestion`). One density fix
  moved it to the tag macro's corner and was not kept.

Open, the misses each with its figure, cause and attempts in `signoff/pending`,
keyed by the items that miss, so that a failure of any other item, such as
hold, fails the run:
- `slack`, items `setup/func/SS` and `hold/MODE/CORNER` for both modes at
  SS, TT and FF: in r16, setup -55.1 ps on 304 endpoints (worst from the
  decompressor's `half_copy` to `out_line`), hold -18.5 ps at SS to -2.7 ps
  at TT, all on scan paths (the worst from `scan_in[10]`).
- `clocks`, items `port_skew/func/SS/clk` and `port_skew/func/TT/clk`: 71.9 ps
  at SS and 51.5 ps at TT against 46.9 ps in r16 (r14 a: 42.4 ps).
- `floorplan_utilization`: 57.18% at start against 56%, in the frozen
  outline.
- `record`: `runs/signoff.csv` holds r12's figures; a closing run with
  `SIGNOFF_FLAGS=--record` writes it again, and r15 did not finish.
- Congestion: global routing needs 15 extra iterations to reach zero
  overflow in r16 (r15: 20 to 21), against an aim of 5.
- The ECO stage is not part of `make signoff`: on r12's database two rounds
  did not converge on setup or slew, because each round routes every net
  again, the clock among them.
- No closing run from a clean checkout of one commit finished in this
  round, so release 1.1 is not declared.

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
- gate simulation and the seeded faults at 8 lanes were not run on the new
  RTL;
- survivors 4 and 19 of the mutation draw on RTL a0cc3ae (the flush
  walker's wait counter and the decompressor's REP8 select; survivor 98 of
  the earlier draw is not drawn on this RTL) are argued to change no port
  or register (design review, section Mutation survivors), not proven,
  because the prover cannot model the macros;
- the two-set pipeline model evicts nothing, so two evicting operations that
  push victims at once are checked only by the bench;
- why the detailed router reports violations at kept wires in an
  incremental ECO routing was not found (`runs/r13_eco_routing.rst`), so the
  ECO stage routes the clock again too;
- the flow's final report and sign-off differ by about a picosecond on hold
  (r14 a: +0.3 ps at FF in `func` in the flow's report, +1.5 ps in
  sign-off; r12: -3.1 against -2.7 ps in `shift`); setup agrees (-77.5 ps);
- the flow's defaults of commit 3d73f8a have been through global routing
  only (r15 p), and the RTL of commit a0cc3ae has not been routed;
- the balance at global routing pads towards the latest branch rather than
  mending it, which costs insertion delay and power (82.09 mW against
  79.78 mW in r12, with 1,123 pads); routing the detoured tree nets again
  works only where the incremental router finds a short route (r15 c
  against r15 q);
- the equivalence of the old and new decompressor rests on a yosys proof
  run outside the repository; the sign-off `equiv` check of the new netlist
  has not run;
- the testbench's one-cycle reset rounds need every kind of transfer in
  flight in only half of the 12 rounds, because the random stream does not
  always bring all four into flight within 4,000 cycles (6 to 12 of 12 per
  kind in `make sim` and `make sim-lanes8`);
- a register access that reaches the core in the first cycle after `rst_n`
  rises completes one core cycle later than before the reset copies (the
  specification's Resets section);
- the routing-layer procedure that global routing, the ECO stage and `make
  congestion` now share (commit 783bd28) was checked only by loading
  r15 p's tree database and calling it, not by a global routing run;
- the judge's TT figures at global routing read the SS estimate file (the
  kit gives one wire RC for every corner), and the global-route length
  columns of r14's level tables written by the stage itself stop after
  1,000 nets (mended in commit 92fc880; the record's routed tables were
  written with it).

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

The closing run r12 and run r14 a are newer than release 1.0 and are not
released: no `--release` run was made on their databases, and r14 a is not
a closing run from a clean checkout of one commit. Release 1.1 is not
declared; it waits for a closing run that gives SIGNOFF PASS.

## Hand-off views

`make views` writes these into `build/views/` from the final database. No
view is committed. `make signoff` of run r14 a built them last, beside the
sign-off run and the own checks; the figures in `doc/integration.rst` still
come from r12's views, final DEF and sign-off report (`python3
flow/integration_tables.py --run r12`) and were not regenerated from r14 a.

| View | File | Make target | Run |
|---|---|---|---|
| GDS | l2c_bank.gds | make views (after make finish) | r14 a database |
| LEF, pins and obstructions per layer | l2c_bank.lef | make views | r14 a database |
| Liberty at SS and FF | l2c_bank_slow.lib, l2c_bank_fast.lib | make views | r14 a database |
| Netlist | l2c_bank.v | make views | r14 a database |
| SPEF at SS and FF | l2c_bank_slow.spef, l2c_bank_fast.spef | make views | r14 a database |
| SDC of func and shift | l2c_bank_func.sdc, l2c_bank_shift.sdc | make views | r14 a database |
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
