===========================================================
r07: global routing and hold repair on the tree of run r06
===========================================================

Run r06's clock-tree database (RTL d24df79) was routed globally with the
global-routing script of commit 4ed9467, started outside make with eight
threads. A first attempt with 64 extra iterations was stopped after 21 of
them (35 minutes), and the run was repeated with six so that the overflow
report and the congestion map came out:

.. code-block:: text

   Layer   Resource    Demand   Usage   Max H / Max V / Total overflow
   M2        558293    247229  44.28%    2 /  0 /   5
   M3        846505    459698  54.31%    0 /  1 /   3
   M4        755958    310489  41.07%    3 /  0 /  37
   M5        971959    389737  40.10%    0 /  2 /  21
   M6        751672    325874  43.35%    1 /  0 /  99
   M7        758573    154699  20.39%    0 /  1 /   3
   Total    4642960   1887726  40.66%    6 /  4 / 168

.. image:: img/r07_congestion.png
   :width: 360

The overflow is local and mostly horizontal (133 of 155 marked cells). 126 lie
between x = 60 and 120 um and y = 140 and 220 um, in the channels beside the
north data macros, whose pins face each other across those channels. The
remaining capacity is ample on average, so M4 and M6 now keep 80 and 85% of
their tracks for global routing instead of 70 and 75%.

The router also reported no clock nets, because the constraints were read
only after routing. The script now reads them first, so clock nets stay on M4
and above as the tree was sized.

Hold cells
==========

The tree's repair in run r06 inserted 20,528 hold buffers (15,805 in ``func``
and 4,723 in ``shift``), which is most of the growth from 81,095 placed cells
to 103,153. Most of them sit at the macro data inputs, whose 50 ps hold time
comes on top of the register-to-macro skew, and on short paths between
leaves that arrive up to 150 ps apart. The same repair was run again on run
r06's balanced tree with the kit's HB delay cells allowed:

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07 repair with delay cells
   * - Hold cells, func and shift
     - 15,805 and 4,723
     - 5,764 and 439
   * - Cell area added by hold repair, func and shift
     - 4.3% and 1.2%
     - 4.0% and 0.2%
   * - Hold FF, func and shift (ps)
     - 2.3 and 9.7
     - 5.9 and 9.9
   * - Setup SS, func (ps)
     - -51.9
     - -55.3

The area is much the same, but the repair places 14,325 fewer cells, and so
fewer pins and nets to route. The flow's hold repair now allows the delay
cells (commit 419e11f).

Tree alternatives
=================

Two other tree builds were tried on the same placement, judged before repair
against run r06's tree (setup -311.0 ps, hold FF -85.4 ps, TNS -129,478 ps):

* Clock-gate copies clustered within 15 um instead of the builder's 176 um:
  setup -358.2 ps, hold FF -78.2 ps, TNS -133,326 ps.
* No gate copies, with the builder's own trees below each clock gate: setup
  -121.3 ps (the decompressor), hold FF -69.9 ps, TNS -149,156 ps, and the
  gates clocked about 140 ps ahead of their registers, which the enable paths
  must then absorb.

Neither improved hold, so the tree of run r06 was kept.

Not run: detailed routing and everything after it.
