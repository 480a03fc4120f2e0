=====================================================
r12: closing run from a clean checkout
=====================================================

Run r12 is ``make route THREADS=8`` in a fresh clone of commit f5cffdc with
an empty build folder, followed by ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` in the same checkout and build folder. Three later
commits were pulled into the checkout while it ran, each before the stage
that reads it, and the content stamps redid only the stages whose inputs
changed:

* c04d65a before global routing: ``scan_en`` is released from case analysis
  while ``repair_design`` runs at global routing (r11 showed 1,586 ps of
  input slew at the second-level ``scan_en`` buffers);
* 1952fb3 during global routing: the finish stage's timing report and the
  routed clock report read the extracted parasitics ahead of the
  constraints;
* 7ced027 during detailed routing: ``make signoff`` runs the sign-off
  command, the project's checks and the views side by side.

Its RTL is that of commit 666a4d1. Against the closing run r10, its flow adds
the last-level trunk buffers beside their loads (fc6da59, run r11 to global
routing only) and the three commits above. The ECO stage (``make eco``) is
not part of it (run r13).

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
     - 64,299 cells, 17,441 flip-flops (as r10)
   * - Placement
     - 80,709 cells (taps included); as r10 to the last digit
   * - Clock trees
     - setup -16.5 ps (TNS -1,054.9 ps), hold +10.0 ps, as run r11 on r10's
       placement to the last digit
   * - Global routing
     - overflow 0 after 22 extra iterations; 1 h 48 min in all. Before
       repair setup -390.0 ps, hold -54.0 ps (r10: -481.0 and -102.9 ps).
       ``repair_design`` with ``scan_en`` released: 287 slew misses, 502
       buffers. After repair setup -113.6 ps (TNS -10,425.7 ps; r10:
       -145.3 ps), hold +10.0 ps, 606 hold cells; ``shift`` setup
       +412.5 ps, hold +10.0 ps; 41 pins over the slew limit on the
       stage's estimates (r10: 36)
   * - Detailed routing
     - no violation after the last iteration (28,421 after iteration 0),
       1 h 02 min on eight threads, 16.9 GB at its peak
   * - Final database
     - 88,062 placed cells (taps included, fill excluded), 60.95%; flow
       report with the extracted parasitics: setup -134.3 ps (TNS
       -10,824.0 ps), hold -2.7 ps (one endpoint); ``shift`` setup
       +426.0 ps, hold -3.1 ps (TNS -6.7 ps); ``clk`` sinks 363.6 to
       511.9 ps at SS and 188.2 to 278.0 ps at FF, clock-pin slew at most
       48.0 ps at TT (none over 60 ps); 4,538 hold cells; 99 pins over the
       slew limit at SS on the flow's report
   * - Sign-off
     - ``SIGNOFF OPEN``: 26 checks passed; open ``slack``, ``clocks``,
       ``electrical``; own checks pass

The stages up to the tree gave r10's and r11's figures to the last digit.

The clock tree routed
=====================

``build/flow/reports/6_final_clocks.txt`` and ``6_final_clocks_slew.txt``
(``flow/clock_report.tcl`` on the extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (trunk buffers at the macros' edge)
     - r12 (trunk buffers beside their loads, fc6da59)
   * - ``clk`` sinks at SS, min to max
     - 373.9 to 529.5 ps (155.6 ps)
     - 363.6 to 511.9 ps (148.3 ps)
   * - ``clk`` sinks at FF, min to max
     - 192.6 to 316.6 ps (124.0 ps)
     - 188.2 to 278.0 ps (89.8 ps)
   * - Clock-pin slew at TT, worst
     - 77.6 ps (one pin over 60 ps)
     - 48.0 ps (none over)
   * - Hold cells in the routed database
     - 6,273
     - 4,538

The worst setup path of the flow's report runs from
``u_data_array.frame[17]`` to ``u_decompressor.out_line[186]``. Its launch
clock arrives at 495.3 ps through ``clkbuf_3_6_0_clk`` (87.2 ps, the
third-level trunk net that the relocated buffers below it lengthened) and
``clkbuf_4_12_0_clk``; its capture clock arrives at 355.0 ps through
``clkbuf_3_1_0_clk``. The 140.3 ps between them is more than the miss
(-134.3 ps): the data path alone fits the period. The setup miss is a skew
miss between the frame registers' branch and the decompressor's.

The pins over the slew limit include buffers that the repair at global
routing placed on long nets of ``u_rsp_queue`` across the macro rows
(``wire25085``, 606.4 ps at its input, driven by ``place17120`` 58 um away);
the repair judged them on the global router's estimates.

Sign-off
========

``make signoff`` ran ``signoff run signoff/l2c_bank.toml -j 8 --record`` on the
final database and GDS (63 minutes), and beside it the own checks and the
views. Its last line:

.. code-block:: text

   SIGNOFF OPEN l2c_bank (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, record

The open checks:

.. code-block:: text

   OPEN  slack        33 of 36 items passed
         fail setup/func/SS: -0.13428 ns, u_data_array.frame[17]$_DFF_P_/QN to u_decompressor.out_line[186]$_DFF_P_/D; 344 of 37490 endpoints miss, by 10.94 ns in all
         fail hold/func/FF: -0.00272 ns, u_pipeline.merged_line[133]$_DFF_P_/QN to u_pipeline.g_commit_line_copy.copy[133]$_DFF_P_/D; 1 of 37489 endpoints miss
         fail hold/shift/FF: the same path
   OPEN  clocks       13 of 16 items passed
         fail port_skew/func/SS/clk: 0.067301 ns (at most 0.04685), u_pipeline.compress_line[287]$_DFF_P_/CLK at 0.4511, mean 0.3838; 638 of 5641 port registers over
         fail port_skew/func/TT/clk: 0.054359 ns; 375 of 5641 over
         fail port_skew/func/FF/clk: 0.048083 ns; 86 of 5641 over
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS and slew/shift/SS: 99 pins over; worst wire25085/A 0.6064 ns (at most 0.32)
         fail slew/func/TT and slew/shift/TT: 33 pins over
         fail slew/func/FF and slew/shift/FF: 30 pins over

Against r10: the clock-pin slew items pass, the port-register skew falls
from 94.9 to 67.3 ps at SS (1,224 to 638 registers over), the pins over the
slew limit at SS from 124 to 99, none of them on ``scan_en`` or clock nets,
and hold misses from 7 endpoints to 1. Worst setup is 13.2 ps worse and total
negative slack a third smaller. The flow's own final report gives the same
setup and ``func`` hold figures as sign-off (-134.3 and -2.7 ps); in
``shift`` it gives -3.1 ps of hold (TNS -6.7 ps) where sign-off gives
-2.7 ps on one.

Other figures of the run: IR drop 1.03% (7.2 mV) on VDD and 0.86% on VSS
at 79.78 mW in the workload activity, 1,129,426 um of wire, 0 router and 0
DRC violations, LVS 7 of 7, coverage 100% of lines and branches, mutants
93.3% and 95%, bench figures unchanged (hit latency 7 cycles, 64 bytes per
cycle). The figures were written to ``runs/signoff.csv``. The own checks:
scan shift 16 of 16 chains, four-state 18 of 18, design checks 4 of 4
(88,062 routed cells, 0.953 of the plan; SLVT 3.14%).

The three worst paths in each mode and corner, from the sign-off command's
``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` (the paths those reports
hold):

.. code-block:: text

   func SS setup
      -134.3 ps  u_data_array.frame[17]$_DFF_P_ -> u_decompressor.out_line[186]$_DFF_P_
      -127.3 ps  u_data_array.frame[274]$_DFF_P_ -> u_decompressor.out_line[116]$_DFF_P_
      -124.2 ps  u_data_array.frame[274]$_DFF_P_ -> u_decompressor.out_line[180]$_DFF_P_
   func SS hold
         9.6 ps  u_decompressor.out_line[417]$_DFF_P_ -> u_decompressor.out_line[375]$_DFF_P_
        13.7 ps  u_decompressor.out_line[334]$_DFF_P_ -> u_decompressor.g_copy[5].b8d2_copy$_DFF_P_
        16.1 ps  u_decompressor.out_line[344]$_DFF_P_ -> u_decompressor.g_copy[5].b8d1_copy$_DFF_P_
   func TT setup
        90.2 ps  rst_n -> u_rsp_queue.read_pointer[5]$_SDFFE_PN0P_
        90.6 ps  rst_n -> u_rsp_queue.read_pointer[3]$_SDFFE_PN0P_
        91.1 ps  rst_n -> u_rsp_queue.read_pointer[4]$_SDFFE_PN0P_
   func TT hold
         9.6 ps  u_pipeline.stage[0][176]$_DFF_P_ -> u_pipeline.stage[0][265]$_DFF_P_
         9.9 ps  u_decompressor.out_line[417]$_DFF_P_ -> u_decompressor.out_line[375]$_DFF_P_
        11.7 ps  u_pipeline.stage[0][688]$_DFF_P_ -> u_pipeline.stage[0][777]$_DFF_P_
   func FF setup
       147.5 ps  rst_n -> u_rsp_queue.read_pointer[5]$_SDFFE_PN0P_
       147.7 ps  rst_n -> u_rsp_queue.read_pointer[3]$_SDFFE_PN0P_
       148.1 ps  rst_n -> u_rsp_queue.read_pointer[4]$_SDFFE_PN0P_
   func FF hold
        -2.7 ps  u_pipeline.merged_line[133]$_DFF_P_ -> u_pipeline.g_commit_line_copy.copy[133]$_DFF_P_
         1.0 ps  u_decompressor.out_line[152]$_DFF_P_ -> u_decompressor.out_line[155]$_DFF_P_
         1.3 ps  u_fill_queue.g_array.g_entry[0].held[193]$_DFF_P_ -> u_pipeline.compress_line[193]$_DFF_P_
   shift SS setup
       426.0 ps  u_apb_if.apb_addr[2]$_DFFE_PP_ -> u_regs.apb_rdata[6]$_DFFE_PP_
       445.3 ps  u_apb_if.apb_addr[8]$_DFFE_PP_ -> u_regs.way_disable[3]$_SDFFE_PN0P_
       447.6 ps  u_apb_if.apb_addr[2]$_DFFE_PP_ -> u_regs.apb_rdata[26]$_DFFE_PP_
   shift SS hold
         9.6 ps  u_decompressor.out_line[417]$_DFF_P_ -> u_decompressor.out_line[375]$_DFF_P_
        13.7 ps  u_decompressor.out_line[334]$_DFF_P_ -> u_decompressor.g_copy[5].b8d2_copy$_DFF_P_
        16.1 ps  u_decompressor.out_line[344]$_DFF_P_ -> u_decompressor.g_copy[5].b8d1_copy$_DFF_P_
   shift TT setup
       580.4 ps  u_apb_if.apb_addr[2]$_DFFE_PP_ -> u_regs.apb_rdata[6]$_DFFE_PP_
       583.4 ps  u_apb_if.apb_addr[2]$_DFFE_PP_ -> u_regs.apb_rdata[14]$_DFFE_PP_
       585.1 ps  u_apb_if.apb_addr[2]$_DFFE_PP_ -> u_regs.apb_rdata[26]$_DFFE_PP_
   shift TT hold
         9.6 ps  u_pipeline.stage[0][176]$_DFF_P_ -> u_pipeline.stage[0][265]$_DFF_P_
         9.9 ps  u_decompressor.out_line[417]$_DFF_P_ -> u_decompressor.out_line[375]$_DFF_P_
        11.7 ps  u_pipeline.stage[0][688]$_DFF_P_ -> u_pipeline.stage[0][777]$_DFF_P_
   shift FF setup
       651.7 ps  u_apb_if.apb_addr[2]$_DFFE_PP_ -> u_regs.apb_rdata[0]$_DFFE_PP_
       651.7 ps  u_apb_if.apb_addr[2]$_DFFE_PP_ -> u_regs.apb_rdata[4]$_DFFE_PP_
       658.6 ps  u_apb_if.apb_addr[2]$_DFFE_PP_ -> u_regs.apb_rdata[14]$_DFFE_PP_
   shift FF hold
        -2.7 ps  u_pipeline.merged_line[133]$_DFF_P_ -> u_pipeline.g_commit_line_copy.copy[133]$_DFF_P_
         1.0 ps  u_decompressor.out_line[152]$_DFF_P_ -> u_decompressor.out_line[155]$_DFF_P_
         1.3 ps  u_fill_queue.g_array.g_entry[0].held[193]$_DFF_P_ -> u_pipeline.compress_line[193]$_DFF_P_

The clocks and slack misses share one cause, the late branch behind
``clkbuf_3_6_0_clk`` (section The clock tree routed); the slew misses are
long signal nets across the macro rows whose buffers the repair at global
routing placed on its estimates. The ECO stage, which would repair them on
the extracted parasitics, is not part of the run (run r13).
