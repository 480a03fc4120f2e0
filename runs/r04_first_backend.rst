==================================================
r04: scan stitching, clock trees, global routing
==================================================

The first back-end pass started from the placed database of run r03 (RTL
commit c3fe87c) and ran the stages of ``flow/backend.mk`` with six threads.
It reached the clock tree and its repair, and stopped in global routing with
overflow. Detailed routing, fill, the final database and the GDS were not
run.

Scan stitching made 16 chains by location: 15 on ``clk`` with 1,124 or 1,125
flip-flops each and chain 15 on ``pclk`` with 59. No chain ends on a
synchronizer's first stage, and every stage inverts, since ``SDFHx1`` has only
an inverted output.

The clock tree cloned each of the 31 clock gates into ``ICGx4`` copies of at
most 24 registers (633 in all) and hung each macro's clock pin on its own
buffer at the tree level nearest the mean register arrival. After repair the
timing with placement parasitics was as follows.

.. code-block:: text

   4_cts  func   setup SS  WNS     -98.4 ps  TNS    -10014.8 ps
   4_cts  func   setup FF  WNS      73.4 ps  TNS         0.0 ps
   4_cts  func   hold FF   WNS      -2.8 ps  TNS      -132.7 ps
   4_cts  shift  setup SS  WNS     361.1 ps  TNS         0.0 ps
   4_cts  shift  hold FF   WNS       9.7 ps  TNS         0.0 ps

   Clock clk, corner slow
     256.6   416.8 latency
             160.2 skew

The worst setup paths run from the ``victim_ready`` port into the clock-gate
enables of the victim queue. The port already takes 470 ps of the period, and
a clock gate is clocked ahead of its registers and needs about 100 ps of
setup, so an enable that depends on a port has far less time than a D input.
The same holds for ``fill_valid`` and ``rsp_ready`` into the input and response
queues, and the fill compressor's stage 1 from the fill queue head was 62 ps
short. These are RTL causes.

The tree builder put the clock gates on a tree of their own, so register
arrivals spread over 160 ps. Hold repair then inserted 15,832 buffers in the
function mode and 4,836 in the shift mode, taking the design from 77,134 to
99,435 cells. Global routing of that netlist was stopped by hand after 43
minutes, still at extra iteration 28 of 64 with overflow. No congestion map
was written, so the cause of the overflow has not been read from the layout
yet, although the 29% growth in cells from hold buffers is the first suspect.

Next steps: take port inputs out of clock-gate enables and shorten the fill
compressor's input in the RTL; build the tree so that gated and free
registers are balanced together; then route again and read the congestion
map before choosing layer adjustments.

Not run: detailed routing, fill, extraction, timing with routed parasitics,
GDS, DRC, LVS, IR drop and the sign-off run.
