=====================================================
r10: closing run from a clean checkout
=====================================================

Run r10 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone
of commit 43023bf with an empty build folder. Its finish stage stopped in the
clock report of the routed database (``invalid command name
"sta::corner_names"``, a command that the installed OpenROAD lacks); commit
e4d4b5a fixes only that report, and the same command in the same checkout and
build folder then redid the finish stage alone (its content stamp changed)
and went on to sign-off, the own checks and the views. Its RTL is that of commit
666a4d1; its flow adds, since run r09, the repair under global-route
parasitics with incremental routing of legalization's moves (d9e8662), the
clock trees' upper nets on M6 and M7 (6e85d48) and the chain order by leaf
group in the clock-tree stage. It is the closing run of this round and the
run behind release 1.0.

A first start of the same run at commit d9e8662, with the clock trees' upper
nets on M4 and up, was stopped after global routing when the machine was
replaced; its figures before the repair gave the reason for commit 6e85d48
and are kept below.

Stages
======

Setup is at SS and hold at FF in ``func``. Placement and the tree use
placement parasitics, global routing its own estimates, and the routed
database the extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Synthesis
     - 64,299 cells, 17,441 flip-flops
   * - Floorplan
     - core 189.162 x 236.520 um, 56.24% at start
   * - Placement
     - 80,709 cells (taps included), 59.09%; setup -2.0 ps, hold -5.7 ps
       before the tree
   * - Clock trees
     - leaf drivers: 1,208 gate copies, 156 leaf buffers, 10 macro buffers;
       ``clk`` sinks 369.1 to 419.0 ps at SS and 193.2 to 236.1 ps at FF,
       clock-pin slew at most 46.0 ps at TT; 333 pad buffers; 3,822 hold
       cells (r09: 8,753, the chains now ordered by leaf group); setup
       -6.6 ps, hold +10.0 ps; ``shift`` setup +442.2 ps
   * - Global routing
     - overflow 0 after 19 extra iterations (20 min 42 s); before repair
       setup -481.0 ps, hold -102.9 ps; after repair setup -145.3 ps
       (TNS -13,851.7 ps), hold +7.4 ps; ``shift`` setup +415.0 ps, hold
       +7.4 ps
   * - Detailed routing
     - no violation after the stubborn-tile iterations (27,747 after
       iteration 0), 1 h 07 min on eight threads, 16.9 GB at its peak
   * - Final database
     - 89,695 placed cells (taps included, fill excluded), 61.30%; flow
       report with the extracted parasitics: setup -102.5 ps (TNS
       -8,737.2 ps), hold -15.5 ps (TNS -277.8 ps); ``shift`` setup
       +432.9 ps, hold -7.1 ps; ``clk`` sinks 373.9 to 529.5 ps at SS and
       192.6 to 316.6 ps at FF, clock-pin slew at most 77.6 ps at TT (one
       pin over 60 ps); 6,273 hold cells
   * - Sign-off
     - ``SIGNOFF OPEN``: 26 checks passed; open ``slack``, ``clocks``,
       ``electrical``

The tree stage gave the same figures as the first start on the other machine,
to the last digit.

Clock nets at global routing
============================

The first start (commit d9e8662) routed the clock trees' upper nets on M4 and
up. Before repair, with global-route parasitics, it had setup -429.1 ps at SS
and -257.8 ps at FF, hold -124.2 ps at SS and -135.2 ps at FF. The global
router had taken short trunk nets around M4 and M5: ``clknet_2_3_0_clk``,
three pins 33 um apart, got 168 um of guides, and the clusters at the far end
of such nets arrived up to 209 ps late at FF. Commit 6e85d48 routes those nets
on M6 and M7, the layers with the lowest resistance and the lowest use (39 and
23%). Before repair, r10 then gave:

.. list-table::
   :header-rows: 1

   * - Before repair, global-route parasitics
     - Setup SS (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - First start, upper clock nets on M4 to M7
     - -429.1
     - -257.8
     - -124.2
     - -135.2
   * - r10, upper clock nets on M6 and M7
     - -481.0
     - -47.8
     - -101.9
     - -102.9

The trunk levels now take about 21 ps each at FF. The worst setup path before
repair is not a clock path: a ``NAND2x1`` drives 73.2 fF (961.9 ps of slew)
into one load, and the repair of slew and capacitance buffers it.

One cluster of the east half stayed late. ``clkbuf_4_5_0_clk`` stands at the
macros' west edge (102.8, 80.7 um) and drives ten cluster buffers over 36 by
68 um that lie 50 to 80 um east of it (160.7 um of pins). Its routed wire
carries 60.8 fF, the slew at its cluster buffers' inputs is 414 to 442 ps at
SS, over the 320 ps limit, and one of them takes 187.5 ps at FF:

.. code-block:: text

   137.7 ^ clkbuf_4_5_0_clk/Y (BUFx12_ASAP7_75t_L)
   187.5  325.2 ^ clkbuf_leaf_113_clk/Y (BUFx8_ASAP7_75t_L)
    29.8  355.0 ^ u_victim_queue.g_entry[0].u_gate.u_icg_clone17/GCLK (ICGx4_ASAP7_75t_L)
   -102.9   slack (VIOLATED)

The repair at global routing took setup to -12.9 ps (866 cells resized, 184
buffers, 14 clones, 170 pin swaps) and then hold to +10.0 ps. The hold cells
that the late cluster needs stand on input paths, which are timed from the
mean clock arrival, and they cost setup at SS: after the last legalization
the worst setup path runs from ``fill_data[58]`` through four ``HB4xp67``
delay cells (415 ps) into a register of that cluster:

.. code-block:: text

   5_1_global func   setup SS  WNS    -145.3 ps  TNS    -13851.7 ps
   5_1_global func   hold FF   WNS       7.4 ps  TNS         0.0 ps

The tree builder keeps its buffers off the macros, so a branch point that
falls on a macro ends at its edge. Commit fc6da59 moves each last-level trunk
buffer to the middle of its loads; run r11 tries it.

ECO trial on the routed database
================================

The ECO stage (``make eco``, commit 6e85d48's ``flow/eco.tcl``, unchanged at
43023bf) is not part of ``finish``. It was tried on r10's routed database in a
checkout of 43023bf whose build folder held copies of r10's stages, on eight
threads, under ``gdb`` to catch a crash, while the sign-off runs of r10 ran
beside it:

* its own extraction gave setup -121.3 ps at SS and hold -2.9 ps at FF in
  ``func`` (the finish stage's report: -102.5 ps and -15.5 ps; the two
  sessions extract and time differently, and the cause was not looked into);
* the repair took setup to -15.3 ps (739 cells resized, 6 clones, 123 pin
  swaps, 30 buffers for slew) and hold to +2.2 ps (32 delay cells), on its
  own estimates for the changed nets; 1,627 nets lost their wires;
* detailed routing started without the segmentation fault of the trials on
  r08's database, but its first iteration reported 1,505,151 violations at
  30% and 2,423,672 at 60%; the 550 router warnings printed with them
  ("marker bloat ... could not find two grids") all name ``scan_en`` nets on
  M2 and M3, and the kernel stopped the process when the machine ran out of memory
  (24.5 GB resident, with the two sign-off runs beside it).

So the routing of the ECO is still not usable: a first iteration with
millions of violations points at wires kept from the routed database that
conflict with the repaired placement, not at a lack of memory alone.

Sign-off
========

``make signoff`` ran ``signoff run signoff/l2c_bank.toml -j 8 --record`` on the
final database and GDS (about 65 minutes), then the own checks and the views.
Its last line:

.. code-block:: text

   SIGNOFF OPEN l2c_bank (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, record

Against run r08, ``rtl``, ``gatesim``, ``equiv``, ``lvs``, ``drc``, ``routing``,
``corners`` and ``parasitics`` now pass. The open checks:

.. code-block:: text

   OPEN  slack        33 of 36 items passed
         fail setup/func/SS: -0.12113 ns, fill_data[54] to u_pipeline.compress_line[54]$_DFF_P_/D; 811 of 37490 endpoints miss
         fail hold/func/FF: -0.002907 ns, u_compressor.g_group[1].slot[85]$_DFF_P_/QN to u_compressor.out_image[175]$_SDFF_PP0_/D; 7 of 37489 endpoints miss
         fail hold/shift/FF: the same path
   OPEN  clocks       11 of 16 items passed
         fail port_skew/func/SS/clk: 0.094906 ns (at most 0.04685), u_pipeline.compress_line[32]$_DFF_P_/CLK at 0.4922, mean 0.3973; 1224 of 5641 port registers over
         fail port_skew/func/TT/clk: 0.094563 ns; 1198 of 5641 over
         fail port_skew/func/FF/clk: 0.094814 ns; 1183 of 5641 over
         fail slew/func/TT and slew/shift/TT: 77.557 ps (at most 60), u_pipeline.partner_image[191]$_DFF_P_/CLK; 1 of 17441 pins over
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS and slew/shift/SS: 124 pins over; worst u_pipeline.merged_line[431]$_DFF_P_/D 0.5569 ns (at most 0.32)
         fail slew/func/TT and slew/shift/TT: 26 pins over
         fail slew/func/FF and slew/shift/FF: 19 pins over

Other figures of the run: IR drop 1.28% (8.96 mV) at 79.81 mW in the
workload activity, 1,121,969 um of wire, 0 router and 0 DRC violations,
bench figures unchanged (hit latency 7 cycles, 64 bytes per cycle). The
figures were written to ``runs/signoff.csv``.

The three worst paths in each mode and corner, from the sign-off command's
``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``:

.. code-block:: text

   func SS setup
       -121.1 ps  fill_data[54] -> u_pipeline.compress_line[54]$_DFF_P_
       -116.8 ps  fill_data[58] -> u_pipeline.compress_line[58]$_DFF_P_
       -106.4 ps  fill_data[23] -> u_pipeline.compress_line[23]$_DFF_P_
   func SS hold
         19.1 ps  u_pipeline.compress_line[205]$_DFF_P_ -> u_pipeline.fill_line[205]$_DFF_P_
         19.8 ps  u_pipeline.compress_line[265]$_DFF_P_ -> u_pipeline.fill_line[265]$_DFF_P_
         20.6 ps  u_rsp_queue.g_entry[2].held[221]$_DFF_P_ -> u_rsp_queue.g_entry[1].held[221]$_DFF_P_
   func TT setup
         75.6 ps  fill_data[36] -> u_pipeline.compress_line[36]$_DFF_P_
         77.3 ps  fill_data[54] -> u_pipeline.compress_line[54]$_DFF_P_
         78.7 ps  fill_data[58] -> u_pipeline.compress_line[58]$_DFF_P_
   func TT hold
         10.7 ps  u_pipeline.compress_line[205]$_DFF_P_ -> u_pipeline.fill_line[205]$_DFF_P_
         12.4 ps  u_pipeline.compress_line[203]$_DFF_P_ -> u_pipeline.fill_line[203]$_DFF_P_
         13.2 ps  u_rsp_queue.g_entry[2].held[217]$_DFF_P_ -> u_pipeline.stage[0][410]$_DFF_P_
   func FF setup
        155.1 ps  fill_data[36] -> u_pipeline.compress_line[36]$_DFF_P_
        155.9 ps  u_victim_queue.g_slot[1].held[496]$_DFF_P_ -> scan_out[14]
        158.6 ps  fill_data[365] -> u_pipeline.compress_line[365]$_DFF_P_
   func FF hold
         -2.9 ps  u_compressor.g_group[1].slot[85]$_DFF_P_ -> u_compressor.out_image[175]$_SDFF_PP0_
         -2.6 ps  u_pipeline.merged_line[170]$_DFF_P_ -> u_pipeline.write_buffer[170]$_DFF_P_
         -1.6 ps  u_victim_queue.g_slot[0].held[255]$_DFF_P_ -> u_victim_queue.g_slot[1].held[241]$_DFF_P_
   shift SS setup
        432.9 ps  u_apb_if.apb_addr[2]$_DFFE_PP_ -> u_regs.apb_rdata[6]$_DFFE_PP_
        452.4 ps  u_apb_if.apb_addr[8]$_DFFE_PP_ -> u_regs.apb_rdata[30]$_SDFFCE_PN0P_
        452.8 ps  u_apb_if.apb_addr[2]$_DFFE_PP_ -> u_regs.apb_rdata[14]$_DFFE_PP_
   shift SS hold
         19.1 ps  u_pipeline.compress_line[205]$_DFF_P_ -> u_pipeline.fill_line[205]$_DFF_P_
         19.8 ps  u_pipeline.compress_line[265]$_DFF_P_ -> u_pipeline.fill_line[265]$_DFF_P_
         20.6 ps  u_rsp_queue.g_entry[2].held[221]$_DFF_P_ -> u_rsp_queue.g_entry[1].held[221]$_DFF_P_
   shift TT setup
        583.7 ps  u_apb_if.apb_addr[2]$_DFFE_PP_ -> u_regs.apb_rdata[4]$_DFFE_PP_
        585.0 ps  u_apb_if.apb_addr[2]$_DFFE_PP_ -> u_regs.apb_rdata[0]$_DFFE_PP_
        586.0 ps  u_apb_if.apb_addr[2]$_DFFE_PP_ -> u_regs.apb_rdata[14]$_DFFE_PP_
   shift TT hold
         10.7 ps  u_pipeline.compress_line[205]$_DFF_P_ -> u_pipeline.fill_line[205]$_DFF_P_
         12.4 ps  u_pipeline.compress_line[203]$_DFF_P_ -> u_pipeline.fill_line[203]$_DFF_P_
         13.2 ps  u_rsp_queue.g_entry[2].held[217]$_DFF_P_ -> u_pipeline.stage[0][410]$_DFF_P_
   shift FF setup
        641.8 ps  u_apb_if.apb_addr[2]$_DFFE_PP_ -> u_regs.apb_rdata[4]$_DFFE_PP_
        642.9 ps  u_apb_if.apb_addr[2]$_DFFE_PP_ -> u_regs.apb_rdata[0]$_DFFE_PP_
        652.7 ps  u_apb_if.apb_addr[2]$_DFFE_PP_ -> u_regs.apb_rdata[1]$_DFFE_PP_
   shift FF hold
         -2.9 ps  u_compressor.g_group[1].slot[85]$_DFF_P_ -> u_compressor.out_image[175]$_SDFF_PP0_
         -2.6 ps  u_pipeline.merged_line[170]$_DFF_P_ -> u_pipeline.write_buffer[170]$_DFF_P_
         -1.6 ps  u_victim_queue.g_slot[0].held[255]$_DFF_P_ -> u_victim_queue.g_slot[1].held[241]$_DFF_P_

The setup misses are the input paths of the late cluster group (section Clock
nets at global routing): ``fill_data`` into ``u_pipeline.compress_line``. The
hold misses at FF are register-to-register paths of a few picoseconds, which
the repair at global routing, with a 10 ps margin on its own estimates, did not
see with the extracted wires.

The flow's own final report (``6_final_timing_func.txt``) gave setup
-102.5 ps and hold -15.5 ps, where sign-off and the ECO stage's extraction
agree on -121.1 ps and -2.9 ps. The cause of the difference was not found;
the flow's report is not a stand-in for sign-off.

Release run
===========

``signoff run signoff/l2c_bank.toml --release --out <own folder> -j 4`` was
started on r10's database when the finish stage had written the GDS, beside
the sign-off run. It ended:

.. code-block:: text

   SIGNOFF FAIL l2c_bank (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels

The release bars allow nothing open, so the three checks that the sign-off
run left open on the pending list fail here; every other check passes as in
the sign-off run. Release 1.0 is therefore declared not signed off.
