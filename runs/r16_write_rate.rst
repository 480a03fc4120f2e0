=========================================================
r16: the WRITE's commit at @11, laid out once to routing
=========================================================

Run r16 is ``make global_route`` and then ``make finish THREADS=8`` in a clean
clone of commit 672dfc5 with an empty build folder (RTL 04af4d2), followed by
``signoff run signoff/l2c_bank.toml --only parasitics,slack,clocks,electrical``
on its final database. The full ``make signoff`` (equivalence, gate
simulation, DRC, LVS, power, the project's checks and the views) was not run
on this layout.

1. Cause and change
===================

WRITEs to distinct sets were accepted four every 16 cycles. A WRITE held the
tag port at r@0, at a second read before its commit and at its write, and its
commit at ``@8`` or ``@9`` met the fills' tag and data writes and, at 4 lanes,
their compressor cycles. A WRITE hit now keeps its hit macro's tag word from
stage 3 to its commit in one of four holding registers, and commits at ``@11``
at both lane counts. The rates below are the ``workload`` run's figures
(``make sim`` and ``make sim-lanes8``, seed 1).

.. list-table:: Rates in cycles per line
   :header-rows: 1

   * - Stream
     - RTL 0c8ac23, 4 lanes
     - RTL 8ca6385, 4 lanes
     - RTL 8ca6385, 8 lanes
   * - Fills alone
     - 2.00
     - 2.00
     - 2.00
   * - WRITEs alone (worse of hits and misses)
     - 3.98
     - 2.00
     - 2.00
   * - Fills and WRITEs offered together
     - 3.98
     - 2.00
     - 2.00

The held words and the commit copy of the line raise the scan netlist's cell
area from 10,836 to 11,233 um2, which is a starting utilization of 57.18% in
the frozen outline (56.29% before). At 4 lanes the compressor input holds
the line through stages 8 and 9, which saved 512 flip-flops against a
separate copy (57.68%).

2. Layout
=========

.. list-table:: Flow reports of run r16 (setup at SS, hold at FF, func)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold FF (ps)
   * - Placement
     - -4.4
     - -8.7
     - -4.5
   * - Clock tree
     - -3.2
     - -4.6
     - +10.0
   * - Global routing, before repair
     - -222.2
     - -36,983.8
     - -37.8
   * - Global routing, after repair
     - -17.8
     - -88.7
     - +10.0
   * - Final (extracted)
     - -55.1
     - -5,129.7
     - -5.3

Global routing reached zero overflow after 15 extra iterations (r15 p: 20).
Detailed routing ended with 0 violations. The final database has 90,495
placed cells with taps, 13,289.4 um2 of cells and 61.77% utilization, and
3,744 hold cells. The clock tree's sinks spread 119.2 ps at SS (mean 519.5 ps).

Sign-off's timing checks on the final database gave the lines below.

::

  fail setup/func/SS: -0.055134 ns ... u_decompressor.g_half[1].half_copy$_DFF_P_/QN
       to u_decompressor.out_line[409]$_DFF_P_/D; 304 of 38887 endpoints miss
  fail hold/func/SS: -0.018454 ns ... scan_in[10] to u_decompressor.out_line[194]$_DFF_P_/SI
  fail hold/func/FF: -0.005324 ns ... u_pipeline.compress_line[195]$_DFF_P_/QN to
       u_compressor.g_group[0].slot[16]$_DFF_P_/SI; 38 of 38886 endpoints miss
  fail port_skew/func/SS/clk: 0.071915 ns (at most 0.04685) ... 602 of 5016 port registers over
  fail port_skew/func/TT/clk: 0.051531 ns (at most 0.04685) ... 213 of 5016 port registers over
  fail pending/slew/*/*: nothing fails under the pending row l2c_bank:electrical:slew/*/*

Setup is 22 ps better than r14 a's -77.5 ps, and no pin is over the slew
limit at any corner, so the electrical row is removed. Hold misses on scan
paths at every corner in both modes, and the port registers spread 71.9 ps at
SS against 46.9 ps. Neither was examined further, and no ECO ran. Both are listed item by item in
``signoff/pending``.

3. Not run
==========

Equivalence, gate simulation, structure, crossings, placement, routing,
antenna, grid, power, IR drop, DRC, LVS, the goals, the record and the
project's own checks (``make checks``, which now include the floorplan check
on the final database) have not run on this layout. ``img/r16_final.png`` is
the flow's ``final.png`` of this run.
