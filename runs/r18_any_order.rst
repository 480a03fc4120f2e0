=====================================================================
r18: fills and WRITEs on one slot shape, laid out from an empty build
=====================================================================

Run r18 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean
clone of commit 482ae45 (RTL 0bc6f77) with an empty build folder, started at
23:01. Synthesis and the floorplan had been built in the same folder a few
minutes before by ``make floorplan_checks THREADS=8`` from the same files,
and ``make`` took them by content. The clone was moved forward to commit
7d89b20 during global and detailed routing. The commits between them change
only the testbench, the pipeline model and documents, which no stage before
sign-off reads.

1. Cause and change
===================

A fill wrote the tag and data ports at ``@3`` and a WRITE at ``@11``, so a
fill issued 8 cycles after a WRITE met the WRITE's commit, and at 4 lanes the
two also met on compressor stage 1. Only fills alone, WRITEs alone and strict
alternation reached two cycles per line. A stream of either kind issued every
second cycle fills the tag port, the data port and, at 4 lanes, stage 1, so
any other offset collides for some order. Fills and WRITEs now take the same
slots (reads at ``@0`` and ``@2``, stage 1 at ``@6`` and ``@7``, commit at
``@9``). A fill's line waits for the merge at ``@5`` in the WRITE data slots,
both tag words are held from stage 3 to the commit, and the victims of a fill
that may still pair are tentative until its commit.

.. list-table:: Rates of the ``workload`` run in cycles per line (seed 1,
   both lane counts alike)
   :header-rows: 1

   * - Stream
     - RTL 04af4d2
     - RTL 0bc6f77
   * - Fills alone (worse of two streams)
     - 2.00
     - 2.00
   * - WRITEs alone (worse of hits and misses)
     - 2.00
     - 2.00
   * - Fills and WRITEs in strict alternation
     - 2.00
     - 2.00
   * - WRITE, fill, fill
     - 2.33
     - 2.00
   * - WRITE, WRITE, fill
     - 2.33
     - 2.00
   * - Random order, 129 WRITEs and 111 fills
     - 2.71
     - 2.00

The figures for RTL 04af4d2 come from ``make sim`` and ``make sim-lanes8``
with the testbench of commit 0cdadd3 on that RTL. Those for RTL 0bc6f77 come
from scratch builds of the testbench of commit 7d89b20 at both lane counts
(Verilator at -O0), in which all 12 runs passed, and from ``.ci/run`` on a
clean clone of commit 7d89b20, whose bench check passed 16 of 16 items and
which ended ``ci: 2 passed, 0 failed``.

The fill line register, the merged line register at 4 lanes and the
compressor input's tracking of the fill queue head are gone, and the held tag
words grow from four words of 140 bits to three of 280. The scan netlist's
cell area falls from 11,233 to 10,610.6 um2 (63,665 cells against 67,122),
which is a starting utilization of 55.79% in the frozen outline, against 56%
with 0.5% allowed either side. The floorplan check passes all 15 items that it
can judge at the floorplan, utilization among them, and
``floorplan_utilization`` is taken out of ``signoff/pending``.

2. Layout
=========

.. list-table:: Flow reports of run r18 (func, setup at SS, hold at FF, ps)
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold FF
     - r16, WNS / hold FF
   * - Placement
     - -2.5
     - -2.7
     - -4.2
     - -4.4 / -4.5
   * - Clock tree
     - -0.4
     - -0.8
     - +10.0
     - -3.2 / +10.0
   * - Global routing, before repair
     - -161.5
     - -55,732.3
     - -39.7
     - -222.2 / -37.8
   * - Global routing, after repair
     - -42.4
     - -86.0
     - +10.0
     - -17.8 / +10.0

Placement holds 80,059 cells with taps, 11,868.0 um2 and 58.60% of the core.
Global routing reached zero overflow after 11 extra iterations (r16: 15).
Its setup repair ended at +0.1 ps on the repair's own view, and the final
passes of the stage left -42.4 ps (TNS -86.0 ps), most of it on the write
data of tag macro 0. The worst runs from ``u_pipeline.tag_modify``
through the select of the tag word's base to ``wd_in``, and the second
(-36.7 ps) from the held-word pointer ``u_pipeline.word_out[1]`` through the
three-way select of the held words. Each passes a hold buffer (HB4xp67, 221
and 235 ps at slews near 300 ps) that the hold repair put ahead of the macro
pin. The next path (-2.6 ps) runs from the fill queue's head valid to the
pseudo-LRU read.

Detailed routing took 50 minutes at eight threads and ended with 0
violations and no net without wires. On the extracted routed database the ECO
stage's input report gives -49.9 ps of setup at SS (TNS -2,972.0 ps), hold
+0.8 ps at SS and -13.0 ps at FF in ``func`` and -6.8 ps at FF in ``shift``,
and 11 pins over the 320 ps slew limit, three of them up to 387.5 ps at the
hold buffer ahead of tag macro 0. The worst setup paths are the decompressor's
half-select copies to its output register (-49.9 ps), the class of runs r14
and r16, and the held-word pointer to the tag macro's write data (-46.8 ps).
The port registers' clock drivers lie up to 67.9 ps from their mean, 104 of
366 of them early.

3. ECO rounds
=============

.. list-table:: ECO rounds of run r18 (the stage's own reports; setup at SS,
   hold at SS and FF, ps)
   :header-rows: 1

   * - Round
     - Repair
     - Input setup / hold SS / hold FF (func)
     - Output setup / hold SS / hold FF (func)
     - Time
   * - 1 (``5_3_eco``)
     - 267 port pads; 442 cells resized for setup (320 to SLVT, 122
       larger) and 3 buffers; 415 hold cells; 2,105 nets changed
     - -49.9 / +0.8 / -13.0; 11 pins over the slew limit
     - -33.2 / +12.4 / -3.3 (TNS -265.8); 5 pins over the slew limit, up to
       397.4 ps
     - 74 minutes, 46 of them in detailed routing (0 violations)
   * - 2 (``5_4_eco``)
     - running when this record was written
     -
     -
     -

After round 1 the worst setup paths run from the pseudo-LRU unit's
``hit_match`` register through the issue choice to the S1 record
(``u_pipeline.stage[1]``), where the repair split a load of 41 pins onto a
BUFx2 at a slew of 190.7 ps. The three pins far over the slew limit are the
hold buffer ahead of tag macro 0 and its neighbours. In the shift mode hold
at FF is -3.3 ps. The port registers' clock drivers were brought from 67.9
to 49.6 ps from their mean by the pads, with 24 of 366 still early.

4. Not run
==========

The second ECO round was still running when this record was committed, and
the finish stage, sign-off, the project's own checks (``make checks``) and the
views had not run. No figure of this record is a sign-off
figure, and the layout of RTL 0bc6f77 is not signed off. The run's build
folder holds the databases to the first ECO round (``5_3_eco.odb``), from
which ``make signoff`` in the same folder goes on by content.

``img/r18_place.png`` is ``build/flow/reports/place.png`` of this run, scaled
as the other pictures in this folder.
