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
and write rate; `runs/r21_victim_release.rst`). Run r21, `make signoff
THREADS=8 SIGNOFF_FLAGS=--record` from an empty build folder at commit
b2021bf, lays out this RTL and had reached its third ECO round when these figures
were committed, so the current RTL has no sign-off yet. The last sign-off of
a layout is that of run r20 b, the previous RTL (f1d3bba) through the
current flow, which ended SIGNOFF FAIL: DRC, LVS and routing passed, and
setup, one clock array's pin slew and the checks that rest on the
`workload` run missed. `signoff/pending` lists the rate misses and run
r20 b's misses, each with its figure.

| Target | Specification | Result | Status | Run and commit |
|---|---|---|---|---|
| Core clock, SS, func mode | 937 ps (1.067 GHz), WNS >= 0 at sign-off | RTL f1d3bba: -26.0 ps inside `u_regs.hit_counter[1]` and -71.3 ps at `victim_data[341]` at sign-off (flow report -71.9 ps, TNS -17,155.7 ps); RTL b2021bf: -0.3 ps (TNS -0.3 ps) after run r21's second ECO round, routed and extracted (flow report), hold +5.2 ps at FF in both modes | **missed** at the last sign-off; open on the current RTL | r20 b, commit 3f0d6a4; r21, commit b2021bf |
| Hold | >= 0 in both modes at every corner | RTL f1d3bba: every hold item passed at sign-off (flow report +4.6 ps func and +1.5 ps shift at FF) | met at the last sign-off; open on the current RTL | r20 b, commit 3f0d6a4 |
| Fill and write rate | at most 2 cycles per line for fills, WRITEs, and both together in any order, in full sets as well, with fills that evict or pair and fills and WRITEs beside a compressed partner | fills 10.00 (fills in place beside a partner; fills that evict a pair 3.98, fills that pair and fills beside a partner that cannot pair 2.99, the other four fill streams 2.00), WRITEs 10.00 (WRITE hits beside a partner; the other two 2.00), mixes 2.00, at 4 and 8 lanes | **missed** | `workload` run of `make sim` and `make sim-lanes8` at commit fdf835a (RTL b2021bf, testbench 01e011f) |
| Hit latency and throughput | at most 7 cycles; 64 bytes per cycle (68.3 GB/s) | 7 cycles; 64 bytes per cycle | met in simulation | the same runs, commit fdf835a |
| Coverage | 90% of lines and branches | not measured on RTL b2021bf, because the check stops at the failing `workload` run; on a copy whose `workload` run allows 10 cycles per line, 100% (997 of 997) and 100% (401 of 401) | **open** | `signoff run --only lock,design,bench,mutants,coverage` on a copy of commit 0d57a7c |
| Mutants | 85% of 30, 70% of 20 in control | not measured on RTL b2021bf, for the same reason; on the same copy 90% (27 of 30, survivors 3, 18 and 28; design review, section Mutation survivors) and 100% (20 of 20) | **open** | the same run, copy of commit 0d57a7c |
| Outline | 1.25 times as tall as wide, 56% at start; die at most 45,800 um2 | core 189.162 x 236.520 um, die 45,768 um2, 56.40% at start | met | `make floorplan_checks` at commit b2021bf; r21 floorplan |
| Placed cells | about 48,000 (estimate); plan 78,451 placed, 92,360 routed | RTL b2021bf: 65,049 synthesized, 81,444 placed (taps included); RTL f1d3bba: 89,749 at the finish stage (taps, no fill) | within the plan's margins | r21, commit b2021bf; r20 b, commit 3f0d6a4 |
| Global routing | zero overflow | RTL f1d3bba: zero after 13 extra iterations; RTL b2021bf: zero after 12 extra iterations | met | r20, commit f7cf13f; r21, commit b2021bf |
| Slew and capacitance | at most 320 ps on data pins | no pin over | met at the last sign-off | r20 b, commit 3f0d6a4, check electrical |
| Port-register clock skew, clock-pin slew | within 46.85 ps (5% of the period) of the mean clock arrival; clock-pin slew at most 60 ps | skew within the limit; clock-pin slew 65.252 ps at TT at `u_pipeline.g_line_slot[1].slot_enable[14]`, 4 of 17,906 pins over | skew met; clock-pin slew **missed** | r20 b, commit 3f0d6a4, check clocks |
| DRC, LVS, routing | as in the specification | passed | met at the last sign-off | r20 b, commit 3f0d6a4 |
| Power, IR drop | as in the specification | not measured: their activity comes from the failing `workload` run on the final netlist | **open** | r20 b, commit 3f0d6a4 |
| Sign-off | SIGNOFF PASS, the project's checks passing and nothing in `signoff/pending` | RTL f1d3bba: SIGNOFF FAIL, 16 passed; failed: routing, drc and lvs (only on run r20's pending rows, under which nothing failed, now removed), faults (the five seeded faults cannot fail the already failing `workload` run); open: bench, coverage, mutants, gatesim, power, ir, slack, clocks, goals; RTL b2021bf: no sign-off yet | **not signed off** | r20 b, commit 3f0d6a4; r21 not at sign-off |

![Routed bank, run r20](runs/img/r20_final.png)

The routed bank of run r20: the eight data macros in two rows of four, the
two tag macros on the west side. Run r20 b's final database differs from it
only in cells swapped to SLVT at the same places.

## Status

Closed:
- on RTL b2021bf, fills and WRITEs in sets with free ways, alone and in any
  order, and fills that evict one line, also beside a pair, at 2.00 cycles
  per line at 4 and 8 lanes (`workload` run of `make sim` and `make
  sim-lanes8`);
- on RTL b2021bf, the starting utilization, 56.40% against 56% +/- 0.5% in
  the frozen outline (cell area after the scan swap 10,886.2 um2, `make
  floorplan_checks`), so `signoff/pending` holds no utilization row;
- `make model` finds no error at one and two sets with the victim entries
  returned at `@2`, and `make model-faults` reports each of its 15 seeded
  faults;
- on run r20 b's layout (RTL f1d3bba, current flow): DRC, LVS, routing,
  hold at every corner in both modes, slew and capacitance, the port
  buffers, the port registers' clock skew, equivalence, crossings, the
  power grid and the constraint checks (`runs/r20_eco_repair.rst`, section
  5); the flow keeps the router's patches through the clock Vt stage.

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
- on run r20 b's layout: setup (-26.0 ps inside `u_regs.hit_counter[1]`,
  -71.3 ps from the victim queue's select register to `victim_data[341]`,
  458 of 1,112 outputs) and one clock array's pin slew (65.252 ps at TT
  against 60 ps); gate simulation, power, IR drop and the five seeded
  faults of the sign-off configuration wait on the rate misses, because
  their runs are the `workload` run;
- run r21's later stages and its sign-off (section 4 of its record);
- `doc/integration.rst` and its figures are of run r17's layout (RTL
  04af4d2), and no release is declared on the current RTL.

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
met timing on RTL 04af4d2 (`doc/integration.rst`). No release is declared
on the current RTL.

## Hand-off views

`make views` writes these into `build/views/` from the final database. No
view is committed. Run r20 b's `make signoff` built them last, on RTL
f1d3bba, every view written. The figures in `doc/integration.rst` still
come from run r17's views, final DEF and sign-off report (`python3
flow/integration_tables.py --run r17`, RTL 04af4d2).

| View | File | Make target | Run |
|---|---|---|---|
| GDS | l2c_bank.gds | make views (after make finish) | r20 b database |
| LEF, pins and obstructions per layer | l2c_bank.lef | make views | r20 b database |
| Liberty at SS and FF | l2c_bank_slow.lib, l2c_bank_fast.lib | make views | r20 b database |
| Netlist | l2c_bank.v | make views | r20 b database |
| SPEF at SS and FF | l2c_bank_slow.spef, l2c_bank_fast.spef | make views | r20 b database |
| SDC of func and shift | l2c_bank_func.sdc, l2c_bank_shift.sdc | make views | r20 b database |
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
