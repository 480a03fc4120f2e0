======================================================
r02: tags at the centre line, scan enable buffered
======================================================

On the same RTL as r01 (commit 6b4096f), with the tag macros meeting at the
centre line, ``scan_en`` buffered and SLVT allowed in ``repair_timing``, the
placed timing came to the figures below. Shift mode now passes.

.. code-block:: text

   func   setup SS  WNS     -80.9 ps  TNS   -111953.6 ps
   func   hold FF   WNS      -9.6 ps  TNS     -3578.7 ps
   shift  setup SS  WNS     457.7 ps  TNS         0.0 ps
   Placed cells (taps included)      82208
   Utilization                       59.93 %

The failing endpoints, grouped by RTL register and start point, all came from
the RTL itself.

.. code-block:: text

    WNS (ps)    ends  endpoint                                   startpoint
       -80.9     117  u_regs.hit_counter[*][*]/D                 u_tag_array...u_macro/rd_out[*]
       -75.4     415  u_decompressor.out_line[*]/D               u_pipeline.stage_valid[*]/QN
       -73.8    1998  u_victim_queue.g_entry[*].held[*]/D        victim_ready
       -70.9     333  u_compressor.g_group[*].slot[*]/D          u_pipeline.stage[*][*]/QN
       -65.1       4  u_pipeline.read_ce[*]/D                    u_pipeline.stage[*][*]/QN
       -55.5     373  u_replace.tree[*][*]/D                     u_pipeline.stage[*][*]/QN

The causes were: the S2 hit fed the carry-in of a 32-bit counter add in the
same cycle as the tag compare; the decompressor's half select was decoded
from pipeline state and fanned out to 512 bits; ``victim_ready`` steered the
load of every entry of a shifting victim queue after its 470 ps input budget;
the compressor's input select and the pseudo-LRU update were decoded from
stage state in the cycle they were used. The RTL changes of run r03 follow
from this list.
