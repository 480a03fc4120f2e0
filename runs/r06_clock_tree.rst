================================================
r06: clock trees on the RTL of commit d24df79
================================================

The back-end stages of commit 500f64a ran on the placement of run r05 with
eight threads through scan stitching (15 chains of 1,158 or 1,159 on ``clk``,
chain 15 on ``pclk``), the clock trees and their setup and hold repair.
Routing was not started. Timing with placement parasitics and propagated
clocks:

.. code-block:: text

   4_cts  func   setup SS  WNS     -51.9 ps  TNS    -18023.3 ps
   4_cts  func   setup FF  WNS      75.0 ps  TNS         0.0 ps
   4_cts  func   hold SS   WNS      14.3 ps  TNS         0.0 ps
   4_cts  func   hold FF   WNS       2.3 ps  TNS         0.0 ps
   4_cts  shift  setup SS  WNS     404.4 ps  TNS         0.0 ps
   4_cts  shift  hold FF   WNS       9.7 ps  TNS         0.0 ps

   Clock clk, corner slow
     280.5   434.1 latency
             153.6 skew

   Startpoint: rsp_ready (input port clocked by clk)
   Endpoint: u_rsp_queue.rsp_data[484]$_DFFE_PP_
                             -51.9   slack (VIOLATED)
   Startpoint: victim_ready (input port clocked by clk)
   Endpoint: u_victim_queue.victim_data[459]$_DFFE_PP_
                             -51.6   slack (VIOLATED)

Taking the ready ports out of clock-gate enables removed the -98.4 ps paths
of run r04, and hold now closes at both corners. The worst paths are the
same two ports into the 512-bit hold multiplexers of the response and victim
port registers: after its 330 ps or 470 ps of outside delay, each ready port
must fan out to more than 500 select pins within the cycle. The next step is
to let the ready ports advance only a read pointer, with the port data taken
from queue entries that a ready port never loads or holds.

The skew of 153.6 ps between gated and free registers still costs many hold
buffers: the design grew to 103,153 cells (31,271 buffers, 655 clock-gate
copies) from 81,095 placed.

Not run: routing and everything after it.
