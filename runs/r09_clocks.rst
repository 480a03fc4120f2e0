==================================================
r09: clock distribution on one leaf level
==================================================

The sign-off run of r08 failed the check ``clocks`` on port registers and on
clock-pin slew:

.. code-block:: text

   OPEN  clocks       11 of 16 items passed, 2347 s
         fail port_skew/func/SS/clk: 0.072027 ns (at most 0.04685), u_victim_queue.g_slot[0].held[196]$_DFF_P_/CLK at 0.4126, mean 0.3405; 236 of 5644 port registers over
         fail slew/func/TT: 190.18 ps (at most 60), u_victim_queue.g_slot[1].held[411]$_DFF_P_/CLK; 1951 of 17438 pins over
         fail port_skew/func/TT/clk: 0.062975 ns (at most 0.04685), ...; 186 of 5644 port registers over
         fail port_skew/func/FF/clk: 0.057692 ns (at most 0.04685), ...; 80 of 5644 port registers over

Its ``clk`` registers arrived from 272.3 to 455.8 ps at SS (183.5 ps of skew)
and the macro clock pins from 318.5 to 418.6 ps.

Cause
=====

In r08 each clock gate was copied into groups of 24 registers, and every copy
drove its group with no tree below. The tree builder put the gate copies on a
tree of their own and the free registers on another, behind clusters of its
own choosing, so a gated register arrived after the gate's delay and the
unbuffered load of 24 registers, while a free one did not. The balance step
could only delay the gated branch as a whole. The slew at TT came from the
copies whose 24 registers lay far apart (the victim-queue slots span the die),
and each macro's leaf buffer hung from the register leaf nearest its pin,
whatever that leaf's arrival.

Fix
===

Every ``clk`` sink now hangs from a leaf driver, and all leaf drivers form one
level at the end of the tree (commit 14f3ce1, ``flow/clock_leaves.py``,
``flow/cts.tcl``, ``flow/clock_balance.tcl``; the sizes are derived in the
specification, section Clock distribution):

* gate copies, leaf buffers for free registers, and one buffer for each macro
  pin, each group holding at most 16 registers within a 40 um box;
* the tree builder works on the leaf drivers alone, in clusters of 10;
* a balance step pads each cluster that arrives more than 8 ps before the
  90th percentile with ``BUFx2`` cells ahead of its cluster buffer, and feeds
  a late macro buffer from higher up the tree.

Trials
======

The structure was judged at the tree stage on r08's stitched placement before
anything was routed. Each line is the spread of the ``clk`` sinks' SS arrival
and the worst clock-pin slew at TT, both with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Trial
     - Leaf groups
     - SS arrival (ps)
     - Worst slew at TT (ps)
     - Finding
   * - r08 as built
     - gate copies of 24, no box
     - 272.3 to 455.8
     - 190.2 (routed)
     - gated and free branches apart
   * - leaves of 16, no box
     - 1,110 leaf drivers
     - 303.6 to 425.5
     - 173.7
     - gated and free means equal (340.0, 341.7 ps), far registers slow
   * - leaves of 16 within 40 um
     - 1,471 leaf drivers
     - 303.1 to 418.8
     - 42.8
     - slew met, clusters of the tree still up to 73 ps apart
   * - as above, drivers sized by group
     - ICGx1 to ICGx4
     - 301.1 to 418.8
     - 74.4
     - small drivers at far groups break the slew limit (rejected)
   * - leaves of 16 within 40 um, tree clusters of 10
     - 1,471 leaf drivers
     - 287.1 to 409.4
     - 42.8
     - within a cluster 6.3 ps rms, cluster means 337 ps (10th percentile) to 392 ps

The last line showed that nearly all of the spread lies between the tree's
clusters, so the balance step pads clusters. Its first version padded a tree
buffer that drove leaf drivers beside other tree buffers, which delayed the
whole subtree (clusters reached 551 ps); such leaf drivers now move behind a
pad of their own. On the placement of r09 the balance step gives:

.. code-block:: text

   Balancing units                   152
   Target                          390.8 ps
   Tree as built                286.1 to 414.2 ps
   After padding                383.9 to 415.7 ps
   Pad buffers                       333

Result at the tree stage
========================

``make cts`` on r09's placement (RTL 666a4d1, flow 14f3ce1), placement
parasitics, before and after as the project's clock report gives them:

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - ``clk`` sinks, SS arrival
     - 272.3 to 455.8 ps
     - 369.1 to 419.0 ps
   * - Free registers, SS
     - 316.5 mean
     - 378.0 to 415.1 ps (401.4 mean)
   * - Gated registers, SS
     - 351.8 mean
     - 369.1 to 419.0 ps (396.2 mean)
   * - Macro clock pins, SS
     - 318.5 to 418.6 ps
     - 390.5 to 405.5 ps
   * - ``clk`` sinks, FF arrival
     - not recorded
     - 193.2 to 236.1 ps
   * - Worst clock-pin slew at TT
     - 190.2 ps (routed)
     - 46.0 ps
   * - Leaf drivers
     - 657 gate copies
     - 1,208 gate copies, 166 leaf buffers
   * - Hold cells after the tree
     - 7,257
     - 8,753

Hold cells did not fall with the skew. Of the 8,753, 5,537 drive only scan
inputs (SI) and 387 more drive SI among other loads: the chains are stitched
by location before the leaf groups exist, so neighbours in a chain often sit
on different leaf drivers, and the QN-to-SI path has no logic to absorb even
20 ps of skew.

Trial r09-t3 took r09's leaf groups, reordered each chain so that the
flip-flops of one leaf driver follow each other (each group entered where the
chain first reached it, 17,349 of 17,441 positions changed), and ran the rest
of the tree stage unchanged. The script was run from outside the repository
and is not part of the flow, so the chain list of the stitch stage and the
scan shift check do not know that order yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 tree stage
     - r09-t3, chains by leaf group
   * - Hold endpoints before repair (func, 10 ps margin)
     - 9,208
     - 4,039
   * - Hold cells
     - 8,753
     - 3,822
   * - Setup at SS, func
     - -5.0 ps
     - -6.6 ps
   * - Hold at FF, func and shift
     - +10.0 ps
     - +10.0 ps

The order is now a step of the clock-tree stage (``flow/scan_reorder.py``,
commit after a9053bf), which keeps each synchronizer's two stages together and
writes its own chain list. On r09's leaf groups it changed 17,338 of 17,441
positions, and the scan shift simulation passed all 16 chains on the netlist
written after it, with the new list (``make scan_sim`` with that netlist and
list, 246 s). The tree-stage figures above for r09 are without it, since r09
was started before it.

The same netlist first failed to compile in Icarus: ``clock_leaves.py`` gave
each leaf buffer's output net its instance's name, which Verilog does not
allow in one scope (``'clkleaf_pclk_3' has already been declared``). The nets
now have names of their own. The netlists of r09 still carry the clash.

The routed figures and the sign-off lines of r09 are in the sign-off record of
that run.
