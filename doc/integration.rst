================================
Quedgeley-L2C integration notes
================================

.. sectnum::

.. include:: integration_figures.inc
   :start-after: .. begin run
   :end-before: .. end run

Block
=====

Quedgeley-L2C is delivered as one flat hard block, ``l2c_bank``, a 32 KB bank
of the compressed L2 that holds ten SRAM macros. Sixteen copies make up one
core's 512 KB L2, and the chip places 64. Its outline is |outline| in run
|run|. What the ports do is specified in the Quedgeley-L2C interface
specification, and the design in the Quedgeley-L2C specification.

The figures in the tables of this document are those of run |run|. The
generator ``flow/integration_tables.py`` writes them from that run's hand-off
views, final DEF and sign-off report (section 9). The macros have only a
typical timing view and an assumed power, so every figure that includes them
is an estimate. Sign-off gave |verdict| in run |run|, and the misses that
concern the ports are stated where they apply.

Pins and layers
===============

The ports are placed on the edges given below, each pin on its own track. The
table gives the pins of each edge and layer, the least and the mean pitch
between pin centres, and the ports, with the supply pins after them.

.. include:: integration_figures.inc
   :start-after: .. begin pins
   :end-before: .. end pins

The north edge has no pins. The block should be placed with its west edge
toward the L2 control and its east edge toward the interconnect. A copy
mirrored about the X axis keeps those edges and moves the APB and scan pins to
the north. A copy mirrored about the Y axis swaps the west and east edges.

Signals, the clock included, use M1 to M7 inside the block, and M8 and M9
carry only the supply. The abstract obstructs the block's area on every layer
that the block uses, so chip wiring does not cross the block. The supply
straps on M9 are the block's supply pins, and the chip connects to them from
above.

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

The insertion delay of each clock is given below for both corners. The
Liberty figures are the earliest and the latest arrival over the sinks of the
tree, measured from an edge at the port and without the 5% derates, as the
timing views hold them. The sign-off figure is the mean arrival at the
registers, with the derates and a ``BUFx4_ASAP7_75t_L`` driving the clock
port, which is why it can lie above the latest Liberty figure.

.. include:: integration_figures.inc
   :start-after: .. begin clocks
   :end-before: .. end clocks

Every sink sits on one balanced leaf level (Quedgeley-L2C specification,
section Clock distribution). In run r21, with the extracted parasitics of the
routed layout, the ``clk`` sinks arrive between 486.2 and 606.0 ps at SS and
between 250.9 and 329.9 ps at FF (``build/flow/reports/6_final_clocks.txt``).
The port registers lie within 41.1 ps of their mean arrival at SS, 37.4 ps at
TT and 34.8 ps at FF, against 46.9 ps (sign-off check ``clocks``).

The port budgets of section 4 count from the mean arrival. The chip's tree
should therefore be balanced so that this arrival lines up with the clock at
the chip's registers on the other side of each port.

Both resets are active low, and each is asserted and released synchronously
to its own clock (``rst_n`` to ``clk``, ``presetn`` to ``pclk``). The block has
no reset synchronizer. Either reset can be asserted alone. A core reset
discards every queued and in-flight transfer and the whole cache contents.
While the tags are initialized after ``rst_n`` rises, ``req_ready`` and
``fill_ready`` stay low. Counting the first edge that samples ``rst_n`` high as
edge 1, the first request or fill can be accepted at edge 66 (Quedgeley-L2C
interface specification, section 6). An APB reset
affects only the APB interface.

Port budgets
============

Each port has an external budget, counted from the mean clock arrival at the
block's registers, and the block uses the rest of the period. The minimum
input and output delay is 0 on every port, and hold is checked against it.
Every port is timed with a ``BUFx4_ASAP7_75t_L`` driver and a 5 fF load. The
budgets of the functional mode are given below with the worst slack inside
the block, from the hand-off constraints and parasitics of both corners.

.. include:: integration_figures.inc
   :start-after: .. begin budgets
   :end-before: .. end budgets

In run r21 the block meets its side of every budget above, at both corners
(no negative slack in the table).

``scan_en`` is held at 0 in the functional mode, and the registers ignore
``pwdata[31:8]`` (Quedgeley-L2C interface specification, section 5.1). In the
scan shift mode every port has a budget of 4.5 ns against the 10 ns shift
clock. Every ``*_valid``, ``*_ready`` and APB output comes directly from a
register, and the response and victim payloads come from queue registers. The
APB ports are timed against ``pclk`` alone.

Rules at the ports
==================

The logic around the block must keep the rules given below. With them, every
accepted request is answered and every accepted fill is performed. The
reasons are given in the Quedgeley-L2C interface specification, section 8.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Port
     - Rule
   * - ``victim_ready``
     - Never waits for any output of the bank, ``rsp_valid`` included.
       Otherwise a WRITE or fill that needs victim space can stop the bank
       for good
   * - ``rsp_ready``
     - Never waits for ``req_ready`` or ``fill_ready``. Otherwise a full
       response queue can stop the bank for good
   * - ``rst_n``, ``presetn``
     - Synchronous to ``clk`` and ``pclk`` respectively. At power-up,
       ``presetn`` is held low with ``pclk`` running, and ``rst_n`` is
       released only after a ``pclk`` edge has sampled ``presetn`` low and two
       ``clk`` edges have followed
   * - ``psel``
     - Low while ``presetn`` is low
   * - ``clk``, ``pclk``
     - The ``clk`` period is less than a quarter of the ``pclk`` period,
       below 1.25 ns with ``pclk`` at 5 ns. ``pclk`` stops only while no APB
       access is in progress
   * - ``scan_en``
     - 0 in functional operation. At 1 it opens every clock gate
   * - ``fill_state``
     - S, E or M (1, 2 or 3)
   * - ``req_addr``, ``fill_addr``
     - The L2 control removes the four bank-select bits, which lie above
       line-address bit 0, so both lines of a pair reach the same bank
   * - ``req_op``
     - No INVALIDATE or DOWNGRADE of a line whose fill the interconnect has
       granted but not yet transferred
   * - ``victim_*``
     - A victim that follows an accepted fill of the same line carries the
       state from before that fill, and does not release the fill's grant

Power and IR drop
=================

The power of the block in the ``workload`` activity is given below by group,
where sign-off measured it. The macro share rests on the macros' timing view
and their assumed power, and the activity comes from a simulation without
cell delays, which leaves out glitch power, so the figures are estimates.
Sign-off measures power and drop only when the ``workload`` run passes on the
final netlist.

.. include:: integration_figures.inc
   :start-after: .. begin power
   :end-before: .. end power

The static drop of each rail is given below. It is measured inside the block
from its own supply pins on M9, taken as ideal sources, against the
specification's limit of 3% of the supply.

.. include:: integration_figures.inc
   :start-after: .. begin ir
   :end-before: .. end ir

In the chip, the drop in the grid and package above the block adds to it. The
chip's drop budget must therefore reserve 3% of the supply, on each rail, for
the inside of every bank, and hold its own grid from the bumps to the banks'
pins within the rest.

Memory macros
=============

The data array is rebanked onto eight ``fakeram_256x128`` macros in two way
groups, beside two ``fakeram7_64x256`` tag macros. Way ``w`` belongs to group
``w[2]`` and lies at row ``w[1:0]`` of its group's data macros, so a data
macro is addressed by ``{a[6:1], w[1:0]}`` and a tag macro by ``a[6:1]``.
Bits ``[8j+7:8j]`` of the word of data macro ``D[g][k]`` hold frame byte
``16k+j``, and bits ``[64i+63:64i]`` of the word of tag macro ``T[h]`` hold the
entry of way ``4h+i``. A frame holds one line uncompressed or two compressed
images, as given in the Quedgeley-L2C specification, sections 2.4 and 4.2. The
macros, their part of the map
and their places are given below, with the lower-left corner of each outline
in block coordinates.

.. include:: integration_figures.inc
   :start-after: .. begin macros
   :end-before: .. end macros

The kit has no layout for the fakeram macros, so the block's GDS holds them as
empty cells with their names. The chip's GDS merge must supply their layout
by cell name.

Scan
====

The block has 16 scan chains, stitched by location and then ordered by clock
leaf group in the clock-tree stage, chains 0 to 14 on ``clk`` and chain 15 on
``pclk``. A ``clk`` chain holds 1,189 or 1,190 flip-flops in run r21, so one
load at the 100 MHz shift clock takes about 11.9 us.
``scan_en`` high opens every clock gate in the block. Data is inverted along a
chain, since the scan flip-flop has only an inverted output, and the chip's
scan controller must allow for it.

Both modes hold ``scan_en`` constant by case analysis, so no path from it is
timed, and its buffer tree is held only to the slew, capacitance and fanout
limits. The time between a change of ``scan_en`` and the next clock edge must
allow for the delay of that tree, which is not timed.

Hand-off views
==============

``make views`` writes the hand-off views listed below into ``build/views``
from the routed database of ``make finish``, and ``make signoff`` calls it.
No view is committed. Each timing view and its parasitics are written in an
OpenROAD session that loads only that corner, because with both corners
loaded the fast view takes the slow clock-to-output. The timing views are
read from the functional constraints without their driving cell, whose delay
would otherwise enter every arc.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - File
     - Content
   * - GDS
     - ``l2c_bank.gds``
     - Layout of the block, the final GDS of the flow
   * - LEF
     - ``l2c_bank.lef``
     - Abstract with the outline, the pins and the obstructions of each layer
   * - Liberty
     - ``l2c_bank_slow.lib``, ``l2c_bank_fast.lib``
     - Timing views of the functional mode at SS (0.63 V, 100 C) and FF
       (0.77 V, 0 C), with the clock insertion delays. ``scan_en`` has no
       arc, since the mode holds it at 0
   * - Netlist
     - ``l2c_bank.v``
     - Final Verilog netlist after scan insertion
   * - SPEF
     - ``l2c_bank_slow.spef``, ``l2c_bank_fast.spef``
     - Parasitics extracted in each corner's session. The kit has one set of
       extraction rules, so both files carry the same values, as sign-off
       uses them
   * - SDC
     - ``l2c_bank_func.sdc``, ``l2c_bank_shift.sdc``
     - Constraints of the functional and scan shift modes as the timer holds
       them on the routed block, with the port delays referred to a register
       at the mean clock arrival

The views and figures are rebuilt by the commands below, from a checkout with
the build folder of the run.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Result
   * - ``make finish``
     - Final database, DEF, netlist, parasitics and GDS in ``build/flow``
   * - ``make views``
     - The views above in ``build/views``, with the port slack in
       ``build/views/reports`` and the logs in ``build/views/logs``
   * - ``make signoff``
     - Every stage, the sign-off run with its report in
       ``build/signoff/l2c_bank``, the project's checks and the views
   * - ``python3 flow/integration_tables.py --run NAME``
     - The figure tables of this document in ``doc/integration_figures.inc``,
       from the views, the final DEF and the sign-off report of run ``NAME``
