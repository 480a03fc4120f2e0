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
meets the trial target in both modes. Clock trees, routing, GDS and the
sign-off run have not been done, so every timing figure below is a placement
estimate with ideal clocks. RTL freeze has not been declared.

The figures come from commit c3fe87c (RTL) with the flow of commit f96e350,
in run r03 unless the table says otherwise. The runs are described in
`runs/runs.rst`.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, SS, func mode | 937 ps (1.067 GHz), WNS >= 0 at sign-off | placed WNS -2.4 ps, TNS -5.8 ps (within 5% of the period) | r03 |
| Scan shift clock, SS | 10 ns | placed WNS +371.6 ps | r03 |
| APB clock | 5 ns, asynchronous | timed in r03, crossings bounded at 937 ps | r03 |
| Hold, FF | >= 0 | -5.5 ps before the clock tree and hold repair | r03 |
| Hit latency | at most 7 cycles | 7 cycles | bench run workload, c3fe87c |
| Hit throughput | 64 bytes per cycle (68.3 GB/s) | 64 bytes per cycle | bench run workload, c3fe87c |
| Outline | 1.25 times as tall as wide, 56% at start | 188.08 x 235.17 um, 56.00% at start, 58.99% placed | r03 |
| Pin edges | core west, interconnect east, APB and scan south | met (floorplan check) | r03 |
| Layers | signals M1 to M7, power M8 and M9 | grid to M9; signals not routed yet | r03 |
| Vt mix | SLVT on at most 25% of instances | 449 of 77,134 (0.6%) | r03 |
| Placed cells | about 48,000 | 77,134 with 7,396 taps (60,148 synthesized) | r03 |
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
floorplan checks, then `signoff run --early` on the placed database. It ends
with a line `ci: N passed, N failed`.

Other targets:

| Target | What it does |
|---|---|
| `make sim` | every bench run in Verilator, outside sign-off |
| `make sim-lanes8` | the same on a copy of the RTL with `COMP_LANES` = 8 (the default is 4) |
| `make model` | the two Murphi protocol models (outside CI, about five minutes) |
| `make synth`, `floorplan`, `global`, `place` | the flow stages into `build/flow/` |

`build/` is best made a link to a folder under `/var/cache`. A stage is
redone only when the content of its inputs changes.
