====================================================================
r19: five victim entries, and fill and WRITE streams into full sets
====================================================================

Run r19 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean
clone of commit 1a84956 with an empty build folder, started at 15:21 and
stopped in its global routing at 18:05. Run r19 b is the same command in a
clean clone of commit f1d3bba, whose RTL mends the path that r19's global
routing showed, started at 18:09 with an empty build folder. The RTL
changes and the rate figures come first, because run r19 b was not finished
when this record was written. Section 4 gives the stage it had reached.

1. Streams and causes
=====================

The ``workload`` run measured fills and WRITEs only in sets with free ways
and on lines without a compressed partner. Five streams into full sets were
added to it (testbench of commit fcad8cc, specification section Performance
measurement). On RTL 0bc6f77 they gave the rates below, the same at 4 and at
8 lanes, and the run failed on all five.

.. list-table:: Rates of the new streams in cycles per line (``workload``
   run, seed 1, 4 and 8 lanes alike)
   :header-rows: 1

   * - Stream
     - RTL 0bc6f77
     - RTL 1a84956
     - RTL 1a84956 with seven victim entries (not adopted)
     - RTL f1d3bba
   * - Fills that evict
     - 3.99
     - 2.00
     - 2.00
     - 2.00
   * - Fills that pair
     - 4.00
     - 2.99
     - 2.00
     - 3.47
   * - Fills beside a partner that cannot pair
     - 4.00
     - 2.99
     - 2.00
     - 2.99
   * - Fills in place beside a partner
     - 10.00
     - 10.00
     - 10.00
     - 10.00
   * - WRITE hits beside a partner
     - 10.00
     - 10.00
     - 10.00
     - 10.00

The figures for RTL 0bc6f77 come from ``make sim`` and ``make sim-lanes8``
with the testbench of commit fcad8cc on that RTL, in which the other 11 runs
passed. Those for RTL 1a84956 come from Verilator builds of commit fcad8cc at
both lane counts, in which the other 11 runs passed too. The fourth column is
a copy of that tree with ``VICTIM_DEPTH`` = 7, at 4 lanes only. The last
comes from Verilator builds of commit f1d3bba (testbench of commit 3737beb)
at both lane counts, in which the other 11 runs pass.

Three causes were read from the issue cycles of the streams:

* Fills that evict. A fill reserved two victim entries at issue, returned the
  unused one at ``@3`` and pushed its victim at ``@5``, which left at
  ``@6``. The entry count is a register, so that transfer was seen at
  ``@7``. A fill about to issue two cycles after the one before found four
  entries taken and issued only two cycles later again.
* Fills that may still pair. The fit is known only at ``@8``, because
  compressor stage 1 is shared by fills and WRITEs at the same offsets, so
  such a fill pushes its allocation way's line as a tentative victim at
  ``@5`` and keeps the entry until the line has left the queue at ``@10``.
* Fills and WRITEs beside a compressed partner claim the split engine at S2
  and hold it, with both their victim entries, to the commit at ``@9``. No
  other fill or WRITE issues in between.

2. Change
=========

The victim queue has five entries, three of them in the ring behind the two
port slots, and a fill returns the entries that its victim frame leaves
unused at S2, in the same late select as a WRITE's release (RTL commit
1a84956). A fill about to issue in a stream of fills that evict one line
each now finds three entries taken (the victim at the port, one entry
reserved for the next push and one kept by the fill issued two cycles
before), so it finds its two free.

The scan netlist's cell area grows from 10,610.6 to 10,869.0 um2, which is a
starting utilization of 56.36% in the frozen outline against 56% with 0.5%
allowed either side (``make floorplan_checks THREADS=4`` on commit 1a84956,
15 of the 15 items it judges passed; run r19's floorplan gave the same
figure).

Run r19's global routing showed the cost of the exact count at S2. Its worst
path before repair, at -108.9 ps, ran from the way-disable mask through the
pseudo-LRU choice of the victim way, the valid lines of that way and five
gates of arithmetic behind the late release, to the victim queue's
reservation count. The repair left it at -46.5 ps, with 27 endpoints still
failing, the other worst ones on the same cone (the reservation outcome
``free_kept`` at -103.1 ps before repair):

.. code-block:: text

   Startpoint: u_regs.way_disable[5]$_SDFFE_PN0P_
   Endpoint: u_victim_queue.reserved[2]$_SDFF_PN0_
     ...  1202.0 ^ _058898_/Y (AOI22x1_ASAP7_75t_SL)
     ...  1446.0 ^ u_victim_queue.reserved[2]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                            -108.9   slack (VIOLATED)
       final |  ... |  -46.542 |   -58239.8 |     -395.5 |     27 | u_victim_queue.reserved\[2\]$_SDFF_PN0_/D

RTL commit f1d3bba takes the count off that path. A fill returns one entry
at S2 when no enabled way of its set holds two lines, a condition of the tag
words and the mask alone, and the rest at ``@3``, and the victim queue
selects its next reservation count among six precomputed values. Run r19 was
stopped and r19 b started on that commit. The price is the pairing stream,
3.47 instead of 2.99 cycles per line, because once its first 64 fills have
paired every set holds a way with two lines. The scan netlist's cell area is
10,902.1 um2, 56.44% at start (run r19 b's floorplan).

The 12 runs of ``make sim`` and ``make sim-lanes8`` pass but for the
``workload`` run, whose four remaining misses are listed in
``signoff/pending``. The pipeline model releases a fill's entries as the RTL
does, and ``make model`` finds no error at one and two sets.

Sign-off's coverage and mutation checks need every bench run to pass, so on
this tree they stop at the ``workload`` run and measure nothing
(``signoff run --only lock,design,bench,mutants,coverage`` ended SIGNOFF
PARTIAL with bench, coverage and mutants open). On RTL 1a84956 the same
checks, run on a copy whose ``workload`` run allows 10 cycles per line, gave
100% of lines (990 of 990), 100% of branches (393 of 393), 90% of mutants
(27 of 30) and 85% of control mutants (17 of 20). Survivors 3, 18 and 28 are
those of RTL 0bc6f77. Survivors 91 and 92 change the dropped flag of a ring
entry in the victim-queue compare, and 96 inverts the free-entry outcome
chosen after a pop. None of the three failed a run of the testbench of
commit fcad8cc, so the ``backpressure`` run gained two checks with
``victim_ready`` held low (testbench commit 3737beb). READs of lines whose
tentative victims were dropped in the ring must be answered in 7 cycles,
READs of lines whose victims wait in the ring must not be answered, and
after one transfer from a queue of five victims a fill that needs two
entries must keep waiting. Builds of each mutant fail these checks, with
the RTL's own assertions on and off. On RTL f1d3bba with that testbench the
same copy gave 100% of lines (993 of 993), 100% of branches (397 of 397),
90% of mutants (27 of 30, survivors 3, 18 and 28) and 100% of control
mutants (20 of 20).

3. What was not mended
======================

The pairing streams and the streams beside a partner miss the rate. Three
ways to mend them were worked through, and each was rejected on area or on
the rate of another order:

* Seven victim entries. A copy of the tree with ``VICTIM_DEPTH`` = 7
  brought both pairing streams to 2.00 and left the streams beside a
  partner at 10.00 (table above). Its scan netlist's cell area is
  11,452.1 um2, a starting utilization of 57.67%, against at most
  56.5% (``make floorplan_checks THREADS=2`` on the copy).
* A fit known before ``@8``. A fill's line is known at issue, but compressor
  stage 1 takes two cycles of every fill and WRITE at 4 lanes and is full in
  a stream issued every second cycle. A fill that used it at an offset
  ``a`` other than the WRITE's ``@6`` meets a WRITE issued ``6 - a`` cycles
  before it, an order that then issues more slowly. A second fit check for
  fills alone needs the subtractors of every encoding over a whole line,
  which is about the size of stage 1.
* Claims that overlap. If a second fill or WRITE beside a partner issued
  under a claim, it would overwrite the grown line (512 bits, loaded at
  ``@7``) and the partner image (256 bits, loaded at ``@4``) that the first
  one's split needs after its commit. In a stream issued every second cycle
  up to five claims are in flight, each needing its own copies, and twelve
  victim entries (specification, section Queues and credits).

4. Layout
=========

.. list-table:: Flow reports of runs r19 and r19 b (func, setup at SS, hold
   at FF, ps)
   :header-rows: 1

   * - Stage
     - r19 WNS / TNS / hold FF
     - r19 b WNS / TNS / hold FF
     - r18 WNS / hold FF
   * - Placement
     - -6.8 / -89.7 / -5.6
     - -42.4 / -125.8 / -9.8
     - -2.5 / -4.2
   * - Clock tree
     - -15.8 / -86.7 / +10.0
     - -56.5 / -16,409.2 / +10.0
     - -0.4 / +10.0
   * - Global routing, before repair
     - -108.9 / -28,876.8 / -42.6
     - -171.4 / -105,200.9 / -26.9
     - -161.5 / -39.7
   * - Global routing, after repair
     - not run
     - -78.2 / -44,456.7 / +9.5
     - -42.4 / +10.0
   * - Detailed routing, extracted
     - not run
     - -104.8 / -41,794.3 / -10.9
     - -49.9 / -13.0

Run r19's placement holds 80,851 cells with taps, 12,113.0 um2 and 59.14% of
the core, and run r19 b's 81,613 cells, 12,186.0 um2 and 59.31% (r18:
80,059, 11,868.0 um2, 58.60%). The worst placement path of r19 b runs from
the victim queue's slot select to the output ``victim_dirty`` (-42.4 ps, then
``victim_addr`` at -13.5 ps), before the buffering of the later stages. Run
r19 was stopped while its global routing repaired hold, after the setup
repair had ended at -46.5 ps.

After the clock tree the worst paths of both runs run from the victim
queue's slot select register to the victim outputs: -15.8 ps in r19 and
-56.5 ps in r19 b, with 543 multiplexers under that one register. The
queue's registers span 59 to 189 um in x and 6 to 234 um in y in both
placements, so the select's fanout tree runs along the whole east edge. Run
r19 c (RTL commit 904db09, stopped after its floorplan) kept the select in
nine copies, one for the address and dirty flag and one for each 64 data
bits. Its scan netlist grew by 1,107 cells and 63.4 um2 (483 of the cells
inverters), to a starting utilization of 56.58% against at most 56.5%, so
the copies were taken out again (commit 54462b7) and run r19 b was resumed
from its clock-tree database. The victim outputs are left to the repair at
global routing and the ECO rounds. Before the repair of run r19 b's global
routing the worst path runs from the pipeline's stage record to the WRITE
data buffer (-171.4 ps), and the victim outputs follow at -158.0 ps.

The repair at global routing (run again from the clock-tree database when
the run was resumed, with the same figures before it) ended at -78.2 ps with
TNS -44,456.7 ps, zero overflow after 13 extra iterations, and hold met at
both corners. The failing endpoints were counted by unit and stage with
``flow/path_classes.tcl`` on ``5_1_global.odb`` outside the build (the
``path_classes`` target's first pass for that stage, 4 threads): 1,152 in 29
classes, among them

* the victim outputs, 508 endpoints from -78.3 ps, behind the slot select:
  72.8 ps from its clock pin, 293.4 ps of cells and 143.7 ps of wire;
* the pipeline's stage 6 to compressor stage 1, 236 endpoints from
  -77.5 ps, and stage 7 to the victim queue's entry gates, 25 from -75.6 ps;
* the decompressor's stage 4 to stage 5, 150 endpoints from -59.2 ps;
* 25 further classes from -63.2 ps (tag macro read to the victim queue)
  down to -4.7 ps.

Run r18 stood at -42.4 ps with TNS -86.0 ps at the same point. Its starting
utilization was 55.79% against 56.44% here, and its placement held 80,059
cells against 81,613.

On that database the slot select sits at x = 64.5 um, beside 53 of its 566
loads behind its 37 buffers: most of them the victim address multiplexers
(an AO21 and a NOR2 a bit), placed beside the slot registers' address bits,
which the queue's address compare also reads. The other 513 are 512 AND2
gates of the data multiplexers at x = 180 to 188 um over the whole height
and an inverter among them, which drives a second tree of 37 buffers and
527 loads for the other polarity. Run r18's register and multiplexers stood in
the same places (its final database), and its ECO rounds met setup. Two
probes, outside the build:

* Rebuilding the buffer tree behind the select by location
  (``flow/retired/fanout_tree_r19b.tcl``, on ``5_1_global.odb`` with
  placement parasitics) took the worst victim output from -76.7 to
  -388.8 ps. The trial fed the inverter's tree from one of its leaves and
  grouped branches by count alone, so some branch nets spanned long wires.
* A copy of the read pointer kept for the port multiplexers alone (a clone
  of commit 49db4ce with one ``(* keep *)`` register in
  ``l2c_victim_queue``) gave a starting utilization of 56.37%
  (``make floorplan_checks THREADS=4``) and a placement at +1.1 ps with TNS
  0 (``make place THREADS=4``; run r19 b's placement ran at 8 threads). The
  copy was placed at x = 67.4 um, beside the address multiplexers. It was
  not laid out further and is not in the RTL.

Detailed routing ended with no router violation and no net without wires.
On its extracted parasitics the worst path runs inside the decompressor,
from ``g_half[14].half_copy`` to ``out_line[443]`` (-104.8 ps), with its
launch clock at 562.0 ps and its capture at 450.2 ps: the captured register
hangs on a clock-gate copy two buffers below a leaf driver, and the launched
one three pads and a leaf buffer further down. Hold at FF was -10.9 ps,
TNS -111.4 ps.

From detailed routing on, run r19 b uses the flow of commit 6122651 or later
(run r19 did not reach it). Its ECO
stages pad the clock drivers of early port registers against the mean clock
arrival of all registers, the mean that sign-off's clocks check measures
from, and not against the port registers' own mean, which lay 13.7 ps later
on run r18's second-round database. The clock Vt stage (``CLOCK_VT=1``, now
the default) follows the last ECO round. Run outside the build on run r18's
third-round database with that commit's script, it took the latest port
register from 58.0 to 45.9 ps after the mean with 32 cells to SLVT, setup
and hold unchanged, where sign-off allows 46.85 ps.

Before its ECO rounds the run's clone was brought to commit 52512a1, whose
ECO stage also buffers each output port that logic other than a buffer or an
inverter drives. The first round then stopped at its port-register report
(STA-0137): the procedure for the mean of all registers was named
``mean_clock_arrival``, as is a procedure of the sign-off SDC helper that the
constraints source, and the mode switch ahead of the report read the
constraints again. The run on run r18's database described above had
read no constraints after sourcing it. Commit dcefd6a renames
the procedure, and the round was started again from the routed database
with the clone at that commit. ``rsp_hit`` was driven by an AOI21 in run r18's final
database and again on run r19 b's pre-repair global-routing database
(``5_1_pre.odb``); on that database the step, run outside the build,
reported ``rsp_hit``, inserted one BUFx2 and legalized it 0.7 um from its
place. The RTL, constraints and every stage before the ECO rounds are those
of commit f1d3bba.

The restarted first round read its input at -104.8 ps (hold at FF
-10.9 ps) with three slew or capacitance misses. Its port-register pads, in
three passes, took the farthest port-register driver from 49.5 to 48.1 ps
from the mean of all registers (524.4 ps at SS), the farthest under a
copy of a victim slot's clock gate throughout, against 46.85 ps at
sign-off; two drivers more than 20 ps early were left. It buffered ``rsp_hit``. Its
setup repair resized 1,091 cells and inserted 25 buffers and ended at
-66.5 ps on its own view, with its 10 ps margin, and 725 endpoints still
failing (worst ``victim_data[24]``); the hold repair added 237 buffers. The
round added 374 cells, changed 2,386 nets and was routing the block again
in detail when this record was written. No ECO round, no finish stage and
no sign-off of RTL 1a84956 or f1d3bba had ended.
