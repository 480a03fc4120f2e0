=====================================================================
r15: the failing setup classes at their cause, and candidates judged
=====================================================================

Run r15 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
checkout of commit cb4530e with an empty build folder: RTL 666a4d1, the
flow's defaults of r14 a4, and the hold repair at global routing with a
margin of its own (``ROUTE_HOLD_MARGIN``, 22 ps) and a last ``func`` pass
after the shift repair. It reproduces r14 a's tree stage (setup -0.2 ps at
SS, hold +10.0 ps at FF, 3,000 hold cells) and r14 a4's first global route
(21 extra iterations to zero overflow, 1,123 balance pads). Its tree stage
and its global route before the data repair give the class tables of
section 1. It did not get further (section 5).

The candidates start from their own synthesis or from a stage of r15 or
r15 b, each on 8 threads unless named, and stop at global routing.
Runs r15 b and r15 p reached zero overflow after 20 extra iterations.

.. list-table:: Runs of this record
   :header-rows: 1
   :widths: 10 22 48 20

   * - Run
     - Commit
     - Change against r15
     - Starts from
   * - r15
     - cb4530e
     - none (closing run)
     - an empty build folder
   * - r15 b
     - a0cc3ae
     - decompressor prefix and carries kept, core reset copies
     - an empty build folder
   * - r15 c
     - scripts of bc6afcd on cb4530e, 4 threads
     - branches for path groups at the tree stage, detoured tree nets routed
       again before the balance, balance step 34 ps
     - r15's placement
   * - r15 p
     - 168d239
     - as r15 b, ``ROUTE_HOLD_MARGIN=10``
     - r15 b's tree stage
   * - r15 q
     - bc6afcd
     - as r15 p, with the detoured tree nets routed again and the 34 ps step
     - r15 b's placement (the tree stage is rebuilt with the same figures, since
       the branch settings joined its stamp)

1. Failing endpoints by class
=============================

``flow/path_classes.tcl`` times each stage's database on that stage's
parasitics (placement estimate at the tree stage, the stored global routes
before the repair), sorts every failing setup endpoint at SS in ``func`` by
start and end unit and pipeline stage, and splits the worst path of each
class into its pieces. ``flow/path_classes.py`` writes the tables. WNS agrees
with the flow's own stage reports at both stages.

At the tree stage r15 fails on three endpoints in one class, all
``u_decompressor.g_half[N].half_copy`` to ``u_decompressor.out_line``
(-0.2 ps). Before the data repair at global routing it fails on 1,179
endpoints in 28 classes (WNS -331.1 ps). The largest classes are given
below, with each class's worst path timed at both stages.

.. list-table:: Classes at global routing before the repair, r15, SS, ps
   :header-rows: 1
   :widths: 40 10 10 10 10

   * - Class (start unit and stage to end unit and stage)
     - Endpoints
     - Worst
     - Same path, tree stage
     - Logic / wire
   * - ``u_pipeline`` S6 (``write_out``) to ``u_pipeline`` C0 (``compress_line``)
     - 130
     - -331.1
     - +112.9
     - 674.7 / 390.4
   * - ``u_pipeline`` S6 to S6 (``merged_line``)
     - 86
     - -313.5
     - +131.4
     - 561.1 / 408.1
   * - ``u_decompressor`` S4 (``half_copy``) to S5 (``out_line``)
     - 119
     - -312.0
     - +8.3
     - 794.6 / 277.3
   * - ``u_data_array`` S4 (``frame``) to ``u_decompressor`` S5
     - 280
     - -299.4
     - +81.0
     - 821.5 / 247.2
   * - ``u_replace`` S2 to ``u_pipeline`` S2
     - 26
     - -224.2
     - +81.2
     - 802.8 / 112.8
   * - ``u_decompressor`` S5 to ``u_rsp_queue`` slots
     - 2
     - -115.4
     - +596.7
     - 309.0 / 515.3
   * - ``u_pipeline`` commit to data macro write data (S3)
     - 118
     - -90.1
     - +136.7
     - 533.5 / 257.4
   * - ``u_regs`` S2 and S3 (hit counters)
     - 24
     - -62.3
     - +2.8
     - 801.8 / 9.7
   * - input port ``rst_n`` to ``u_regs`` and ``u_rsp_queue``
     - 206
     - -52.8
     - +4.4
     - 451.7 / 89.3
   * - 19 further classes
     - 188
     - -39.5 to -0.4
     -
     -

Logic is the sum of the cell arcs of the data path and wire the sum of its
net arcs, both with the derates. The pieces of the worst path of the five
worst classes are these:

.. list-table:: Worst path of each class split, global routing before the repair, r15, SS, ps
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Class
     - Skew, derated
     - Skew, nominal
     - OCV, launch + capture
     - Common path
     - CRPR
     - Last shared cell
   * - S6 to C0
     - -83.8
     - -33.7
     - 16.6 + 14.9
     - 173.9
     - 18.5
     - ``clkbuf_1_1_0_clk``
   * - S6 to S6
     - -74.7
     - -25.2
     - 16.1 + 14.8
     - 173.9
     - 18.5
     - ``clkbuf_1_1_0_clk``
   * - ``half_copy`` to ``out_line``
     - -41.7
     - +6.4
     - 19.4 + 19.7
     - 86.0
     - 9.0
     - ``clkbuf_0_clk``
   * - ``frame`` to ``out_line``
     - -59.0
     - -8.5
     - 16.2 + 15.8
     - 173.9
     - 18.5
     - ``clkbuf_1_1_0_clk``
   * - ``u_replace`` to S2
     - -71.7
     - -23.2
     - 20.3 + 19.1
     - 86.0
     - 9.0
     - ``clkbuf_0_clk``

The reading of the records that began this round holds in part. The
decompressor's classes have the deepest logic (795 to 822 ps of cells from
``half_copy`` and ``frame``), and at the tree stage they are the only ones
left. From the tree stage to global routing, though, the loss is wire and
slew: the worst path of the S6 to C0 class gains 304.5 ps of net delay
(85.9 to 390.4 ps) and 122.6 ps of cell delay from slower slews, and its
derated skew goes from -51.2 to -83.8 ps. Every class's capture clock is
40 to 100 ps earlier than its launch clock, and half of that is the derates
on unshared branches. The reset class is real but small (-52.8 ps on 206
endpoints before repair).

The common clock path of the 20 worst paths at the tree stage is the root
buffer alone (``clkbuf_0_clk``, 86.7 ps, CRPR 9.2 ps) for 16 of them, a
second- or first-level trunk buffer (135.3 to 178.6 ps) for three, and
``clkbuf_4_1_0_clk`` (257.5 ps) for one. Before the repair at global
routing 13 share only the root (86.0 ps, CRPR 9.0 ps) and 7
``clkbuf_1_1_0_clk`` (173.9 ps, CRPR 18.5 ps). Global routing after the
repair and the routed database were not reached in r15, so the columns for
those stages are missing from the tables above.

2. Slew pins
============

r14 a4's routed database held 20 pins over the limit at SS on 8 nets in
``flow/slew_pins.tcl`` (the flow's report of both modes counted 25). Five
nets were driven by buffers of the repair at global routing, two by
placement's buffers (14 of the pins) and one by a synthesized cell. Each was
routed 1.6 to 5.6 times its half perimeter, the worst, ``net25849`` into
``u_rsp_queue`` (424.4 ps), over 279 um against 147.5 um. That database was
lost with the machine it was built on, so this round's tables of slew pins
come from r15 before the repair only: 854 pins on 231 nets, none a clock
net, the worst on placement's buffers of the expanded line to
``u_rsp_queue`` and ``u_victim_queue`` (1,561 ps at ``net17115``, 10 loads,
7 west and 3 east). No slew fix was tried in this round.

3. Congestion by region and net class
=====================================

``make congestion`` routes r15's tree database once with the flow's layers
and adjustments and no extra iteration, and splits the overflow by region,
layer and net class. The band between the macro rows is not where it sits:

.. list-table:: First-pass overflow of r15 by region (edges)
   :header-rows: 1
   :widths: 40 15

   * - Region
     - Overflow
   * - North row, over the macros
     - 2,879
   * - North row, pin channel between slices 0 and 1
     - 1,680
   * - North row, channel between slices 2 and 3
     - 262
   * - South row, over the macros and its channels
     - 449
   * - Band between the rows
     - 262
   * - West column and over the tag macros
     - 152
   * - Total
     - 5,684

By net class the decompressor's nets carry 2,350 of it, the line out 981,
write data 1,032 and read data 536, while the address and write enable
carry 19 and the compressor 6. 3,096 of the decompressor's drivers stand in
the north pin channel between slices 0 and 1, which was sized for pin
access and hold buffers. The response queue follows ``rsp_data``, whose
bytes lie along the whole west edge, so the line's upper bytes must reach
the north-west corner above the tag macro, either over the macro D[1][0],
where M6 is the only horizontal layer, or through the 20 um gap beside it.

One fix was tried, at 4 threads on r15's placement: the pin channels inside
the macro rows held to 25% density during global placement. The
decompressor moved into the west column, the overflow moved to the corner
of the tag macro (x 40 to 60 um, y 144 to 168 um), the first pass still
overflowed 5,030 edges, and global routing still overflowed after 33 extra
iterations, so it was stopped. Routability-driven placement with the global
router's congestion ended in a floating-point exception inside
``repair_design``, so it was not tried again. Neither is in the flow. The
cause lies in the pin plan and the floorplan, and zero overflow within 5
extra iterations was not reached. ``img/r15p_congestion.png`` is the
routing usage of run r15 p's global route.

4. Fixes
========

**S5 logic** (commit f844ba7). Synthesis had mapped the decompressor's
Sklansky prefix into a serial chain of AND5 and AND4 cells and its delta
carries into MAJ ripple chains, because its unloaded delay target allowed
them. The prefix levels and the carry trees now keep their nodes. On the
synthesized netlist (SS, ideal clocks, no wires) the worst arrival at
``out_line`` falls by 182.3 ps from the frame registers and 183.0 ps from the
half-select copies. The encoding copies gain 38.6 ps and stay off the
critical path. The area grows by 19.1 um2.

**Core reset** (commit a0cc3ae). ``rst_n`` is registered once in each unit.
The pin now reaches 39 registers through 59 cells, against 698 registers
through 884 cells, and the area grows by 10.1 um2. Both RTL changes together
start at 56.29% in the floorplan check (r15: 56.24%), within the check's
56.5%.

Run r15 b carries both RTL changes from synthesis. Its tree stage meets
setup but for -0.8 ps and, like r15, reaches the tree stage with only a few
endpoints failing, so the two are compared before the repair at global
routing, with the same script:

.. list-table:: r15 and r15 b at global routing before the repair, SS, ps
   :header-rows: 1
   :widths: 46 18 18

   * - Figure
     - r15
     - r15 b
   * - WNS, TNS
     - -331.1, -70,752
     - -346.6, -32,679
   * - Failing endpoints, classes
     - 1,179, 28
     - 642, 19
   * - ``half_copy`` to ``out_line`` (endpoints, worst)
     - 119, -312.0
     - 143, -239.1
   * - ``frame`` to ``out_line``
     - 280, -299.4
     - 84, -140.5
   * - ``u_pipeline`` S6 to C0
     - 130, -331.1
     - 92, -346.6
   * - ``u_pipeline`` S6 to S6
     - 86, -313.5
     - 69, -335.5
   * - ``rst_n`` to control registers
     - 206, -52.8
     - none
   * - ``u_pipeline`` S3 to the decompressor's encoding copies
     - none
     - 5, -203.1
   * - Pins over the slew limit (nets)
     - 854 (231)
     - 517 (155)

The decompressor's classes gain 73 and 159 ps and the reset's classes are
gone. The worst class is now the write path's ``write_out`` to
``compress_line`` and ``merged_line`` in ``u_pipeline``, whose loss is wire,
and a new class of five endpoints runs from ``stage_valid[3]`` into the
encoding copies. The pin's hold misses before the repair are into the new
copies (``u_fill_queue.rst_copy_n``, -34.8 ps at FF).

**Clock** (commit bc6afcd, run r15 c on r15's placement). The late branch
that the balance padded towards was ``clknet_1_1_0_clk``, routed over
364 um against a 100 um half perimeter through the congested north channel.
Moving its driver 2 um makes the incremental router take it again (151 um),
and the step of 34 ps, the typical routed pad, keeps the balance from
chasing its own overshoot. On r15's placement that gives 452 pads instead
of 1,123, a mean insertion delay of 456.4 ps instead of 497.4 ps at SS,
and -234.6 ps before the repair instead of -331.1 ps. Branches for the
launch and capture groups of the worst classes gave little: 17 of the 20
worst paths still shared only the root, because ``out_line`` and its
control copies form a column over the whole die's height that crosses both
upper splits of the tree. They doubled the port registers over 30 ps at SS
(84 to 180), so they are left off. The mend itself is left off too, after
run r15 q (section 5).

**Hold at global routing** (commit cb4530e). r14 a4 ended the stage at
-2.9 ps at SS and +2.7 ps at FF with a 10 ps margin. A 22 ps margin did not
finish (section 5).

5. Candidates at global routing
===============================

Runs r15 and r15 b went into the hold repair at global routing with the
22 ps margin and did not come out. After its setup repair r15 stood at
-56.6 ps on the repair's own view, and then the hold repair took in 17,655
endpoints (r15 b: 18,826), each buffer followed by incremental global
routing (the stack of the running process was in
``RepairHold::makeHoldDelay`` and ``GlobalRouter::updateDirtyRoutes``).
Both were stopped after 3 h 9 min and 1 h 59 min at global routing. The
margin is back at 10 ps, with the last ``func`` pass after the shift repair
kept (commit d4c4dfd).

Run r15 p is r15 b's tree stage through global routing with the 10 ps
margin. Its repair took in 1,646 hold endpoints, and the stage took 41 min.
The gate to detailed routing is judged on the flow's report at the end of
the stage, and on a slew count with the limit set to the margined 256 ps
(``report_check_types -max_slew`` after ``set_max_transition 256`` on the
stored routes, a measurement outside the flow):

.. list-table:: Gate to detailed routing, global routing after the repair
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Gate
     - r15 p
     - r15 q
   * - Setup at SS
     - +15 ps or better
     - -23.2 ps (TNS -154.7 ps, 24 endpoints)
     - -452.5 ps (TNS -22,581.2 ps)
   * - Hold at FF and SS
     - +13 ps or better
     - +10.0 and +19.0 ps
     - +10.0 and +20.4 ps
   * - Pins over 256 ps at SS
     - none
     - 16 (none over 320 ps)
     - not measured (42 pins over 320 ps)
   * - Capacitance misses
     - none
     - none
     - not measured
   * - Port registers from the mean at SS
     - within 30 ps
     - 42.6 ps, 336 of 5,016 over (before the repair)
     - 69.1 ps, 2,413 of 5,016 over (before the repair)

Neither candidate meets the gate, so neither went on to detailed routing.
After the repair r15 p fails on 24 endpoints in 8 classes. The worst three
are the interconnect-side input ports into ``u_pipeline`` C0 and
``u_fill_queue`` (``fill_data[113]`` to ``compress_line[113]`` -23.2 ps,
``fill_addr[17]`` to ``u_fill_queue.tail[19]`` -17.9 ps, ``fill_valid``
-14.7 ps). Their external delay of 470 ps is referenced to the clock pin of
a register at the mean arrival (``u_pipeline.g_commit_line_copy.copy[72]``,
495.7 ps at SS, 253.9 ps at FF), and their capture registers are clocked
35 to 76 ps earlier at SS but 43 ps later at FF. The hold repair therefore
puts two ``HB4xp67`` cells on each such port path, 163.6 of the 330.8 ps of
cells from ``fill_data[113]`` at SS:

.. code-block:: text

   470.0  965.7 v input external delay
     2.1  967.7 v fill_data[113] (in)
    79.6 1047.4 v hold24303/Y (HB4xp67_ASAP7_75t_L)
    84.0 1131.4 v hold21076/Y (HB4xp67_ASAP7_75t_L)
    45.3 1176.6 v input17390/Y (BUFx2_ASAP7_75t_L)
    83.1 1259.7 v _066087_/Y (OA211x2_ASAP7_75t_L)
    72.1 1331.8 v _066088_/Y (AO21x1_ASAP7_75t_L)
         1308.7   data required time
          -23.2   slack (VIOLATED) The decompressor's classes are down to
one endpoint at -0.8 ps. This is the first stage of the round at which the
new RTL's classes no longer set the worst path. The hold gate and the input
ports' setup pull against each other on the same paths, so a larger hold
margin alone would cost setup there.

Run r15 q adds the clock change of run r15 c without its branches to
r15 p's RTL. On this placement the nudge shortened ``clknet_1_1_0_clk``
only from 358.0 to 271.3 um, the balance put in 381 pads, and the sinks
spread over 135.0 ps at SS before the repair (r15 p: 88.5 ps with 1,041
pads). Setup after the repair was -452.5 ps at SS and -106.6 ps at FF. The
mend of the late branch helps only where the incremental router finds a
short route, so it is left off (commit 3d73f8a), and the flow's defaults
at that commit are r15 p's settings.

Run r15 s is r15 p again with the constraints read once more on each
repair's own estimate (commit after 591ebf1, on the flow of 3d73f8a with
r15 q's tree stage). After the repair it gives setup -6.5 ps at SS on 5
endpoints in 4 classes (TNS -14.0 ps), the worst ``u_tag_array`` S1 to
``u_victim_queue.reserved[2]``, hold +9.1 ps at FF and +12.9 ps at SS, and
no pin over 320 ps (not measured at 256 ps). The input-port classes are
gone. It misses the gate on setup and hold and was not routed.

6. What was not run
===================

* No database of this round was routed, so the class table has no column
  for global routing after the repair of r15 and none for the routed
  stage, and ``make path_classes`` has not run to its end. r14 a4's routed
  database, on which the slew pins of section 2 were classified, was lost
  with the machine it was built on.
* No sign-off run was made, and ``runs/signoff.csv`` was not written.
* The equivalence of the old and new decompressor was proven with a yosys
  script outside the repository (``equiv_make``, ``equiv_simple``,
  ``equiv_induct``, 4,080 cells proven, a draft with a carry taken from the
  wrong tree failed it on 112 bits). The sign-off ``equiv`` check of the new
  netlist was not run.
* The scan shift simulation ran on a stitched placement of the reset change
  alone (16 chains), not on a routed netlist of both RTL changes. The
  four-state simulation passed on the reset change alone (18 of 18).
* Runs r15 c and r15 p ran at 4 and 8 threads beside other runs, so their
  run times are only indicative.
* The slew fix (repeaters on the expanded line's two-sided nets, or the line
  on M5 to M7) and a fix of r14 a4's input-port hold misses other than the
  repair's last ``func`` pass were not tried.
* The branch for path groups (``CLOCK_BRANCH_PATHS``) was judged only
  before the repair at global routing (run r15 c), and is off.

