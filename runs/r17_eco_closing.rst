=====================================================================
r17: the ECO stage on run r16's routed database, and the closing run
=====================================================================

Run r17 has two parts. Four trials (A to D) of the new ECO stage
(``flow/eco.tcl``) ran on run r16's routed database (RTL 04af4d2, flow
672dfc5), each started by hand with the variables that ``make`` exports, in
scratch folders, with the script as it stood before commit 16dfdca. The
closing run then ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a
clean clone of the repository (section 3).

1. Cause
========

Run r16's sign-off checks left three misses that an ECO on the routed
database can reach:

- The port registers spread 71.9 ps from their mean clock arrival at SS
  (46.9 ps allowed). The flow's own arrivals on r16's extracted parasitics
  (``flow/clock_judge.tcl``'s definition of a port register, the mean of the
  5,016 port registers, 511.2 ps) put 508 registers early and 6 late, under
  46 clock drivers: the clock-gate copies of ``u_victim_queue``'s two slots
  (432 registers, down to 441.8 ps), ``u_fill_queue``'s entries (44) and
  ``u_pipeline``'s compressor input gate (32), and one late gate copy of the
  same compressor input (559.6 ps). The balance at global routing had padded
  the tree against a detour of ``clknet_1_1_0_clk`` in the first global
  route (294 um over a half perimeter of 105 um) that the final route did not
  keep, with 1,274 pads in two rounds, and left these gates early.
- Hold missed by 18.5 ps at SS (``scan_in[10]`` into a scan input) and by
  5.3 ps at FF on 38 scan paths, after detailed routing took more than the
  10 ps hold margin of global routing.
- Setup missed by 55.1 ps on 304 endpoints, from the decompressor's
  ``half_copy`` to ``out_line``.

The former ECO stage (runs r13 and r14) routed the block globally once more
before its repair, which gave every net new guides, and then routed every
net again in detail, so the clock tree's routes changed under a repair made
on the old ones, and setup did not converge.

2. Trials on r16's database
===========================

The stage extracts the routed database, pads the clock inputs of the
drivers whose port registers arrive more than 20 ps before the port
registers' mean at SS (BUFx4 pads, one for each 30 ps of the rest of the
gap, in up to three passes), repairs, legalizes the new and resized cells
with every other cell locked, takes the wires off each net whose pins
changed, and routes those nets globally in incremental mode, so that every
other net keeps the guides of r16's global routing.

The pads: 238 in three passes, which moved the port registers' mean from
511.2 to 524.8 ps on the stage's estimate and left the farthest register
34.8 ps from it (the late compressor gate, which gets no pad).

.. list-table:: Trials (sign-off figures: ``signoff run --only
   parasitics,slack,clocks,electrical`` or ``--only parasitics,slack`` on the
   trial's database)
   :header-rows: 1

   * - Trial
     - Repair
     - Detailed routing
     - Result
   * - A
     - pads, hold (348 hold buffers, 1,034 nets changed)
     - only the changed nets, on top of the kept wires
     - first iteration at 1,533,259 violations at 30%, its markers at the
       kept ``scan_en`` nets' pins, 23 GB resident; stopped by the memory
       limit with B beside it
   * - B
     - pads, setup by sizing, hold (1,581 nets changed)
     - as A
     - 2,394,063 violations at 60% of the first iteration; stopped
   * - C
     - A's database before detailed routing
     - every signal net's wires taken off, the block routed on the kept
       guides (8 threads, 21 minutes)
     - 0 violations; setup -53.0 ps on 312 endpoints; hold +8.2 ps at SS,
       +3.3 ps at TT, -3.1 ps at FF on 18 endpoints (``fill_data[481]`` into
       ``u_fill_queue``); port registers 34.7 ps from the mean at SS,
       26.0 ps at TT; no slew or capacitance miss
   * - D
     - pads, setup by sizing (244 cells resized, 177 of them to SLVT,
       1 buffer; +0.3 ps on the stage's estimate), hold
     - as C (6 threads)
     - 0 violations; setup -7.0 ps on 20 endpoints; hold -2.6 ps at FF on
       14 endpoints

Why the detailed router reports violations at kept wires was not found,
as in run r13. Routing every net again on the kept guides moved the repaired
slacks by 5 to 7 ps (hold +2.0 ps repaired, -3.1 ps in sign-off; setup
+0.3 ps repaired, -7.0 ps in sign-off). The stage's defaults from commit
16dfdca: setup repair on, a setup margin of 10 ps and a hold margin of 8 ps,
the whole block routed again on the kept guides, and two rounds, the second
of which passes the database through when nothing is left to repair.

3. Closing run
==============

The closing run is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a
clean clone of commit e4aae25, started at 17:53. Its build folder was a copy
of run r16's, so ``make`` redid only the stages whose inputs' content had
changed: the two ECO rounds and everything after them. Synthesis to detailed
routing are r16's, built from commit 672dfc5, whose flow and RTL files equal
e4aae25's. During the first ECO round the clone was moved forward to commit
6496efc, whose two commits change only the project's design checks and
their bad-input target, which ran after the finish stage.

.. list-table:: The ECO rounds (the stage's own reports, SS setup and hold,
   FF hold, ps)
   :header-rows: 1

   * - Round
     - Repair
     - Input setup / hold SS / hold FF (func)
     - Time
   * - 1 (``5_3_eco``)
     - 238 port pads; 356 cells resized for setup (268 to SLVT, 88 larger)
       and 2 buffers; 662 hold cells; 2,404 nets changed
     - -55.1 / -16.9 / -5.3
     - 41 minutes
   * - 2 (``5_4_eco``)
     - 5 port pads; 65 cells resized (63 to SLVT); 77 hold cells; 335 nets
       changed
     - -10.0 / +11.8 / +2.0; 9 pins over the slew limit at SS (up to
       325.0 ps against 320 ps, the AO221x2 loads of one select net whose
       cells the first round had enlarged)
     - 37 minutes
   * - finish (``6_final``)
     -
     - +1.0 / +14.2 / +6.8 in func, +365.2 / +14.2 / +6.8 in shift; no
       pin over the slew or capacitance limit
     -

Each round's detailed routing ended with 0 violations. The final database
has 91,479 placed cells with taps, 13,392.6 um2 of cells and 62.00%
utilization, and 4,483 hold cells; 350 logic cells, 198 buffers and 52
inverters are SLVT (0.7% of all cells, fill included). The clk sinks spread
117.8 ps at SS (444.3 to 562.1 ps, mean 524.0 ps). ``img/r17_final.png`` is
the flow's final picture of this run.

4. Sign-off
===========

The sign-off command of the closing run ended::

  SIGNOFF PASS l2c_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  figures: ... setup_slack_ns=0.000993 hold_slack_ns=0.006843 ... power_mw=84.698
           cell_area_um2=13176 wire_length_um=1.1112e+06 synth_cells=67122

.. list-table:: Sign-off figures of the closing run against run r16
   :header-rows: 1

   * - Item
     - r16
     - r17
   * - setup, func, SS
     - -55.1 ps, 304 endpoints
     - +1.0 ps (``u_pipeline.stage_valid[2]`` to ``write_buffer[241]``)
   * - hold, SS / TT / FF (both modes)
     - -18.5 / -2.7 / -5.3 ps
     - +14.2 / +14.1 / +6.8 ps
   * - port registers from their mean, SS / TT / FF
     - 71.9 / 51.5 / 40.4 ps
     - 33.4 / 26.0 / 23.1 ps (46.9 allowed)
   * - slew, SS
     - no pin over
     - 306.5 ps worst, no pin over (320 allowed)
   * - power (workload, TT) and IR drop
     - not run
     - 84.7 mW; 0.88% on VDD, 0.96% on VSS

Every other check passed as well: DRC 3 of 3, routing 5 of 5, LVS 7 of 7,
equivalence, gate simulation (24 of 24), bench (16 of 16), coverage 100%
and 100%, mutants 93.3% and 100%, faults 5 of 5, goals 6 of 6. The
``record`` check wrote the run's 22 figures to ``runs/signoff.csv``. The
project's checks beside it passed: the scan shift simulation (16 of 16
chains), the four-state simulation (18 of 18), the design checks (3 passed,
the starting utilization of 57.18% OPEN under its pending row) and the
floorplan check on the final database (15 passed, every chain complete, the
utilization OPEN). ``make views`` wrote every view.

5. Release run
==============

``signoff run signoff/l2c_bank.toml --release -j 12`` on the closing run's
database ran from 20:18 to 21:09, after the sign-off run, in the same clone,
and ended::

  SIGNOFF PASS l2c_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its ``record`` check compared the run's figures with the ``runs/signoff.csv``
that the closing run had written: 24 of 24 items passed. Release 1.1 is
declared on this database.
