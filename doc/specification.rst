===========================
Quedgeley-L2C specification
===========================

.. sectnum::

Function
========

Quedgeley-L2C is one bank of the compressed second-level cache of a mobile
performance core. Sixteen banks make up a core's 512 KB L2, and the chip places
64 banks. The bank stores 32 KB in 8 ways of 64 sets of 64-byte lines. Two
adjacent lines that both compress to 32 bytes or less share one physical way
under one paired tag, so a set can hold up to sixteen lines.

The core's L2 control sends READ, WRITE, INVALIDATE and DOWNGRADE requests on
the west edge and receives one response for each, in request order. Fills
arrive from the cluster interconnect on the east edge, and evicted lines leave
there uncompressed. A 32-bit APB3 port on the south edge gives software a
per-way disable mask and per-way hit counters for its way-resizing policy.

A read hit is answered 7 cycles after it is accepted, and read hits stream at
one 64-byte line per cycle, which is 68.3 GB/s at 1.067 GHz. These are the
figures of the frozen architecture, which had two 256x256 data macros per way
group. That shape has been withdrawn, and the data array is rebanked onto four
256x128 macros per group at the same latency and bandwidth.

The bank is built on ASAP7 for 1.067 GHz at the slow corner (SS, 0.63 V, 100
C). It is hardened flat as one level with ten SRAM macros and the cell count
given under Cell count in the sizes and budgets. A partition would add abstracts, a split IR budget and flat
timing without a timing or capacity reason.

The RTL is divided into the modules below, one per file. Parameters and shared
types are in the package ``l2c_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Module
     - Function
   * - ``l2c_bank``
     - Top level, parameter ``COMP_LANES``
   * - ``l2c_pipeline``
     - Issue, reservation table, set interlock, tag compare, state update,
       response and victim ordering
   * - ``l2c_replace``
     - Pseudo-LRU trees, allocation, pairing and split target choice
   * - ``l2c_walker``
     - Tag initialization after core reset, flush of disabled ways
   * - ``l2c_tag_array``
     - The two tag macros
   * - ``l2c_data_array``
     - The eight data macros and the way-group select
   * - ``l2c_compressor``
     - Base-delta and zero compressor, ``COMP_LANES`` lanes, two stages
   * - ``l2c_decompressor``
     - Half select and single-cycle decompressor
   * - ``l2c_input_queue``
     - Two-entry request and fill queues
   * - ``l2c_rsp_queue``
     - Response queue and request credits
   * - ``l2c_victim_queue``
     - Five-entry victim queue
   * - ``l2c_regs``
     - Registers, hit counters, core side of the APB crossing
   * - ``l2c_apb_if``
     - APB3 slave in ``pclk``
   * - ``l2c_sram_256x128``, ``l2c_sram_64x256``, ``l2c_clock_gate``,
       ``l2c_sync``
     - Wrappers for the SRAM macros, the clock gate cell and the two-flop
       synchronizer

Organization
============

Address fields
--------------

The bank receives a 30-bit line address ``a[29:0]``, from which the L2 control
has already removed the four bank-select bits. Its fields are given below. The
set index skips bit 0, so the two lines of a pair (``a`` and ``a^1``) lie in
the same set and share one tag.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Field
     - Bits
     - Use
   * - Sub-line ``u``
     - ``a[0]``
     - Line of the pair, and the frame half of a compressed line
   * - Set
     - ``a[6:1]``
     - One of 64 sets
   * - Tag
     - ``a[29:7]``
     - 23-bit paired tag

Ways and frames
---------------

Each way of a set has one 64-byte frame in the data array and one 64-bit entry
in the tag array. A way holds one of the following:

* Nothing. Both sub-line states are I, and the way is empty.
* One uncompressed line, with line byte ``i`` at frame byte ``i``. Its
  compressed flag is 0 and the other sub-line is I.
* One or two compressed lines. Each is a 32-byte image stored in the frame half
  given by its sub-line, frame bytes ``32u`` to ``32u+31``, with its compressed
  flag set.

Line ``a`` hits in way ``w`` when the entry's tag equals ``a[29:7]`` and the
state of sub-line ``u`` is not I. At most one way holds a given line. Two ways
can hold the same tag, for example ``A^1`` uncompressed in way 1 and ``A``
compressed in way 5.

Tag entry
---------

The tag entry of a way is laid out as below. Bits that are not listed are
written as 0 and ignored on read. States are MESI, coded 0 I, 1 S, 2 E, 3 M.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [22:0]
     - Tag
   * - [24:23]
     - State of sub-line 0
   * - [25]
     - Compressed flag of sub-line 0
   * - [28:26]
     - Encoding of sub-line 0 (section 4.1, 7 when uncompressed)
   * - [30:29]
     - State of sub-line 1
   * - [31]
     - Compressed flag of sub-line 1
   * - [34:32]
     - Encoding of sub-line 1
   * - [63:35]
     - Zero

When a line becomes I, the state, compressed flag and encoding of its sub-line
are written as 0. A flush step that finds valid lines writes the whole entry as
0. DOWNGRADE changes only the state and keeps the compressed flag and encoding.

Macro map
---------

Way ``w`` belongs to way group ``g = w[2]`` and lies at row ``w[1:0]`` of that
group's data macros. A data macro ``D[g][k]`` holds slice ``k`` of the frames
of group ``g``, which is frame bytes ``16k`` to ``16k+15``, and bits
``[8j+7:8j]`` of its word hold frame byte ``16k+j``. Frame half ``p`` is slices
``2p`` and ``2p+1``. The ten macros are mapped as in the table below.

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 10 38

   * - Instance
     - Cell
     - ``addr_in``
     - Ways
     - Word contents
   * - ``D[0][0]``
     - ``fakeram_256x128``
     - ``{a[6:1], w[1:0]}``
     - 0 to 3
     - Frame bytes 0 to 15, which are uncompressed line bits [127:0] or bytes
       0 to 15 of the image in half 0
   * - ``D[0][1]``
     - ``fakeram_256x128``
     - ``{a[6:1], w[1:0]}``
     - 0 to 3
     - Frame bytes 16 to 31, which are uncompressed line bits [255:128] or
       bytes 16 to 31 of the image in half 0
   * - ``D[0][2]``
     - ``fakeram_256x128``
     - ``{a[6:1], w[1:0]}``
     - 0 to 3
     - Frame bytes 32 to 47, which are uncompressed line bits [383:256] or
       bytes 0 to 15 of the image in half 1
   * - ``D[0][3]``
     - ``fakeram_256x128``
     - ``{a[6:1], w[1:0]}``
     - 0 to 3
     - Frame bytes 48 to 63, which are uncompressed line bits [511:384] or
       bytes 16 to 31 of the image in half 1
   * - ``D[1][0]``
     - ``fakeram_256x128``
     - ``{a[6:1], w[1:0]}``
     - 4 to 7
     - Frame bytes 0 to 15, which are uncompressed line bits [127:0] or bytes
       0 to 15 of the image in half 0
   * - ``D[1][1]``
     - ``fakeram_256x128``
     - ``{a[6:1], w[1:0]}``
     - 4 to 7
     - Frame bytes 16 to 31, which are uncompressed line bits [255:128] or
       bytes 16 to 31 of the image in half 0
   * - ``D[1][2]``
     - ``fakeram_256x128``
     - ``{a[6:1], w[1:0]}``
     - 4 to 7
     - Frame bytes 32 to 47, which are uncompressed line bits [383:256] or
       bytes 0 to 15 of the image in half 1
   * - ``D[1][3]``
     - ``fakeram_256x128``
     - ``{a[6:1], w[1:0]}``
     - 4 to 7
     - Frame bytes 48 to 63, which are uncompressed line bits [511:384] or
       bytes 16 to 31 of the image in half 1
   * - ``T[0]``
     - ``fakeram7_64x256``
     - ``a[6:1]``
     - 0 to 3
     - Entry of way ``i`` in bits ``[64i+63:64i]``
   * - ``T[1]``
     - ``fakeram7_64x256``
     - ``a[6:1]``
     - 4 to 7
     - Entry of way ``4+i`` in bits ``[64i+63:64i]``

A data access enables either the two macros of one half, ``D[g][2u]`` and
``D[g][2u+1]``, or the four macros of the group for the whole frame. The
accesses of each operation are given below. An operation that has nothing to
read enables no macro in its read slot.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Operation
     - Read
     - Write
   * - READ, INVALIDATE, DOWNGRADE
     - On a hit, its half when the line is compressed, otherwise the whole
       frame
     - None
   * - WRITE
     - On a hit, the whole frame when the line is uncompressed or its
       partner is valid, otherwise its half
     - Its half when the merged line fits, otherwise the whole frame. Nothing
       when it splits
   * - Fill
     - The whole frame of its own way when it is in place with a valid
       partner. Otherwise the whole frame of the allocation way when that way
       holds lines, even if the fill then pairs
     - Its half when the line fits, otherwise the whole frame. Nothing when it
       splits
   * - Split
     - The whole frame of the target way when it holds lines, or of its own
       way when there is no target and the partner is evicted
     - The partner's half in the target at ``@3``, the grown line's whole
       frame at ``@4``
   * - Flush step
     - The whole frame when the way holds lines
     - None

The macros have no write mask, so each enabled macro takes a whole 128-bit
word, and the other half of the frame is left untouched because its macros are
not enabled. Both tag macros are read together by all operations, and a tag
macro is always written as a whole 256-bit word.

Operations
==========

Requests
--------

The four request operations change the state of their line as given below. A
request hits when its line is present in a state that allows the operation, and
a request that misses changes nothing. The responses are defined in the
Quedgeley-L2C interface specification, section 3.

.. list-table::
   :header-rows: 1
   :widths: 18 16 36 30

   * - Operation
     - Hits in
     - Result of a hit
     - Pseudo-LRU and hit counter
   * - READ
     - S, E, M
     - No change
     - Updated, counted
   * - WRITE
     - E, M
     - Enabled bytes merged, state M
     - Updated, counted
   * - INVALIDATE
     - S, E, M
     - State I, partner untouched
     - Unchanged
   * - DOWNGRADE
     - S, E, M
     - E and M become S, S stays S, data kept
     - Unchanged

A WRITE hit merges the bytes whose ``req_be`` bit is set and recompresses the
line. The line is stored compressed in its half when it fits 32 bytes, and
uncompressed in the whole frame otherwise. When it no longer fits and its
partner in the same way is valid, the WRITE continues as a split (section 3.3).

Fills
-----

A fill carries a line address, a line and the granted state S, E or M. A
``fill_state`` of 0 is illegal and is taken as S. The line is compressed, and
the first of the following cases that applies is performed.

1. In place. Line ``a`` is present in way ``w``, and its data and state are
   replaced there. New data that fits is stored compressed in half ``u``, and
   the partner is untouched. New data that does not fit is stored uncompressed
   in the frame when the partner is I, and otherwise causes a split. This case
   also applies in a disabled way that has not yet been walked.
2. Pair. Line ``a`` is absent, its data fits, and an enabled way ``p`` holds
   the partner ``a^1`` compressed and valid. Sub-line ``u`` of ``p`` is then
   I, and the line is stored in half ``u`` of ``p``.
3. Allocate. A victim way ``v`` is chosen among the enabled ways
   (section 5.2), and the valid lines in ``v`` are evicted. The fill is stored
   in ``v``, compressed in half ``u`` if it fits and in the whole frame
   otherwise, and the other sub-line of ``v`` is left I.

Fills are not counted as hits.

Split
-----

A split moves the partner out of a way whose other line has grown past 32
bytes. It starts from a WRITE hit whose merged line no longer fits, or from an
in-place fill whose data no longer fits, in a way ``w`` whose partner line is
valid. It runs as an internal operation that keeps the set interlock and the
two victim-queue entries of the operation that started it. That operation
writes neither data nor tags at its own commit, and the split writes both
(section 6.2).

The grown line stays in ``w``, uncompressed in the whole frame. The partner
keeps its state and moves, still compressed with the same image and code, into
the target way chosen as in section 5.2. The valid lines of the target way are
evicted, and the target's other sub-line is left I. When no enabled way other
than ``w`` exists, the partner is evicted through the victim port instead.

Both tag entries that change, those of ``w`` and of the target, are written in
one final tag write per tag macro, in the same cycle. Both tag macros can be
written in that cycle. Two separate writes to one tag word would each start
from the word that the split read, and the second would restore the entry that
the first had replaced. Three of the seven possible targets share the tag word
of ``w``.

Victims
-------

Evicted lines, whether by allocation, split or flush, leave through the victim
queue uncompressed. ``victim_dirty`` is set when its state was M. A line in the
victim queue is still the bank's. Requests and fills to it wait at issue until
its victim transfer has completed and are then handled as for an absent line.
Victims leave in the order of the operations that evicted them. An evicting
operation decompresses the first valid line of its frame at ``@4`` and pushes
it at ``@5``. When the frame holds a pair, sub-line 0 goes first, and sub-line
1 is decompressed at ``@5`` and pushed at ``@6``.

A fill whose line is absent and whose partner is pairable learns only at its
commit whether it pairs or allocates. It pushes the lines of its allocation
way as tentative entries, which the victim port does not offer. At the commit
they are kept when the fill allocates and dropped from the queue when it
pairs, and a dropped line stays in the bank.

Tag initialization and flush
----------------------------

The initialization walker writes both tag macros to zero, one set per cycle. It
writes zeros while ``rst_n`` is low, and after ``rst_n`` rises it writes the 64
sets in 64 cycles. ``STATUS.INIT_BUSY`` is set while ``rst_n`` is low and from
the first cycle after it rises until the walk has ended, and ``req_ready`` and
``fill_ready`` stay low until then. The cycle in which they rise is given in
the Quedgeley-L2C interface specification, section 6.

A ``WAY_DISABLE`` write starts a flush walk over the ways that it newly
disables. The walk takes the sets in order, and within a set the newly
disabled ways in ascending order, one step for each. A step reads the tags of
its set and, when its way holds valid lines, evicts them and writes the way
empty. ``STATUS.FLUSH_BUSY`` is set from the cycle after the write through
``@6`` of the last step. Allocation, pairing and split targets exclude a
disabled way from the register write on. Hits in the way complete until its
set has been walked.

A ``WAY_DISABLE`` write during tag initialization records the mask and starts
no walk, because all lines are being invalidated. Without this rule the walk
would read tags that initialization had not yet written and send random dirty
victims. A write that reaches the core in the first cycle after ``rst_n``
rises is performed one cycle later (section 9.1) and finds ``INIT_BUSY`` set.

Compressed format
=================

Encodings and fit rules
-----------------------

The compressor takes the line as eight 64-bit little-endian elements ``E0`` to
``E7``, where ``Ej`` is line bytes ``8j`` to ``8j+7``, or as sixteen 32-bit
elements ``F0`` to ``F15``. The encodings are base-delta with element 0 as the
base and an implicit zero base. Each one fits a 32-byte half frame, and
encodings that could not fit are not built. They are listed below in the order
in which they are tried, smallest image first, and the first that fits is used.

.. list-table::
   :header-rows: 1
   :widths: 8 10 12 70

   * - Code
     - Name
     - Image bytes
     - Fits when
   * - 0
     - ZERO
     - 0
     - All bytes are 0
   * - 1
     - REP8
     - 8
     - All ``Ej`` equal ``E0``
   * - 2
     - B8D1
     - 17
     - For every ``Ej``, ``Ej - E0`` or ``Ej`` fits a signed 8-bit value
   * - 4
     - B4D1
     - 22
     - For every ``Fj``, ``Fj - F0`` or ``Fj`` fits a signed 8-bit value
   * - 3
     - B8D2
     - 25
     - For every ``Ej``, ``Ej - E0`` or ``Ej`` fits a signed 16-bit value
   * - 7
     - None
     - 64
     - Otherwise. The line is stored uncompressed with its compressed flag 0

Differences are taken modulo 2\ :sup:`64` for ``E`` and 2\ :sup:`32` for ``F``.
A value fits a signed n-bit value when sign extension of its low n bits from
bit n-1 gives the value itself. An element uses the base when its difference
fits, with mask bit 1 and the difference as delta. Otherwise it uses the zero
base, with mask bit 0 and the element itself as delta. Element 0 always uses
the base, with delta 0 and mask bit 1. Codes 5 and 6 are never written.

Image layout
------------

The image is 32 bytes, with image byte ``b`` in bits ``[8b+7:8b]``, and it is
stored in frame bytes ``32u+b``. Bytes that the layout does not use are 0. The
layout of each encoding is given below.

.. list-table::
   :header-rows: 1
   :widths: 10 22 40 28

   * - Code
     - Base
     - Deltas
     - Mask
   * - ZERO
     - None
     - None
     - None
   * - REP8
     - ``E0`` in bytes 0 to 7
     - None
     - None
   * - B8D1
     - ``E0`` in bytes 0 to 7
     - Delta ``j`` (8 bits) in byte ``8+j``, ``j`` = 0 to 7
     - Byte 16, bit ``j`` for ``Ej``
   * - B8D2
     - ``E0`` in bytes 0 to 7
     - Delta ``j`` (16 bits, little-endian) in bytes ``8+2j`` and ``9+2j``,
       ``j`` = 0 to 7
     - Byte 24, bit ``j`` for ``Ej``
   * - B4D1
     - ``F0`` in bytes 0 to 3
     - Delta ``j`` (8 bits) in byte ``4+j``, ``j`` = 0 to 15
     - Bytes 20 and 21 (little-endian), bit ``j`` for ``Fj``

Decompression
-------------

Each element is rebuilt as the base, or 0 where its mask bit is 0, plus its
delta sign-extended to the element width, modulo the element width. REP8
repeats ``E0`` in all eight elements. ZERO, and the unused codes 5, 6 and 7
when the compressed flag is set, give a line of zeros. A line whose compressed
flag is 0 is the frame itself. The decompressor does this in one cycle, with
the half select at its input.

Compressor
----------

The compressor has ``COMP_LANES`` lanes of 8 bytes and two pipeline stages.
Stage 1 computes the fit flags and deltas of its elements. Stage 2 reduces the
flags, picks the encoding and packs the 256-bit image, and its result is the
compressed flag, the code and the image. At 8 lanes stage 1 takes one cycle and
the result follows 2 cycles after it starts. At 4 lanes stage 1 takes two
cycles, ``E0`` to ``E3`` and then ``E4`` to ``E7`` with ``E0`` kept as the
base, and the result follows 3 cycles after it starts. For a line that does
not fit, the image is all zero. The compressor runs only for fills and WRITE
hits.

``COMP_LANES`` is 4 or 8. Fills and WRITEs issue at most once every two cycles
(section 6.5). Four lanes therefore sustain the same fill and write rate as 8.
The lane count moves the bank's area more than any other choice, so the value
is set from the first synthesis cell count.

**Lane count in use.** ``COMP_LANES`` is 4, the default of ``l2c_bank``. The
first synthesis, at 8 lanes, gave 65,418 cells against the plan's 48,000 (run
r01, RTL commit 6b4096f), and 4 is the accepted value nearest the plan. At 4
lanes the bank synthesizes to 60,148 cells and places as 77,134, of which
7,396 are taps (run r03, RTL commit c3fe87c). With the port and compressor
input registers of RTL commit d24df79 it synthesizes to 64,681 cells and
places as 81,095, of which 7,451 are taps (run r05). The plan's size is now
the measured one, given under Cell count in the sizes and budgets.

Replacement
===========

Pseudo-LRU
----------

Each set has a 7-bit pseudo-LRU tree in flip-flops, reset to 0. Bit 0 is the
root, which divides ways 0 to 3 from ways 4 to 7. Bit 1 divides ways 0 to 3
into the pairs 0-1 and 2-3, and bit 2 divides ways 4 to 7 into 4-5 and 6-7.
Bits 3 to 6 choose within the pairs 0-1, 2-3, 4-5 and 6-7. A node bit of 0
means that the least recently used side is the lower-numbered half. An access
to way ``w`` sets each node on the path to ``w`` to point away from ``w``.

The tree is updated by the operations below, at the cycle given. Misses,
INVALIDATE, DOWNGRADE and flush steps leave it unchanged.

* A READ or WRITE hit at its S2, also in a disabled way that has not yet been
  walked.
* A fill at its commit (``@9``), for the way that it writes. When it splits,
  that is its own way.
* A split at its own S2, for its target.

An update is written into the tree in the cycle after it is made, and a read of
that set in that cycle takes it through a bypass. An operation reads the tree
of its set at issue and makes its choice at S2 with the update of its issue
cycle applied. Every allocation and split target choice therefore sees the
updates of all operations on its set that issued before it. None of this timing
is visible at the ports.

Way choice
----------

A choice over a set of eligible ways starts at the root and, at each node,
takes the side that the bit points at unless that side holds no eligible way,
in which case it takes the other side. The ways are chosen as follows:

* Allocation for a fill takes the lowest-numbered empty enabled way, otherwise
  the pseudo-LRU choice over the enabled ways.
* Pairing takes the way that holds the partner, which must be enabled.
* A split target is the lowest-numbered empty enabled way other than the
  split's way ``w``, otherwise the pseudo-LRU choice over the enabled ways
  other than ``w``. The choice is made at the split's own S2, on the tree as
  it stands after the update of the operation that started the split and with
  the ``WAY_DISABLE`` mask in force in that cycle. With no enabled way other
  than ``w``, the partner is evicted.

Excluding ``w`` from the split target keeps the partner out of the frame of
the line that has just grown. The tree can point at ``w``, and ``WAY_DISABLE``
= 0xFE leaves ``w`` as the only enabled way.

Pipeline
========

Stages
------

One pipeline serves requests, fills, splits and walker steps. The stages of a
read hit are given below, counted from the cycle in which the request is
accepted. Offsets ``@k`` count cycles from the issue cycle, and S1 is ``@0``.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 74

   * - Stage
     - Cycle
     - Offset
     - Work
   * - Accept
     - 0
     -
     - Transfer written into the input queue
   * - S1
     - 1
     - ``@0``
     - Issue choice, set interlock, victim-queue compare, reservation check.
       Tag address and enable to both tag macros
   * - S2
     - 2
     - ``@1``
     - Tag data, per-sub-line compare in 8 ways, hit way and state, partner,
       empty way and pseudo-LRU victim. Pseudo-LRU update and hit counters for
       hits
   * - S3
     - 3
     - ``@2``
     - Data macro address and enables for the hit group, and its half for a
       compressed READ
   * - S4
     - 4
     - ``@3``
     - Macro data and way-group select, registered (512 bits)
   * - S5
     - 5
     - ``@4``
     - Half select at the decompressor input, decompression, registered
   * - S6
     - 6
     - ``@5``
     - Response written into the response queue
   * -
     - 7
     -
     - ``rsp_valid`` high

S4 holds only the way-group select. The half select is at the decompressor
input in S5, because with both selects S4 would exceed the period (section
13.2).

Both tag macros are read at S1 whenever a candidate is waiting and no issued
operation holds the tag port in that cycle, so the macro enable does not wait
for the issue choice. The read is used only if the candidate issues.

Reservation slots
-----------------

The issue stage keeps a reservation table over the shared resources: the tag
port, which covers both tag macros, the data port, compressor stage 1 and the
decompressor. An operation issues only when all the slots it needs are free.
The slots of each operation are given below as offsets from its issue, with r
for a read and w for a write. L8 and L4 stand for 8 and 4 compressor lanes.

.. list-table::
   :header-rows: 1
   :widths: 16 15 15 12 12 30

   * - Operation
     - Tag port
     - Data port
     - Compressor stage 1
     - Decompressor
     - Other
   * - READ
     - r@0
     - r@2
     -
     - @4
     - Response @5
   * - INVALIDATE, DOWNGRADE
     - r@0, w@3
     - r@2
     -
     - @4
     - Response @5
   * - WRITE, L8
     - r@0, w@9
     - r@2, w@9
     - @7
     - @4
     - Merge @5, response @5
   * - WRITE, L4
     - r@0, w@9
     - r@2, w@9
     - @6, @7
     - @4
     - Merge @5, response @5
   * - Fill, L8
     - r@0, w@9
     - r@2, w@9
     - @7
     - @4, @5
     - Line at the merge @5, victims pushed @5, @6
   * - Fill, L4
     - r@0, w@9
     - r@2, w@9
     - @6, @7
     - @4, @5
     - Line at the merge @5, victims pushed @5, @6
   * - Split
     - r@0, r@3, w@4
     - r@2, w@3, w@4
     -
     - @4, @5
     - Partner written @3, grown line @4, both tag entries @4, victims
       pushed @5, @6
   * - Flush step
     - r@0, w@3
     - r@2
     -
     - @4, @5
     - Victims pushed @5, @6

An operation that can evict reserves two decompressor slots, because a victim
frame can hold a pair and both lines leave uncompressed. Read hits write no
tag, because the pseudo-LRU bits and hit counters are flip-flops.

Tag read-modify-write
---------------------

Each tag write is built from entries that the same operation read.
INVALIDATE, DOWNGRADE and flush steps carry their S1 read to their write at
``@3``. A fill or a WRITE hit keeps the words of both tag macros from its S1
read to its commit at ``@9``, in one of three holding registers, because fills
and WRITEs issue at least two cycles apart. Both words are kept because a fill
chooses between its partner's way and its allocation way only with the fit. A
split reads the tags again in the cycle before its write. The set interlock keeps other tag writes to the set out of
each of these windows, so every read-modify-write is exact without bypasses.

Issue rules
-----------

At most one operation issues per cycle. The candidates are taken in the
priority order below, and a candidate that cannot issue holds back every
candidate below it.

1. A pending split, which holds back every other candidate.
2. The older of the request-queue head and the fill-queue head. A fill accepted
   in the same cycle as a request counts as the older. If the older cannot
   issue, neither queue issues in that cycle.
3. A flush-walker step. It issues only when no queue head is waiting, until it
   has waited 16 cycles. It then takes priority over item 2 and holds both
   queues back, and it issues in the 17th cycle, or later when its slots, its
   set or two victim entries are not yet free.

An operation issues only when all of the following hold:

* All slots that it needs are free in the reservation table.
* No operation on the same set holds the set interlock. Every operation that
  can write a tag word holds it from the cycle after its issue through its
  last action inclusive, whether it hits or misses. READs never hold it but do
  wait on it. The last action is the commit at ``@9`` for a fill or WRITE, the
  last victim push at ``@6`` for a split or flush step, and the tag write at
  ``@3`` for INVALIDATE and DOWNGRADE. A WRITE or fill that splits holds the interlock
  until its split's last action.
* Its line is not in the victim queue, by a compare of all 30 address bits.
* For a WRITE, fill or flush step, two victim-queue entries are free, that is
  the entries minus those occupied and those reserved is at least 2. At S2 a
  WRITE releases both. At ``@2`` a fill releases those that its victim frame
  leaves unused, and the check of that cycle already counts them. A WRITE or
  fill that claims the split engine instead keeps both and releases them at
  its commit if it does not split. A flush step releases its unused ones at
  ``@3``. Entries of tentative victims that
  are dropped are freed as they leave the queue. A split uses the entries of
  the operation that started it and releases the unused ones at its own
  ``@3``.
* For a WRITE or fill, no WRITE or fill issued in the previous cycle, and the
  split engine is free. A WRITE that hits a compressed line with a valid
  partner, or a fill that finds its line present with a valid partner, claims
  the split engine at S2. The claim ends at the commit when no split is
  needed, and otherwise at the split's ``@4``. At most one operation that can
  split is therefore in flight.
* For a request or fill, the core is out of reset and tag initialization has
  ended.

Because of the strict age order across the two queues and the set interlock,
requests and fills take effect one at a time in the order of acceptance. The
Quedgeley-L2C interface specification, section 7, gives the outcomes that
follow at the ports.

Fill and write rate
-------------------

Fills and WRITEs issue at most once every two cycles. Each of them takes two
slots of the single tag port, a read at issue and a write at commit, and two of
the data port, and at 4 lanes a fill or WRITE holds compressor stage 1 for two
cycles. The tag port therefore cannot serve more than one every two cycles,
whatever the compressor does. The rule states this limit, and with it 4
compressor lanes are as fast as 8.

The slots reach that limit for fills and WRITEs to distinct sets in any order.
A stream of either kind issued every second cycle fills the tag port, the data
port and, at 4 lanes, compressor stage 1, so fills and WRITEs take the same
slots on all three: reads at ``@0`` and ``@2``, stage 1 at ``@6`` and ``@7``
(``@7`` at 8 lanes) and the commit at ``@9``. Reads fall on even offsets and
writes on odd ones, and two operations issued an even number of cycles apart
never meet. A fill's line and a WRITE's data wait for the merge at ``@5`` in
one of three holding registers, with all bytes enabled for a fill. The fill
therefore knows its fit only at its commit, and its victims are tentative until
then (section 3.4).

The slots alone do not set the rate. A fill or WRITE also needs two free
victim entries and a free split engine (section 6.4), and three kinds of
operation keep those past the slots' two cycles:

* A fill that evicts a pair keeps both entries until its second victim has
  left the queue at ``@7``.
* A fill whose line is absent and whose partner is pairable keeps its
  tentative victim entries to its commit at ``@9``, and a dropped entry until
  it passes the queue's read slot.
* A fill in place beside a valid partner, and a WRITE hit on a compressed line
  with a valid partner, claim the split engine at S2 and hold it, with both
  victim entries, to the commit at ``@9``, so no other fill or WRITE issues
  in between.

The streams of section 6.7 give the rates below, at 4 and 8 lanes alike, from
the ``workload`` run of ``make sim`` and ``make sim-lanes8`` at commit
fdf835a (RTL b2021bf, testbench 01e011f).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stream (section 6.7)
     - Cycles per line
     - Limit
   * - Fills and WRITEs in sets with free ways, alone and in the four mixes
     - 2.00
     - 2
   * - Fills that evict one line, in sets of single lines and beside a pair
     - 2.00
     - 2
   * - Fills that evict a pair
     - 3.98
     - 2
   * - Fills that pair
     - 2.99
     - 2
   * - Fills beside a partner that cannot pair
     - 2.99
     - 2
   * - Fills in place and WRITE hits beside a partner
     - 10.00
     - 2

The last four rows miss the rate. Section 7 counts the victim entries that
each of these streams needs. A fill learns its fit at ``@8`` because
compressor stage 1 is shared by fills and WRITEs at the same offsets, and
the victim data and the split engine's partner image and grown line have to
be kept until that fit is known. Keeping them for every fill or WRITE in
flight needs storage that the frozen outline does not hold at 56%
utilization (section 14.1).

A read hit takes one slot each of the tag port, the data port and the
decompressor at fixed offsets (``@0``, ``@2``, ``@4``), and read hits can
issue in consecutive cycles.

Flush progress bound
--------------------

The walker offers its first step in the cycle after the ``WAY_DISABLE`` write
is performed, and each later step in the cycle after the previous one issues.
An offered step can wait behind requests and fills for 16 cycles. After that no
request or fill issues, and the step waits only for operations that have
already issued.

The longest of these is a WRITE or fill, issued in the last cycle before the
hold, that grows and splits. Its fit is known at its ``@9``, and its split
issues at its ``@10`` at the latest. The split's last victim push comes 6 cycles
later, so 16 cycles into the hold the set interlock has ended and the step's
slots and two victim entries are free. Operations issued earlier end sooner,
and only one split can be in flight. A step therefore issues within 32 cycles
of being offered, and consecutive steps issue at most 33 cycles apart.

A flush of ``k`` ways has ``64k`` steps, and ``FLUSH_BUSY`` clears after the
last action of the last step at ``@6``. With ``victim_ready`` high, the flush
ends within ``33 x 64k + 7`` cycles of the ``WAY_DISABLE`` write being
performed. The bound for each number of ways is given below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Ways disabled
     - Bound (cycles)
     - Bound at 0.937 ns
   * - 1
     - 2,119
     - 1.99 us
   * - 2
     - 4,231
     - 3.96 us
   * - 4
     - 8,455
     - 7.92 us
   * - 7
     - 14,791
     - 13.86 us

The bound holds under any request and fill traffic, and it assumes that
``victim_ready`` is high whenever ``victim_valid`` is.

Performance measurement
-----------------------

The ``workload`` testbench run measures read hit latency and throughput at the
ports. A request is accepted in the cycle in which ``req_valid`` and
``req_ready`` are both high, which is cycle 0 of section 6.1. Its latency is
the number of cycles from that cycle to the first cycle in which its response
is shown with ``rsp_valid`` high.

Latency is taken from four READ hits, each sent only after every earlier
transfer has left the bank, with ``rsp_ready`` high. No other operation then
holds a slot, a set or a queue entry, so the hit meets no contention. Each of
the four must take exactly 7 cycles.

Throughput is taken from 1,200 READ hits to lines spread over all 64 sets,
offered back to back with ``rsp_ready`` held high. It is 64 bytes times the
number of response transfers, divided by the cycles from the first transfer to
the last, both included. The run fails when it is below 64 bytes per cycle.

The run prints the two figures as ``hit_latency_cycles`` and
``hit_bytes_per_cycle``, and the sign-off goals hold them to at most 7 cycles
and at least 64 bytes per cycle.

The same run measures the fill and write rate of section 6.5 in fifteen
streams, each through the sets in order with ``rsp_ready`` and
``victim_ready`` high. Eight are of incompressible lines in sets with free
ways. Fills of one line into every empty set, 128 WRITE hits on those lines,
128 WRITEs to absent lines, fills of a second line into every set, and 128
WRITE hits offered with 128 fills in place of the second lines, each fill 32
sets from its WRITE. Three more streams of 240 operations mix WRITE hits on
the first lines with fills in place of the second ones, operation ``i``
going to set ``i mod 64``. The first repeats WRITE, fill, fill, the second
WRITE, WRITE, fill, and the third follows a random order drawn from a fixed
seed.

The other seven, listed below, run in full sets, operation ``k`` going to
set ``k mod 64``, each from an idle bank whose lines are all in state E.
Compressible lines there are eight equal 64-bit words.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Stream
     - Lines in every set before it
     - Operations
   * - Fills that evict
     - Eight incompressible lines, one in each way
     - 256 fills of new incompressible lines, each evicting one line
   * - Fills that pair
     - Six incompressible lines and two compressible ones, each alone in its
       way
     - 128 compressible fills of the partners of the two compressible lines,
       each pairing
   * - Fills beside a partner that cannot pair
     - As for fills that pair
     - The same 128 fills with incompressible lines, each allocating a way
       and evicting its line
   * - Fills in place beside a partner
     - As for fills that pair, with both partners also filled, so that every
       set holds two pairs
     - 128 compressible fills in place of sub-line 0 of the pairs, each
       staying within 32 bytes
   * - WRITE hits beside a partner
     - As for fills in place beside a partner
     - 128 WRITE hits on sub-line 0 of the pairs, all bytes enabled, with
       compressible data that stays within 32 bytes
   * - Fills that evict one line beside a pair
     - Seven incompressible lines and one pair of compressible lines, the
       pair filled before the last incompressible line
     - 192 fills of new incompressible lines, each evicting one
       incompressible line and never the pair
   * - Fills that evict a pair
     - Eight pairs of compressible lines, one in each way
     - 128 fills of new incompressible lines, each evicting a pair

Each operation is offered in the cycle after the one before it is accepted,
so the bank takes them in that order. A stream's rate is the cycles from the
acceptance that follows the first two of each kind (which enter empty
queues) to the last acceptance, divided by the lines accepted in between. The
run prints ``fill_cycles_per_line`` (the worst of the eight fill streams),
``write_cycles_per_line`` (the worst of the three WRITE streams) and
``fill_write_cycles_per_line`` (the worst of the four streams that mix fills
and WRITEs), and fails when a stream takes more than 2 cycles per line. The
sign-off goals hold each figure to at most 2.0.

A read hit is answered 7 cycles after acceptance unless it waits for a
reservation-table slot that an issued operation holds, for the set interlock,
for its line to leave the victim queue, for a candidate ahead of it under the
issue rules, or for ``rsp_ready``. The split engine, the rate rule and the
victim-entry count hold back only fills, WRITEs and flush steps, and they
delay a read hit only through such a candidate ahead of it. A read hit to
another set that would issue 7 or 9 cycles after a fill or WRITE, for example,
waits one cycle for that operation's data or tag write.

The ``backpressure`` run times read hits in two cases, and each must take 7
cycles. In the first, a WRITE hits a compressed line beside a valid partner and
still fits, so it holds the split engine to its commit. Four read hits to other
sets are offered back to back behind it and issue 1 to 4 cycles after it, and
the WRITE's own response is timed with them. In the second, four victims fill
the victim queue with ``victim_ready`` low, and four read hits are accepted
ahead of a WRITE to their set, which then waits for two victim entries.

The frozen architecture's figures and those measured are given below. The
measurement is the ``workload`` run of ``make sim`` (seed 1, 0.937 ns clock)
on the RTL of commit a345bef, in which 1,200 hits were transferred in 1,200
cycles and every one was answered 7 cycles after acceptance.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Frozen architecture
     - Measured
   * - Read hit latency
     - 7 cycles
     - 7 cycles
   * - Read hit throughput
     - 64 bytes per cycle
     - 64.00 bytes per cycle
   * - Read bandwidth at 1.067 GHz
     - 68.3 GB/s
     - 68.3 GB/s

Five seeded faults in the sign-off configuration show that the ``workload`` run
fails on a slower bank. One adds a register stage on the response push, which
gives 8 cycles. One makes a READ hold the tag port for two cycles, so read hits
issue only every other cycle. The other three slow one rate each. Fills alone
and WRITEs alone issue at most every third cycle, and a fill may not issue two
cycles after a WRITE, which slows only fills and WRITEs offered together.

Queues and credits
==================

The bank has four queues, listed below with their depths. All ``*_valid`` and
``*_ready`` outputs are driven directly by flip-flops, and responses leave in
request order.

.. list-table::
   :header-rows: 1
   :widths: 22 12 30 36

   * - Queue
     - Entries
     - Entry
     - Ready or credit
   * - Request input queue
     - 2
     - Operation, address, data, byte enables
     - ``req_ready``, also held by the response credit
   * - Fill input queue
     - 2
     - Address, state, data
     - ``fill_ready``
   * - Response queue
     - ``RSP_DEPTH`` = 8
     - Hit, state, data
     - Request credit
   * - Victim queue
     - 5
     - Address, dirty flag, data
     - Two entries reserved at issue

The input queues have two entries because their ready outputs are registers.
Each ready is loaded at a clock edge from the queue's count after that cycle.
With two entries it stays high while one transfer is accepted in each cycle and
issued in the next, and one entry can wait at issue while a second is accepted.
With one entry the ready would fall after each transfer and halve the rate.

Outside reset and tag initialization, ``req_ready`` is high exactly when the
request queue has room and fewer than ``RSP_DEPTH`` requests have been accepted
and not yet taken from the response port. Both counts are taken after the
current cycle, including its acceptance and its response transfer. A read hit
accepted in cycle ``c`` is taken from the response port in cycle ``c+7`` with
``rsp_ready`` high. A stream of read hits therefore has 7 requests outstanding
at the end of each cycle. The ready register must then see 7 below
``RSP_DEPTH``, which makes 8 the least depth that streams. The two port slots
that drive the response port are two of the 8 entries. The queue holds all
outstanding responses when ``rsp_ready`` stays low, and no response waits
inside the pipeline.

The victim queue has five entries. An operation that can evict reserves two
entries at issue, because the frame it empties can hold a pair. A fill
returns at ``@2`` the entries that its victim frame leaves unused. That count
comes from registers of the S2 result, so the issue check of the same cycle
adds it to the registered free count and no tag compare or pseudo-LRU choice
lies on the path. A fill's victim is pushed at ``@5`` and can leave at
``@6``, and the entry count, which is a register, sees that transfer one
cycle later.

In a stream of fills issued every second cycle to distinct sets, each
evicting one line, a fill about to issue at cycle ``t`` therefore finds
three entries taken: the victim of the fill issued at ``t-6`` at the port,
the entry reserved by the fill of ``t-4`` for its push at ``t+1``, and the
one kept by the fill of ``t-2``, whose second entry returns in that cycle.
With five entries it finds its two free, and with four it would issue only
every fourth cycle. Pairs in other ways of the set make no difference. Each
fill brings in one line, and over time no more lines can leave than come in,
which is at most one every two cycles and half the victim port's rate.

Five entries do not cover three other kinds of stream issued every second
cycle. A fill that evicts a pair keeps both entries until its victims have
left at ``@6`` and ``@7``, so the fills of ``t-2``, ``t-4`` and ``t-6`` hold
six entries, and the stream needs eight. A fill that may still pair keeps
one entry for each line of its allocation way from S2 until the line has
left the queue at ``@10``, and a fill or WRITE that claims the split engine
keeps both entries until its commit at ``@9``. Counted as above, a stream of
the second kind needs seven entries, and one of the third kind twelve,
besides a split engine for each claim in flight. Section 6.5 gives the rates
that these streams reach.

The response and victim queues are each built as two port slots and a ring of
entries behind them (six for responses, three for victims), with the order and
rate of a plain queue. A dropped tentative victim takes one cycle at the read
slot and leaves it without a transfer. The slots take turns. A select register picks the slot
that drives the port, and a pop only moves that register and clears the slot's
valid bit. ``rsp_ready`` and ``victim_ready`` arrive late in the cycle, so they
reach no data register and no clock-gate enable. A slot freed by a pop is
refilled at the next edge while the other slot drives the port, so a stream
of transfers runs at one per cycle. The payload outputs pass one 2-to-1
multiplexer after the slot registers.

The input queues keep the operation, address and state in a head register and
a tail register, and the line data and byte enables in two entries read by
pointer. The head holds through its data input with ``req_valid`` or
``fill_valid`` as the last select. A pop comes from the issue decision, so it
only moves the read pointer and loads no data register.

Registers
=========

The register block is in the ``clk`` domain and is reset by ``rst_n``. It holds
the ID constant, ``WAY_DISABLE``, eight 32-bit hit counters and eight 32-bit
snapshot registers, ``HIT_COUNT0`` to ``HIT_COUNT7``. The register map, the
access rules and the error cases are given in the Quedgeley-L2C interface
specification, section 5.

The core performs an APB access in one cycle, in which a register write takes
effect. The SNAPSHOT copy and the start of a flush walk follow in the next core
cycle.

A hit is reported to the register block at S2, registered, and counted in the
next cycle. A counter counts the READ and WRITE hits of its way and wraps. A
SNAPSHOT copies all counters into their snapshot registers and clears the
counters in one cycle, and a hit counted in that cycle falls in the new period
with its counter at 1. A hit found at S2 in the cycle before the SNAPSHOT cycle
therefore counts in the new period. Each hit is counted exactly once.

Resets
======

Both resets are active low and synchronous to their own clock, and either can
be asserted alone. What each one clears and keeps, and what follows it, is
given below.

.. list-table::
   :header-rows: 1
   :widths: 10 32 28 30

   * - Reset
     - Clears
     - Keeps
     - First cycle after
   * - ``rst_n``
     - All queued and in-flight transfers: input, response and victim queues,
       pipeline, reservation table, split engine and walkers. The pseudo-LRU
       trees, ``WAY_DISABLE``, hit counters and snapshots. ``rsp_valid``,
       ``victim_valid``, ``req_ready`` and ``fill_ready`` are low from the
       first edge that samples ``rst_n`` low
     - The data macro contents, which no tag reaches after initialization.
       The APB side, and an APB acknowledge that the core has raised, which
       stays high with its read data and error flag until the synchronized
       request falls
     - The initialization walk of section 3.5 runs, with ``INIT_BUSY`` set.
       Register accesses are performed from the second cycle on, including
       one that waited through the reset. ``req_ready`` and ``fill_ready``
       rise when the walk ends, and all lines are then absent
   * - ``presetn``
     - The APB interface in ``pclk``. Its request level, ``pready`` and
       ``pslverr`` fall, an access in progress is dropped and never completed,
       and the acknowledge synchronizer is set to 1
     - ``prdata``, which has no reset. All registers and the whole ``clk``
       domain, with its traffic on the other ports
     - A new access can start. Its request is raised once the synchronized
       acknowledge reads 0, which takes at least two ``pclk`` edges, and longer
       while the core completes the handshake of an access that was under way.
       Under the clock ratio of the Quedgeley-L2C interface specification,
       section 8, that handshake ends within one ``pclk`` period

The core's acknowledge falls only after the synchronized request has fallen,
and a core reset never shortens it. A one-cycle acknowledge cut by ``rst_n``
would otherwise be missed by ``pclk`` or would raise ``pready`` with cleared
read data.

At power-up, ``presetn`` is held low with ``pclk`` running, and ``rst_n`` is
released only after a ``pclk`` edge has sampled ``presetn`` low and two ``clk``
edges have followed. ``pclk`` may stop only while no APB access is in progress.
The request level in ``pclk`` has a synchronous reset, and the ``pclk``
address, write flag and write data registers have none. The core's request
synchronizer has no reset, so that a core reset does not cut a waiting access.
If ``rst_n`` is released before the request level has been cleared and
synchronized, the core can perform the access that those registers powered up
with, for example a ``WAY_DISABLE`` write that tag initialization records.

Core reset copies
-----------------

``rst_n`` is registered once in each unit, and the unit's registers are
cleared by that copy, one edge after the pin. The pin then drives the copies
and the few registers named below instead of every control register in the
bank, so its paths fit the core side's input budget. The copies are given
below. Each is kept as a flip-flop of its own in synthesis and is stitched into
a scan chain like any other flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Unit
     - Copy
     - Registers that it clears
   * - Request queue
     - ``u_request_queue.rst_copy_n``
     - Entry valid bits and pointers, and ``req_ready`` together with the pin
   * - Fill queue
     - ``u_fill_queue.rst_copy_n``
     - Entry valid bits and pointers, and ``fill_ready`` together with the pin
   * - Pipeline
     - ``u_pipeline.rst_copy_n``
     - Stage valid bits, macro port state, write slots, split engine, and the
       age order, reservation table and set interlock at issue
   * - Response queue
     - ``u_rsp_queue.rst_copy_n``
     - Request credits, buffer and port slots, and ``rsp_valid`` together with
       the pin
   * - Victim queue
     - ``u_victim_queue.rst_copy_n``
     - Occupancy, reservations, ring and port slots, and ``victim_valid``
       together with the pin
   * - Walker
     - ``u_walker.rst_copy_n``
     - Flush walk
   * - Register block
     - ``u_regs.rst_copy_n``
     - ``WAY_DISABLE``, flush start, SNAPSHOT, hit counters and snapshot
       registers
   * - Replacement
     - ``u_replace.clear``, inverted
     - Pseudo-LRU trees and their pending updates

Each port handshake register (``req_ready``, ``fill_ready``, ``rsp_valid``
and ``victim_valid``) is cleared while either the pin or its unit's copy is
low. The pin makes it fall at the first edge that samples ``rst_n`` low, and
the copy holds it low until the unit behind it has been cleared. With the copy
alone, a response loaded at that edge would leave one edge late. No port
therefore accepts or offers a transfer while the logic behind it is in reset.

The walker's ``INIT_BUSY`` flag and set counter follow the pin alone. The walk
therefore starts at the first edge that samples ``rst_n`` high, and
``req_ready`` and ``fill_ready`` rise at the edge given in the Quedgeley-L2C
interface specification, section 6, after a reset of any length, one cycle
included.

A register access is performed only while the pin and the register block's
copy are both high. An access that reaches the core in the first cycle after
``rst_n`` rises waits one more core cycle, until the registers have been
cleared, and is then performed during tag initialization.

In the cycle after the first edge that samples ``rst_n`` low, the units still
hold their state from before the reset, and they are cleared at the next edge.
Nothing that they do in that cycle leaves the bank or outlasts the reset. The
port handshake registers are already low, ``INIT_BUSY`` is set and takes the
tag port ahead of the pipeline, and a data macro write changes only contents
that no tag reaches after initialization. The decompressor's valid flag only
enables its output register and is cleared by the pin.

Clocking and the APB crossing
=============================

The bank has two clocks, given below. They are asynchronous to each other, and
each flip-flop is clocked on the rising edge of one of them.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - Clock
     - Function
     - Scan shift
     - Notes
   * - ``clk``
     - 0.937 ns
     - 10 ns
     - 1.067 GHz, one eighth of the LPDDR5X 8533 MT/s rate. Core, tag and
       data arrays, registers
   * - ``pclk``
     - 5.0 ns
     - 10 ns
     - 200 MHz. APB interface only

An APB access crosses into ``clk`` and back by a request and acknowledge
handshake:

1. In the setup phase, ``pclk`` registers capture ``paddr``, ``pwrite`` and
   ``pwdata``, and the request level rises.
2. The request passes a two-flop synchronizer into ``clk``. The core performs
   the access in one cycle, holds the read data and error flag in ``clk``
   registers and raises the acknowledge.
3. The acknowledge passes a two-flop synchronizer into ``pclk``. The APB side
   loads ``prdata`` and ``pslverr`` into ``pclk`` registers, raises ``pready``
   from a ``pclk`` register for one cycle and drops the request.
4. The core drops the acknowledge after the synchronized request has fallen.

The address, write data, read data and error flag are held stable while the
level that qualifies them is high, and only the two levels are synchronized. No
APB port is timed against ``clk``. Each crossing path is bounded by
``set_max_delay`` of one core period, 0.937 ns, with hold not checked. Clock
groups and false paths are not used on them, because they would remove the
bound.

Scan and clock gating
=====================

Scan is full. The flow swaps the flip-flops for ``SDFH`` cells after synthesis,
connecting each SE pin to ``scan_en`` and tying each SI pin to the cell's own
QN output. After placement it stitches 16 chains by location, chains 0 to 14 on
``clk`` and chain 15 on ``pclk``. Once the clock leaf groups exist (section
Clock distribution), each chain is reordered so that the flip-flops of one
leaf driver follow each other, which keeps the QN-to-SI paths off the skew
between leaf drivers. No chain crosses a clock domain or ends on
the first stage of a synchronizer. The netlist of run r08 has 17,438
flip-flops, so a ``clk`` chain holds 1,158 or 1,159, and one load at the
100 MHz shift clock takes about 11.6 us. ``scan_in`` and ``scan_out`` are
timed in both modes against their chain's clock, with 45% of its period
outside the block. ``SDFHx1`` has only an inverted output, and data is
inverted along a chain. ``scan_out`` is tied low in the RTL, and the scan
ports are connected by the flow.

Flip-flops have at most a synchronous reset, because no ASAP7 scan flip-flop
has an asynchronous one. Datapath registers have no reset.

Wide register groups, such as queue entries and pipeline data registers, are
clocked through ``l2c_clock_gate``, which wraps ``ICGx1_ASAP7_75t_L`` with its
test enable tied to ``scan_en``, which opens all gates during shift.

``scan_en`` reaches 18,649 enable pins (every scan flip-flop and every
clock-gate copy in run r09). Its distribution is built by location once the
clock gates are copied: leaf buffers (``BUFx4``) drive at most 32 pins within
40 um, each higher level joins at most 8 buffers, and one buffer at the port
drives the top level. The timing repair treats a net under case analysis as
constant, so the tree is built by the flow's own script rather than by the
repair. Case analysis holds ``scan_en`` at 0 in ``func`` and at 1 in
``shift``, so no path from it is timed in either mode, and its tree is held
only to the slew, capacitance and fanout limits.

Cells are LVT, with SLVT on at most 25% of instances.

Clock distribution
==================

Every ``clk`` sink, whether a gated register, a free register or one of the
ten macro clock pins, is driven by a leaf driver, and all leaf drivers sit at
one level at the end of the tree:

* A gated register hangs on a copy of its clock gate. Each clock gate is copied
  so that a copy drives one local group of registers, with its enable and test
  enable shared by all copies.
* A free register hangs on a leaf buffer (``BUFx4``) that drives one local
  group.
* Each macro clock pin has a leaf buffer of its own (``BUFx8``) placed in front
  of the pin.

Groups are formed by recursive bisection of the registers' locations along the
longer side, until a group holds at most 16 registers within a box of 40 um
half perimeter. The tree builder then builds the tree on the leaf drivers'
clock inputs alone, with clusters of about 10 leaf drivers within 40 um, and a
balance step equalizes the arrival at the leaf drivers. ``pclk`` has the same
leaf level, with its 59 registers on 4 leaf buffers.

Leaf group size
---------------

The clock-pin slew limit is 60 ps at TT. A group is sized from the TT tables of
``ICGx4_ASAP7_75t_L``, whose output transition rises by about 1.85 ps per fF
above 7 ps, so the load must stay below about 28 fF. A register clock pin
(``SDFHx1``) is 0.49 fF, and the wire of a group spread over a 40 um box is
estimated at 60 to 80 um (about 12 fF at the clock layer's 0.17 fF/um). A
group of 16 registers is then about 20 fF and 44 ps, which leaves 16 ps for
detours of the routed wire and for the slew that the wire adds at the far
pins. Groups are not sized by count alone, because the registers of one gate
can lie across the die (the victim-queue slots): in an attempt with 16
registers and no box limit the far pins reached 174 ps at TT.

Skew budget
-----------

Registers on port paths must lie within 5% of the period (46.9 ps) of the mean
clock arrival at every corner, and every register-to-register path carries the
8 ps hold uncertainty. The tree is held to a spread of about 50 ps at SS over
all ``clk`` sinks at the tree stage, so that the port registers keep about
20 ps of margin on each side for the change from placement estimates to
extracted wires.

The tree builder left its clusters up to 128 ps apart at SS (run r09), while the leaf
drivers of one cluster lie within a few ps of each other. The balance step
therefore works on clusters. Each cluster whose mean arrival at its leaf
drivers is more than 8 ps earlier than the 90th percentile of all clusters gets
one ``BUFx2`` pad ahead of its cluster buffer per pass, until it reaches the
target. Where a tree buffer drives leaf drivers beside other tree buffers, the
leaf drivers move behind a ``BUFx4`` pad of their own, so that the padding
delays no other cluster.

Trunk and balance on the routed wires
-------------------------------------

The tree is sized with M6's wire RC, the lowest layer of its upper nets
(``CLOCK_WIRE_LAYER``), and every trunk buffer, not only the last level's,
stands in the middle of its loads. The placement estimate does not see the
detours of the routed trunk: in run r12 one second-level net of 33 um was
routed over 133 um around the congested channel mouth between the upper
macros, and its quarter of the tree arrived about 65 ps late (the sinks
spread over 58 ps at the tree stage and 148 ps routed; run r14, section 1).

So the tree is balanced again once every net has a global route, before the
data repair (``flow/clock_route_balance.tcl``). Each round measures the mean
SS arrival at the sinks below each tree cell on the global-route parasitics,
plans from the sinks up, and puts ahead of each tree cell that is more than
8 ps earlier than the latest member of its group a ``BUFx4`` pad, planned at
18 ps for each pad's worth of the gap; two rounds are made. The balance pads
towards the latest branch, so it buys the spread with insertion delay, and
the OCV derates charge the longer unshared branches.

The latest branch is set by detoured tree nets. In run r15
``clknet_1_1_0_clk`` went 364 um over a half perimeter of 100 um, its
quarter arrived about 200 ps late, and the first round's target was 621 ps
with 1,123 pads. The balance can route such nets again before its first
round, their drivers moved by ``CLOCK_ROUTE_NUDGE`` so that the incremental
router takes them up. On r15's placement, with a 34 ps step, that gave 452
pads and 41 ps less insertion delay (run r15 c). On the placement of the
RTL with the reset copies and the kept decompressor prefix the same net
came down only from 358 to 271 um, the sinks spread over 135 ps, and setup
after the repair was -452.5 ps against -23.2 ps (runs r15 q and r15 p). The
nudge is therefore off and the step stays at 18 ps.

The distribution was chosen in run r14 against the tree builder down to the
clock pins. At global routing before the data repair, on the same placement
(run r14 a, with one pad a member and round):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Target
     - Run r14 a
   * - ``clk`` sinks at SS
     - within 60 ps
     - 471.4 to 541.1 ps (69.7 ps)
   * - Port registers from the mean at SS, TT and FF
     - within 30 ps
     - 40.5, 29.9 and 27.4 ps
   * - Clock-pin slew at TT
     - at most 60 ps
     - 48.9 ps
   * - Setup at SS before the data repair
     - -60 ps or better
     - -331.1 ps
   * - Hold cells after the tree
     - fewer than 1,500
     - 3,000
   * - Insertion delay at SS, mean; longest unshared branch and its OCV cost
     - as short as the structure allows
     - 497.5 ps; 455.2 ps and 45.5 ps

The tree builder down to the clock pins (run r14 b) spread the sinks over
171.9 ps and needed 14,262 hold cells.

Routed and extracted, run r14 a gave the ``clk`` sinks 466.9 to 550.6 ps at
SS (83.7 ps) and 241.8 to 284.9 ps at FF, a mean insertion delay of
504.8 ps at SS, port registers within 42.4 ps of the mean at SS, 28.7 ps at
TT and 21.6 ps at FF in sign-off, a worst clock-pin slew of 47.5 ps at TT,
and 3,881 hold cells. Its trunk nets routed within 1.01 to 1.06 times their
Steiner length on average. Whole chains of pads, one for each step of the
gap, overshot (runs r14 a2 and a3), so a round puts in at most one pad
ahead of a member (``CLOCK_ROUTE_MAX_PADS``), as in r14 a.

Macro leaf level
----------------

A macro's leaf buffer is a leaf driver like any other and is balanced to the
same target, since the registers that launch and capture the macro's data are
on that target too. A macro buffer that arrives late is fed from a higher
level of the tree, where its arrival comes closest to the target without
passing it, and one that arrives early is padded as a cluster is.

Tree as built
-------------

The tree of run r09 (RTL 666a4d1, flow 14f3ce1) is summarized below, with
placement parasitics at the clock-tree stage. The routed figures are not yet
available.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - SS
     - FF
   * - ``clk`` free registers (2,026)
     - 378.0 to 415.1 ps
     - 196.8 to 216.6 ps
   * - ``clk`` gated registers (15,356)
     - 369.1 to 419.0 ps
     - 193.2 to 236.1 ps
   * - ``clk`` macro clock pins (10)
     - 390.5 to 405.5 ps
     - 204.7 to 224.3 ps
   * - ``pclk`` registers (59)
     - 110.2 to 118.9 ps
     - 55.3 to 60.1 ps

The tree holds 1,208 clock-gate copies, 166 leaf buffers, 176 tree buffers
and 333 pad buffers, and the worst clock-pin slew at TT is 46.0 ps.

Floorplan
=========

Outline and data flow
---------------------

The core is a rectangle 1.25 times as tall as it is wide. It was sized at 56%
utilization from the macros and the netlist that enters placement, after the
scan flip-flop swap and before taps and repair (section 13.1), for the RTL of
commit 1f50ea8 (run r08), and it is fixed at that size since the RTL freeze:
189.162 um wide and 236.520 um tall (aspect 1.2504). The starting
utilization is measured against it (56.24% for the netlist of run r09, within
the 0.5 points that the floorplan check allows). The
die adds 20 sites (1.08 um) on the west and east and 5 rows (1.35 um) on the
south and north, for an outline of 191.322 x 239.220 um. The macro places
and channel widths below are those of run r08.

Requests flow from west to east into the arrays, and responses return to the
west edge. Fills flow from east to west, and victims leave to the east. The
floorplan follows this flow. Group 1 data macros stand in a row along the north
edge and group 0 macros in a row along the south edge. Between the rows, a
central band 68.52 um tall holds the way-group and half selects, the
decompressor in its west part and the compressor in its east part.

Macro placement
---------------

The macros have all their pins on one long edge, on M4, with the read-data pins
at the end of that edge nearest the macro's origin. From west to east, a row
holds the tag column, a compare channel, slices 0 and 1 facing each other
across a pin channel, and slices 2 and 3 facing each other across a second pin
channel. Slices 1 and 2 stand back to back. Each facing pair delivers one frame
half into the central band. The data rows are flush with the north and south
edges, and the south row is mirrored about the X axis, so both rows put their
read-data pins toward the band.

The tag macros face east across the compare channel and meet at the core's
horizontal centre line, ``T[1]`` above and ``T[0]`` below, with their read-data
pins at the shared edge. Every lookup compares all eight ways, so both tag
words reach the compare logic beside them over the same short distance. Macro x
positions are rounded up to the M5 track grid and y positions moved onto the M4
track grid, so that the pins line up with the routing tracks.

The placement of each macro is given below, as the lower-left corner of its
outline in die coordinates.

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 50

   * - Instance
     - x, y (um)
     - Orientation
     - Pins face
   * - ``T[1]``
     - 14.976, 119.616
     - MY
     - East, read data to the south
   * - ``T[0]``
     - 14.976, 72.792
     - R180
     - East, read data to the north
   * - ``D[1][0]``
     - 68.448, 153.840
     - MY
     - East, read data to the south
   * - ``D[1][1]``
     - 105.744, 153.840
     - R0
     - West, read data to the south
   * - ``D[1][2]``
     - 122.496, 153.840
     - MY
     - East, read data to the south
   * - ``D[1][3]``
     - 159.792, 153.840
     - R0
     - West, read data to the south
   * - ``D[0][0]``
     - 68.448, 1.368
     - R180
     - East, read data to the north
   * - ``D[0][1]``
     - 105.744, 1.368
     - MX
     - West, read data to the north
   * - ``D[0][2]``
     - 122.496, 1.368
     - R180
     - East, read data to the north
   * - ``D[0][3]``
     - 159.792, 1.368
     - MX
     - West, read data to the north

Each macro has a 2 um halo. The macros block M1 to M4 only, and nets can cross
them on M5 to M7.

Channels
--------

Channels are sized from pin counts. A channel is as wide as the larger of its
routing and its hold buffers need, plus the halo on each side. Routing uses
half of the vertical tracks of M3, M5 and M7 (pitches 0.036, 0.048 and 0.064
um, 64.2 tracks per um in all). Hold buffers are five ``BUFx2`` cells (0.073
um2 each) for each macro input, since the macros need 50 ps of hold at every
corner, placed at half density along the macro's height. A data macro has 266
signal pins (128 read-data, 128 write-data, 8 address, a write enable and a
chip enable), and a tag macro has 520 (256, 256 and 6 with the same two). The
clock pin is not counted, because the clock tree reaches it. The two channels
are derived below.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Channel
     - Routing
     - Hold buffers
     - Width
   * - Pin channel of a facing data pair
     - 532 pins / 32.1 per um = 16.56 um
     - 276 inputs over 84 um = 2.4 um
     - 16.56 + 2 x 2 = 20.56 um
   * - Compare channel east of a tag macro
     - 520 pins / 32.1 per um = 16.19 um
     - 264 inputs over 46.8 um = 4.1 um
     - 16.19 + 2 x 2 = 20.19 um

The macros and channels take 161.4 um of the 189.162 um width. The remaining
27.7 um is shared equally between a west region of 13.86 um, which holds the
response queue, and an east region of 13.86 um, which holds the fill and
victim queues. The APB block lies on the south edge below the tag column.

Pins and layers
---------------

The ports are placed on the edges given below. West and east pins are on M4,
each on its own track, spread evenly over the core's height. The data buses
are interleaved by byte lane, with each byte of ``rsp_data`` beside the same
byte of ``req_wdata`` and its ``req_be`` bit on the west, and each byte of
``fill_data`` beside the same byte of ``victim_data`` on the east. The control
ports are in the middle of each edge. South pins are on M5 at a 0.288 um
pitch, from the west, in the stretches of the edge that no macro covers.

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - Edge
     - Ports
     - Pins
     - Pitch
   * - West
     - ``clk``, ``rst_n``, ``req_*``, ``rsp_*``
     - 1,129
     - 0.21 um on average
   * - East
     - ``fill_*``, ``victim_*``
     - 1,091
     - 0.22 um on average
   * - South
     - ``pclk``, ``presetn``, APB3 ports, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 116
     - 0.288 um
   * - North
     - None
     - 0
     -

Signals, the clock included, are routed on M1 to M7. M8 and M9 carry only the
supply, and the block's supply pins are on M9.

Power grid
----------

The power grid has rails on M1 and M2 under the cell rows and straps on M5 to
M9, as given below. Over each macro, M5 straps at the same width and pitch pick
up the macro's M4 supply bars and join the M6 straps of the core grid.

.. list-table::
   :header-rows: 1
   :widths: 16 28 20 36

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - Rails on the cell rows
     - 0.018
     - Row height, 0.27
   * - M5
     - Straps
     - 0.120
     - 5.4
   * - M6
     - Straps
     - 0.288
     - 5.4
   * - M7
     - Straps
     - 0.544
     - 10.8
   * - M8, M9
     - Straps, supply pins on M9
     - 1.600
     - 21.6

The vias from M6 to M7 are placed at a cut pitch of 0.078 um and those from M8
to M9 at 0.114 um, because the default via arrays break the cut spacing rule
of those via layers. Tap cells are placed every 25 um along each row, inside
the kit's limit of 30 um with room for legalization.

Sizes and budgets
=================

Core size
---------

The core area is the macro area plus the cell area after the scan swap, divided
by the starting utilization of 56%. The macros are eight ``fakeram_256x128`` of
16.72 x 84.0 um and two ``fakeram7_64x256`` of 33.25 x 46.8 um, 14,348.0 um2
in all. The plan estimated the cells at 8,700 um2, which gave a core of 181.5 x
226.8 um. The first synthesis replaced that estimate. Its cell area after the
swap was 10,584 um2 at 8 lanes (run r01), and at 4 lanes with the RTL of
commit 1f50ea8 it is 10,698.2 um2 (run r08). The swap of the 17,438
``DFFHQNx1`` for ``SDFHx1`` alone adds 17,438 x 0.0729 = 1,271 um2, which
would take a core sized before it from 56% to 59%. The core area is then
(14,348.0 + 10,698.2) / 0.56 = 44,725 um2. With a height 1.25 times the width,
the width is the square root of 44,725 / 1.25, or 189.2 um. On the site and
row grid the core is 189.162 x 236.520 um, which is 44,740.6 um2 and 55.98%.

The core is fixed since then, and the RTL is held to the starting utilization
of 56% with 0.5% either side. With the RTL of commit b2021bf the cell area
after the swap is 10,886.2 um2, which is 56.40% (``make floorplan_checks``
at that commit). The fifth victim entry of 543 bits took 0.65% of it, so the
0.10% left holds no further line of storage.

Timing budgets
--------------

The core period is 937 ps, with 28 ps of setup uncertainty and 5% OCV on cells
and nets, and a scan flip-flop needs about 25 ps of setup at the slow corner.
The macros have only a typical Liberty view, so their delays are derated by 10%
early and late at every corner instead of 5%. Hold is met at the slow and fast
corners with 8 ps of uncertainty, and the macro inputs need 50 ps of hold at
every corner. The internal share of each boundary at the slow corner, before
derates, is given below. The derate and the capture register's setup come out
of it.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Path
     - External
     - Internal share
   * - Core side, input to register and register to output
     - 330 ps
     - 937 - 330 - 28 = 579 ps
   * - Interconnect side, input or output
     - 470 ps
     - 937 - 470 - 28 = 439 ps
   * - APB, input or output
     - 2,250 ps (45% of 5 ns)
     - 5,000 - 2,250 - 28 = 2,722 ps
   * - Data macro clock to the S4 register
     -
     - 240 ps macro, at most 600 ps for wire and the way-group select

The S4 path is the tightest in the bank, because the 512-bit read word
converges from eight macros. The macro's clock-to-output is 218 ps in its
typical view, and the 10% derate makes it 240 ps.
With 600 ps of wire and select, the path is 240 + 600 x 1.05 + 25 + 28 = 923
ps, 14 ps inside the period. With the half select also in S4 the wire and
select would be about 650 ps, and the path 976 ps. The half select therefore
sits at the decompressor input in S5. Figures for the macros rest on their
typical view alone and are estimates.

S5 is the next tightest stage. The decompressor's increment and decrement of
the base and the carries of its delta adds are log-depth prefix trees whose
nodes are kept through synthesis, because the technology mapping otherwise
meets its unloaded delay target with serial chains of wide AND gates and
ripple carries. On the synthesized netlist at SS, with ideal clocks and no
wires, that takes the worst arrival at ``out_line`` from 1,405.9 to
1,223.6 ps from the frame registers and from 1,460.2 to 1,277.2 ps from the
half-select copies, at 19.1 um2 of cells.

The core reset has the core side's 330 ps input budget, so ``rst_n`` drives
only the reset copies, the walker's initialization registers and the register
block's access gate (section 9.1) and not every control
register in the bank.

Latency and bandwidth
---------------------

A read hit is accepted in cycle 0, issues in S1 and reaches the response queue
in S6, so ``rsp_valid`` is high in cycle 7. That is a hit latency of 7 cycles,
as in the frozen architecture, and the rebanked array adds no stage. One read
hit issues and completes per cycle (section 6.5), and with ``rsp_ready`` high
one 64-byte line leaves per cycle. The read bandwidth is 64 bytes x 1.067 GHz
= 68.3 GB/s. The ``workload`` testbench run measures both figures.

Static IR drop
--------------

The static drop must stay within 3% of the supply on each rail. The analysis
runs at the typical corner, where 3% of 0.7 V is 21 mV on VDD and 21 mV on VSS.
At full activity each ``fakeram_256x128`` takes 2.5 mW and each
``fakeram7_64x256`` 2.0 mW. The macros take 8 x 2.5 + 2 x 2.0 = 24 mW, or 34.3
mA. The data macros draw 3.6 mA each and the tag macros 2.9 mA each. With the
macros alone the grid's effective resistance from the supply pins must stay
under 21 mV / 34.3 mA = 0.61 ohm. The cell power of the ``workload`` run adds
to the current and lowers that figure in proportion.

Cell count
----------

At ``COMP_LANES`` = 4 the bank synthesizes to 62,251 cells, is placed as
78,451 and is routed as 92,360 (run r08, RTL commit 1f50ea8, flow commit
c8a69a7). These measured counts are the plan. The requirements estimated
about 48,000 placed cells before any synthesis, and the placed count is 1.63
times that estimate. The design is neither padded nor cut to meet a count.
Counts are of standard cells with taps, without fill, decap or macros. The
plan for each stage and the bound that the design check holds it to are
given below.

.. list-table::
   :header-rows: 1
   :widths: 22 26 22 30

   * - Stage
     - Requirements' estimate
     - Plan (run r08)
     - Bound
   * - Synthesis
     -
     - 62,251
     -
   * - Placement
     - about 48,000
     - 78,451
     - at most 86,296 (+10%)
   * - Routing
     -
     - 92,360
     - at most 100,210 (+8.5%)

Four compressor lanes are the fewest that the requirements accept, so the
netlist has no smaller configuration. The first synthesis, at 8 lanes, gave
65,418 cells (run r01). The synthesized netlist alone is above the estimate,
and the flow adds 16,200 cells up to placement and 13,909 after it. The table
below gives them for run r08, from the flow's cell reports by kind and the
instance names in its databases.

.. list-table::
   :header-rows: 1
   :widths: 56 26 18

   * - Cells added
     - Stage
     - Cells
   * - Taps every 25 um, and end caps at both ends of each row segment
       between macros (1,118 and 6,304)
     - Floorplan
     - 7,422
   * - Buffers of electrical and setup repair, with the ``scan_en`` tree
     - Placement
     - 8,531
   * - Tie cells, one for each constant load
     - Placement
     - 247
   * - Copies of the 36 clock gates beside their registers
     - Clock tree
     - 621
   * - Clock-tree buffers
     - Clock tree
     - 516
   * - Hold cells, ``func`` and ``shift``
     - Clock tree, global routing
     - 12,299
   * - Other repair after placement, net of removals, with the 16 scan input
       buffers
     - Clock tree to routing
     - 473
   * - Total
     -
     - 30,109

Scan adds cells mainly through hold repair. The swap to ``SDFHx1`` keeps the
count, but the shift path from one flip-flop to the next in a chain holds no
logic and so needs hold cells at the fast corner. Of the 12,299 hold cells of
run r08, 7,472 feed only ``SI`` pins and 782 feed ``SI`` pins among other
loads, counted on the routed database by following each hold cell to the
pins it drives.

Where the synthesized cells go is given below, from ``make unit-size`` on the
sources of run r08. That target synthesizes with the libraries, flip-flop map
and ABC script of the flat synthesis but keeps each unit as its own module,
so no logic is merged across units. Its total is 64,215 cells, 3.2% above the
flat 62,251, with 17,475 flip-flops against 17,438 (0.2%) and 9,547.7 um2 of
cell area against 9,427.0 um2 (1.3%). The shares apply to the flat netlist to
about that accuracy. Area is before the scan swap, and clock gates are
counted in the unit that they serve.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 16 16

   * - Unit (instance)
     - Cells
     - Flip-flops
     - Area (um2)
     - Share
   * - Pipeline (``u_pipeline``)
     - 22,435
     - 5,926
     - 3,221.0
     - 34.9%
   * - of which issue (``u_issue``)
     - 750
     - 121
     - 94.7
     - 1.2%
   * - Decompressor (``u_decompressor``)
     - 8,517
     - 578
     - 1,025.8
     - 13.3%
   * - Response queue (``u_rsp_queue``)
     - 8,384
     - 4,147
     - 1,666.6
     - 13.1%
   * - Victim queue (``u_victim_queue``)
     - 5,500
     - 2,192
     - 979.8
     - 8.6%
   * - Compressor (``u_compressor``)
     - 5,176
     - 631
     - 618.2
     - 8.1%
   * - Replacement (``u_replace``)
     - 3,667
     - 478
     - 441.0
     - 5.7%
   * - Request queue (``u_request_queue``)
     - 3,169
     - 1,221
     - 500.8
     - 4.9%
   * - Fill queue (``u_fill_queue``)
     - 2,849
     - 1,093
     - 449.5
     - 4.4%
   * - Data array, way-group select (``u_data_array``)
     - 2,056
     - 514
     - 262.6
     - 3.2%
   * - Registers, with the request synchronizer (``u_regs``)
     - 1,977
     - 574
     - 313.8
     - 3.1%
   * - APB interface, with the acknowledge synchronizer (``u_apb_if``)
     - 255
     - 83
     - 41.2
     - 0.4%
   * - Walker (``u_walker``)
     - 209
     - 38
     - 25.9
     - 0.3%
   * - Tag array (``u_tag_array``)
     - 0
     - 0
     - 0.0
     - 0.0%
   * - Top level
     - 21
     - 0
     - 1.5
     - 0.0%
   * - Total
     - 64,215
     - 17,475
     - 9,547.7
     - 100%

The queues and the pipeline's line registers hold most of the flip-flops. The
response and victim queues alone hold 6,339 of them, because each of their
entries and port slots keeps a whole 512-bit line.

The design check (``make design_checks``) reads the placed and the routed
database and fails when either count is above its bound. The placed bound is
10% above the plan, which is 7,845 cells. Taps are fixed by the outline, so
this room is shared by growth of the netlist and of placement repair. It
holds a netlist up to 12% larger than that of run r08, or a placement repair
almost twice that of run r08, but not both. The routed margin is the same
7,845 cells as a share of 92,360, rounded to 8.5%, which allows 7,850 cells.
A design at its placed bound that then adds exactly the 13,909 cells of run
r08 ends at 100,205 and passes, and any further growth after placement
fails. At the planned placed count, the cells added after placement can grow
by 7,850 (56%) before the check fails. On the placement of run r08, the hold
repair of run r06 (20,528 hold cells, 8,229 more than run r08) would fail
it. Counts below the plan are not bounded, because a smaller netlist needs no
room, and logic that is lost is found by the equivalence check and the
testbench. On the databases of run r08 the check passes at exactly the plan,
and on copies of them with 8,000 extra cells both bounds fail
(``make design_checks_bad``).

Protocol models
===============

Models and results
------------------

Two Murphi models check the bank's ownership, data, order and deadlock rules
at the smallest size at which requests collide. ``make model`` translates each
with rumur, compiles the C with ``-O2 -mcx16`` and runs it on two threads, the
pipeline model once at each of its two sizes. A run that reports an error,
runs past five minutes or cannot be built fails. The models run outside CI.

The message model holds the lines ``A``, ``A^1`` and ``B`` in one set of two
ways. Each bank operation is one atomic step at issue, in the order of
acceptance. The outside stands for the interconnect and the other caches and
records the state it granted, memory and the last value written, and every
victim, snoop response and miss is checked against that record. It also
checks that a line has one copy across the ways and the victim queue, that
there is a single writer, that way contents are legal, that no dirty data is
lost and that responses keep request order.

The pipeline model runs the pipeline of section 6 cycle by cycle, with the
slots of section 6.2, the set interlock, the split engine, the victim
reservations, the fill and WRITE rate rule and the walker priority. Each
operation is also applied at its own S2, in issue order, to a reference copy
of the set. Every tag read must find the reference's tags and every data read
the reference's line, and every tag write must be built from its own last read
with no other write of the word between them. A fill's commit must leave the
tags and the pseudo-LRU state that the reference holds. The model also checks
that no resource, victim push or response write is used twice in a cycle, that
victims stay within their reserved entries, that no request or fill issues
while its line is evicted and its victim transfer has not completed, that no
line leaves the victim port while the bank still holds it, and that a flush
step issues within its bound.

In the model, fills and WRITEs commit at ``@9``. Both read the tag port at
``@0`` and the data port at ``@2``, write both ports at ``@9``, use compressor
stage 1 at ``@6`` and ``@7`` at 4 lanes or at ``@7`` at 8 lanes, and hold the
set interlock through ``@9``. A fill takes its ways at S2 from its own tag
read and chooses between in place, pair and allocate at its commit, with its
fit. A fill whose line is absent and whose partner it could pair with pushes
the valid lines of its allocation way at ``@5`` and ``@6`` as tentative
victims. The victim port does not offer them, and the commit drops them when
the fill pairs and keeps them when it allocates. A flush step must issue
within 17 cycles once it has priority and ``victim_ready`` is high. A WRITE or
fill that grows and splits gives the longest wait, and its split issues at
``@10`` at the latest. A copy with a bound of 16 fails.

The pipeline model has two sizes, set by its constant ``SETS``. At one set,
the set holds ``A``, ``A^1`` and ``B`` in two ways, and software disables way
1 once, which starts the walk. Every operation that writes tags then holds
the set interlock against the next, so neither the reservation slots nor the
rate rule decides an issue. At two sets, set 0 holds ``A`` and ``A^1`` and set
1 the pair ``C`` and ``C^1``, which is only filled. Operations of the two sets
overlap in the reservation table, and a fill of one set can be the next
candidate after a WRITE of the other. The victim queue has two entries for each
set, which at two sets is four, one fewer than the five of section 7. With two entries the WRITE's
own reservation would hold the fill back, and the rate rule would again decide
nothing. Two sets of one pair each is the least size at which the rule has an
effect, because both the WRITE and the fill need a valid partner to claim the
split engine. At 4 lanes compressor stage 1 also keeps a fill out of the cycle
after a WRITE, so the rule decides an issue only at 8 lanes.

In the model a fill returns its unused victim entries at S2, after the issue
of that cycle, which gives the bank's release at ``@2`` that the issue check
of that cycle counts. The runs of ``make model`` at commit b2021bf gave the
results below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 14 46

   * - Model
     - States
     - Time
     - Result
   * - Message
     - 2,965,550
     - 168 s
     - No error
   * - Pipeline, one set
     - 4,515,148
     - 114 s
     - No error, with the slot offsets of 4 lanes
   * - Pipeline, two sets
     - 5,008,757
     - 111 s
     - No error, with the slot offsets of 4 lanes

Copies of commit 9569cb3 with the slot offsets of 8 lanes, run by hand, explored
the same 4,515,148 and 5,008,757 states without error, in 125 s and 124 s. The
two lane counts differ only for two fills or WRITEs in consecutive cycles,
which the rate rule forbids. ``make model`` runs 4 lanes only.

At its start the pipeline model also checks the slot table alone against
fills and WRITEs issued every second cycle in any order. It takes every
ordered pair of kinds, a fill or a WRITE followed by a fill or a WRITE, at
every even distance, and it fails when the two would use one resource in one
cycle. On the slot table of commit 36a4d1e, with the WRITE's commit at ``@11``
and the fill's writes at ``@3``, the check fails at the start state, because a
fill 8 cycles after a WRITE meets the WRITE's commit. The interlock, the rate
rule and the victim entries are not part of that check, because with at most
two sets no such stream is reachable in the model.

Each model is also run on copies with seeded faults. ``make model-faults``
applies each patch in ``model/faults`` to a copy of its model and runs the
copy on one thread for at most 600 s. The target passes only when the
verifier reports the error that the patch names. A copy that finishes without
error, runs out of time, reports another error or cannot be built fails the
target. The search on one thread is breadth-first, so every run reports the
same shortest counterexample. The seeds are given below with the times of
``make -j2 model-faults`` at commit 9569cb3, where every seed reports its
error, and for Pipeline 12 with the time of its own run at commit b2021bf.

.. list-table::
   :header-rows: 1
   :widths: 14 40 34 12

   * - Seed
     - Fault
     - Error reported
     - Time
   * - Message 1
     - An in-place fill that no longer fits does not split
     - Miss on a line the bank still owns
     - 4 s
   * - Message 2
     - Issue does not wait for a line in the victim queue
     - Snoop missed a line the bank still owns
     - 12 s
   * - Message 3
     - ``victim_ready`` waits for the response to a snoop
     - Deadlock
     - 20 s
   * - Pipeline 1
     - READs do not wait on the set interlock
     - S2 found tags that differ from the reference
     - 1 s
   * - Pipeline 2
     - Splits and flush steps release the set interlock at ``@3``
     - Request or fill issued before its line's victim transfer
     - 55 s
   * - Pipeline 3
     - A WRITE that may split releases its victim entries at S2
     - Victim pushed without a reserved entry
     - 135 s
   * - Pipeline 4
     - Fills and WRITEs may issue in consecutive cycles (two sets, 8 lanes)
     - Split engine claimed twice
     - 147 s
   * - Pipeline 5
     - The reservation table leaves out the tag write of a fill at ``@9``
       (two sets)
     - Two operations use one resource in one cycle
     - 4 s
   * - Pipeline 6
     - The reservation table leaves out the WRITE's tag write at ``@9``
       (two sets)
     - Two operations use one resource in one cycle
     - 4 s
   * - Pipeline 7
     - A WRITE keeps a second tag read at ``@8``
     - Slot table holds back a stream of fills or WRITEs
     - 0 s
   * - Pipeline 8
     - A WRITE releases the set interlock at ``@7``
     - Tag write is not built from the last write of its word
     - 39 s
   * - Pipeline 9
     - A fill releases the set interlock at ``@6``
     - Tag write is not built from the last write of its word
     - 8 s
   * - Pipeline 10
     - The victim port offers tentative victims at once
     - Victim sent that the bank still holds
     - 12 s
   * - Pipeline 11
     - A fill that pairs keeps its tentative victims
     - Kept a victim that the reference holds
     - 24 s
   * - Pipeline 12
     - A fill that cannot split returns both victim entries at S2, also when
       its victim frame holds lines
     - Victim pushed without a reserved entry
     - 9 s

Pipeline 4 also removes the assertion that restates the rate rule, so the
copy has to find what the rule protects. It runs at 8 lanes, because at 4
lanes compressor stage 1 keeps the fill and the WRITE apart. A copy at 4 lanes
explored the same 5,008,757 states as the clean model without error. Pipeline
1 to 3 and 7 to 12 run at one set. Pipeline 4 to 6 run at two sets, because
at one set the three copies finish without error and explore the same
4,515,148 states as the clean model.

What the models leave out
-------------------------

Both models were cut down to finish within five minutes. The message model
leaves out byte enables (a WRITE replaces the whole line), the tree
pseudo-LRU (two ways need one bit), ``WAY_DISABLE`` and the flush walk, more
than one set, registers and reset, writes by other agents, upgrades to E, and
WRITEs, E or M grants and DOWNGRADE of ``B``. Only ``A`` grows past 32 bytes.
The core keeps one READ or WRITE and one snoop outstanding, the fill queue
holds one entry and the victim queue two.

The pipeline model leaves out DOWNGRADE (it has the slots of INVALIDATE), fill
state E, byte enables, reset and tag initialization, hit counters, more than
one ``WAY_DISABLE`` write, the second tag macro and response back-pressure
(``rsp_ready`` is held high). Its requests are READ and WRITE of ``A`` and
INVALIDATE of ``A^1``. ``B`` is filled only in M, ``A^1`` and ``C^1`` only in
S, and only ``A`` grows past 32 bytes. Its request and fill queues hold one
entry each, and the walker takes priority after 2 cycles of waiting instead of
16. The bank knows a fill's fit at ``@8``, and the model decides the fill's
case one cycle later, at the commit itself.

The two-set size also leaves out ``B``, the ``WAY_DISABLE`` write with its
walk, and fills of ``A`` that do not fit, all of which the one-set size
covers. Nothing is evicted at two sets, so victim pushes and transfers,
tentative victims and the victim-queue compare are checked only at one set,
where one evicting operation is in flight at a time. There a tentative victim
is a single line alone in the queue, so no run drops one from between the
entries of other operations. At two sets the reservations of two operations
are still counted against four entries. Runs of the two-set size with
more of the model are given below. The first is a copy of commit 9569cb3 in
which fills of ``A`` may grow, run by hand on two threads. The other three ran
on one thread on the model of commit 36a4d1e and were not repeated. At one
set, and at two sets with the same fills, the model of commit 9569cb3 has more
states than that of commit 36a4d1e. None of these runs would finish within
five minutes on two threads.

.. list-table::
   :header-rows: 1
   :widths: 32 14 18 12 24

   * - Two sets, with
     - Commit
     - States
     - Time
     - Result
   * - Fills of ``A`` that grow
     - 9569cb3
     - 14,565,854
     - 433 s
     - No error
   * - ``B`` and the walk
     - 36a4d1e
     - 62,260,000
     - 2,496 s
     - Stopped, 4.9 million queued
   * - ``B``, no walk
     - 36a4d1e
     - 19,599,515
     - 883 s
     - No error
   * - The walk, no ``B``
     - 36a4d1e
     - 15,790,000
     - 593 s
     - Stopped, 1.2 million queued

Findings
--------

The models settled the rules below, each stated where it belongs. Each
counterexample is a case of the ``model_cases`` testbench run. The case of
Pipeline 4 accepts an M fill in place beside a valid partner one to three
cycles after a WRITE that claims the split engine on the next set. A READ
queued behind the fill must be answered at least 11 cycles after the WRITE,
because the fill waits for the engine until the WRITE's commit. The case of
Pipeline 5 accepts a fill one to three and seven to eleven cycles after a fill
of the next set, around the first fill's tag reads and its tag write, into an
empty set or beside its partner in way 0. Both cases read every line back
against the reference. On the RTL of commit 0bc6f77 they pass at 4 and 8
lanes. Each was seen to fail on a copy of the RTL of commit d9e8662 with its
seed's fault, and that was not repeated on the later RTL.

* A victim can follow an accepted fill of its own line and then carries the
  state from before that fill. The interconnect rule is in the Quedgeley-L2C
  interface specification, section 8.
* The interconnect never snoops a line whose fill it has not yet transferred
  (interface specification, section 8).
* A split chooses its target at its own S2 with the ``WAY_DISABLE`` mask then
  in force (section 5.2).
* A write that disables all eight ways fails even during tag initialization,
  and re-enabling a way starts no walk (interface specification, section 5).
  A hit in a disabled way that has not been walked updates the pseudo-LRU
  tree and counts, and a flush step leaves the tree unchanged (section 5.1). A
  WRITE that misses holds the set interlock to its commit (section 6.4).
* The pipeline model checks that a flush step issues within 17 cycles with
  ``victim_ready`` high once it has priority, the 16 cycles derived in section
  6.6 plus the cycle of issue. A copy with a bound of 16 fails, so 17 is the
  least bound that passes. The
  ``model_cases`` run checks steps against 16 + 24 cycles under a read stream
  with growing WRITEs.
* At 4 lanes the stage-1 slots keep fills and WRITEs out of consecutive
  cycles. At 8 lanes a fill in the cycle after a WRITE is kept apart only by
  the rate rule of section 6.4. A WRITE that hits a compressed line
  with a valid partner claims the split engine at its S2, in the cycle in
  which the fill finds the engine free at S1, and an in-place fill beside a
  valid partner then claims it again (Pipeline 4). The rule is therefore
  needed for the single split engine as well as for the tag-port rate of
  section 6.5.

RTL freeze
==========

The RTL is frozen at commit 1f50ea8, the RTL of the first full pass to GDS and
the sign-off run (run r08). A later change to the RTL needs a reason from a
report, a review finding or a failing test, and its commit message and run
record name that reason. The changes since the freeze are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Commit
     - Change and reason
   * - 666a4d1
     - Four copies of the compressor's fit flag, one for each data-macro pair,
       each selecting its pair's 128 write-data bits. Reason: run r08 missed
       setup by 83.4 ps at SS on the single flag that selected all 512
       write-data pins across the die.
   * - f844ba7
     - Decompressor increment, decrement and delta carries as prefix trees
       whose nodes keep their wires. Reason: run r14 missed setup by 70.7 ps
       at SS from the half-select copies to the decompressor output, through
       a serial chain that ABC had mapped.
   * - a0cc3ae
     - Core reset registered once in each unit, and the port handshake
       registers cleared by the pin or the copy. Reason: run r14 missed setup
       by 70.1 ps at SS from ``rst_n``, which reached 698 registers through
       884 cells.
   * - b7c9329
     - WRITEs commit at ``@11`` on a held tag word. Reason: review finding
       R17, WRITE streams issued four every 16 cycles.
   * - 04af4d2
     - At 4 lanes the WRITE's line held in the compressor input in place of
       a separate copy. Reason: the starting utilization of b7c9329, 57.68%
       against 56%.
   * - 0bc6f77
     - Fills and WRITEs share one slot shape and commit at ``@9``, with both
       tag words held and tentative victims for a fill that may pair.
       Reason: review finding R17, fills and WRITEs in any order but strict
       alternation issued slower than once every two cycles.
   * - 1a84956
     - Five victim entries, and a fill releases the entries that its victim
       frame leaves unused at S2. Reason: the ``workload`` run's stream of
       fills that evict one line each issued once every four cycles.
   * - f1d3bba
     - A fill releases one victim entry at S2 only when no enabled way of its
       set holds two lines, and the rest at ``@3``. Reason: run r19 missed
       setup by 46.5 ps after the repair at global routing, from the
       way-disable mask through the pseudo-LRU choice and the exact S2 count
       to the victim queue's reservation count.
   * - b2021bf
     - A fill returns at ``@2`` the victim entries that its frame leaves
       unused, from registers, and the issue check of that cycle counts them.
       Reason: the ``workload`` run's stream of fills that evict one line in
       sets that also hold a pair issued three in every eight cycles.
