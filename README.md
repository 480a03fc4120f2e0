# Quedgeley-L2C

Quedgeley-L2C is one 32 KB bank of the compressed second-level cache of a
mobile performance core: 8 ways, 64 sets and 64-byte lines, where two
adjacent lines that both compress to 32 bytes or less share one way under a
paired tag. It answers read hits 7 cycles after acceptance and streams them
at one 64-byte line per cycle. The bank is built flat on ASAP7 for
1.067 GHz at the slow corner, on eight 256x128 data macros and two 64x256
tag macros. The specification is in `doc/`.

![Placed bank, run r05](runs/img/r05_place.png)

## Status

The bank is **not signed off**. The RTL, testbench, protocol models,
constraints and the flow through placement are in place, and placed timing
meets the trial target in both modes (runs r03 and r05). The first back-end
pass (run r04, on the RTL of r03) stitched the scan chains and built the clock
trees, but missed setup by 98.4 ps after the tree and stopped in global
routing with overflow, so there is no routed database, GDS or sign-off run
yet. On the RTL of commit d24df79 the clock tree (run r06) misses setup by
51.9 ps and meets hold at both corners; routing has not been run on it. RTL
freeze has not been declared.

Open:
- setup after the clock tree, -51.9 ps (run r06): `rsp_ready` and
  `victim_ready` into the 512-bit hold multiplexers of the port registers;
- clock skew of 154 ps between gated and free registers, which brings many
  hold buffers (103,153 cells after the tree, run r06);
- global routing overflow, detailed routing, GDS, the hand-off views, IR drop
  and every sign-off check that needs a routed layout;
- the placed cell count, 81,095 against about 48,000 (run r05);
- two mutation survivors (a victim-queue room term, a request-write term of
  the issue check) that no bench run catches yet;
- the pipeline protocol model has not yet been seen to fail on a seeded
  fault (its seeded runs were stopped at 100 s), while the message model
  has.

Closed: the specification and review table, both protocol models with no
error, the reference model, the bench (12 runs, 100% line and branch
coverage, 93% and 85% of mutants caught), placed timing within 5% of the
period in both modes, the floorplan and scan targets at placement, and the
early sign-off run (constraints, exceptions, taps).

The figures come from commit d24df79 (RTL) with the flow of commit 500f64a
(runs r05 and r06), unless the table names another run: r03 is commit
c3fe87c with the flow of f96e350, r04 the back-end pass on r03's placement. The runs are
described in `runs/runs.rst`.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, SS, func mode | 937 ps (1.067 GHz), WNS >= 0 at sign-off | placed WNS -10.9 ps, TNS -147.8 ps (within 5% of the period) | r05 |
| Core clock after the clock tree | 937 ps | WNS -51.9 ps, TNS -18,023.3 ps, placement parasitics (r04 on the RTL of c3fe87c: -98.4 ps) | r06 |
| Scan shift clock, SS | 10 ns | placed WNS +411.9 ps | r05 |
| APB clock | 5 ns, asynchronous | timed, crossings bounded at 937 ps | r05 |
| Hold, FF | >= 0 | +2.3 ps after the tree and hold repair | r06 |
| Clock skew | balanced registers and macros | clk 153.6 ps at SS | r06 |
| Hit latency | at most 7 cycles | 7 cycles | bench run workload, d24df79 |
| Hit throughput | 64 bytes per cycle (68.3 GB/s) | 64 bytes per cycle | bench run workload, d24df79 |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off function checks, d24df79 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 85% | sign-off function checks, d24df79 |
| Outline | 1.25 times as tall as wide, 56% at start | 190.24 x 237.87 um, 55.97% at start, 58.93% placed | r05 |
| Pin edges | core west, interconnect east, APB and scan south | met (floorplan check) | r05 |
| Layers | signals M1 to M7, power M8 and M9 | grid to M9; signals not routed yet | r05 |
| Vt mix | SLVT on at most 25% of instances | 381 of 81,095 (0.5%) | r05 |
| Placed cells | about 48,000 | 81,095 with 7,451 taps (64,681 synthesized) | r05 |
| Static IR drop | within 3% per rail | not analysed yet | open |
| Sign-off | SIGNOFF PASS | not run: no routed database | open |

Open items stand in `signoff/pending` as they are met by the sign-off
command.

## Tools

The project needs the installed sign-off command `signoff`, which judges
everything that is built (only its SIGNOFF PASS counts as signed off),
OpenROAD, Yosys with its built-in `read_slang`, Verilator, KLayout, Python 3,
the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and, for `make model`
only, Debian's package `rumur`.

## Use

The test command, which continuous integration runs:

    make ci

It runs `signoff run signoff/l2c_bank.toml --only lock,design,bench,mutants,coverage`,
and beside it the flow through global placement with its constraint and
floorplan checks, the four-state simulation of the synthesized netlist, then
`signoff run --early` on the placed database. It ends with a line
`ci: N passed, N failed`.

`make signoff` rebuilds every stage to GDS, runs the sign-off command in both
modes at both corners and then the project's own checks (`make checks`: the
scan shift simulation through every chain, the four-state simulation, the Vt
mix, utilization and cell count). It stops today in global routing (run r04).

Other targets:

| Target | What it does |
|---|---|
| `make sim` | every bench run in Verilator, outside sign-off |
| `make sim-lanes8` | the same on a copy of the RTL with `COMP_LANES` = 8 (the default is 4) |
| `make model` | the two Murphi protocol models (outside CI, about five minutes) |
| `make synth`, `floorplan`, `global`, `place` | the flow stages into `build/flow/` |
| `make stitch`, `cts`, `route`, `finish` | scan chains, clock trees, routing, final database and GDS |
| `make checks`, `checks_bad` | the project's own checks, and each on a broken input, where it must fail |

`build/` is best made a link to a folder under `/var/cache`. A stage is
redone only when the content of its inputs changes.
