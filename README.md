# Quedgeley-L2C

Quedgeley-L2C is one 32 KB bank of the compressed second-level cache of a
mobile performance core: 8 ways, 64 sets and 64-byte lines, where two
adjacent lines that both compress to 32 bytes or less share one way under a
paired tag. It answers read hits 7 cycles after acceptance and streams them
at one 64-byte line per cycle. The bank is built flat on ASAP7 for
1.067 GHz at the slow corner, on eight 256x128 data macros and two 64x256
tag macros. The specification is in `doc/`.

![Routed bank, run r08](runs/img/r08_final.png)

## Status

The bank is **not signed off**. The RTL of commit 1f50ea8 has been taken from
an empty build folder through synthesis, scan, placement, clock trees,
routing and GDS, and through the sign-off run in both modes at both corners
(run r08, flow of commit c8a69a7). Routing is clean, and placement, grid,
crossings, equivalence with the synthesized netlist, the bench on the final
netlist, DRC (on 96 of 480 windows, as the command samples them), LVS, power
and IR drop pass, as do the project's scan shift simulation (16 of 16
chains) and four-state simulation (18 of 18). The sdc and structure checks
missed configuration entries (scan port budgets in `func`, unread APB
write-data bits), which were added after the run; run again on the same
database, both pass their own items. RTL freeze
is declared at commit 1f50ea8: later RTL changes need a reason from a
report, a review or a failing test.

Open:
- setup misses by 83.4 ps at SS in `func` (355 endpoints, TNS -6.3 ns): one
  flip-flop, the compressor's fit flag, selects the write data of all eight
  data macros, and a 163 ps hold delay cell sits on that select at the macro
  pins (run r08);
- hold misses by 4.4 ps at FF in both modes on three endpoints (r08);
- 192 pins over the 320 ps slew limit, most on `scan_en` into clock-gate
  copies, which repair does not buffer while `scan_en` is held in `func`,
  and 89 input ports that meet logic without a buffer;
- port registers up to 72.0 ps from the mean clock arrival (46.9 ps
  allowed) and clock-pin slew up to 190.2 ps at TT (60 ps allowed), at the
  registers of clock-gate copies, which drive their groups with no tree;
- the `rtl` check finds every output and most registers of the final netlist
  different from the RTL, while `equiv` (final against synthesized netlist)
  and the bench on the final netlist pass. The flip-flops hold the complement
  of the RTL's register value (each is a `DFFHQNx1` with its data inverted in
  front); whether that is the cause has not been shown;
- clock skew of 183.5 ps at SS between leaves of `clk` (r08);
- the placed cell count, 92,360 after routing and 78,451 placed, against
  about 48,000;
- the pipeline protocol model has one set, so it cannot exercise the fill and
  WRITE rate rule or the reservation slots.

Every open item stands in `signoff/pending` with its figure.

Closed: the specification and review table, both protocol models with no
error and each seen to fail on its seeded faults (`make model-faults`), the
reference model, the bench (12 runs, 100% line and branch coverage, 93.3% and
95% of mutants caught, three survivors argued in the design review), global
routing without overflow and detailed routing without violations, and the
sign-off groups named above.

Every figure in the table comes from run r08: RTL commit 1f50ea8, flow commit
c8a69a7, testbench commit bf49e30, with the sign-off configuration as it was
at c8a69a7 (the two entries added after the run are described above). The runs are described in `runs/runs.rst`.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, SS, func mode | 937 ps (1.067 GHz), WNS >= 0 at sign-off | WNS -83.4 ps, TNS -6,288 ps, extracted | r08 |
| Scan shift clock, SS | 10 ns | WNS +391.6 ps, extracted | r08 |
| APB clock | 5 ns, asynchronous | timed, crossings listed and passing | r08 |
| Hold, FF | >= 0 | -4.4 ps in func and shift (3 endpoints) | r08 |
| Clock skew | balanced registers and macros | clk 183.5 ps at SS, macros 318.5 to 418.6 ps | r08 |
| Hit latency | at most 7 cycles | 7 cycles | bench run workload, r08 (RTL 1f50ea8, bench bf49e30) |
| Hit throughput | 64 bytes per cycle (68.3 GB/s) | 64 bytes per cycle | bench run workload, r08 (RTL 1f50ea8, bench bf49e30) |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off, r08 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 95% | sign-off, r08 |
| Outline | 1.25 times as tall as wide, 56% at start | core 189.162 x 236.520 um, 55.98% at start, 62.44% routed | r08 |
| Pin edges | core west, interconnect east, APB and scan south | met (floorplan check) | r08 |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, grid to M9 | r08 |
| Vt mix | SLVT on at most 25% of instances | 1,469 of 92,360 (1.6%) | r08 |
| Placed cells | about 48,000 | 78,451 placed, 92,360 routed (62,251 synthesized) | r08 |
| Static IR drop | within 3% per rail | 0.98% on VDD, 0.93% on VSS at 78.87 mW | r08 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: open slack, clocks, electrical, rtl (details in `runs/r08_first_full_pass.rst`) | r08 |

## Tools

The project needs the installed sign-off command `signoff`, which judges
everything that is built (only its SIGNOFF PASS counts as signed off),
OpenROAD, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`,
and, for `make model` and `make model-faults` only, Debian's package `rumur`.

## Use

The test command, which continuous integration runs:

    make ci

It runs `signoff run signoff/l2c_bank.toml --only lock,design,bench,mutants,coverage`,
and beside it the flow through global placement with its constraint and
floorplan checks, the four-state simulation of the synthesized netlist, then
`signoff run --early` on the placed database. It ends with a line
`ci: N passed, N failed`.

`make signoff` rebuilds every stage to GDS, runs the sign-off command in both
modes at both corners, then the project's own checks (`make checks`: the scan
shift simulation through every chain, the four-state simulation, the Vt mix,
utilization and cell count) and `make views`. From an empty build folder it
takes about three hours on eight threads (run r08).
`make signoff SIGNOFF_FLAGS=--record` also writes the run's figures to
`runs/signoff.csv`.

Other targets:

| Target | What it does |
|---|---|
| `make sim` | every bench run in Verilator, outside sign-off |
| `make sim-lanes8` | the same on a copy of the RTL with `COMP_LANES` = 8 (the default is 4) |
| `make model` | the two Murphi protocol models (outside CI, about five minutes) |
| `make synth`, `floorplan`, `global`, `place` | the flow stages into `build/flow/` |
| `make stitch`, `cts`, `global_route`, `route`, `finish` | scan chains, clock trees, routing, final database and GDS |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty of the slow corner, netlist, SPEF and SDC |
| `make model-faults` | each protocol model on copies with seeded faults, each of which must fail |
| `make checks`, `checks_bad` | the project's own checks, and each on a broken input, where it must fail |

`build/` is best made a link to a folder under `/var/cache`. A stage is
redone only when the content of its inputs changes.
