==============================================================
r20: the third ECO round's slew repair, from a clean checkout
==============================================================

``make signoff`` from a clean checkout of commit f7cf13f stopped in the
third ECO round (``build/flow/5_5_eco.odb``, ``flow/eco_sizing.tcl``) with

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'split26097/Y'
    and net 'net26094' at grid (102885, 141075): found route to 1 pins, expected 7
    Error: eco_sizing.tcl, 49 RSZ-0074

so that commit gives no sign-off of the current RTL (f1d3bba). This record
gives the cause, the mend (commit f6e03e7), its check, a probe of the mended
step on the bank, and run r20, the first ``make signoff`` from an empty
build folder that takes the bank through the mended round.

1. Cause
========

``split26097`` is a load-splitting buffer that the setup repair of an
earlier ECO round added. The third round wraps ``repair_timing`` so that
its setup repair only swaps Vt and sizes cells up, and runs
``repair_design`` after it for the pins over their slew or capacitance
limit. On a routed database ``repair_timing`` sets the resizer's parasitics
source to detailed routing (its Tcl procedure calls
``est::set_parasitics_src detailed_routing`` when ``design_is_routed``
holds), and with that source ``repair_design`` builds the tree of each net
that it buffers from the global router's routes. An ECO round reads the
routed database and starts incremental global routing, so its router holds
routes only for the nets that it routes again in the session. For any other
net the route is empty, the tree holds only the loads in the driver's
routing cell, and where those are some but not all of the loads the
resizer stops with RSZ-0074.

2. Mend and check
=================

The wrapper is now ``flow/eco_sizing_repair.tcl``, which
``flow/eco_sizing.tcl`` sources and the third round's stamp names. It sets
the parasitics source to placement between the sizing repair and
``repair_design``. ``repair_design`` then builds each tree from its pins'
places and estimates the nets that it changes from those trees; the other
nets keep their extracted parasitics. The first two rounds and every
earlier stage are unchanged.

``make eco_repair`` (``tests/eco``, also in ``make ci`` and ``make
checks``) routes a block of 50 kit cells in which the flip-flop ``drv``
drives 24 NAND2 gates, one of them in its routing cell and 22 on a circle of
15 um, reads the routed block in a session of its own as an ECO round reads
the bank, and runs the wrapper under a 40 ps slew limit:

.. list-table:: ``make eco_repair`` and ``make eco_repair_bad`` (``make ci``
   in a clean clone of commit 645bcd3, empty HOME)
   :header-rows: 1

   * - Wrapper
     - repair
     - slew (pins over the limits, before and after)
     - kept nets
     - route
   * - ``flow/eco_sizing_repair.tcl``
     - returned
     - 73, 0
     - 49 kept their extracted wire capacitance, 3 changed their pins
     - changed nets routed
   * - copy without the switch (the wrapper of commit f7cf13f)
     - stopped: RSZ-0074, "found route to 1 pins, expected 24" on ``fan``
     - 73, 1
     - 49 kept
     - changed nets routed
   * - copy with ``estimate_parasitics -placement`` in place of the switch
     - returned
     - 73, 0
     - **46 did not** keep them (f10 0.19618 to 0.44856 fF, ...)
     - changed nets routed

Both broken copies fail the check, as ``make eco_repair_bad`` requires.

The first two rounds' setup repair (``flow/eco.tcl``) runs in the same
router state with buffering allowed, and no check covers it. Outside the
build, on the same block with clock periods of 150 and 100 ps, it found 24
failing endpoints each time, inserted three buffers (one to split loads),
resized 8 and 13 cells and did not stop.

3. Probe on the bank
====================

Outside the build, ``flow/eco_sizing.tcl`` of commit f6e03e7 ran on run
r20's routed database (``5_route.odb``, four threads, reports in a folder
of their own) up to its checkpoint ahead of detailed routing:

* input: setup -104.8 ps at SS (func), hold -10.9 ps at FF, 3 pins over
  their slew or capacitance limit, ``rsp_hit`` driven by logic;
* the sizing repair found 1,306 failing endpoints and resized 916 cells
  (304 larger, 612 to a faster Vt), ending at -67.4 ps on its own view with
  810 endpoints failing;
* ``repair_design`` found 10 slew violations and inserted 7 buffers in 10
  nets, and did not stop;
* the hold repairs inserted 111 and 32 buffers, to +8.0 ps;
* 356 cells added, 2,225 nets changed.

The probe was stopped in its detailed routing. The wrapper of commit
f7cf13f, run the same way from a checkout of that commit, did not stop on
this database either: the same sizing repair (916 cells, -67.4 ps), then
``repair_design`` found the same 10 slew violations and inserted 6 buffers
in 10 nets, and the first hold repair 205 buffers; it was stopped in its
hold repair.

On run r20's second-round database (``5_4_eco.odb``), which the third round
reads, the wrapper of commit f7cf13f, run the same way, stopped with the
error of the clean checkout, word for word: the sizing repair resized 219
cells and ended at -66.8 ps, and ``repair_design`` then stopped with
"RSZ-0074 Failed to build tree from global routes for pin 'split26097/Y'
and net 'net26094' at grid (102885, 141075): found route to 1 pins,
expected 7". The mended wrapper, in run r20's own third round on the same
database, passed that step (section 4).

4. Run r20
==========

Run r20 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean
clone of commit f7cf13f with an empty build folder, started at 03:42. Every
stage before the third ECO round has the same inputs at commit f6e03e7, so
the run was restarted from the mended commit once its second round had
written its database, and took the third round, the clock Vt stage, the
finish stage and sign-off from there. At global routing, at detailed
routing and in the first ECO round's repair (374 cells added, 2,386 nets
changed), run r20 gave run r19 b's figures; the first round's routed figures
are new, since run r19 b was stopped before them:

.. list-table:: Run r20, flow reports, func mode (SS setup, FF hold)
   :header-rows: 1

   * - Stage
     - Ended
     - WNS (ps)
     - TNS (ps)
     - Hold FF (ps)
     - Other
   * - Clock tree (placement estimate)
     - 04:12
     - -56.5
     - -16,409.2
     - +10.0
     - 
   * - Global routing, before repair
     - 04:46
     - -171.4
     - -105,200.9
     - -26.9
     - 
   * - Global routing, after repair
     - 05:24
     - -78.2
     - -44,456.7
     - +9.5
     - 0 overflow after 13 extra iterations
   * - Detailed routing, extracted
     - 06:07
     - -104.8
     - -41,794.3
     - -10.9
     - 0 router violations
   * - First ECO round, routed and extracted
     - 07:02
     - -71.1
     - -22,853.2
     - +4.8
     - 111 port clock pads, ``rsp_hit`` buffered, 374 cells added, 0 router
       violations; port registers 47.1 ps from the mean of all registers
   * - Second ECO round, routed and extracted
     - 07:48
     - -66.8
     - -17,757.7
     - +7.3
     - 1 port clock pad, 21 cells added, 0 router violations; port
       registers 47.4 ps from the mean of all registers
   * - Third ECO round, repair (mended wrapper), on its own view before
       routing
     - 08:00
     - -66.8
     - not reported
     - +8.0 (hold repair margin)
     - sizing repair: 764 failing endpoints, 219 cells resized (61 larger,
       158 to a faster Vt), 681 failing after it; ``repair_design``: 10
       slew violations, 7 buffers in 10 nets, no stop; hold: 7 and 1
       buffers; 15 cells added, 437 nets changed
   * - Third ECO round, routed and extracted
     - 08:30
     - -71.8
     - not reported
     - +4.6
     - 0 router violations; port registers from -21.3 to +49.1 ps about the
       mean of all registers (526.8 ps)
   * - Clock Vt stage
     - 08:37
     - -71.9
     - not reported
     - +4.6
     - 14 clock cells to SLVT; port registers from -21.2 to +37.4 ps
   * - Finish (final flow report)
     - 08:50
     - -71.9
     - -17,155.7
     - +4.6
     - shift mode: setup +376.4, hold +1.5 at FF; worst path ends at
       ``victim_data[341]``; 89,749 placed cells (taps, no fill), 61.39%
       of the core

The sign-off run of ``make signoff`` started at 08:49 on the finish stage's
database and had not ended when this record was committed (routing,
antenna, frozen, levels, goals, faults, rebuilt and record had not
reported), so ``runs/signoff.csv`` still holds run r18's figures. The
checks that had ended:

* passed: lock, size, structure, design, crossings, equiv, placement, grid,
  parasitics, corners, macros, rtl, exceptions, constrained, sdc;
* open on their pending rows: bench, coverage, mutants (the rate misses);
* slack: setup -26.0 ps at SS inside ``u_regs.hit_counter[1]`` (88
  endpoints), output setup -71.3 ps at ``victim_data[341]`` (458 of 1,112
  outputs); every hold item passed;
* clocks: the port registers within the limit; clock-pin slew 65.252 ps at
  TT against 60 ps at ``u_pipeline.g_line_slot[1].slot_enable[14]`` (4
  pins over);
* electrical: every slew, capacitance and port-buffer item passed; it
  failed only on the five rows of run r18 in ``signoff/pending`` under which
  nothing failed any more;
* drc: 12 wires, vias or pins of the database on M2 missing from the GDS,
  and markers of M2.S.6 (274), M3.S.6 (1,661), M4.S.2 (2), V1.M2.EN.2
  (22,345) and V1.S.3 (5) on the 96 of 480 windows that the deck ran,
  clustered near (145 to 152, 100 to 110) um for the first, second and
  fourth; lvs: the same 12 missing shapes. Run r18 had none; the cause was
  not read;
* gatesim: the ``workload`` run fails on both netlists, on the RTL's rate
  misses; power and ir: errors, since their activity is that run.

* routing: 17 of 21 items failed, on corner spacing from M2 to M7 (760,
  5,533, 1,944, 231, 16 and 6) and end-of-line and metal spacing on M3 and
  M4, where the flow's router reported none. The check notes that no wire
  has a patch, because ``extract_parasitics`` drops them. The clock Vt stage
  (``flow/eco_clock_vt.tcl``, first run in a closing run here) extracts
  parasitics and then writes the database that the finish stage reads,
  which may explain these and the DRC and LVS misses; this was not tried;
* goals: errors, since the failing ``workload`` run measured no bench
  figure; levels: not applicable.

``signoff/pending`` now holds these misses with run r20's figures in place
of run r18's layout rows.
``img/r20_final.png`` is the finish stage's
picture (``build/flow/reports/final.png``).


5. Run r20 b: the clock Vt stage without extraction
====================================================

The final DEF of run r20 holds 3 patch shapes (``RECT`` in a net's
routing), where the third ECO round's database written out as DEF holds
150,439. The clock Vt stage had called ``extract_parasitics`` and then
written its database, and the extraction drops the detailed router's
patches from the database in memory. The ECO rounds write their database
after detailed routing, which lays the patches again, so only the clock Vt
stage lost them.

Commit 3f0d6a4 extracts the stage's parasitics in a session of its own
(``flow/extract_spef.tcl``), and the stage reads that file. Commit b2021bf
also makes an ECO round that passes its input through copy the file instead
of writing the extracted database. Run r20 b is ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` in a clean clone of commit 3f0d6a4 on run r20's
build folder, started at 10:32. It took the clock Vt stage, the finish stage
and sign-off again on run r20's third-round database. The stage swapped the
same 14 cells and gave the same figures (-71.9 ps at SS, hold +4.6 ps func
and +1.5 ps shift at FF), and the final DEF holds 150,439 patch shapes.

Its sign-off ended

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 434 s
           fail pending/gds/wires: nothing fails under the pending row l2c_bank:lvs:gds/wires: remove the row
   FAIL  routing      5 of 6 items passed, 3074 s
           fail pending/rules: nothing fails under the pending row l2c_bank:routing:rules: remove the row
   SIGNOFF FAIL l2c_bank (not signed off): 16 passed; failed: routing, drc, lvs, faults; open: bench,
   coverage, mutants, gatesim, power, ir, slack, clocks, goals; not applicable: frozen, antenna,
   rebuilt, levels, record

so it passed DRC, LVS and routing, whose only failures were the
rows of ``signoff/pending`` that run r20 had left under them and under which
nothing failed any more. These rows are gone. The other checks gave run
r20's figures: slack (-26.0 ps in ``u_regs.hit_counter[1]``, -71.3 ps at
``victim_data[341]``), clocks (65.252 ps clock-pin slew at TT), and the
bench, coverage, mutants, gatesim, power, ir and goals checks open on the
rate misses. The faults check failed because its five seeded faults
cannot turn the already failing ``workload`` run from pass to fail; each
has a pending row now. Electrical, grid, macros, placement, exceptions,
constrained, sdc, equiv, crossings and the rest passed, and ``runs/signoff.csv``
holds the 16 figures that the run recorded. ``signoff/pending`` holds run
r20 b's misses.
