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

The bank is **not signed off**, and release 1.0 is not declared. The last
complete sign-off run is r08 (RTL 1f50ea8, flow c8a69a7), which gave SIGNOFF
FAIL on `slack`, `clocks`, `electrical` and `rtl`. This round took each of
those classes to its cause and changed the design there; the closing run from
a clean checkout (r09, RTL 666a4d1, flow d25446f) has not yet reached
sign-off, so none of the fixes below is confirmed by the sign-off command on a
routed layout.

What changed, each with its run record in `runs/`:
- `rtl`: the flip-flops now hold their RTL register's value (the inverter
  stands after QN, not in front of D). The check passes all its items on the
  netlist of r09 (run on the floorplan database); on r08 it failed every
  output (`runs/r09_rtl_check.rst`).
- `clocks`: every `clk` sink hangs from one level of leaf drivers (gate
  copies, leaf buffers, one buffer per macro), at most 16 registers within
  40 um each, and a balance step pads early clusters. At the tree stage of
  r09 the `clk` sinks span 369.1 to 419.0 ps at SS (r08: 272.3 to 455.8 ps
  routed), the macros 390.5 to 405.5 ps, and clock-pin slew is at most
  46.0 ps at TT (r08: 190.2 ps), all with placement parasitics
  (`runs/r09_clocks.rst`).
- `slack`: the compressor's fit flag has one copy per data-macro pair (RTL
  commit 666a4d1, the one change since the RTL freeze, with r08's -83.4 ps
  as its reason), and hold repair first holds the nets into the macros. After
  the tree r09 has -5.0 ps setup at SS and +10.0 ps hold at FF; at global
  route the first attempt reached -30.2 ps and -2.2 ps before the global
  router stopped with GRT-0229, and the second, which routes the repaired
  placement again from the start, ended at -200.7 ps and -39.8 ps on its new
  wires (`runs/r09_slack.rst`, `runs/r09_closing_run.rst`).
- `electrical`: `scan_en` is rebuilt as a buffer tree by location after the
  gates are copied, and every input port has a buffer at its pin
  (`runs/r09_electrical.rst`).
- The planned size is the measured one (section Cell count of the
  specification), and the project's cell-count check holds placed and routed
  counts to it.

Open:
- the closing `make signoff` of r09, and with it every routed figure: its
  first attempt stopped in global routing (GRT-0229), and its second had not
  finished detailed routing when the work was landed;
- setup and hold after routing; the ECO stage (`make eco`) is written, but
  its detailed routing stopped with a segmentation fault in both trials on
  r08's repaired database, so `finish` reads the routed database without it;
- hold cells: 8,753 after the tree in r09 (r08: 7,257), 5,924 of them on
  scan inputs, because chains were stitched before the leaf groups exist;
  chains ordered by leaf group took them to 3,822 in trial r09-t3, and that
  order is now a step of the clock-tree stage (scan shift simulation 16 of 16
  chains on its netlist), not yet in a full run;
- the netlists of r09 give each free-register leaf buffer and its net one
  name, which Icarus rejects; the flow now names the nets apart, so the next
  run redoes the clock-tree stage;
- the clock tree's skew with routed parasitics, which placement estimates
  understate (in r09 a cluster buffer at the end of a level-4 tree net of
  about 120 um showed 191 ps of delay at FF with global-route parasitics);
- survivors 4, 19 and 98 of the mutation draw, argued and not proven, and the
  limits of the pipeline model (no eviction at two sets).

Every open item stands in `signoff/pending` with its figure and run.

Closed: the specification and review table, both protocol models (the
pipeline model at one and two sets) with no error and each seen to fail on
its seeded faults (`make model-faults`, 8 of 8), the reference model, the
bench (12 runs, 100% line and branch coverage, 93.3% and 95% of mutants
caught, hit latency and throughput measured as the specification defines them
and each seen to fail on a seeded slower bank), and the hand-off views (`make
views`, one session per corner, tried on r08's database).

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, SS, func mode | 937 ps (1.067 GHz), WNS >= 0 at sign-off | WNS -83.4 ps routed, extracted (r08); -5.0 ps after the tree, -200.7 ps at global route (r09) | r08, r09 |
| Scan shift clock, SS | 10 ns | WNS +391.6 ps routed (r08); +413.3 ps at global route (r09) | r08, r09 |
| APB clock | 5 ns, asynchronous | timed, crossings listed and passing | r08 |
| Hold, FF | >= 0 | -4.4 ps routed (r08); +10.0 ps after the tree, -39.8 ps at global route (r09) | r08, r09 |
| Clock skew and slew | port registers within 46.9 ps of the mean, clock-pin slew 60 ps at TT | 72.0 ps and 190.2 ps routed (r08); sinks within 49.9 ps, slew 46.0 ps after the tree, placement parasitics (r09) | r08, r09 |
| Hit latency | at most 7 cycles | 7 cycles | bench run workload, RTL 666a4d1, bench 5b2e193 |
| Hit throughput | 64 bytes per cycle (68.3 GB/s) | 64.00 bytes per cycle over 1,200 hits | bench run workload, RTL 666a4d1, bench 5b2e193 |
| Coverage | 90% of lines and branches | 100% and 100% | CI dry run at 14f3ce1 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 95% | CI dry run at 14f3ce1 |
| Outline | 1.25 times as tall as wide, 56% at start; die at most 45,800 um2 | core 189.162 x 236.520 um fixed since r08, die 45,768 um2, 56.24% at start | r09 |
| Vt mix | SLVT on at most 25% of instances | 449 of 80,709 placed (0.6%) | r09 |
| Placed cells | about 48,000 (estimate); plan 78,451 placed, 92,360 routed | 64,299 synthesized, 80,709 placed | r09 |
| Static IR drop | within 3% per rail | 0.98% on VDD, 0.93% on VSS at 78.87 mW | r08 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL (r08); r09 not yet run | r08 |

The figures come from run r08 (RTL 1f50ea8, flow c8a69a7, bench bf49e30) and
run r09 (RTL 666a4d1, flow 14f3ce1 to d25446f). The runs are described in
`runs/runs.rst`.

## Release

Release 1.0 is not declared. It waits for a closing `make signoff` from a
clean checkout and a `signoff run signoff/l2c_bank.toml --release` on its
database; neither has been run. The open items above stand.

## Hand-off views

`make views` writes these into `build/views/` from the final database. No
view is committed. The figures in `doc/integration.rst` come from the views
that these scripts wrote from run r08's database (`python3
flow/integration_tables.py --run r08`).

| View | File | Make target | Run |
|---|---|---|---|
| GDS | l2c_bank.gds | make views (after make finish) | r08 database |
| LEF, pins and obstructions per layer | l2c_bank.lef | make views | r08 database |
| Liberty at SS and FF | l2c_bank_slow.lib, l2c_bank_fast.lib | make views | r08 database |
| Netlist | l2c_bank.v | make views | r08 database |
| SPEF at SS and FF | l2c_bank_slow.spef, l2c_bank_fast.spef | make views | r08 database |
| SDC of func and shift | l2c_bank_func.sdc, l2c_bank_shift.sdc | make views | r08 database |
| Integration figures | doc/integration_figures.inc | python3 flow/integration_tables.py --run NAME | r08 |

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

`make signoff` rebuilds every stage to GDS, runs the sign-off command in both
modes at both corners, then the project's own checks (`make checks`: the scan
shift simulation through every chain, the four-state simulation, the Vt mix,
utilization and cell count) and `make views`.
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
| `make eco` | repair with the extracted parasitics of the routed database, then routing of the changed nets (not yet part of `finish`) |
| `make views` | hand-off views in `build/views/` (table below) |
| `make checks`, `checks_bad` | the project's own checks, and each on a broken input, where it must fail |

`build/` is best made a link to a folder under `/var/cache`. A stage is
redone only when the content of its inputs changes.
