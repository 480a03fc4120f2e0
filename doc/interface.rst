=======================================
Quedgeley-L2C interface specification
=======================================

.. sectnum::

Ports
=====

The bank ``l2c_bank`` has a request and response interface to the core's L2
control on its west edge, a fill and victim interface to the cluster
interconnect on its east edge, and APB3 and scan on its south edge. Its ports
are listed below. Byte ``i`` of a 512-bit line is bits ``[8i+7:8i]``, and MESI
states are coded 0 I, 1 S, 2 E, 3 M.

.. list-table::
   :header-rows: 1
   :widths: 17 7 7 11 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 0.937 ns (1.067 GHz)
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, active low, synchronous
   * - ``req_valid``
     - in
     - 1
     - ``clk``
     - Request valid
   * - ``req_ready``
     - out
     - 1
     - ``clk``
     - Request ready
   * - ``req_op``
     - in
     - 2
     - ``clk``
     - 0 READ, 1 WRITE, 2 INVALIDATE, 3 DOWNGRADE
   * - ``req_addr``
     - in
     - 30
     - ``clk``
     - Line address within the bank
   * - ``req_wdata``
     - in
     - 512
     - ``clk``
     - WRITE data
   * - ``req_be``
     - in
     - 64
     - ``clk``
     - WRITE byte enables, bit ``i`` for byte ``i``
   * - ``rsp_valid``
     - out
     - 1
     - ``clk``
     - Response valid
   * - ``rsp_ready``
     - in
     - 1
     - ``clk``
     - Response ready
   * - ``rsp_hit``
     - out
     - 1
     - ``clk``
     - The line was present in a state that allows the operation
   * - ``rsp_state``
     - out
     - 2
     - ``clk``
     - State of the line before the operation
   * - ``rsp_data``
     - out
     - 512
     - ``clk``
     - The line, where section 3 returns one
   * - ``fill_valid``
     - in
     - 1
     - ``clk``
     - Fill valid
   * - ``fill_ready``
     - out
     - 1
     - ``clk``
     - Fill ready
   * - ``fill_addr``
     - in
     - 30
     - ``clk``
     - Line address
   * - ``fill_state``
     - in
     - 2
     - ``clk``
     - Granted state, 1 S, 2 E, 3 M. The illegal value 0 is taken as S
   * - ``fill_data``
     - in
     - 512
     - ``clk``
     - The line
   * - ``victim_valid``
     - out
     - 1
     - ``clk``
     - Victim valid
   * - ``victim_ready``
     - in
     - 1
     - ``clk``
     - Victim ready
   * - ``victim_addr``
     - out
     - 30
     - ``clk``
     - Line address of the evicted line
   * - ``victim_dirty``
     - out
     - 1
     - ``clk``
     - The line was in state M
   * - ``victim_data``
     - out
     - 512
     - ``clk``
     - The line, uncompressed
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 5.0 ns (200 MHz), asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - ``pclk``
     - APB reset, active low, synchronous
   * - ``psel``
     - in
     - 1
     - ``pclk``
     - APB3 select
   * - ``penable``
     - in
     - 1
     - ``pclk``
     - APB3 enable
   * - ``pwrite``
     - in
     - 1
     - ``pclk``
     - APB3 write
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - APB3 byte address
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - APB3 write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - APB3 read data
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - APB3 ready
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - APB3 error
   * - ``scan_en``
     - in
     - 1
     - Both
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - Both
     - Scan chain inputs, 15 chains on ``clk`` and 1 on ``pclk``
   * - ``scan_out``
     - out
     - 16
     - Both
     - Scan chain outputs, low until the flow inserts scan

Handshakes
==========

The request, response, fill and victim interfaces use valid and ready. A
transfer takes place at a rising edge of ``clk`` that samples both high. The
following rules apply to all four:

* Every ``*_valid`` and ``*_ready`` output of the bank is driven directly by a
  flip-flop, so no output depends on an input in the same cycle.
* Once ``rsp_valid`` or ``victim_valid`` is high, it stays high, with its
  payload unchanged, until the transfer.
* The bank reads ``req_*`` and ``fill_*`` payloads only at a transfer. The
  sender may raise and drop its valid at any time, and the bank requires
  nothing of a valid that is not transferred.
* ``req_ready`` and ``fill_ready`` can be high while no valid is present.

The APB port is an APB3 slave. An access has a setup phase (``psel`` high,
``penable`` low) and an access phase (``penable`` high) that lasts until
``pready`` is high. The number of wait states is set by the clock crossing and
is not fixed. ``prdata`` and ``pslverr`` are valid only with ``pready`` and
keep their last values between transfers. ``prdata`` is unspecified after a
write.

Requests and responses
======================

Every accepted request receives exactly one response, and responses are
returned in request order. The operations are given in the table below. A
request hits when its line is present in a state that allows the operation,
and ``rsp_state`` gives the state before the operation in every case.

.. list-table::
   :header-rows: 1
   :widths: 14 16 36 34

   * - Operation
     - ``rsp_hit`` = 1 when the line is
     - Line after a hit
     - ``rsp_data`` on a hit
   * - READ
     - S, E or M
     - Unchanged
     - The line
   * - WRITE
     - E or M
     - State M, with each byte whose ``req_be`` bit is set replaced from
       ``req_wdata``
     - Unspecified
   * - INVALIDATE
     - S, E or M
     - I
     - The line if it was M, otherwise unspecified
   * - DOWNGRADE
     - S, E or M
     - S, with its data kept
     - The line if it was M, otherwise unspecified

A request that misses changes nothing and answers ``rsp_hit`` = 0 with
``rsp_state`` I, or S for a WRITE to a line held in S. ``rsp_data`` is then
unspecified. ``rsp_hit``, ``rsp_state`` and ``rsp_data`` have no reset and are
unknown until the first response, and only ``rsp_valid`` is reset. A WRITE hit
with every byte enable low still leaves the line in M. INVALIDATE and DOWNGRADE
never change the other line of a pair.

READ and WRITE hits are counted for the way that holds the line, and the way
follows from the placement rules in the Quedgeley-L2C specification, sections
3 and 5.

When the bank is otherwise idle, a READ hit accepted at edge ``n`` has
``rsp_valid`` sampled high first at edge ``n+7``, which is a hit latency of
7 cycles. With ``req_valid`` and ``rsp_ready`` held high, a stream of READ hits
is accepted at every edge and each response leaves 7 edges after its request,
one 64-byte line per cycle (68.3 GB/s). Fills, WRITEs, walker steps, set
conflicts and a low ``rsp_ready`` can lengthen the latency but change no
outcome. The latency under contention has no stated bound.

Fills and victims
=================

A fill of line ``a`` with state ``st`` and data ``d`` leaves ``a`` present in
state ``st`` with data ``d``, whether or not ``a`` was present before. A fill
has no response. To make room, it can evict valid lines, and those lines leave
on the victim port. The lines evicted follow from the rules in the
Quedgeley-L2C specification, sections 3.2, 3.3 and 5.2, so a reference model
can predict each one.

A WRITE hit can also evict lines, when the grown line no longer shares its way
with its partner and the partner moves to another way. The partner stays
present with its state and data, and only the lines of the way that receives
it leave, or the partner itself when no other way is enabled. A flush walk
evicts the lines of newly disabled ways.

Every valid line that is evicted leaves on the victim port, uncompressed, with
``victim_addr`` its line address and ``victim_dirty`` set when its state was M.
A line stops being present only through INVALIDATE, a victim transfer or a
core reset. Victims leave in the order of the operations that evicted them.
The two lines of one frame leave one after the other, sub-line 0 first.

Registers
=========

Register map
------------

The registers are 32 bits wide at the byte offsets below. All of them are in
the ``clk`` domain and are reset by ``rst_n``, and ``presetn`` does not change
them. Bits not listed read as 0 and are ignored on write, without an error.

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x04404008
     - [7:0] ways (8), [15:8] sets (64), [23:16] line bytes (64),
       [27:24] ``COMP_LANES``. The value shown is for 4 lanes, the
       default, and 0x08404008 is that for 8
   * - 0x004
     - CTRL
     - WO
     - 0
     - [0] SNAPSHOT. Writing 1 copies every hit counter into its
       ``HIT_COUNTn`` register and clears the counters, in one core cycle.
       Writing 0 does nothing. Reads return 0
   * - 0x008
     - STATUS
     - RO
     - 0x1
     - [0] INIT_BUSY, set while ``rst_n`` is low and during the tag
       initialization that follows. [1] FLUSH_BUSY, set while a flush walk
       runs
   * - 0x00C
     - WAY_DISABLE
     - RW
     - 0
     - [7:0] one bit per way. A set bit keeps new lines out of the way
   * - 0x020 + 4n
     - HIT_COUNTn, n = 0 to 7
     - RO
     - 0
     - [31:0] count of READ and WRITE hits in way ``n`` in the last
       completed period, wrapping

Each hit counter counts the READ and WRITE hits of its way and wraps at
2\ :sup:`32`. Every hit is counted in exactly one period.

Writing ``WAY_DISABLE`` stops allocation into the newly disabled ways at once
and starts a flush walk that evicts their valid lines and invalidates them.
``FLUSH_BUSY`` is set from the cycle after the write until the walk ends. A
write that disables no new way starts no walk and leaves ``FLUSH_BUSY`` clear.
Clearing bits enables ways at once and starts no walk. A write performed while
``INIT_BUSY`` is set records the mask and starts no walk.

Errors
------

An access completes with ``pslverr`` high in the following cases, and a write
that does so changes nothing:

* Any offset not in the map, including one with ``paddr[1:0]`` not 0.
* A write to ID, STATUS or a ``HIT_COUNTn`` register.
* A write to ``WAY_DISABLE`` while ``FLUSH_BUSY`` is set.
* A write to ``WAY_DISABLE`` with bits [7:0] all set, also while
  ``INIT_BUSY`` is set.

``prdata`` is unspecified when ``pslverr`` is high. A read of CTRL is not an
error.

Resets at the ports
===================

No port accepts a transfer while the logic behind it is in reset. The
behaviour of each port under each reset is as follows:

* From the first edge that samples ``rst_n`` low, ``rsp_valid``,
  ``victim_valid``, ``req_ready`` and ``fill_ready`` are low. A response or
  victim transferred at that edge has been delivered. A request or fill
  presented at that edge, while its ready was still high from the cycle
  before, is discarded with every other queued and in-flight transfer, and no
  response is returned for it.
* ``req_ready`` and ``fill_ready`` stay low through the tag initialization that
  follows. Counting the first edge that samples ``rst_n`` high as edge 1, they
  are set at edge 65, so a request or fill can first be accepted at edge 66.
  Every line is absent then, and a request or fill accepted at that edge is
  handled normally.
* An APB access that reaches the core while ``rst_n`` is low waits with
  ``pready`` low, and is performed after the reset. Register accesses are
  performed during tag initialization.
* From the first edge of ``pclk`` that samples ``presetn`` low, ``pready`` and
  ``pslverr`` are low and an access in progress is dropped. ``prdata`` has no
  reset. The core and its ports are not affected by ``presetn``.

Where requests meet
===================

Order of effect
---------------

Requests and fills take effect one at a time in the order in which they were
accepted. When a fill and a request are accepted at the same edge, the fill
takes effect first. Each response reflects every request and fill accepted
before its request and none accepted after it. Splits belong to the WRITE or
fill that starts them. Flush steps take effect between requests at times that
the ports do not show, and section 7.6 gives what follows.

A fill and a request to one line
--------------------------------

The order of acceptance decides the outcome, with the fill first at the same
edge. The cases are given below for a line absent before either.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Accepted first
     - Outcome
   * - READ, then fill
     - The READ misses with ``rsp_state`` I. The line is present afterwards
   * - Fill, then READ
     - The READ hits with the fill's state and data
   * - Fill in S, then WRITE
     - The WRITE misses with ``rsp_state`` S
   * - Fill in E or M, then WRITE
     - The WRITE hits, and the line is M with the merged data
   * - Fill, then INVALIDATE
     - The INVALIDATE hits, returns the data if the fill granted M, and
       leaves the line I
   * - INVALIDATE, then fill
     - The INVALIDATE misses. The line is present afterwards with the fill's
       state

A fill of a line already present replaces its data and state. A WRITE that
misses on an S line, followed by a fill of that line in E or M, leaves the
fill's data, and a second WRITE then hits.

Writes and reads of one set and one line
----------------------------------------

A READ accepted after a WRITE to the same line returns the merged data with
``rsp_state`` M, if the WRITE hit. A READ accepted before the WRITE returns the
data from before it. Two WRITEs to one line merge in order of acceptance.

A READ accepted after a WRITE to another line of the same set has the outcome
it would have without the WRITE, except where the WRITE moves lines. When the
WRITE's line grows and its partner moves, a READ of the partner still hits
with the same state and data, and a READ of a line evicted to make room
misses. A READ accepted shortly after a WRITE, fill, INVALIDATE or DOWNGRADE
in the same set waits for it, and its latency is then above 7 cycles.

A line waiting in the victim queue
----------------------------------

An evicted line is still the bank's until its victim transfer completes. A
request or fill to that line waits until then, and is then handled as for an
absent line:

* A READ or WRITE misses with ``rsp_state`` I.
* An INVALIDATE or DOWNGRADE answers ``rsp_hit`` = 0 with ``rsp_state`` I.
* A fill places the line anew.

Because requests and fills take effect in order, every request and fill
accepted later waits too. The response to such a request is never valid before
the victim transfer has completed, so the interconnect sees the victim, with
its dirty data, before that response.

INVALIDATE and DOWNGRADE against traffic
----------------------------------------

INVALIDATE and DOWNGRADE take their place in the order of acceptance like any
request. Against a fill or WRITE of the same line, the one accepted first takes
effect first. INVALIDATE of one line of a pair leaves the partner present and
unchanged. DOWNGRADE of an M line returns its data and leaves the line in S
with the same data, and a later eviction of it has ``victim_dirty`` = 0.

An INVALIDATE or DOWNGRADE that finds its line absent because it was evicted
answers only after the victim transfer of that line has completed, as in
section 7.4. When a request hits and its line is evicted by a later operation,
the order of its response and of the victim transfer is free.

Way disable against traffic
---------------------------

A ``WAY_DISABLE`` write is performed in the core at one cycle between its
setup phase and its ``pready``. From that cycle on, no fill allocates and no
line moves into a newly disabled way, and no pair forms in one. A fill of a
line that is still present in a disabled way replaces it there.

Lines in a newly disabled way stay present, hit and count until the walk
reaches their set, and then leave on the victim port. For a request to such a
line, either outcome is allowed: a hit as before, or a miss after the line's
victim transfer has completed. Once a STATUS read started after the write has
completed returns ``FLUSH_BUSY`` = 0, no line is in a newly disabled way. With
``victim_ready`` high the walk ends within the bound of the Quedgeley-L2C
specification, section 6.6, under any traffic.

Hit counters and SNAPSHOT
-------------------------

A SNAPSHOT is performed at a cycle that the ports do not show, so a hit close
to it can fall in either period. Each hit falls in exactly one period. When no
request is in flight around a SNAPSHOT, ``HIT_COUNTn`` then holds exactly the
READ and WRITE hits of way ``n`` since the previous SNAPSHOT or core reset,
modulo 2\ :sup:`32`.

APB access against either reset
-------------------------------

The outcomes of an APB access that meets a reset are given below.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Access while ``rst_n`` is low
     - Waits with ``pready`` low, and is performed after ``rst_n`` rises,
       during tag initialization. A ``WAY_DISABLE`` write then records the
       mask and starts no walk
   * - ``rst_n`` falls after the core has performed the access
     - The access completes with the read data and error flag from before the
       reset, and ``pready`` can rise while ``rst_n`` is still low. A register
       that the reset clears, such as ``WAY_DISABLE``, then reads as its reset
       value
   * - ``rst_n`` falls while the access is crossing into ``clk``
     - Waits with ``pready`` low, and is performed after ``rst_n`` rises
   * - Access in the first cycle after ``rst_n`` rises
     - Performed normally. STATUS reads ``INIT_BUSY`` = 1 during tag
       initialization
   * - ``presetn`` falls during an access
     - The access is dropped and never completed. A write may or may not have
       been performed, and software must read the register back
   * - Access in the first cycle after ``presetn`` rises
     - Completes normally, after extra wait states while the acknowledge of an
       earlier access is still high

Integration rules
=================

The system must keep the following rules. With them, every accepted request is
answered and every accepted fill is performed.

1. ``victim_ready`` never waits for any output of the bank, ``rsp_valid``
   included. A WRITE or fill that needs victim space waits at issue, and
   requests behind it, such as an INVALIDATE that the interconnect waits for,
   would otherwise wait forever.
2. ``rsp_ready`` never waits for ``req_ready`` or ``fill_ready``.
   ``req_ready`` stays low while the response credits are used up by held
   responses.
3. ``rst_n`` is synchronous to ``clk`` and ``presetn`` is synchronous to
   ``pclk``. The bank has no reset synchronizer.
4. ``scan_en`` is 0 in functional operation.
5. ``fill_state`` is S, E or M.
6. Both lines of a pair reach the same bank. The L2 control removes the four
   bank-select bits, which lie above line-address bit 0.
7. ``psel`` is low while ``presetn`` is low.
8. The ``clk`` period is less than a quarter of the ``pclk`` period, which is
   below 1.25 ns with ``pclk`` at 5 ns (the bank runs at 0.937 ns). An access
   cut off by ``presetn`` then finishes its handshake on the core side within
   one ``pclk`` period.
9. At power-up, ``presetn`` is held low with ``pclk`` running, and ``rst_n`` is
   released only after a ``pclk`` edge has sampled ``presetn`` low and two
   ``clk`` edges have followed. ``pclk`` may stop only while no APB access is
   in progress. The request level in ``pclk`` is cleared only at a ``pclk``
   edge, its address, write flag and write data have no reset, and the core's
   request synchronizer keeps its value through a core reset. Otherwise the
   core can perform an access from power-up values that no master issued, and
   while ``pclk`` is stopped neither reset can cancel an access in progress.
10. The interconnect never snoops a line, by INVALIDATE or DOWNGRADE through
    the L2 control, whose fill it has granted but not yet transferred. The
    snoop would miss, and the fill would then place a line that the
    interconnect counts as invalidated.
11. A victim can leave after a fill of the same line has been accepted, and it
    then carries the state from before that fill. For example, a clean
    ``A^1`` is evicted by an earlier operation while a fill that upgrades
    ``A^1`` to M waits behind it. The interconnect must not take such a victim
    as releasing the grant of the fill that followed it.
