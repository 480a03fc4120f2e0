==================
Quedgeley-L2C runs
==================

.. sectnum::

Table of runs
=============

Every run of the flow that decided something is listed below, with the stage
it reached and its figures at that stage. Timing is setup at SS (0.63 V,
100 C) in the ``func`` mode with 5% derates and 28 ps of uncertainty, from
placement parasitics and ideal clocks until the clock tree is built. Hold is
at FF. Area is the core area, with the utilization of cells, taps and macros
over the core. Cells are placed instances without the ten macros, taps
included. The record of each run follows the table.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Flow
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold FF (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - r01
     - 6b4096f
     - first scripts, not committed
     - placement
     - -673.8
     - -624,010.6
     - -12.2
     - not run
     - not run
     - 43,826 (59.20%)
     - 81,497
   * - r02
     - 6b4096f
     - r01 with tags centred, scan_en buffered, SLVT repair
     - placement
     - -80.9
     - -111,953.6
     - -9.6
     - not run
     - not run
     - 43,851 (59.93%)
     - 82,208
   * - r03
     - c3fe87c
     - f96e350
     - placement
     - -2.4
     - -5.8
     - -5.5
     - not run
     - not run
     - 44,231 (58.99%)
     - 77,134
   * - r04
     - c3fe87c
     - r03 with flow/backend.mk, not committed at the time of the run
     - clock tree; global routing stopped with overflow
     - -98.4
     - -10,014.8
     - -2.8
     - not cleared after 28 extra iterations
     - not run
     - 44,231
     - 99,435
   * - r05
     - d24df79
     - 500f64a
     - placement
     - -10.9
     - -147.8
     - -5.3
     - not run
     - not run
     - 45,253 (58.93%)
     - 81,095
   * - r06
     - d24df79
     - 500f64a
     - clock tree
     - -51.9
     - -18,023.3
     - 2.3
     - not run
     - not run
     - 45,253
     - 103,153
   * - r07
     - d24df79
     - 4ed9467 global routing of r06's tree, six extra iterations
     - global routing, stopped with overflow
     - not reported
     - not reported
     - 5.9 with delay cells
     - 168
     - not run
     - 45,253
     - 103,153
   * - r08
     - 1f50ea8
     - c8a69a7
     - GDS and sign-off run (extracted)
     - -83.4
     - -6,288.1
     - -4.4
     - 0
     - 0 router markers
     - 44,741 (62.44%)
     - 92,360
   * - r09-t1
     - 1f50ea8
     - leaf drivers of 16, no box; tree trial on r08's placement
     - clock tree
     - not repaired
     - not repaired
     - not repaired
     - not run
     - not run
     - 44,741
     - not counted
   * - r09-t2
     - 1f50ea8
     - leaf drivers of 16 within 40 um, tree clusters of 10
     - clock tree
     - not repaired
     - not repaired
     - not repaired
     - not run
     - not run
     - 44,741
     - not counted
   * - r09-t3
     - 666a4d1
     - chains reordered by leaf group on r09's leaf groups (script outside the flow)
     - clock tree
     - -6.6
     - -42.5
     - 10.0
     - not run
     - not run
     - 44,741
     - not counted
   * - r09a
     - 666a4d1
     - 14f3ce1
     - global routing, stopped with GRT-0229 after the repair
     - -30.2
     - -316.1
     - -2.2
     - 0 before the repair
     - not run
     - 44,741
     - 87,516
   * - r09
     - 666a4d1
     - d25446f
     - global routing, routed again from the start after the repair; detailed routing not finished
     - -200.7
     - -37,121.1
     - -39.8
     - 0
     - not run
     - 44,741
     - not counted
   * - r10, first start
     - 666a4d1
     - d9e8662 (clock trees' upper nets on M4 and up)
     - global routing, before the repair; stopped when the machine was replaced
     - -429.1
     - not recorded
     - -135.2
     - 0
     - not run
     - 44,741
     - not counted
   * - r10
     - 666a4d1
     - 43023bf to detailed routing, e4d4b5a from finish
     - sign-off (routed, extracted; figures of the sign-off command)
     - -121.1
     - -16,450
     - -2.9
     - 0
     - 0 (detailed router)
     - 44,741 (61.30%)
     - 89,695
   * - r10 ECO trial
     - 666a4d1
     - 43023bf, ``make eco`` on r10's routed database
     - ECO repair done (estimates); detailed routing stopped, out of memory
     - -15.3 (repair estimate; -121.3 before)
     - not recorded
     - +2.2 (repair estimate; -2.9 before)
     - not run
     - 2,423,672 in iteration 0 at 60%
     - 44,741
     - not counted
   * - r11
     - 666a4d1
     - fc6da59, from r10's stitched placement
     - global routing, after the repair
     - -107.8
     - -5,313.2
     - +10.0
     - 0
     - not run
     - 44,741
     - not counted
   * - r12
     - 666a4d1
     - f5cffdc to global routing, c04d65a from global routing, 1952fb3 and 7ced027 from finish
     - sign-off (routed, extracted; figures of the sign-off command)
     - -134.3
     - -10,940
     - -2.7
     - 0
     - 0 (detailed router), 0 (sign-off)
     - 44,741 (60.95%)
     - 88,062
   * - r13, first trial
     - 666a4d1
     - ECO stage with guides taken off the nets that kept their wires, on r10's routed database
     - ECO detailed routing, first iteration; stopped
     - -15.3 (repair estimate; -121.3 before)
     - not recorded
     - +2.2 (repair estimate; -2.9 before)
     - not run
     - 1,505,616 at 30% of iteration 0
     - 44,741
     - not counted
   * - r13
     - 666a4d1
     - 79eb310 ECO stage on r10's routed database, finish 1952fb3
     - sign-off of slack, electrical, clocks, drc and routing (ECO repaired, whole block routed again)
     - -143.1
     - -4,461
     - +2.0 (shift), +3.8 (func)
     - 0
     - 0 (detailed router), drc passed
     - 44,741
     - 89,764
   * - r14 base
     - 666a4d1
     - dc8f9d9 with r12's settings (CLOCK_TRUNK_ALL_LEVELS=0, no balance at global routing); r12 rebuilt
     - finish (flow report, extracted); ECO rounds on its routed database (r14 ECO)
     - -134.3
     - -10,824.0
     - -2.7
     - 0 after 23 extra iterations
     - 0 (detailed router)
     - 44,741 (60.95%)
     - 88,062
   * - r14 a
     - 666a4d1
     - 5130fe3, CLOCK_TREE_MODE=leaves, CLOCK_WIRE_LAYER=M6, balance at global routing with one pad a member and round
     - sign-off (routed, extracted; figures of the sign-off command)
     - -77.5
     - -9,588
     - +0.3 (flow report; sign-off hold passes)
     - 0 after 22 extra iterations
     - 0 (detailed router), 0 (sign-off)
     - 44,741 (60.99%)
     - 88,264
   * - r14 b
     - 666a4d1
     - 5130fe3, CLOCK_TREE_MODE=builder, CLOCK_WIRE_LAYER=M6
     - global routing before the data repair; stopped in the repair
     - -404.7
     - -149,743.2
     - -59.7
     - 0 after 20 extra iterations
     - not run
     - 44,741
     - not counted
   * - r14 a2
     - 666a4d1
     - a6f5430 (whole pad chains at 18 ps, 20% repair margin), r14 a's tree stage
     - global routing before the data repair; stopped in the repair
     - -519.2
     - -371,359.8
     - -160.6
     - 0 after 22 extra iterations
     - not run
     - 44,741
     - not counted
   * - r14 a3
     - 666a4d1
     - 45fcaaf (whole pad chains at 32 ps), r14 a's tree stage
     - global routing before the data repair; stopped in the repair
     - -385.4
     - -86,643.3
     - -61.5
     - 0 after 22 extra iterations
     - not run
     - 44,741
     - not counted
   * - r14 ECO
     - 666a4d1
     - make eco2 of 1238997 on r14 base's routed database, then make finish ECO_ROUNDS=2
     - second ECO round, finish (flow report, extracted)
     - -143.8 (round 1: -159.4)
     - -7,232.3 (round 1: -6,511.0)
     - +2.9 (round 1: +1.1)
     - not applicable (whole block routed again twice)
     - 0 (detailed router, both rounds)
     - 44,741
     - not counted
   * - r14 a4
     - 666a4d1
     - c39a4b2 defaults (r14 a's distribution, 20% repair margin), r14 a's tree stage
     - finish (flow report, extracted); sign-off not run
     - -70.7
     - -8,721.5
     - -0.5 (-6.9 at SS)
     - 0 after 22 extra iterations
     - 0 (detailed router)
     - 44,741
     - 88,515
   * - r15
     - 666a4d1
     - cb4530e, clean checkout, ``make signoff`` (closing run)
     - global routing, stopped in the hold repair (22 ps margin, 17,655 endpoints)
     - -331.1 before repair, -56.6 after the setup repair
     - -70,752.2 before repair
     - -24.4 before repair
     - 0 after 21 extra iterations
     - not run
     - 44,741
     - not counted
   * - r15 b
     - a0cc3ae
     - cb4530e's flow, empty build folder
     - global routing, stopped in the hold repair (22 ps margin, 18,826 endpoints)
     - -346.6 before repair
     - -32,679.0 before repair
     - -34.8 before repair
     - 0 after 20 extra iterations
     - not run
     - 44,741
     - not counted
   * - r15 c
     - 666a4d1
     - bc6afcd's clock scripts with branches, 4 threads, r15's placement
     - global routing before repair; the repair was stopped
     - -234.6 before repair
     - not recorded
     - -23.4 before repair
     - not recorded
     - not run
     - 44,741
     - not counted
   * - r15 p
     - a0cc3ae
     - 168d239, ``ROUTE_HOLD_MARGIN=10``, r15 b's tree stage
     - global routing after repair (flow report)
     - -23.2
     - -154.7
     - +10.0 (+19.0 at SS)
     - 0 after 20 extra iterations
     - not run
     - 44,741
     - not counted
   * - r15 q
     - a0cc3ae
     - bc6afcd, ``ROUTE_HOLD_MARGIN=10``, r15 b's placement
     - global routing after repair (flow report)
     - -452.5
     - -22,581.2
     - +10.0 (+20.4 at SS)
     - 0 after 20 extra iterations
     - not run
     - 44,741
     - not counted
   * - r15 s
     - a0cc3ae
     - 3d73f8a with the constraints read again before each repair, r15 q's tree stage
     - global routing after repair (flow report)
     - -6.5
     - -14.0
     - +9.1 (+12.9 at SS)
     - 0 after 20 extra iterations
     - not run
     - 44,741
     - not counted

   * - r16
     - 04af4d2
     - 672dfc5, clean clone, empty build folder
     - finish (flow report; sign-off timing checks alone: the same WNS)
     - -55.1
     - -5,129.7
     - -5.3
     - 0 after 15 extra iterations
     - 0
     - 44,741
     - 90,495
   * - r17 C
     - 04af4d2
     - ECO trial on r16's database: port pads and hold repair, every net routed again on the kept guides
     - ECO (sign-off timing, clock and electrical checks)
     - -53.0
     - -5,247
     - -3.1
     - 0 (r16's global route)
     - 0
     - 44,741
     - not counted
   * - r17 D
     - 04af4d2
     - ECO trial as C, with setup repair by sizing
     - ECO (sign-off timing checks)
     - -7.0
     - -49.2
     - -2.6
     - 0 (r16's global route)
     - 0
     - 44,741
     - not counted
   * - r17
     - 04af4d2
     - 6496efc, clean clone, r16's build folder to detailed routing, ECO stage in two rounds
     - finish (flow report; sign-off: +1.0 ps, SIGNOFF PASS)
     - +1.0
     - 0.0
     - +6.8
     - 0 (r16's global route)
     - 0
     - 44,741
     - 91,479
   * - r18
     - 0bc6f77
     - 482ae45, clean clone, empty build folder
     - global routing (flow report)
     - -42.4
     - -86.0
     - +10.0
     - 0 (11 extra iterations)
     - not run
     - 44,741
     - 80,059 placed
   * - r18
     - 0bc6f77
     - 482ae45, the same run
     - first ECO round (flow report; second round, finish and sign-off not run)
     - -33.2
     - -265.8
     - -3.3
     - 0
     - 0
     - 44,741
     - not counted
   * - r18
     - 0bc6f77
     - 4851114, the same build folder, second ECO round
     - finish (flow report; sign-off: SIGNOFF FAIL, -38.8 ps)
     - -38.8
     - -1,247.3
     - +6.9
     - 0
     - 0
     - 44,741
     - 88,741
   * - r18
     - 0bc6f77
     - 19a8682, a copy of the build folder, third ECO round (``flow/eco_sizing.tcl``)
     - finish (flow report; sign-off: SIGNOFF FAIL, +5.2 ps, hold +3.7 ps, clocks and electrical open)
     - +5.2
     - 0.0
     - +3.7
     - 0
     - 0
     - 44,741
     - 88,770
   * - r18 clock Vt trial
     - 0bc6f77
     - flow/eco_clock_vt.tcl of commit b389c39 outside the build, on r18's second-round database
     - no routing (flow's own report: latest port register 59.0 to 46.8 ps after the mean of all registers, 33 cells to SLVT; not judged by sign-off)
     - -38.8
     - -1,247.3
     - +6.9
     - 0
     - 0
     - 44,741
     - 88,741
   * - r18 clock Vt trial 2
     - 0bc6f77
     - flow/eco_clock_vt.tcl of commit 6122651 outside the build, on r18's third-round database
     - no routing (flow's own report: latest port register 58.0 to 45.9 ps after the mean of all registers, 32 cells to SLVT; not judged by sign-off)
     - +5.2
     - 0.0
     - +3.7
     - 0
     - 0
     - 44,741
     - 88,770
   * - r19
     - 1a84956
     - commit 1a84956 from an empty build folder
     - global routing, before repair (stopped during the hold repair; setup repair ended at -46.5 ps on the victim queue's reservation count)
     - -108.9
     - -28,876.8
     - -42.6
     - not read
     - not run
     - 44,741
     - 80,851
   * - r19 b
     - f1d3bba
     - commit f1d3bba from an empty build folder (ECO stages of commit dcefd6a)
     - detailed routing, before the first ECO round (the round, started again after a stop on a procedure name, repaired to -66.5 ps on its own view and was stopped in its detailed routing; the later rounds, finish and sign-off never ran; global routing -171.4 ps / TNS -105,200.9 before repair and -78.2 / -44,456.7 after)
     - -104.8
     - -41,794.3
     - -10.9
     - 0
     - 0 router violations
     - 44,741
     - 81,613 placed
   * - r19 c
     - 904db09
     - commit 904db09 from an empty build folder
     - floorplan (stopped: starting utilization 56.58% against at most 56.5%)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 44,741
     - not placed
   * - r20
     - f1d3bba
     - commit f7cf13f from an empty build folder, started again from commit 645bcd3 after the second ECO round
     - finish (flow report; the third ECO round's mended repair passed on the database where the former one stops; sign-off not ended at this record)
     - -71.9
     - -17,155.7
     - +4.6
     - 0 (13 extra iterations)
     - 0 router violations
     - 44,741
     - 89,749 placed
   * - r20 b
     - f1d3bba
     - commit 3f0d6a4 on run r20's build folder, from the clock Vt stage on
     - sign-off (SIGNOFF FAIL: DRC, LVS and routing passed, failing only on run r20's stale pending rows; slack -26.0 ps and -71.3 ps at outputs, clock-pin slew 65.252 ps; rate checks open)
     - -71.9
     - -17,155.7
     - +4.6
     - 0 (run r20)
     - 0 at sign-off
     - 44,741
     - 89,749 placed
   * - r21
     - b2021bf
     - commit b2021bf from an empty build folder; from the second ECO round's database on, commit c590d0a (same flow)
     - sign-off (SIGNOFF FAIL: every layout and timing check passed, slack and clocks failing only on run r20 b's stale pending rows; the checks that rest on the workload run open on the rate misses)
     - +4.4
     - 0.0
     - +7.2
     - 0 (12 extra iterations)
     - 0 at sign-off
     - 44,741
     - 90,648 placed

Records
=======

Each run above has a short record in this folder, titled with the run's name:
what the reports showed, the cause, the fix that followed and the figures
before and after. ``signoff.csv`` holds the main figures of the last run
that wrote it with ``make signoff SIGNOFF_FLAGS=--record`` (the sign-off
command writes it); its ``record`` check compares later runs with it.

``img/r10_final.png``, ``img/r12_final.png``, ``img/r13_final.png``,
``img/r14a_final.png`` and ``img/r14a4_final.png`` are
``build/flow/reports/final.png`` of runs r10, r12, r13, r14 a and r14 a4 (r14
base's routed database is r12's, whose picture stands for it), and ``img/r14a_congestion.png`` is r14 a's
``build/flow/reports/5_1_congestion.png`` (the first global route), and
``img/r15p_congestion.png`` the same picture of run r15 p, and
``img/r16_final.png`` and ``img/r17_final.png`` the final pictures of runs
r16 and r17, and ``img/r18_place.png`` and ``img/r18_final.png`` the placement and final pictures of run r18,
and ``img/r19_place.png`` the placement picture of run r19,
and ``img/r20_final.png`` the final picture of run r20,
and ``img/r21_place.png`` the placement picture of run r21, ``img/r21_congestion.png`` its
``build/flow/reports/5_1_congestion.png`` and ``img/r21_final.png`` its final picture,
and ``img/r19b_route.png`` the picture of run r19 b's routed database
(``5_route.odb``, ``flow/picture.tcl`` with ``VIEW=route`` run on it outside
the build),
written by
``flow/picture.tcl`` and ``flow/global_route.tcl``, scaled to 600 pixels wide with ImageMagick
(``convert final.png -resize 600x -colors 128 -strip``).
