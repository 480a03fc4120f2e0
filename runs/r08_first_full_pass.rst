=========================================
r08: first full pass to GDS, RTL freeze
=========================================

The RTL of commit 1f50ea8 went from an empty build folder through every stage
to GDS and the sign-off run, on eight threads, with the flow of commit
c8a69a7. The RTL changes since run r06 answer its reports. The response and
victim ports end in two slots that take turns behind a select register, so
``rsp_ready`` and ``victim_ready`` load no data register. The input queues
keep line data in two entries read by pointer, so the issue decision selects
no data at the fill queue head. The flow changes come from run r07: hold
repair with the kit's delay cells, and more horizontal capacity on M4 and M6
in global routing.

Two stages were started twice. The first detailed routing finished with no
violation after 34 minutes, but filler placement then stopped (DPL-0050, no
filler for the SLVT implant) and the routed database was lost. The flow now
fills with the fillers of both flavours and keeps the database before fill.
That change also took the fill cells out of global routing's stamp, and the
global-routing result was kept rather than routed again, since none of its
inputs had changed. Detailed routing was then run once more.

Stages
======

The table gives setup at SS in ``func`` and hold at FF at the end of each
stage. Placement and the tree use placement parasitics, global routing its
own estimates, and the routed database the extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS func (ps)
     - TNS (ps)
     - Hold FF func / shift (ps)
     - Cells
     - Other
   * - Synthesis
     -
     -
     -
     - 62,251
     - 17,438 flip-flops
   * - Placement
     - -1.6
     - -5.3
     - -4.7 / -4.7 (before repair)
     - 78,451
     - 58.85% of the core
   * - Clock tree
     - -4.6
     - -12.1
     - 9.9 / 10.0
     -
     - 7,257 hold cells
   * - Global routing
     - -31.9
     - -692.8
     - 10.0 / 10.0
     -
     - overflow 0
   * - Detailed routing
     - -83.4
     - -6,288.1
     - -5.3 / -5.2
     - 92,360
     - 0 router violations, 62.44%

Shift mode keeps more than 390 ps of setup at SS at every stage. The clock
tree of ``clk`` reaches its registers between 272.3 and 455.8 ps at SS (183.5
ps of skew), and the ten macro clock pins between 318.5 and 418.6 ps.

.. image:: img/r08_congestion.png
   :width: 300

.. image:: img/r08_final.png
   :width: 300

The congestion map of global routing (left) shows the central band and the
channels between the data macros as the busiest cells, with no overflow. The
routed layout is on the right.

Worst paths
===========

Setup misses by 83.4 ps in ``func`` at SS, on the write-data select of the
data macros:

.. code-block:: text

   u_compressor.out_compressed$_DFF_P_/CLK               410.1
   u_compressor.out_compressed$_DFF_P_/QN    76.8         486.9
   place15199/Y (BUFx6f)                      66.8  32    789.1
   clone31290/Y (BUFx8)                      134.2  35    923.3
   _81096_/Y (AO21x2)                         64.7        1041.6
   hold31767/Y (HB4xp67)                     162.8        1204.4
   u_data_array.g_group[1].g_slice[1]...u_macro/wd_in[0]  1305.6
   slack                                                  -83.4

One flip-flop, the compressor's fit flag, selects between the compressed
image and the write buffer for all 512 write-data pins of the eight data
macros, and its fan-out tree crosses the die. Hold repair put a delay cell
of 163 ps right at the macro pin, where it delays the long select path and
the short write-buffer path alike. The fix is to give each macro pair its own
copy of the fit flag and the late-commit select (an RTL change, with this
run as its reason), and to repair the macro input hold on the write-buffer
branch only.

Hold misses at FF in both modes on three endpoints (a ``fill_data`` input
into the fill queue, and two short register paths), by 5.3 ps in the flow's
report and 4.4 ps in sign-off, from extracted wires that global routing's
estimate did not see. Slew misses the
320 ps limit on 192 pins, most of them ``SE`` pins of clock-gate copies on the
``scan_en`` net, which repair after the tree did not buffer because the net
is held by case analysis in ``func``.

Sign-off
========

``make signoff`` ran ``signoff run signoff/l2c_bank.toml --record`` on the
final database and GDS (39 minutes), then the project's own checks and the
hand-off views. The verdict was SIGNOFF FAIL:

.. code-block:: text

   PASS  lock, size, design, bench, coverage, mutants, constrained,
         exceptions, goals
   FAIL  gatesim, equiv, crossings, placement, macros, grid, routing,
         antenna, power, ir, drc, lvs, corners, parasitics, record
         (each passed its own items and failed only on its pending row,
         written before there was a routed database)
   FAIL  sdc         no port budget for the scan ports in func
   OPEN  structure   pwdata[31:8] unread and not listed
   OPEN  slack       setup -83.4 ps func SS, hold -4.4 ps FF (3 endpoints)
   OPEN  clocks      port registers up to 72.0 ps from the mean (46.9 ps
                     allowed), clock-pin slew up to 190.2 ps at TT (60 ps)
   OPEN  electrical  192 pins over the slew limit, 89 ports without a
                     buffer
   OPEN  rtl         final netlist reported different from the RTL
   N/A   frozen, rebuilt, levels, faults

Figures of the run: power 78.87 mW in the ``workload`` activity, static IR
drop 0.98% on VDD and 0.93% on VSS, 1.037 m of signal wire, cell area
13,371.8 um2. The DRC deck ran on 96 of the die's 480 windows, and 60,258
markers in 17 rules that stock blocks also break were not judged. LVS traced
the metal to the cells' pins, since ASAP7 has no LVS deck, with the macros as
black boxes. The project's own checks passed: the scan shift simulation of
the final netlist through all 16 chains (16 of 16), the four-state
simulation (18 of 18), the Vt mix (SLVT on 1,469 of 92,360 cells, 1.59%) and
the start utilization (55.98%). The placed cell count is recorded as a miss
(92,360, 1.92 times the plan's 48,000). The views were written to
``build/views``.

After the run, the pending list was rewritten to its results, the unread
write-data bits were listed with the interface specification's reason, and
the scan ports got the specification's port budget in func. The structure
and sdc checks were run again on the same database with those entries
(``signoff run --only structure,sdc``): sdc passed 21 of 21 items, and
structure passed all its own items and failed only on its old pending row,
which the new list no longer has.

The ``rtl`` check compares the final netlist with the RTL register by
register. It reports all 1,096 outputs and 16,394 of 17,053 registers as
different, while ``equiv`` proves the final netlist equal to the synthesized
one and the bench passes on the final netlist. Every flip-flop is
synthesized as a ``DFFHQNx1`` with its data inverted in front and then
swapped for an ``SDFHx1``, so it holds the complement of the RTL's value.
Whether the check fails on that encoding has not been shown.

Not run or not checked
======================

No ECO round was run on the routed database. The clock tree's balance step
only delays gated branches, while in this run the gated registers arrived
35 ps after the free ones on average, so it added nothing.
