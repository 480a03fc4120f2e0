# Quedgeley-L2C

Quedgeley-L2C is one 32 KB bank of the compressed second-level cache of a
mobile performance core: 8 ways, 64 sets and 64-byte lines, where two
adjacent lines that both compress to 32 bytes or less share one way under a
paired tag. It answers read hits 7 cycles after acceptance and streams them
at one 64-byte line per cycle. The bank is built flat on ASAP7 for
1.067 GHz at the slow corner, on eight 256x128 data macros and two 64x256
tag macros. The specification is in `doc/`.

**The bank is not signed off.** The current RTL (commit f1d3bba) issues
fills and WRITEs once every two cycles in any order when they have no
compressed partner, and fills that evict a line at the same rate, with five
victim entries (specification, section Fill and write rate). Fills that
pair issue once every 3.47 cycles, fills beside a line they could pair with
once every 2.99, and fills in place and WRITE hits beside a compressed
partner once every 10, so the fill and write rate is missed
(`runs/r19_victim_entries.rst`). `make signoff` from a clean checkout of
commit f7cf13f stops in the third ECO round (`flow/eco_sizing.tcl`) with
RSZ-0074 in its slew repair, so that commit gives no sign-off of the
current RTL. Commit f6e03e7 mends that step (`flow/eco_sizing_repair.tcl`),
which `make eco_repair` judges on a small routed block. Run r20, `make
signoff THREADS=8 SIGNOFF_FLAGS=--record` from an empty build folder, took
the bank through the mended round on the very database where the former
wrapper stops, and on to the finish stage: -71.9 ps (TNS -17,155.7 ps) at
SS in func mode and hold +4.6 ps (func) and +1.5 ps (shift) at FF in the
final flow report, so its timing is not closed. Its sign-off run had not
ended when these figures were committed; it had failed slack, clocks (one
clock pin's slew), DRC and LVS (shapes missing from the GDS, spacing and
enclosure markers on M2, M3 and V1) and gate simulation (the `workload`
run), routing (corner and end-of-line spacing on M2 to M7, none in the
flow's own router reports; the check notes that `extract_parasitics`
drops the router's patches, and the clock Vt stage extracts before it
writes its database, which was not yet tried as the cause) and goals (no
bench figure, the `workload` run failing), and `signoff/pending` now lists
those misses of run r20
(`runs/r20_eco_repair.rst`, section 4). The other layout figures below
are those of run r18, the flow of
commit 19a8682 on RTL 0bc6f77 (`runs/r18_any_order.rst`), whose closing
sign-off run ended **SIGNOFF FAIL**. Setup, hold, DRC, LVS, routing, power
and IR drop passed on it; one data pin and one clock pin over their slew
limits, the output `rsp_hit` without a port buffer and the port registers'
distance from the mean clock arrival were open. `signoff/pending` lists
those eight misses of run r18 and the rate misses (the `workload` run, two
sign-off goals, and the coverage and mutation checks, which stop at the
failing run), each with its figure.

| Target | Specification | Result | Status | Run and commit |
|---|---|---|---|---|
| Core clock, SS, func mode | 937 ps (1.067 GHz), WNS >= 0 at sign-off | RTL 0bc6f77: +5.2 ps at sign-off (flow report +5.2 ps, TNS 0); current RTL f1d3bba: -71.9 ps (TNS -17,155.7 ps) in the finish stage's flow report, worst at `victim_data[341]`; no sign-off yet | met on RTL 0bc6f77; **missed** in the flow report on the current RTL | r18, commit 19a8682; r20, commits f7cf13f and 645bcd3 |
| Hold | >= 0 in both modes at every corner | RTL 0bc6f77: +3.7 ps, the worst of every corner in both modes, at FF (sign-off); current RTL: +4.6 ps (func) and +1.5 ps (shift) at FF in the finish stage's flow report, no sign-off yet | met on RTL 0bc6f77; **open** on the current RTL until sign-off | r18, commit 19a8682; r20, commits f7cf13f and 645bcd3 |
| Fill and write rate | at most 2 cycles per line for fills, WRITEs, and both together in any order, in full sets as well, with fills that evict or pair and fills and WRITEs beside a compressed partner | fills 10.00 (fills in place beside a partner; fills that pair 3.47, fills beside a partner that cannot pair 2.99; fills that evict and the other fill streams 2.00), WRITEs 10.00 (WRITE hits beside a partner; the other two 2.00), mixes 2.00, at 4 and 8 lanes | **missed** | `workload` run of `make sim` and `make sim-lanes8`, testbench of commit 3737beb on RTL f1d3bba |
| Hit latency and throughput | at most 7 cycles; 64 bytes per cycle (68.3 GB/s) | 7 cycles; 64 bytes per cycle | met in simulation | the same runs; sign-off of r18 on RTL 0bc6f77 |
| Coverage | 90% of lines and branches | not measured on RTL f1d3bba, because the check stops at the failing `workload` run; on a copy whose `workload` run allows 10 cycles per line, 100% (993 of 993) and 100% (397 of 397) | **open** | `signoff run --only bench,mutants,coverage` on that copy (RTL f1d3bba, testbench 3737beb); r18 sign-off on RTL 0bc6f77: 100% and 100% |
| Mutants | 85% of 30, 70% of 20 in control | not measured on RTL f1d3bba, for the same reason; on the same copy 90% (27 of 30) and 100% (20 of 20), survivors 3, 18 and 28 as on RTL 0bc6f77 (design review, section Mutation survivors) | **open** | the same run; r18 sign-off on RTL 0bc6f77: 90% and 100% |
| Outline | 1.25 times as tall as wide, 56% at start; die at most 45,800 um2 | core 189.162 x 236.520 um, die 45,768 um2, 56.44% at start | met | r19 b floorplan, commit f1d3bba |
| Placed cells | about 48,000 (estimate); plan 78,451 placed, 92,360 routed | 63,665 synthesized, 80,059 placed, 88,770 routed (taps, no fill) | within the plan's margins | r18 |
| Global routing | zero overflow | zero after 13 extra iterations | met | r19 b, commit f1d3bba (r18: zero after 11) |
| Slew | at most 320 ps on data pins | current RTL: no pin over (sign-off of run r20); RTL 0bc6f77: one pin over, `place15467/A`, 386.5 ps at SS (r18) | met on the current RTL at sign-off | r20 sign-off, check electrical; r18 |
| Port-register clock skew | within 46.85 ps (5% of the period) of the mean clock arrival | current RTL: within the limit (sign-off of run r20); clock-pin slew 65.252 ps at TT against 60 at `u_pipeline.g_line_slot[1].slot_enable[14]`, 4 of 17,906 pins over; RTL 0bc6f77: 55.9 ps skew and 60.17 ps pin slew (r18) | skew met on the current RTL; clock-pin slew **open** | r20 sign-off, check clocks; r18 |
| DRC, LVS, routing, power, IR drop | as in the specification | current RTL: DRC fails (12 M2 shapes of the database missing from the GDS; markers of M2.S.6 274, M3.S.6 1,661, M4.S.2 2, V1.M2.EN.2 22,345, V1.S.3 5 on the deck's 96 windows), LVS fails on the same 12 missing shapes, power and IR drop not measured (their activity run is the failing `workload` run); RTL 0bc6f77: DRC 3 of 3, LVS 7 of 7, routing 5 of 5, power 84.3 mW, IR drop 1.25% (r18) | **open** on the current RTL | r20 sign-off; r18 sign-off |
| Sign-off | SIGNOFF PASS, the project's checks passing and nothing in `signoff/pending` | current RTL: the sign-off run of `make signoff` had not ended at this commit; failed so far: slack (-71.3 ps at `victim_data[341]`, -26.0 ps inside `u_regs.hit_counter[1]`), clocks (clock-pin slew), drc, lvs, routing (spacing on M2 to M7), gatesim (the `workload` run), electrical (only on the five run r18 rows of `signoff/pending` that no longer fail, now removed); errors: power, ir, goals; RTL 0bc6f77: SIGNOFF FAIL, 27 passed (r18) | **not signed off** | r20; r18, commit 19a8682 |

![Routed bank, run r18](runs/img/r18_final.png)

The routed bank of run r18 after its third ECO round: the eight data
macros in two rows of four, the two tag macros on the west side. Run r18 is
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` from an empty build folder;
its first two ECO rounds (`flow/eco.tcl`) left setup at -33.2 and -38.8 ps,
each behind a load-splitting buffer that the repair had added, and the third
(`flow/eco_sizing.tcl`: Vt swaps and larger sizes only, then slew repair)
met setup.

## Status

Closed on the current RTL (commit f1d3bba):
- the stream of fills that evict one line each, at 2.00 cycles per line at
  4 and 8 lanes (3.99 on RTL 0bc6f77); the fill and write rate as a whole
  stays open, below;
- the starting utilization, 56.44% against 56% +/- 0.5% in the frozen
  outline (the scan netlist's cell area is 10,902.1 um2, against 10,610.6 on
  RTL 0bc6f77), so `signoff/pending` holds no utilization row;
- the pipeline model's slot-table check covers every order of fills and
  WRITEs issued two cycles apart and was seen to fail on the old table;
  `make model` finds no error at one and two sets, and `make model-faults`
  reports all 14 seeded faults;
- on run r18's layout (RTL 0bc6f77): setup and hold at every corner in both modes, DRC,
  LVS, routing, power, IR drop, gate simulation, equivalence, the bench,
  coverage, mutants and the project's own checks (`runs/r18_any_order.rst`,
  section Sign-off).

Open:
- the fill and write rate in four streams of the `workload` run: fills that
  pair at 3.47 cycles per line, fills beside a partner that cannot pair at
  2.99, fills in place and WRITE hits beside a compressed partner at 10.00,
  against 2. A fill learns its fit only at `@8`, so such fills keep their
  tentative victim entries, and such claims the split engine, past the two
  cycles. Seven victim entries would bring the pairing streams to 2.00, and
  overlapping claims would need a copy of the grown line and the partner
  image for each claim, neither of which the outline holds at 56%
  (`runs/r19_victim_entries.rst`, section 3);
- a sign-off of the current RTL. `make signoff` from a clean checkout of
  commit f7cf13f stops in the third ECO round, in the slew repair that
  follows the sizing repair, with RSZ-0074 ("Failed to build tree from
  global routes for pin 'split26097/Y' and net 'net26094' ...: found route
  to 1 pins, expected 7"). The round's wrapper (`flow/eco_sizing_repair.tcl`)
  now sets the resizer's parasitics source to placement ahead of that
  repair. `make eco_repair` runs the wrapper on a routed block of 50 cells
  under a 40 ps slew limit (73 pins over the limits before the repair, 0
  after; 49 nets keep their extracted wire capacitance), and
  `make eco_repair_bad` sees the former wrapper stop there with the same
  RSZ-0074. Run r20 started from a clean clone of commit f7cf13f, whose
  stages before the third ECO round have the same inputs as this commit's,
  and was started again from commit 645bcd3 (the mend and its check) once
  its second round had written its database. On that database the former
  wrapper, run outside the build, stops with the error above word for
  word; in run r20's third round the mended one inserted 7 buffers in 10
  nets and the round routed with 0 router violations. The finish stage's
  report gives -71.9 ps at SS in func mode (TNS -17,155.7 ps; worst path
  ending at a victim output), hold +4.6 ps (func) and +1.5 ps (shift) at
  FF, and 89,749 placed cells. Its sign-off run had not ended when this
  README was committed; the checks that had ended are in the table above
  and in `signoff/pending`, and the DRC and LVS misses, which run r18 did
  not have, were not read further (`runs/r20_eco_repair.rst`, section 4);
- run r19 b, the layout of RTL f1d3bba, which was stopped in the detailed
  routing of its first ECO round (flow of commit dcefd6a); its later
  rounds, the clock Vt stage, the finish stage and its sign-off never ran,
  and its build folder is gone. Run r20 repeats its figures up to there.
  Its repair at global routing ended at
  -78.2 ps with 1,152 failing endpoints in 29 classes: the victim outputs
  behind the victim queue's single select register (508 endpoints from
  -78.3 ps), the pipeline into compressor stage 1 (236 from -77.5 ps), the
  decompressor's last stage (150 from -59.2 ps) and others, where run r18
  stood at -42.4 ps with TNS -86.0 ps. Routed and extracted it is at
  -104.8 ps, worst inside the decompressor with its capture clock 111.8 ps
  ahead of its launch clock. Nine copies of the select (run r19 c) took the
  starting utilization to 56.58%; one copy for the port alone gave 56.37%
  and placed it beside the address multiplexers on the west side, and is
  not in the RTL (`runs/r19_victim_entries.rst`, section 4); every layout
  figure above is of run r18. Run
  r19, the layout of RTL 1a84956, was stopped in global routing, where the
  exact victim-entry release at S2 missed setup by 46.5 ps after repair. The
  sign-off of run r19 b will run gate simulation and the seeded faults, which need the
  `workload` run to pass on the bank without a fault, and were not run on
  this RTL;
- one clock pin's slew at TT: 65.252 ps against 60 ps at
  `u_pipeline.g_line_slot[1].slot_enable[14]`, 4 of 17,906 clock pins over
  (run r20's sign-off; run r18 had 60.17 ps at `slot_enable[8]` of the
  other slot); its cause was not read. Run r20's sign-off passed the three
  other items that run r18 missed: no data pin over the slew limit, a
  buffer at every output port (the ECO stage buffers each output port that
  logic drives, commit 52512a1; it buffered `rsp_hit` in the first round),
  and the port registers within 46.85 ps of the mean clock arrival of all
  registers (the ECO pads against that mean and `flow/eco_clock_vt.tcl`,
  14 cells to SLVT);
- `doc/integration.rst` and its figures are of run r17's layout (RTL
  04af4d2), and no release is declared on run r18;
- the ECO stage needed three rounds in r18; the first two repaired setup to
  +10 ps on their own view and routed 43 and 49 ps worse, behind buffers
  that they had added.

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
- survivors 3, 18 and 28 of the mutation draw on RTL 0bc6f77 (the flush
  walker's wait counter, the decompressor's REP8 select and the last stage
  of the set interlock) are argued to change no port or register (design review, section Mutation survivors),
  not proven, because the prover cannot model the macros;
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
  also counts unrouted nets as `flow/detail_route.tcl` does. Moving either
  into a shared file would make the clock-tree and routing stages of run
  r19 b run again, and was left;
- two scenarios of the `backpressure` run repeat the six lines that evict
  two pairs with `victim_ready` low;
- the judge's TT figures at global routing read the SS estimate file (the
  kit gives one wire RC for every corner).
- `flow/eco_sizing.tcl` runs `flow/eco.tcl` unchanged, with `repair_timing`
  wrapped (`flow/eco_sizing_repair.tcl`) so that its setup repair takes
  only Vt swaps and larger sizes and is followed by the slew repair;
  folding the options into `flow/eco.tcl` would make the first two rounds
  run again;
- the first two ECO rounds' setup repair (`flow/eco.tcl`) runs in the same
  router state as the third round's slew repair, with buffering allowed,
  and no check covers it. On the check's routed block with setup misses
  (clock periods of 150 and 100 ps, run outside the build) it inserted
  three buffers and resized cells without stopping;
- the tag-port commands of a fill's commit and of a WRITE's commit in
  `rtl/l2c_pipeline.sv` repeat six lines of set-up, and the pipeline model
  repeats its victim collection in two places and one way search of the
  message model; merging them would change the RTL that run r18 lays out,
  and was left.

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
view is committed. `make signoff` of run r18 built them last, beside the
sign-off run and the own checks, on RTL 0bc6f77 after the third ECO round
every view written. The figures in `doc/integration.rst` still come from run r17's
views, final DEF and sign-off report (`python3 flow/integration_tables.py
--run r17`, RTL 04af4d2), and have not been written again for r18.

| View | File | Make target | Run |
|---|---|---|---|
| GDS | l2c_bank.gds | make views (after make finish) | r18 database |
| LEF, pins and obstructions per layer | l2c_bank.lef | make views | r18 database |
| Liberty at SS and FF | l2c_bank_slow.lib, l2c_bank_fast.lib | make views | r18 database |
| Netlist | l2c_bank.v | make views | r18 database |
| SPEF at SS and FF | l2c_bank_slow.spef, l2c_bank_fast.spef | make views | r18 database |
| SDC of func and shift | l2c_bank_func.sdc, l2c_bank_shift.sdc | make views | r18 database |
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
