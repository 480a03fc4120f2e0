============================
Quedgeley-L2C design review
============================

.. sectnum::

Reviews
=======

The plan was reviewed before design work by engineers who had no part in it
and were given only the Quedgeley-L2C statement of work and the plan. They
worked concrete cases through it step by step, recomputed its budgets, and
reported only faults that they could show with a failing case. A first review
in three passes found R1 to R11. A second review of the corrected plan, done
the same way, found D1 to D4. The plan was corrected for every finding but
R10, which stands with its reason. The protocol models then found M1 to M5,
and the testbench found T1. A review of the third closure round's work order,
read against the requirements, the specification and run r14's record, found
R12 to R16 before the round began. A measurement of WRITE streams at the ports
then found R17.

Findings
========

Each finding is given below with its failing case, its severity, the fix or
the reason for none, and the test or run that covers it. Bench runs are named
as in the testbench, and ``make model`` runs the Murphi models.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Set 5 way 3 holds the pair ``A`` and ``A^1``, and the pseudo-LRU way 1
       holds dirty ``B``. A WRITE grows ``A`` to 40 bytes. The single pass read
       only ``A``'s half, so ``A^1`` and ``B`` were never read, and its one
       commit slot needed two addresses on single-port macros.
     - High
     - A WRITE to a compressed line whose partner is valid reads the whole
       frame. A grown line continues as a split with its own slots and keeps
       its set interlock and victim entries.
     - ``split``, with a target way holding a dirty pair in the same and in
       the other way group
   * - R2
     - A fill evicts a pair and needs the decompressor in two consecutive
       cycles while a read hit issued a cycle later holds S5. A WRITE's
       recompression meets a later fill's compressor stages, and 4 lanes hold
       the compressor for two cycles.
     - High
     - The reservation table covers the tag port, data port, compressor and
       decompressor. An operation that can evict reserves two decompressor
       slots.
     - ``evict``, ``write_merge``, ``random``
   * - R3
     - S4 took 240 ps of macro, 650 ps of wire and selects times 1.05, 25 ps
       of setup and 28 ps of uncertainty, 976 ps against 937 ps.
     - High
     - S4 keeps only the way-group select, and the half select moves to the
       decompressor input in S5. Wire and select are budgeted at 600 ps, which
       gives 923 ps.
     - Placed and routed timing of the S4 and S5 paths at SS
   * - R4
     - With ``victim_ready`` low, dirty ``B`` waits in the victim queue. A
       READ of ``B`` misses, and the old ``B`` is refetched and installed. An
       INVALIDATE of ``B`` answers I while the only dirty copy is queued.
     - High
     - Requests and fills to a line in the victim queue, or being evicted,
       wait at issue until its victim transfer completes.
     - ``backpressure``, with the queued line read, written, filled and
       invalidated. ``make model``, ``model_cases``
   * - R5
     - With ``WAY_DISABLE`` = 0xFE, or a tree that points at the hit way, the
       split target is the hit way. The partner is written over the upper half
       of the line that has just grown.
     - High
     - The target is chosen from the tree after the hit's update, among the
       enabled ways other than the hit way. With none, the partner is evicted.
     - ``split``, with seven ways disabled and with the tree at the hit way.
       ``way_disable``
   * - R6
     - ``prdata`` and ``pslverr`` came from ``clk`` registers into ports with
       2.25 ns of output delay on ``pclk``. Under the one-period crossing
       bound the slack was about -1.4 ns, and clock groups would have removed
       the bound.
     - High
     - ``paddr``, ``pwrite`` and ``pwdata`` are captured in ``pclk``.
       ``prdata``, ``pslverr`` and ``pready`` are loaded into ``pclk``
       registers after the synchronized acknowledge.
     - Functional-mode timing of every APB port at SS and FF. Crossings check
       at sign-off
   * - R7
     - The victim queue is nearly full and ``victim_ready`` is low. A WRITE at
       the head of the request queue waits for two victim entries, and the
       INVALIDATE behind it is what the interconnect waits for before it
       raises ``victim_ready``.
     - Medium
     - ``victim_ready`` must never wait for an output of the bank. The rule is
       part of the interface specification.
     - ``make model``, deadlock freedom under the rule. ``snoop`` and
       ``backpressure``, with writes and snoops mixed and ``victim_ready`` low
       for long stretches
   * - R8
     - The core raises a one-cycle acknowledge and ``rst_n`` is sampled low in
       the next cycle. ``pclk`` misses the pulse about one time in five, or
       ``pready`` rises with ``prdata`` = 0 while the core is in reset.
     - Medium
     - The acknowledge falls only after the synchronized request has fallen,
       and a core reset never shortens it. Read data and the error flag hold
       while it is high.
     - ``resets``, with ``rst_n`` pulsed at each phase of an APB read and
       write
   * - R9
     - A ``WAY_DISABLE`` write waits through a core reset and is performed
       three cycles after ``rst_n`` rises, when initialization has written
       only sets 0 to 2. The flush reads unwritten tags and sends random dirty
       victims.
     - Medium
     - A write while ``INIT_BUSY`` is set records the mask and starts no walk.
     - ``resets``, with a ``WAY_DISABLE`` write pending across an ``rst_n``
       pulse. Four-state reset simulation
   * - R10
     - The cell limit of 96,000 lets a synthesized netlist of up to 144,000
       cells pass the size check, so a doubled compressor would pass.
     - Medium
     - No change. The limit is a ceiling against gross error, set at twice
       the estimate because synthesis settings alone move the count by half.
       ``COMP_LANES`` was set to 4 from the 48,000 estimate, and the
       measured counts then became the planned size, which the project's
       cell-count check holds with a stated margin.
     - Placed cell count in the runs table and the README
   * - R11
     - 14,000 ``DFFHQNx1`` swapped for ``SDFHx1`` add 1,021 um2 and take a
       core sized at 56% to 59% before any repair.
     - Medium
     - The core is sized from the macros and the netlist after the scan swap,
       before taps and repair.
     - Floorplan check, starting utilization against 56%
   * - D1
     - Compressed lines ``A`` (S) and ``B`` (M) share way 3. A WRITE to ``A``
       misses, and a fill of ``A`` in M arrives with data that does not
       compress. Replacing ``A`` in place takes the whole frame, and ``B``'s
       only dirty copy is overwritten without a victim.
     - High
     - Fixed. An in-place fill that no longer fits while its partner is valid
       splits as a growing WRITE does, using the fill's two victim entries.
     - ``split``, fill case. ``pairing``
   * - D2
     - ``A`` and ``B`` share way 0. A WRITE grows ``A``, and ``B`` moves to
       way 2, which holds ``X``. The split's second tag write rebuilt the
       ``T[0]`` word from the original read and restored way 2 = ``X``. ``B``
       was lost, and ``X``, already evicted, hit again with ``B``'s data.
     - High
     - Fixed. A split writes both changed entries in one final tag write per
       tag macro, in the same cycle.
     - ``split``, with the target in the hit way's tag word
   * - D3
     - The core streams read hits at one per cycle with ``rsp_ready`` high
       after a ``WAY_DISABLE`` write. Walker steps had the lowest priority and
       never issued, ``FLUSH_BUSY`` stayed set, and every later
       ``WAY_DISABLE`` write failed.
     - Medium
     - Fixed. A walker step that has waited 16 cycles holds requests and
       fills back until it issues. A flush of ``k`` ways ends within
       ``33 x 64k + 7`` cycles with ``victim_ready`` high.
     - ``way_disable``, a flush under a read-hit stream checked against the
       bound
   * - D4
     - Fills of absent lines arrive back to back at 8 lanes. Each needs a tag
       read and a tag write on the single tag port and two decompressor
       slots, so no more than one fill or WRITE per two cycles can issue, and
       half of the 8 lanes would sit idle in all 64 banks.
     - Medium
     - Fixed. At most one fill or WRITE issues every two cycles, and
       ``COMP_LANES`` is 4.
     - ``workload``, which fails above 2 cycles per line for fills, for
       WRITEs and for both together, and three seeded faults, one for each
       rate (R17)
   * - M1
     - A clean ``A^1`` is evicted by an earlier operation while a fill that
       upgrades ``A^1`` to M waits behind it. The clean victim leaves after
       the fill was accepted, and an interconnect that takes it as a release
       drops the M grant that the bank then holds.
     - High
     - Interface rule: such a victim carries the state from before the fill
       and does not release the fill's grant.
     - ``model_cases``, victims crossing upgrade fills. ``make model``
   * - M2
     - The plan did not say which ``WAY_DISABLE`` mask a split uses. A write
       performed between a growing WRITE and its split could let the partner
       move into a newly disabled way.
     - Low
     - A split chooses its target at its own S2 with the mask in force then.
     - ``model_cases``, splits against a ``WAY_DISABLE`` write at several
       distances. ``make model``
   * - M3
     - The interconnect grants ``A`` and snoops it before the fill is
       transferred. The INVALIDATE misses, and the fill then places ``A``,
       which the interconnect counts as invalidated.
     - High
     - Interface rule: no snoop of a line whose fill has not been
       transferred.
     - ``model_cases``. ``make model``
   * - M4
     - The plan left open a ``WAY_DISABLE`` write of all eight ways during tag
       initialization, re-enabling a way, hits in a disabled way not yet
       walked, the tree update of a flush step and the interlock of a WRITE
       that misses.
     - Low
     - Settled: the write fails, re-enabling starts no walk, such hits update
       the tree and count, a flush step leaves the tree unchanged, and a
       missing WRITE holds the interlock to its commit.
     - ``model_cases``. ``make model``
   * - M5
     - The flush bound rests on a derivation of 16 cycles from the time a
       step gains priority. The pipeline model, with a 2-cycle priority wait,
       showed only that a step issues within 24 cycles with ``victim_ready``
       high after it gains priority.
     - Low
     - None to the design. The model now checks 19 cycles, the derived 18
       plus the cycle of issue, and a copy with 18 fails.
     - ``model_cases``, steps within 16 + 24 cycles under a read stream with
       growing WRITEs. ``way_disable``. ``make model``
   * - T1
     - A split's evicted line answered while its victim transfer was still
       queued. The split held no set-interlock entry between its tag write at
       ``@4`` and its victim pushes, so a request to the evicted line could
       issue in that window and miss before the line reached the victim
       queue.
     - High
     - Fixed. A split holds its set in the interlock through its last victim
       push at ``@6``.
     - ``backpressure``
   * - R12
     - r12's and r13's worst S5 paths start at ``u_data_array.frame`` and go
       through the half multiplexer, ``base``, the prefix and the pick.
       Forming each half's increment before the select moves the multiplexer
       but keeps it, so only the paths from ``half_copy`` gain. An aim of
       +70 ps at the tree stage also falls short of the +15 ps gate at global
       routing after r14 a's loss of 77 ps from the tree stage to sign-off.
     - High
     - The prefix and the delta carries keep their nodes, so synthesis cannot
       rebuild them as serial chains. On the synthesized netlist the gain is
       182 ps from the frame registers and 183 ps from the half-select
       copies. The tree stage's repair brings every run to about 0 ps, so
       the gain was measured before and after the repair at global routing
       instead (runs r15 b and r15 p).
     - Class table of run r15 at the tree stage, global routing and routed
   * - R13
     - r14 a4 ended global routing with 5 slew pins over on its estimate,
       which met a gate of at most 5, and had 25 routed. r12 had +10.0 ps of
       hold at global routing and -2.7 ps routed.
     - High
     - The gate to detailed routing asks for no pin over the margined slew
       limit (256 ps), no capacitance miss and at least +13 ps of hold at FF
       and SS. The hold repair at global routing ends with a ``func`` pass
       after the shift repair. A 22 ps margin there did not finish (run r15),
       so the margin is 10 ps, and r15 p ended at +10.0 ps at FF, short of
       the gate.
     - Run r15's figures of each candidate at global routing, beside the
       routed figures of the closing run
   * - R14
     - r14 a starts at 56.24% of the fixed 44,740.6 um2 core, and the
       floorplan check allows 56.5%, which leaves about 116 um2. A second
       512-bit line register adds about 187 um2 and fails the check, and a
       larger core would break the 45,800 um2 die limit.
     - High
     - Each RTL change states its synthesized area against the budget. The
       slew fix uses no register copy.
     - The floorplan check in ``make ci``, and the area line of each RTL
       commit
   * - R15
     - With a registered reset copy alone, ``rsp_valid`` loads a valid slot
       at the first edge that samples ``rst_n`` low and a response leaves one
       edge late. With the pin alone on the port registers, a one-cycle reset
       lets ``req_ready`` rise at the next edge before the walker has started,
       so a request is accepted during initialization.
     - High
     - Each port handshake register clears while the pin or its unit's copy
       is low, and the walker's initialization follows the pin, so the walk
       keeps its end edge.
     - ``resets``, with its one-cycle pulses in mid-traffic and idle
   * - R16
     - The S4 frame registers are fed from macros in both rows, and the
       response queue spans the die's height. A clock branch per pipeline
       stage covers most of the die and can share the tree only down to
       trunk1 (178.8 ps routed), which returns about 18 ps of derate instead
       of 9.4 ps.
     - Medium
     - Branches for the launch and capture groups of the worst classes were
       built at the tree stage. The decompressor's registers form a column
       over the die's height that crosses both upper splits, so 17 of the 20
       worst paths still shared only the root, and the branches are left off
       (``CLOCK_BRANCH_PATHS``).
     - Common clock path of the 20 worst paths before and after, in run
       r15's record
   * - R17
     - 128 WRITEs to distinct sets, offered back to back with both sinks
       ready, were accepted four every 16 cycles (0.255 per cycle at 4 lanes,
       0.237 at 8). A WRITE held the tag port three times (r@0, a second
       read before its commit, the write), and with fills its commit met
       their tag and data writes and, at 4 lanes, their compressor cycles.
       Fills and WRITEs in any order but strict alternation met in the same
       way (0.434 per cycle for WRITE, fill, fill). D4's cover measured fills
       only.
     - Medium
     - Fixed. Fills and WRITEs take the same tag, data and stage-1 slots and
       commit at ``@9``, keeping both tag words from S1. A fill's line waits
       for the merge at ``@5`` with the WRITE data, and the victims of a fill
       that may still pair are tentative until its commit. Any order issues
       every second cycle.
     - ``workload``, the worst of the fill and WRITE mixes at most 2 cycles
       per line, and a seeded fault for each rate. ``make model``, the slot
       table against every order of fills and WRITEs

Mutation survivors
==================

The sign-off mutation check draws 30 mutants from all of the logic and 20
from control logic. On RTL commit 0bc6f77 with the testbench of commit
7d89b20, the bench catches 27 of 30 and 20 of 20 (90% and 100%). The three
survivors below were not caught, and each is argued to change nothing at the
ports or registers. The arguments were not checked by a proof, because the
sign-off prover cannot model the design's macros.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no port or register can show it
   * - Flush walker wait counter, bit 2 of its increment inverted
     - The mutated counter runs 0, 5, 2, 7, 12, 9, 14, 11, 8, 13, 10, 15, 20,
       17, 22, 19 and reaches 16 at its sixteenth increment, as the correct
       counter does, and at no earlier step. The counter is read only by the
       compare that makes a waiting step urgent, and it is cleared on each
       step issue and while no walk runs, so the step gains priority in the
       same cycle.
   * - Decompressor, REP8 select of element 7 with ``next_code[0]`` stuck
       at 1
     - The mutated compare also selects REP8 for element 7 of a ZERO line,
       which then takes bytes 0 to 7 of the stored image. The image of a ZERO
       line is all zero, because the compressor packs nothing for it, and a
       split copies the image unchanged. The element is therefore zero in
       both designs.
   * - Set interlock, bit 5 of the set stuck at 0 in the shift into its
       last stage
     - The last stage covers the ninth cycle after the issue of a fill or
       WRITE, its commit, and no other operation holds it. In that cycle the
       commit's tag write holds the tag port, and every operation that checks
       the interlock reads the tag port at its issue, so none can issue then
       whatever the stage holds. The ``write_merge`` case of reads behind a
       WRITE and a refill on sets 40 to 43 fails on a copy with the bit
       cleared in every stage.
