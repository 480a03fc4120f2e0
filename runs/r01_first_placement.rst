========================================
r01: first placement of the full bank
========================================

The first synthesis of the full-size RTL (commit 6b4096f, ``COMP_LANES`` = 8)
gave 65,418 cells against the plan's estimate of about 48,000. It held
38,134 logic cells, 16,771 flip-flops, 9,378 inverters, 1,104 buffers and 30
clock gates, all LVT. The cell area after the scan swap was 10,584 um2, close
to the plan's 8,700 um2 estimate once scan is counted, so the bank is not
larger than planned in area. Its cells are smaller on average than the
estimate assumed, and every ``DFFHQNx1`` brings an inverter with it because
the cell has only an inverted output.

Placement at the 56% starting utilization (core 188.7 x 236.0 um, tag macros
at the north and south corners of the west side) gave these figures.

.. code-block:: text

   func   setup SS  WNS    -673.8 ps  TNS   -624010.6 ps
   func   hold FF   WNS     -12.2 ps  TNS     -3698.5 ps
   shift  setup SS  WNS  -45451.5 ps  TNS  -1183041.7 ps
   Placed cells (taps included)      81497
   Utilization                       59.20 %

The worst function path ran from a pipeline stage register through the
decompressor's half select, fanned out by a buffer tree to 512 bits, into a
ripple-mapped 16-bit delta add:

.. code-block:: text

   Startpoint: u_pipeline.stage[0][533]$_DFF_P_
   Endpoint: u_decompressor.out_line[496]$_DFF_P_
     7   16.3  109.7   58.7  220.3 ^ _63772_/Y (AO21x2_ASAP7_75t_L)
    15   16.7  108.4   99.5  319.8 ^ place22736/Y (BUFx2_ASAP7_75t_L)
    38   50.2  113.6   73.7  393.5 ^ place22735/Y (BUFx6f_ASAP7_75t_L)
    54   49.8  133.4  112.5  602.9 ^ place22730/Y (BUFx5_ASAP7_75t_L)
                            1534.1   data arrival time
                            -673.8   slack (VIOLATED)

The shift mode failed by 45 ns because ``scan_en`` drove 16,282 scan-enable
pins through no buffer at all.

Decisions
=========

``COMP_LANES`` is set to 4, the accepted value nearest the planned 48,000
cells (the compressor is about 8,700 cells at 8 lanes and 5,800 at 4, from
Yosys on the compressor alone). At 4 lanes the synthesized count at commit
c3fe87c is 60,148, still 25% over the estimate, and the excess stays recorded
rather than cut. The tag macros were moved to meet at the centre line west of
the data macros (their read data had been about 140 um apart at the compare
logic), ``scan_en`` is buffered by ``repair_design`` with its case analysis
released, and timing repair may use SLVT cells. Run r02 followed.

Not checked in this run: hold repair, clock trees, routing.
