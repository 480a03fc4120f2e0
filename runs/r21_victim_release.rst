=====================================================================
r21: victim entries returned at @2, and the layout of RTL b2021bf
=====================================================================

Run r21 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean
clone of commit b2021bf with an empty build folder, started at 10:56 and
stopped during its third ECO round. The same command in a clean clone of
commit c590d0a, whose RTL, constraints and flow are those of b2021bf,
with the build folder kept, resumed it from the second ECO round's database
at 15:49 and ended at 17:51. Its RTL returns a fill's unused victim entries
at ``@2``. The streams that led to that change, the change itself and the
copies tried for the streams that still miss come first. Section 4 gives
the layout and section 5 its sign-off.

1. Streams
==========

Two fill streams into full sets joined the ``workload`` run (testbench of
commit 01e011f, specification section Performance measurement). In the
first, every set holds seven incompressible lines and one compressible pair,
and 192 incompressible fills each evict one single line, never the pair. In
the second, every way of every set holds a pair, and 128 incompressible
fills each evict a pair. On RTL f1d3bba they took 2.67 and 3.98 cycles per
line at 4 and 8 lanes alike, so the run fails on both.

The first stream was slow for the reason given in run r19 b's record: a
fill returned one of its two reserved entries at S2 only when no enabled
way of its set held two lines, and the rest at ``@3``. A pair in another
way of the set held back the early return, so the fill about to issue two
cycles later found four entries taken and waited.

2. Change
=========

A fill now returns at ``@2`` the entries that its victim frame leaves
unused (RTL commit b2021bf). The count is formed from the registered S2
result (kind, claim and the victim frame's valid lines), and the victim
queue keeps two more registered outcomes, "one entry free" with and without
a pop, beside the two "two entries free" outcomes that it had. The issue
check of the same cycle then takes the registered outcome and the early
count:

.. code-block:: text

   free_pair = free_registered | (single_registered & |release_now) | release_now[1]

No tag compare, pseudo-LRU choice or adder lies on that path, unlike the
exact S2 count of RTL 1a84956, which missed setup by 46.5 ps after repair in
run r19. The S2 release of one entry and its condition on the ways of the
set are gone.

.. list-table:: Cycles per line of the fill streams in full sets
   (``workload`` run, seed 1, the same at 4 and 8 lanes)
   :header-rows: 1

   * - Stream
     - RTL f1d3bba
     - RTL b2021bf
   * - Fills that evict one line, sets of single lines
     - 2.00
     - 2.00
   * - Fills that evict one line beside a pair
     - 2.67
     - 2.00
   * - Fills that evict a pair
     - 3.98
     - 3.98
   * - Fills that pair
     - 3.47
     - 2.99
   * - Fills beside a partner that cannot pair
     - 2.99
     - 2.99
   * - Fills in place beside a partner
     - 10.00
     - 10.00
   * - WRITE hits beside a partner
     - 10.00
     - 10.00

The figures for RTL f1d3bba come from ``make sim`` and ``make sim-lanes8``
with the testbench of commit 01e011f on that RTL, and those for RTL
b2021bf from the same targets at commit fdf835a. The other 11 runs
pass on both, and the streams in sets with free ways and the four mixes
stay at 2.00. ``make sim`` has no ``--assert``, so a build of commit 0d57a7c
with it was also run outside the repository: the 11 runs pass with the
RTL's assertions on (among them that no push finds the queue full and
that a release never exceeds the reserved entries), and the ``workload``
run fails only on its rate streams. The scan netlist's cell area is 10,886.2 um2, a starting
utilization of 56.40% (``make floorplan_checks THREADS=4`` at commit
b2021bf, 15 of 15 items passed; run r21's floorplan gives the same figure),
against 10,902.1 um2 and 56.44% on RTL f1d3bba.

The pipeline model returns a fill's unused entries at S2, after the issue of
that cycle, which is when the bank's issue check first counts them. ``make
model`` found no error at one and two sets (4,515,148 and 5,008,757 states).
A seeded fault in which such a fill returns both entries whatever its
victim frame holds (``model/faults/pipeline-fill-entries-released.patch``)
is caught with "victim pushed without a reserved entry" in 9 s.

3. Copies tried for the streams that still miss
===============================================

Three kinds of stream still miss the rate. Copies of commit b2021bf with a
deeper victim queue (``VICTIM_DEPTH`` in ``rtl/l2c_pkg.sv``, the queue's
counters widened to four bits for 8 and 9 entries) were built outside the
repository, run with ``make sim`` and put through ``make floorplan_checks
THREADS=4``. Their ``backpressure`` run fails, because it fills a queue of
five entries, and the table gives only the rates of the ``workload`` run.

.. list-table:: Victim-queue depth, 4 lanes
   :header-rows: 1

   * - Entries
     - Fills that evict a pair
     - Fills that pair, and beside a partner
     - Fills in place and WRITE hits beside a partner
     - Starting utilization
   * - 5 (b2021bf)
     - 3.98
     - 2.99
     - 10.00
     - 56.40%
   * - 7
     - 2.66
     - 2.00
     - 10.00
     - 57.72%
   * - 8
     - 2.00
     - 2.00
     - 10.00
     - 58.19%
   * - 9
     - 2.00
     - 2.00
     - 10.00
     - not synthesized

Eight entries meet the rate for every stream but those beside a partner, as
section Queues and credits of the specification counts, and take the
starting utilization 1.69% past the 56.5% that the frozen outline allows.
The copies with seven and eight entries are the third and fourth attempts
at the pairing streams, after the exact S2 count of RTL 1a84956 (2.99 at
the time, setup missed) and the release at ``@2`` (2.99), and run r19's
record works through two more (a fit known before ``@8``, and claims that
overlap).

The streams beside a partner stay at 10.00 with any number of entries,
because the split engine and not the entries holds them back. A claim
lasts from S2 to the commit at ``@9``, so one engine serves one claim in
nine cycles. The engine keeps the partner image (256 bits, loaded at
``@4``) and the grown line (512 bits in the commit register) for the split
after the commit.

A copy of commit 0d57a7c with two split engines was built outside the
repository and run with ``make sim`` (RTL assertions on). A claim takes a
free engine, each engine has its own registers and partner image, and the
claimer writes its grown line at its own commit, so that the commit
register need not be kept for the split. Fills and WRITEs issue while one
engine is free. Both streams beside a partner then took 4.98 cycles per
line, and the starting utilization rose to 56.84% (cell area 11,080.4 um2,
``make floorplan_checks THREADS=4`` on the copy). The copy also failed
seven other runs (split, evict, snoop, backpressure, resets, model_cases
and random) on victim data and order, because a split without a target
reads its partner from a frame that the commit has already overwritten, and
a split's victims now leave after those of operations issued after its
claimer. Those were not mended, since the rate and the area already miss.

Reaching one claim every two cycles needs five engines, each with its own
partner image, and twelve victim entries. That was counted and not built:
the partner images alone are 1,280 bits, more than two victim entries,
which already take the outline past 56.5%.

4. Layout
=========

.. list-table:: Run r21, flow reports, func mode (SS setup, FF hold)
   :header-rows: 1

   * - Stage
     - Ended
     - WNS (ps)
     - TNS (ps)
     - Hold FF (ps)
     - Other
   * - Synthesis
     - 10:58
     -
     -
     -
     - 65,049 cells
   * - Floorplan
     - 10:59
     -
     -
     -
     - starting utilization 56.40%
   * - Placement
     - 11:13
     - -1.0
     - -7.3
     - -7.2
     - 81,444 cells with taps
   * - Clock tree (placement parasitics)
     - 11:28
     - -20.0
     - -2,013.7
     - +9.0
     - run r20: -56.5 / -16,409.2 / +10.0
   * - Global routing, before repair
     - 11:58
     - -152.4
     - -56,799.9
     - -65.3
     - run r20: -171.4 / -105,200.9 / -26.9
   * - Global routing, after repair
     - 13:01
     - -51.2
     - -1,835.1
     - +3.0
     - 0 overflow after 12 extra iterations; run r20: -78.2 / -44,456.7 /
       +9.5
   * - Detailed routing, extracted
     - 13:33
     - -52.9
     - -3,883.7
     - -4.7
     - 0 router violations; run r20: -104.8 / -41,794.3 / -10.9
   * - First ECO round, routed and extracted
     - 14:16
     - -7.0
     - -19.8
     - +3.0
     - 171 port clock pads, ``rsp_hit`` buffered, 338 cells added, 0 router
       violations; 14 pins over their slew or capacitance limit; shift
       mode hold +5.4 at FF; run r20: -71.1 / -22,853.2 / +4.8
   * - Second ECO round, routed and extracted
     - 15:00
     - -0.3
     - -0.3
     - +5.2
     - 10 port clock pads, 68 cells added, 0 router violations; 19 pins
       over their slew or capacitance limit; port registers up to 52.9 ps
       from the mean of all registers; shift mode hold +5.2 at FF; run r20:
       -66.8 / -17,757.7 / +7.3

The stage reports of the routed database and of the second round's
database, as the next round reads them:

.. code-block:: text

   5_3_pre func   setup SS  WNS     -52.9 ps  TNS     -3883.7 ps
   5_3_pre func   hold FF   WNS      -4.7 ps  TNS        -4.7 ps
   5_4_pre func   setup SS  WNS      -7.0 ps  TNS       -19.8 ps
   5_5_pre func   setup SS  WNS      -0.3 ps  TNS        -0.3 ps
   5_5_pre func   hold FF   WNS       5.2 ps  TNS         0.0 ps
   Input slew and cap misses    19

The worst path left after the second round runs from
``u_data_array.frame[114]`` to ``u_decompressor.out_line[440]`` (-0.3 ps),
the read word through the half select and the decompressor. The worst
paths of the routed database ended at ``fill_addr[9]`` (an input, -52.9
ps) and at the victim outputs behind ``u_victim_queue.slot_read`` (-48.7
ps), which the first round repaired.

The third ECO round (sizing and slew repair) ran from 15:49 to 16:31 on
the second round's database. Its setup repair resized 54 cells (47 to a
faster Vt, 7 up), its slew repair resized 4 and added 11 buffers, and hold
repair added 1 buffer; detailed routing ended with 0 violations. The clock
Vt stage swapped 31 clock cells to SLVT and left the port registers from
-18.8 to +44.6 ps about the mean clock arrival (46.85 allowed). The finish
stage ended at 16:46:

.. code-block:: text

   Input slacks   370.1, 19.8, 7.8, 4.4, 15.8, 7.8 ps (setup SS, hold SS, hold FF: shift, then func)
   Output slacks  370.1, 19.8, 7.2, 4.4, 15.5, 7.2 ps (setup SS, hold SS, hold FF: shift, then func)
   6_final func   setup SS  WNS       4.4 ps  TNS         0.0 ps
   6_final func   hold FF   WNS       7.2 ps  TNS         0.0 ps
   6_final shift  hold FF   WNS       7.2 ps  TNS         0.0 ps
   Placed cells (taps, no fill)              90648
   Cell area                               13198.0 um2
   Utilization                               61.57 %

The first two lines are the clock Vt stage's (``build/flow/logs/5_6_clock_vt.log``),
the rest the finish stage's (``6_2_timing_*.log``, ``6_1_finish.log``).
``img/r21_place.png`` is the placement picture, ``img/r21_congestion.png``
the congestion map after global routing, densest in the channels between
the data macros and around the centre line, and ``img/r21_final.png`` the
routed bank.

5. Sign-off
===========

Sign-off (``signoff`` 1.6d, ``signoff run signoff/l2c_bank.toml -j 8
--record`` inside ``make signoff``) ended ``SIGNOFF FAIL l2c_bank (not
signed off): 19 passed; failed: slack, clocks; open: bench, coverage,
mutants, gatesim, power, ir, goals, faults``. Slack and clocks failed only
on four pending rows of run r20 b under which nothing failed any more; the
rows are removed. Their items, and those of the other layout checks:

.. code-block:: text

   setup/func/SS         pass 0.004416 ns, u_decompressor.g_half[1].half_copy to u_decompressor.out_line[491]
   output_setup/func/SS  pass 0.006311 ns, u_victim_queue.slot_read to victim_data[487]
   hold/func/FF          pass 0.007222 ns, u_pipeline.stage[3][60] to u_pipeline.stage[2][65]/SI
   output_hold/func/FF   pass 0.030853 ns, u_victim_queue.g_slot[1].held[455] to victim_data[455]
   port_skew/func/SS/clk pass 0.041125 ns (at most 0.04685), 0 of 4506 port registers over
   slew/func/TT          pass 47.626 ps (at most 60), 0 of 17906 pins over
   electrical            pass 13 of 13 (worst data slew 0.308 ns at SS, at most 0.32)
   drc                   pass 3 of 3 (258 rules on 96 of the die's 480 windows)
   lvs                   pass 7 of 7
   routing               pass 5 of 5 (0 violations, 0 opens, 0 shorts)

The checks that stay open all rest on the ``workload`` run, which fails on
the rate misses of section 3: bench (``fills that pair: 2.99 cycles per
line`` first), coverage and mutants (which stop at that run), gate
simulation on both netlists, power and IR drop (whose activity is that run
on the final netlist), the five bench goals, and the five seeded faults
(each of which needs that run to pass without the fault). ``signoff/pending``
lists each with its reason. The sign-off's figures are in
``runs/signoff.csv``, and ``make checks`` passed (scan chains, gate-level
reset and ready checks, start utilization, layout checks and the ECO repair
check).

The deck of the ``drc`` check runs on 96 of the die's 480 windows, drawn
from a seed. Four more draws ran on the same build folder after sign-off,
each ``signoff run signoff/l2c_bank.toml --only drc --seed N -j 4`` with a
folder of its own: seeds 2, 3, 4 and 5 passed, with 60,661, 57,771, 58,490
and 61,385 markers in the 17 or 18 rules that stock blocks break too, which
the check does not judge. The windows that no draw hit were not checked by
the deck; the draws may overlap, and their union was not counted.

6. Not run
==========

The copies of section 3 ran at 4 lanes only, with no gate simulation, model
run or layout. The depth of 9 was not synthesized. The two-engine copy's
functional failures were not mended, and a five-engine copy was not
built.
