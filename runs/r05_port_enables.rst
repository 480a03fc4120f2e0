==========================================================
r05: port inputs out of clock-gate enables, placement
==========================================================

Commit d24df79 answers the clock-tree paths of run r04 in the RTL. Registers
loaded on a port handshake (the victim and response port registers, the
heads of the input queues) now hold through their data input with the ready
or valid port as the last select, and their clock gates open on conditions
that no port drives. The fill compressor reads its own input register, the
pseudo-LRU bypass compare is registered against the issuing set, and the
decompressor has one half-select flip-flop per image byte and a carry select
in each 16-bit add. The flow is that of run r03. The placement was rebuilt
from the committed files.

.. code-block:: text

   func   setup SS  WNS     -10.9 ps  TNS      -147.8 ps
   func   hold SS   WNS       0.1 ps  TNS         0.0 ps
   func   hold FF   WNS      -5.3 ps  TNS     -4092.6 ps
   shift  setup SS  WNS     411.9 ps  TNS         0.0 ps
   Placed cells (taps included)      81095
   Core                        190.242 x 237.870 um
   Starting utilization          55.97 %
   Utilization                       58.93 %

    WNS (ps)    ends  endpoint                          startpoint
       -10.9      24  u_fill_queue.out_data[*]/D        u_fill_queue.out_data[*]/QN
        -1.2       3  u_pipeline.split_tag[*]/D         u_tag_array...u_macro/rd_out[*]
        -0.1       1  u_decompressor.out_line[*]/D      u_decompressor.g_half[*].half_copy/QN

None of the groups that failed after the tree in run r04 fails here. The
worst path is now the fill queue's head, whose 544-bit select is driven by the
issue decision through a long buffer tree. Keeping only address and state in
the shifting head and the data in a two-entry array read by pointer would take
the issue decision off those 544 bits.

The hold multiplexers and the compressor's input register raised the
synthesized count from 60,148 to 64,681 cells, and the core grew to 190.242 x
237.870 um at the same 56% start.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03 (c3fe87c)
     - r05 (d24df79)
   * - Setup WNS, func, SS, placed (ps)
     - -2.4
     - -10.9
   * - Failing endpoints, placed
     - 4
     - 28
   * - Worst group after the tree in r04 (ps)
     - -98.4 (victim_ready into gate enables)
     - not failing at placement
   * - Synthesized cells
     - 60,148
     - 64,681
   * - Placed cells
     - 77,134 with 7,396 taps
     - 81,095 with 7,451 taps

Not run on this RTL: the clock tree, routing and everything after them, so
whether the setup miss after the tree is gone is not yet measured.
