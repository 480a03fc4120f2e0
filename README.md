# Quedgeley-L2C

Quedgeley-L2C is one 32 KB bank of the compressed second-level cache of a
mobile performance core: 8 ways, 64 sets and 64-byte lines, where two
adjacent lines that both compress to 32 bytes or less share one way under a
paired tag. It answers read hits 7 cycles after acceptance and streams them
at one 64-byte line per cycle. The bank is built flat on ASAP7 for
1.067 GHz at the slow corner, on eight 256x128 data macros and two 64x256
tag macros. The specification is in `doc/`.

**The bank is not signed off.** The current RTL (commit b2021bf) issues
fills and WRITEs once every two cycles in any order in sets with free ways,
and fills that evict one line at the same rate, also in sets where other
ways hold pairs. Fills that evict a pair issue once every 3.98 cycles,
fills that pair and fills beside a line they could pair with once every
2.99, and fills in place and WRITE hits beside a compressed partner once
every 10, so the fill and write rate is missed (specification, section Fill
and write rate; `runs/r21_victim_release.rst`). Run r21 lays out this RTL
(`make signoff THREADS=8 SIGNOFF_FLAGS=--record` from an empty build folder
at commit b2021bf, resumed from its second ECO round's database at commit
c590d0a with the same RTL and flow). Its sign-off ended SIGNOFF FAIL: every
layout, timing and clock check passed, slack and clocks failed only on four
pending rows of the previous layout under which nothing failed any more
(now removed), and the checks that rest on the `workload` run stay open on
the rate misses. `signoff/pending` lists only what run r21 misses, each
with its figure.

| Target | Specification | Result | Status | Run and commit |
|---|---|---|---|---|
| Core clock, SS, func mode | 937 ps (1.067 GHz), WNS >= 0 at sign-off | +4.4 ps (`u_decompressor.g_half[1].half_copy` to `u_decompressor.out_line[491]`), +6.3 ps at the outputs (`victim_data[487]`); flow report +4.4 ps, TNS 0 | met | r21, RTL b2021bf, commits b2021bf and c590d0a |
| Hold | >= 0 in both modes at every corner | +7.2 ps at FF in both modes, +30.9 ps at the outputs | met | r21, commits b2021bf and c590d0a |
| Fill and write rate | at most 2 cycles per line for fills, WRITEs, and both together in any order, in full sets as well, with fills that evict or pair and fills and WRITEs beside a compressed partner | fills 10.00 (fills in place beside a partner; fills that evict a pair 3.98, fills that pair and fills beside a partner that cannot pair 2.99, the other four fill streams 2.00), WRITEs 10.00 (WRITE hits beside a partner; the other two 2.00), mixes 2.00, at 4 and 8 lanes | **missed** | `workload` run of `make sim` and `make sim-lanes8` at commit fdf835a (RTL b2021bf, testbench 01e011f); the same first miss in r21's sign-off |
| Hit latency and throughput | at most 7 cycles; 64 bytes per cycle (68.3 GB/s) | 7 cycles; 64 bytes per cycle | met in simulation | the same runs, commit fdf835a |
| Coverage | 90% of lines and branches | not measured on RTL b2021bf, because the check stops at the failing `workload` run; on a copy whose `workload` run allows 10 cycles per line, 100% (997 of 997) and 100% (401 of 401) | **open** | r21, commits b2021bf and c590d0a; the copy: `signoff run --only lock,design,bench,mutants,coverage` on a copy of commit 0d57a7c |
| Mutants | 85% of 30, 70% of 20 in control | not measured on RTL b2021bf, for the same reason; on the same copy 90% (27 of 30, survivors 3, 18 and 28; design review, section Mutation survivors) and 100% (20 of 20) | **open** | r21, commits b2021bf and c590d0a; the same copy of commit 0d57a7c |
| Outline | 1.25 times as tall as wide, 56% at start; die at most 45,800 um2 | core 189.162 x 236.520 um, die 45,768 um2, 56.40% at start | met | r21, commits b2021bf and c590d0a (`make checks`) |
| Placed cells | about 48,000 (estimate); plan 78,451 placed, 92,360 routed | 65,049 synthesized, 81,444 placed, 90,648 at the finish stage (taps, no fill) | within the plan's margins | r21, commits b2021bf and c590d0a |
| Global routing | zero overflow | zero after 12 extra iterations | met | r21, commits b2021bf and c590d0a |
| Slew and capacitance | at most 320 ps on data pins | no pin over (worst 308 ps at SS) | met | r21, commits b2021bf and c590d0a, check electrical |
| Port-register clock skew, clock-pin slew | within 46.85 ps (5% of the period) of the mean clock arrival; clock-pin slew at most 60 ps | 41.1 ps at SS; clock-pin slew 47.6 ps at TT | met | r21, commits b2021bf and c590d0a, check clocks |
| DRC, LVS, routing | as in the specification | passed | met | r21, commits b2021bf and c590d0a |
| Power, IR drop | as in the specification | not measured: their activity comes from the failing `workload` run on the final netlist | **open** | r21, commits b2021bf and c590d0a |
| Sign-off | SIGNOFF PASS, the project's checks passing and nothing in `signoff/pending` | SIGNOFF FAIL, 19 passed; failed: slack and clocks, only on the four stale pending rows, now removed; open: bench, coverage, mutants, gatesim, power, ir, goals, faults; `make checks` passed | **not signed off** | r21, commits b2021bf and c590d0a |

![Routed bank, run r21](runs/img/r21_final.png)

The routed bank of run r21: the eight data macros in two rows of four, the
two tag macros on the west side.

## Status

Closed:
- on RTL b2021bf, fills and WRITEs in sets with free ways, alone and in any
  order, and fills that evict one line, also beside a pair, at 2.00 cycles
  per line at 4 and 8 lanes (`workload` run of `make sim` and `make
  sim-lanes8`);
- on RTL b2021bf, the starting utilization, 56.40% against 56% +/- 0.5% in
  the frozen outline (cell area after the scan swap 10,886.2 um2), so
  `signoff/pending` holds no utilization row;
- `make model` finds no error at one and two sets with the victim entries
  returned at `@2`, and `make model-faults` reports each of its 15 seeded
  faults;
- on run r21's layout of RTL b2021bf: setup and hold in both modes at every
  corner, the clock-pin slew and the port registers' clock skew, slew and
  capacitance, the port buffers, DRC, LVS, routing, equivalence, crossings,
  the power grid, the constraint and exception checks, and the project's
  own checks (`runs/r21_victim_release.rst`, section 5).

Open:
- the fill and write rate in five streams of the `workload` run: fills that
  evict a pair at 3.98 cycles per line, fills that pair and fills beside a
  partner that cannot pair at 2.99, fills in place and WRITE hits beside a
  compressed partner at 10.00, against 2. A fill that evicts a pair keeps
  two victim entries until both victims have left, a fill that may pair
  keeps its tentative entries until its commit, and a claim of the split
  engine lasts from S2 to the commit. Eight victim entries meet the rate
  for all but the streams beside a partner and take the starting
  utilization to 58.19%. Two split engines bring the streams beside a
  partner to 4.98 and the utilization to 56.84%, and one claim every two
  cycles needs five (`runs/r21_victim_release.rst`, section 3);
- everything in sign-off that rests on the `workload` run: the bench run
  itself, coverage and mutants (which stop at it), gate simulation of both
  netlists, power and IR drop (whose activity is that run on the final
  netlist), the five bench goals and the five seeded faults (each of which
  needs that run to pass without the fault);
- no release is declared on the current RTL: the release bars fail every
  open item, so a release run would fail on the rate misses.

Weaknesses under which no check fails, so they stand here and not in
`signoff/pending`:
- read hits issued 7 or 9 cycles after a fill or WRITE wait one cycle, and
  no run times them;
- the `model_cases` limits set for the new timing (flush steps within 33
  cycles, a READ behind a waiting fill at least 11 cycles after the WRITE)
  were not seen to fail on a bad input;
- the two-set pipeline model leaves out fills of A that grow, to finish
  within its time limit, and evicts nothing, so two evicting operations
  that push victims at once, and a tentative victim dropped from between
  other entries, are checked only by the bench;
- the random order of the `workload` run draws each operation as a WRITE or
  a fill with even odds from a fixed seed, and the first lines are in state
  M when the mixes start;
- gate simulation and the seeded faults ran at 4 lanes only; at 8 lanes
  only `make sim-lanes8` ran;
- survivors 3, 18 and 28 of the mutation draw (the flush walker's wait
  counter, the decompressor's REP8 select and the last stage of the set
  interlock) are argued to change no port or register (design review,
  section Mutation survivors), not proven, because the prover cannot model
  the macros;
- why the detailed router reports violations at kept wires in an
  incremental ECO routing was not found (runs r13 and r17, trials A and B),
  so the ECO stage routes every net again in detail, the clock among them,
  on the kept global route;
- the balance at global routing pads towards the latest branch rather than
  mending it, and the ECO stage's pads mend the port registers only;
- the equivalence of the old and new decompressor rests on a yosys proof
  run outside the repository (sign-off's `equiv` compares each RTL with its
  netlist);
- sign-off's DRC deck runs on 96 of the die's 480 windows a draw; run
  r21's sign-off and four more draws (seeds 2 to 5, `runs/r21_victim_release.rst`,
  section 5) passed, windows that no draw hit were not checked by the deck,
  and the markers in the rules that stock blocks break too are not judged;
- the testbench's one-cycle reset rounds need every kind of transfer in
  flight in only half of the 12 rounds, because the random stream does not
  always bring all four into flight within 4,000 cycles;
- a register access that reaches the core in the first cycle after `rst_n`
  rises completes one core cycle later than before the reset copies (the
  specification's Resets section);
- the ECO stages find port registers with `flow/port_registers.tcl`, and
  `flow/clock_judge.tcl` keeps its own copy of that search; the ECO stage
  also counts unrouted nets as `flow/detail_route.tcl` does, and neither is
  in a shared file;
- two scenarios of the `backpressure` run repeat the six lines that evict
  two pairs with `victim_ready` low;
- the judge's TT figures at global routing read the SS estimate file (the
  kit gives one wire RC for every corner);
- `flow/eco_sizing.tcl` runs `flow/eco.tcl` unchanged, with `repair_timing`
  wrapped (`flow/eco_sizing_repair.tcl`) so that its setup repair takes
  only Vt swaps and larger sizes and is followed by the slew repair,
  rather than holding the options in `flow/eco.tcl`;
- the first two ECO rounds' setup repair (`flow/eco.tcl`) runs in the same
  router state as the third round's slew repair, with buffering allowed,
  and no check covers it. On the check's routed block with setup misses
  (clock periods of 150 and 100 ps, run outside the build) it inserted
  three buffers and resized cells without stopping;
- the tag-port commands of a fill's commit and of a WRITE's commit in
  `rtl/l2c_pipeline.sv` repeat six lines of set-up, and the pipeline model
  repeats its victim collection in two places and one way search of the
  message model;
- the pipeline model returns a fill's unused victim entries at S2 after the
  issue of its cycle, which stands for the bank's release at `@2` counted in
  the same cycle; the one-set size evicts, the two-set size does not, and
  no copy of the model holds the bank's cycle-by-cycle victim-queue counts.

## Release

Releases are declared on a closing run's database. The bank is **not signed
off** in any release so far.

Release 1.0 is declared on the closing run r10 (`make signoff` from a clean
checkout of commit 43023bf through detailed routing and of commit e4d4b5a
from the finish stage on). Its sign-off run ended `SIGNOFF OPEN`, and
`signoff run signoff/l2c_bank.toml --release` on its database ended
`SIGNOFF FAIL l2c_bank (not signed off): 27 passed; failed: slack, clocks,
electrical` (`runs/r10_closing_run.rst`, section Release run). Open in it:
setup (-121.1 ps) and hold (-2.9 ps), the port-register skew (94.9 ps), one
clock pin's slew (77.6 ps), 124 pins over the slew limit, the ECO stage's
routing, three argued mutation survivors and the pipeline model's scope.

Release 1.1 is declared on the closing run r17 (a clone of commit 6496efc,
RTL 04af4d2, with synthesis to detailed routing built from commit 672dfc5).
Its sign-off run ended `SIGNOFF PASS`, and `signoff run
signoff/l2c_bank.toml --release` on its database ended `SIGNOFF PASS
l2c_bank: 30 passed` (`runs/r17_eco_closing.rst`, section 5). The bank is
not signed off in release 1.1, because `signoff/pending` then held
`floorplan_utilization` (57.18% at start against 56%), and because its RTL
issued fills and WRITEs in mixes other than strict alternation more slowly
than once every two cycles. Release 1.0 serves chip integration for its
pins, outline, macros, ports, power and clock structure; release 1.1 adds
met timing on RTL 04af4d2. No release is declared on the current RTL;
`doc/integration.rst` gives run r21's figures.

## Hand-off views

`make views` writes these into `build/views/` from the final database. No
view is committed. Run r21's `make signoff` built them last, on RTL
b2021bf, every view written. The figures in `doc/integration.rst` come
from run r21's views, final DEF and sign-off report (`python3
flow/integration_tables.py --run r21`); power and IR drop are given there
as not measured.

| View | File | Make target | Run |
|---|---|---|---|
| GDS | l2c_bank.gds | make views (after make finish) | r21 database |
| LEF, pins and obstructions per layer | l2c_bank.lef | make views | r21 database |
| Liberty at SS and FF | l2c_bank_slow.lib, l2c_bank_fast.lib | make views | r21 database |
| Netlist | l2c_bank.v | make views | r21 database |
| SPEF at SS and FF | l2c_bank_slow.spef, l2c_bank_fast.spef | make views | r21 database |
| SDC of func and shift | l2c_bank_func.sdc, l2c_bank_shift.sdc | make views | r21 database |
| Integration figures | doc/integration_figures.inc | python3 flow/integration_tables.py --run NAME | r21 |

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
floorplan checks, the four-state simulation of the synthesized netlist, the
third ECO round's repair on a small routed block (`make eco_repair` and
`eco_repair_bad`), then `signoff run --early` on the floorplan database
(constraints, exceptions and taps). The chains are stitched after placement, so the floorplan check
reports its scan chain item there as not checked. Placement and every later
stage run only in `make signoff`. It ends with a line `ci: N passed, N failed`.

`make signoff` rebuilds every stage to GDS, then runs side by side the
sign-off command in both modes at both corners, the project's own checks
(`make checks`: the scan shift simulation through every chain, the
four-state simulation, the Vt mix, utilization and cell count, the
floorplan check on the final database, where every chain must run from its
`scan_in` to its `scan_out` without a fork on one clock, and the third ECO
round's repair on a small routed block) and `make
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
| `make eco`, `eco2`, `eco3` | the ECO stage on the routed database (`flow/eco.tcl`): pad buffers ahead of the clock drivers of early port registers, setup and hold repair on the extracted parasitics, then detailed routing of the whole block again on the kept guides; `eco2` is a second round on the first round's database; `eco3` is a third round on the second's (`flow/eco_sizing.tcl`), whose setup repair only swaps Vt and sizes cells up, with the hold cells barred, and which then mends the pins over their slew or capacitance limit ahead of the hold repair. A round passes the database through when nothing is left to repair. `make finish` reads the third round's database (`ECO_ROUNDS=3`, the default; 0 reads the routed database, 1 and 2 the first and second round's). The former stage of runs r13 and r14 is `flow/retired/eco_reroute_r14.tcl`, outside the build; it runs from a checkout of commit 1238997 |
| `make clock_vt` | with `CLOCK_VT=1`, SLVT cells for the clock drivers of port registers that lie more than `CLOCK_VT_TARGET` ps after the mean clock arrival of all registers at SS, and for the single-load buffers above them, on the last ECO round's database, without routing (`flow/eco_clock_vt.tcl`); `make finish` then reads its database. On by default; `CLOCK_VT=0` makes `make finish` read the last ECO round's database |
| `make views` | hand-off views in `build/views/` (table below) |
| `make checks`, `checks_bad` | the project's own checks, and each on a broken input, where it must fail |
| `make eco_repair`, `eco_repair_bad` | the third ECO round's setup and slew repair (`flow/eco_sizing_repair.tcl`) on a block of 50 kit cells that `tests/eco/eco_repair_block.tcl` routes, read in a session of its own as an ECO round reads the bank (`tests/eco/eco_repair_round.tcl`): the repair must return, leave no pin over its slew or capacitance limit, keep the extracted wire capacitance of the nets it leaves and let the changed nets route; the bad target runs two broken copies of the wrapper, each of which must fail |

`build/` is best made a link to a folder under `/var/cache`. A stage is
redone only when the content of its inputs changes.
