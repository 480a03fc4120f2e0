================================
Quedgeley-L2C integration notes
================================

.. sectnum::

Block
=====

Quedgeley-L2C is delivered as one flat hard block, ``l2c_bank``, holding ten
SRAM macros and 78,451 placed cells in run r08. Its core is a rectangle 1.25
times as tall as it is wide, and its outline is 191.322 x 239.220 um as built. Sixteen
copies make up one core's 512 KB L2, and the chip places 64. What the ports do
is specified in the Quedgeley-L2C interface specification, and the design in
the Quedgeley-L2C specification.

Clocks and resets
=================

The block has the two clocks given below. Neither clock is divided inside the
block, and each port receives its clock directly.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Port
     - Functional
     - Scan shift
     - Requirement
   * - ``clk``
     - 0.937 ns
     - 10 ns
     - Core clock, 1.067 GHz
   * - ``pclk``
     - 5.0 ns
     - 10 ns
     - APB clock, 200 MHz, asynchronous to ``clk``

Both resets are active low, and each is asserted and released synchronously
to its own clock (``rst_n`` to ``clk``, ``presetn`` to ``pclk``). The block has
no reset synchronizer, so the chip must synchronize both resets to their
clocks. Either reset can be asserted alone. A core reset discards every queued
and in-flight transfer and the whole cache contents, and the block accepts no
request or fill for 65 cycles after ``rst_n`` rises while it initializes its
tags (Quedgeley-L2C interface specification, section 6). An APB reset affects
only the APB interface, and ``psel`` must be low while it is asserted. The APB
crossing needs the ``clk`` period to stay below a quarter of the ``pclk``
period.

The block's port budgets count from the mean clock arrival at its own
registers. The chip's clock tree should therefore be balanced to the insertion
delay that the block's Liberty view gives for ``clk`` and ``pclk``.

Rules for the system
====================

The integration rules of the Quedgeley-L2C interface specification, section 8,
bind the logic around the block. The two on ready signals shape the design of
the L2 control and the interconnect. The interconnect must accept victims
without waiting for any output of the bank, ``rsp_valid`` included. The L2
control must accept responses without waiting for ``req_ready`` or
``fill_ready``. If either rule is broken, a WRITE or fill that needs victim
space, or a full response queue, can stop the bank for good. Two further rules
bind the interconnect's coherence logic: it must not snoop a line whose fill
it has not yet transferred, and it must not take a victim that follows an
accepted fill of the same line as releasing that fill's grant. The other rules
cover the resets, ``psel`` during an APB reset, the clock ratio, ``scan_en``,
``fill_state`` and the removal of the bank-select bits.

Port budgets
============

Each port has an external budget, counted from the mean clock arrival at the
block's registers, and the block uses the rest of the period. The budgets are
given below for each mode.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 16 20

   * - Ports
     - Edge
     - Input delay, max
     - Output delay, max
     - Clock
   * - ``clk``, ``rst_n``, ``req_*``, ``rsp_*``
     - West
     - 330 ps
     - 330 ps
     - ``clk``
   * - ``fill_*``, ``victim_*``
     - East
     - 470 ps
     - 470 ps
     - ``clk``
   * - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr``,
       ``pwdata``, ``prdata``, ``pready``, ``pslverr``
     - South
     - 2,250 ps (45%)
     - 2,250 ps (45%)
     - ``pclk``
   * - ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - South
     - 422 ps (45%)
     - 422 ps (45%)
     - ``clk``
   * - ``scan_in[15]``, ``scan_out[15]``
     - South
     - 2,250 ps (45%)
     - 2,250 ps (45%)
     - ``pclk``
   * - Every port, scan shift mode
     -
     - 4.5 ns (45%)
     - 4.5 ns (45%)
     - 10 ns shift clock

The minimum input and output delay is 0 on every port, and hold is checked
against it. Every port is timed with a ``BUFx4_ASAP7_75t_L`` driver and a
5 fF load. Every ``*_valid``, ``*_ready`` and APB output comes directly from a
register, and the response and victim payloads come from queue registers.
The APB ports are timed against ``pclk`` alone.

Pin edges and placement
=======================

The core-side ports are on the west edge, the interconnect ports on the east
edge, and the APB and scan ports on the south edge. The north edge has no
pins. The pin counts and pitches are given in the Quedgeley-L2C
specification, section 12.4. The block should be placed with its west edge
toward the L2 control and its east edge toward the interconnect. A copy
mirrored about the X axis keeps those edges and moves the APB pins to the
north. A copy mirrored about the Y axis swaps the west and east edges.

Signals, the clock included, use M1 to M7 inside the block. M8 and M9 carry
only the supply.

Power and IR drop
=================

The block's supply grid reaches M8 and M9, and its supply pins are on M9, where
the chip connects to it from above. The straps of each layer are given in the
Quedgeley-L2C specification, section 12.5. At full activity each
``fakeram_256x128`` takes 2.5 mW and each ``fakeram7_64x256`` 2.0 mW, 24 mW for
the ten macros. The cell power comes from the ``workload`` testbench run on the
final netlist.

The static drop inside the block is held within 3% of the supply on each rail,
measured from the block's own supply pins. In the chip, the drop in the grid
and package above the block adds to it. The chip's drop budget must therefore
reserve 3% of the supply, on each rail, for the inside of every bank, and hold
its own grid from the bumps to the banks' pins within the rest.

Hand-off views
==============

``make views`` writes the hand-off views listed below into ``build/views``
from the routed database, and ``make signoff`` calls it. Run r08 wrote them
for the RTL of commit 1f50ea8. The macro timing inside them rests on the
macros' typical views, so figures that depend on it are estimates.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - ``l2c_bank.gds``, the layout of the block. The kit has no layout for
       the fakeram macros, so they are empty cells with their names
   * - LEF
     - ``l2c_bank.lef``, abstract with the outline, pins and obstructions
   * - Liberty
     - ``l2c_bank_slow.lib``, the timing view at the slow corner. It is
       written with that corner alone loaded and from constraints without a
       driving cell, because several loaded corners give the fast view the
       slow clock-to-output, and a driving cell adds its delay to every arc.
       ``VIEW_CORNER=fast`` writes the fast view in a session of its own
   * - Netlist
     - ``l2c_bank.v``, the final Verilog netlist after scan insertion
   * - SPEF
     - ``l2c_bank.spef``, extracted parasitics. The kit has one set of
       extraction rules, which serves both corners
   * - SDC
     - ``l2c_bank.sdc``, the functional constraints as the timer holds them
       after the tree, with port delays against the mean clock arrival

Scan
====

The block has 16 scan chains, stitched by location, chains 0 to 14 on ``clk``
and chain 15 on ``pclk``. A ``clk`` chain holds 1,158 or 1,159 flip-flops in
run r08, so one load at the 100 MHz shift clock takes about 11.6 us. ``scan_en`` high opens
every clock gate in the block. Data is inverted along a chain, since the scan
flip-flop has only an inverted output, and the chip's scan controller must
allow for it.
