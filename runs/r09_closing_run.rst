=====================================================
r09: closing run from a clean checkout (incomplete)
=====================================================

Run r09 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone
with an empty build folder, on the RTL of commit 666a4d1 (the fit flag copies)
and the flow of commit 14f3ce1. It did not reach sign-off: the first attempt stopped in global routing, and
the second did not finish detailed routing in the time available.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Synthesis
     - 64,299 cells, 17,441 flip-flops (r08: 62,251 and 17,438)
   * - Floorplan
     - core fixed at 189.162 x 236.520 um, 56.24% at start
   * - Placement
     - 80,709 cells (7,422 taps), 59.09%; func setup -2.0 ps at SS, hold
       -5.7 ps at FF before repair; 1,181 input port buffers
   * - Clock trees
     - ``clk`` sinks 369.1 to 419.0 ps at SS, 193.2 to 236.1 ps at FF,
       slew at most 46.0 ps at TT; func setup -5.0 ps (TNS -47.8 ps), hold
       +10.0 ps at FF, shift setup +437.8 ps; 8,753 hold cells
   * - Global routing, first attempt
     - overflow 0 after 21 extra iterations (17 min); before repair setup
       -434.2 ps and hold -105.3 ps with global-route parasitics; after repair
       -30.2 ps and -2.2 ps; then ``GRT-0229`` in the incremental router
   * - Global routing, second attempt
     - flow of commit d25446f, from the same tree: repair with global-route
       parasitics to -37.8 ps setup (27 endpoints) and -2.2 ps hold, then a
       global routing from the start (overflow 0 after 21 extra iterations),
       on whose wires setup is -200.7 ps at SS (TNS -37,121 ps) and hold
       -39.8 ps at FF
   * - Detailed routing
     - started, and not finished when the work was landed;
       finish, the sign-off run, the own checks and the views were not run

The tree stage gave the same figures as the experiment build on the same
commits, to the last digit, so the stages repeat at a fixed thread count.

Global-route parasitics
=======================

Before the repair at global route the worst hold path ran from ``scan_in[13]``
into a victim-queue flip-flop, whose clock passed a cluster buffer with
191.2 ps of delay at FF:

.. code-block:: text

   147.8 ^ clkbuf_4_5_0_clk/Y (BUFx12_ASAP7_75t_L)
   191.2  339.0 ^ clkbuf_leaf_113_clk/Y (BUFx8_ASAP7_75t_L)
    30.2  369.3 ^ u_victim_queue.g_entry[0].u_gate.u_icg_clone17/GCLK (ICGx4_ASAP7_75t_L)
   -105.3   slack (VIOLATED)

``clknet_4_5_0_clk`` joins ten loads spread over about 60 by 58 um, one of
them the pad in front of a macro's leaf buffer at the south edge. The balance
step measured that net with the placement estimate of the clock layer, which
understates the routed wire, so the clusters at its far end arrive later once
the wire is routed. Keeping every tree net of the upper levels short (buffers
along the trunk) or balancing with global-route parasitics is the next step.

Routing again from the start
============================

The placement after the second global routing, with the eight data macros in
two rows and the tag macros on the west side:

.. image:: img/r09_global.png
   :width: 60%

The second global routing, of the repaired placement, gave other wires than
the routing that the repair had read. Nets that the repair had left short now
ran long, for example a ``BUFx2`` driving 35.9 fF and an ``AO22x2`` driving
45.0 fF (226 ps of slew) on the worst path:

.. code-block:: text

   5_1_global func   setup SS  WNS    -200.7 ps  TNS    -37121.1 ps
   5_1_global func   hold FF   WNS     -39.8 ps  TNS     -2966.7 ps
   5_1_global shift  setup SS  WNS     413.3 ps  TNS         0.0 ps
   5_1_global shift  hold FF   WNS     -39.8 ps  TNS     -3690.0 ps

A repair that reads one routing and is then routed anew has no basis. The
next step is a repair after the last global routing, or the incremental
router without ``GRT-0229``.
