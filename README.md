# Quedgeley-L2C

Quedgeley-L2C is one 32 KB bank of the compressed second-level cache of a
mobile performance core: 8 ways, 64 sets and 64-byte lines, where two
adjacent lines that both compress to 32 bytes or less share one way under a
paired tag. It answers read hits 7 cycles after acceptance and streams them
at one 64-byte line per cycle. The bank is built flat on ASAP7 for
1.067 GHz at the slow corner, on eight 256x128 data macros and two 64x256
tag macros. The specification is in `doc/`.

![Placed bank, run r03](runs/img/r03_place.png)

## Status

The bank is **not signed off**. The RTL, testbench, protocol models,
constraints and the flow through placement are in place, and placed timing
meets the trial target in both modes (run r03). The first back-end pass (run
r04) stitched the scan chains and built the clock trees, but missed setup by
98.4 ps after the tree and stopped in global routing with overflow, so there
is no routed database, GDS or sign-off run yet. RTL freeze has not been
declared.

Open:
- setup after the clock tree: port inputs (`victim_ready`, `fill_valid`,
  `rsp_ready`) reach clock-gate enables, and the fill compressor's input is
  long (run r04);
- clock skew of 160 ps between gated and free registers, which brought
  20,668 hold buffers (run r04);
- global routing overflow, detailed routing, GDS, the hand-off views, IR drop
  and every sign-off check that needs a routed layout;
- the placed cell count, 77,134 against about 48,000 (run r03);
- one mutation survivor (an interlock set bit) that no bench run catches.

Closed: the specification and review table, both protocol models with no
error, the reference model, the bench (12 runs, 100% line and branch
coverage, 90% and 95% of mutants caught), placed timing within 5% of the
period in both modes, the floorplan and scan targets at placement, and the
early sign-off run (constraints, exceptions, taps).

The figures come from commit c3fe87c (RTL) with the flow of commit f96e350,
in the run that the table names. The runs are described in `runs/runs.rst`.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, SS, func mode | 937 ps (1.067 GHz), WNS >= 0 at sign-off | placed WNS -2.4 ps, TNS -5.8 ps (within 5% of the period) | r03 |
| Scan shift clock, SS | 10 ns | placed WNS +371.6 ps | r03 |
| APB clock | 5 ns, asynchronous | timed in r03, crossings bounded at 937 ps | r03 |
| Hold, FF | >= 0 | -5.5 ps before the clock tree and hold repair; -2.8 ps after (r04) | r03, r04 |
| Core clock after the clock tree | 937 ps | WNS -98.4 ps, TNS -10,014.8 ps, placement parasitics | r04 |
| Hit latency | at most 7 cycles | 7 cycles | bench run workload, c3fe87c |
| Hit throughput | 64 bytes per cycle (68.3 GB/s) | 64 bytes per cycle | bench run workload, c3fe87c |
| Outline | 1.25 times as tall as wide, 56% at start | 188.08 x 235.17 um, 56.00% at start, 58.99% placed | r03 |
| Pin edges | core west, interconnect east, APB and scan south | met (floorplan check) | r03 |
| Layers | signals M1 to M7, power M8 and M9 | grid to M9; signals not routed yet | r03 |
| Vt mix | SLVT on at most 25% of instances | 449 of 77,134 (0.6%) | r03 |
| Placed cells | about 48,000 | 77,134 with 7,396 taps (60,148 synthesized) | r03 |
| Static IR drop | within 3% per rail | not analysed yet | open |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off function checks, 67b9590 |
| Mutants | 85% of 30, 70% of 20 in control | 90%, 95% | sign-off function checks, 67b9590 |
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
