Whirlwind-RFU interface specification
=====================================

Whirlwind-RFU refits the compressed leaf blocks of a bounding volume
hierarchy after the skinning shaders have rewritten the mesh vertices. Software
programs a job through the register port and starts it. For each block of the
job the unit reads the block's two 64-byte lines and its three lines of new
positions, re-encodes the block against a new frame, writes it back in place
and folds its box into the parent node. Every address on the memory ports is a
64-byte line address, and addresses are computed modulo 2\ :sup:`32`.

This document gives what is seen at the ports and registers. The plan gives the
floorplan, clocking and derivations.

The RTL is frozen. Its sources are those of commit ada6a3c, and the frozen
netlist fixes the outline. A later change to the function is made as an ECO
on the frozen design.

Ports
-----

Every port is synchronous to ``clk`` unless the table says otherwise. Data
inputs are captured by a flip-flop at the edge, and every output is driven
from a flip-flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 833 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion allowed
   * - ``sens_clk``
     - in
     - 1
     - sensor reference clock, 10 ns, asynchronous to ``clk``
   * - ``sens_rst_n``
     - in
     - 1
     - sensor-domain reset, active low
   * - ``bus_in``
     - in
     - 552
     - L1-to-texture return bus, west edge
   * - ``bus_out``
     - out
     - 552
     - the same bus, east edge, two cycles later
   * - ``rd_req_valid``, ``rd_req_addr``
     - out
     - 1, 32
     - read request
   * - ``rd_req_ready``
     - in
     - 1
     - the L1 takes the request in this cycle
   * - ``rd_rsp_valid``, ``rd_rsp_data``
     - in
     - 1, 512
     - read return, in request order
   * - ``rd_rsp_ready``
     - out
     - 1
     - the unit takes the return in this cycle
   * - ``wr_valid``, ``wr_addr``, ``wr_data``
     - out
     - 1, 32, 512
     - block and overflow line write
   * - ``wr_ready``
     - in
     - 1
     - the memory takes the write in this cycle
   * - ``node_valid``, ``node_addr``, ``node_data``
     - out
     - 1, 32, 512
     - node box line write
   * - ``node_ready``
     - in
     - 1
     - the memory takes the node write in this cycle
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 6, 32
     - register request
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - register acknowledge and read data
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 17
     - scan shift enable and chain inputs (test only)
   * - ``scan_out``
     - out
     - 17
     - chain outputs (test only)

Valid/ready ports
~~~~~~~~~~~~~~~~~

A transfer takes place in each cycle in which valid and ready are both 1 at
the rising edge of ``clk``. Once ``rd_req_valid``, ``wr_valid`` or
``node_valid`` is 1, it stays 1 with its address and data unchanged until the
transfer. The unit's ready output ``rd_rsp_ready`` may change in any cycle, and
a return offered while it is 0 must be held by the L1 until it is taken.

Each ready input acts on its output register in the same cycle, so the port
can transfer in every cycle. The unit makes no transfer on a port while the
logic behind the port is in reset.

Read ordering and the L1 contract
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Returns come back in the order of the requests, one 512-bit line for each
  request. The unit matches them by order alone.
- The unit issues the five requests of a block back to back, in any order, and
  holds at most 640 lines (128 blocks) in flight. A line is in flight from the
  cycle in which its request is accepted until its return is taken.
- The L1 discards the return of every request that it accepted before
  ``rst_n`` rises at the end of a reset. This includes requests accepted while
  ``rst_n`` is already 0, since the unit's request register is cleared only
  after the reset synchroniser. No such return may be delivered after
  ``rst_n`` has risen.
- The unit never reads a line that it is writing in the same job, so read and
  write ordering between the two ports is free.

Register port
~~~~~~~~~~~~~

The register port uses a four-phase handshake on ``clk``. The requester raises
``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable. The unit
performs the access once and raises ``cfg_ack``, with ``cfg_rdata`` valid for
a read, while ``cfg_req`` stays 1. The requester then lowers ``cfg_req``, and
the unit lowers ``cfg_ack``. ``cfg_req`` may rise again in the cycle after
``cfg_ack`` is seen low. ``cfg_rdata`` is 0 while ``cfg_ack`` is 0, and for a
write. ``cfg_ack`` rises two to four cycles after ``cfg_req`` rises and falls
two to four cycles after ``cfg_req`` falls.

Bus stations
~~~~~~~~~~~~

``bus_out`` in cycle n equals ``bus_in`` in cycle n - 2. The bus is carried as
552 opaque bits, has no reset, and keeps flowing while either domain is in
reset. Its first two cycles after power-up are unknown.

Registers
---------

Registers are 32 bits at word addresses. A write to an address that is not
listed is ignored and a read returns 0. Bits not named read 0.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``START``: writing 1 starts a job. Reads as ``BUSY``.
   * - 0x01
     - ``STATUS``
     - R, W1C
     - 0
     - bit 0 ``BUSY``; bit 1 ``NODE_DROPPED``; bit 2 ``NODE_UNWRITTEN``;
       bit 3 ``PRECISION_LOST``; bit 4 ``OVERFLOW_FULL``. Bits 1 to 4 hold
       until they are written with 1 or reset, and a job start leaves them.
   * - 0x02
     - ``BLOCK_BASE``
     - RW
     - 0
     - line address of block 0
   * - 0x03
     - ``POSITION_BASE``
     - RW
     - 0
     - line address of the positions of block 0
   * - 0x04
     - ``BLOCK_COUNT``
     - RW
     - 0
     - blocks in the job, 0 to 2\ :sup:`24` - 1 (bits 23:0)
   * - 0x05
     - ``NODE_BASE``
     - RW
     - 0
     - line address of node 0
   * - 0x06
     - ``OVERFLOW_BASE``
     - RW
     - 0
     - line address of overflow slot 0
   * - 0x07
     - ``OVERFLOW_NEXT``
     - RW
     - none
     - next free overflow slot (bits 15:0)
   * - 0x08
     - ``OVERFLOW_LIMIT``
     - RW
     - 0
     - number of overflow slots (bits 16:0). Only slots 0 to 65,534 are
       handed out, so at most 65,535 are usable.
   * - 0x09
     - ``PRECISION``
     - RW
     - 0
     - allowed rounding, 0 to 15 (bits 3:0), see the encoding rule
   * - 0x0A
     - ``BLOCKS_DONE``
     - R
     - 0
     - blocks written in the current or last job (bits 23:0)
   * - 0x0B
     - ``SPLIT_COUNT``
     - R
     - 0
     - blocks split in the current or last job (bits 23:0)
   * - 0x0C
     - ``PRECISION_COUNT``
     - R
     - 0
     - slots written with the precision flag (bits 23:0)
   * - 0x0D
     - ``NODES_WRITTEN``
     - R
     - 0
     - node lines written (bits 23:0)
   * - 0x0E
     - ``NODES_DROPPED``
     - R
     - 0
     - nodes dropped or left open (bits 23:0)
   * - 0x0F
     - ``SENSOR_CTRL``
     - RW
     - 0
     - bit 0: writing 1 starts a measurement; reads as measurement pending
   * - 0x10
     - ``SENSOR_CODE``
     - R
     - 0
     - bits 9:0 last code; bit 31 a code has arrived since reset
   * - 0x11
     - ``ID``
     - R
     - 0x52465531
     - unit identifier

Counters at 0x0A to 0x0E are cleared when a job starts and saturate at
2\ :sup:`24` - 1. While a job runs, the counters and ``OVERFLOW_NEXT`` never go
back, and all of them are exact once ``BUSY`` reads 0. ``SPLIT_COUNT``,
``PRECISION_COUNT`` and ``OVERFLOW_NEXT`` may count a block, or its slots, at any
time from the return of its last line to its last write.

Writes during a job
~~~~~~~~~~~~~~~~~~~

While ``BUSY`` is 1, writes to ``CTRL`` and to 0x02 to 0x09 are acknowledged
and ignored. The job uses the values held when it started. ``OVERFLOW_NEXT``
advances as the job allocates slots and may be read at any time.

``OVERFLOW_NEXT`` has no reset and is unknown at power-up. A core reset, even
in mid-job, leaves it at or past every slot that a block links in memory, so
no linked slot is handed out again. A slot taken by a block that the reset cut
short may be left unused. Software writes ``OVERFLOW_NEXT`` before a mesh's
first job and when it changes meshes, restoring the value that it saved when
it last left that mesh. It does not write ``OVERFLOW_NEXT`` after a core reset.

A job with ``BLOCK_COUNT`` of 0 sets ``BUSY`` for at most 64 cycles and writes
nothing.

Sensor requests
~~~~~~~~~~~~~~~

Writing 1 to ``SENSOR_CTRL`` bit 0 while a measurement is pending is ignored.
When the measurement completes, ``SENSOR_CODE`` takes the new code, bit 31 is
set, and the pending bit clears. The code comes from a conversion that began
after the request was written, also when either domain was reset in between.
The code crosses to ``clk`` as held data behind a four-phase request and
acknowledge, each synchronised by two flip-flops.

A reset of the sensor domain alone restarts a pending measurement, which then
completes normally.

A reset of the core drops the request and sets a flush, which crosses to
``sens_clk`` through two flip-flops. While the sensor side sees the flush, it
holds ``meas_req`` and its acknowledge at 0, which abandons any conversion, and
it answers with a flush acknowledge through two more flip-flops. The core
clears the flush when that acknowledge arrives and raises no request until it
has seen it fall again. A measurement written in that time stays pending, and
its request is raised at most 8 ``sens_clk`` cycles and 8 ``clk`` cycles after
``rst_n`` rises, or after ``sens_rst_n`` rises if the sensor domain leaves
reset later. The flush does not depend on the length of ``rst_n`` or on the
ratio of the two clocks. While ``sens_clk`` is stopped the core works
normally, and a measurement stays pending until ``sens_clk`` runs again.

The sensor ``td_sensor`` samples ``meas_req`` on ``sens_clk``. While it is 1,
the sensor raises ``code_valid`` after its conversion time, with ``code``
stable, and holds both until ``meas_req`` falls. It lowers ``code_valid`` in
the cycle after it sees ``meas_req`` at 0. A conversion that ``meas_req``
leaves before ``code_valid`` rises is abandoned, and the next rise of
``meas_req`` starts a new one.

Number encoding
---------------

Positions are IEEE 754 binary32. Inputs are finite and below 2\ :sup:`100` in
magnitude, which keeps every step exponent below 256. A value whose exponent
field is 0 is read as zero, and a result that is zero is written as +0.0.

For a value ``x`` with sign ``s``, exponent field ``b`` and fraction ``f``, the
significand is ``m = 2^23 + f`` (``m = 0`` when ``b = 0``). A step exponent
``e`` (an 8-bit field, step ``2^(e - 127)``) gives the grid index

``q(x, e) = floor(x / 2^(e - 127) + 1/2)``

computed exactly. In integers, with ``r = min(e + 23 - b, 25)`` and
``t = -m`` for ``s = 1`` else ``m``, ``q = (t + 2^(r-1)) >> r`` with an
arithmetic shift for ``r >= 1``, and ``q = t`` for ``r = 0``. Every rule below
keeps ``r >= 0``. The same grid with rounding down is
``qf(x, e) = floor(x / 2^(e-127))`` (``t >> r``), and with rounding up
``qc(x, e) = ceil(x / 2^(e-127))`` (``-((-t) >> r)``).

An integer ``n`` on grid ``e`` is the value ``n * 2^(e - 127)``. It is
converted to binary32 exactly, since every rule keeps ``|n| <= 2^24``.

Block format
------------

A block occupies a slot of two lines, 1,024 bits. Slot bit ``i`` is bit
``i mod 512`` of line ``i / 512``. Block ``i`` of a job lies at lines
``BLOCK_BASE + 2i`` and ``BLOCK_BASE + 2i + 1``.

.. list-table:: Header, bits 0 to 191
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0, 63:32, 95:64
     - ``ORIGIN_X``, ``_Y``, ``_Z``
     - binary32 origin of the frame
   * - 103:96, 111:104, 119:112
     - ``EXP_X``, ``_Y``, ``_Z``
     - step exponent per axis
   * - 123:120, 127:124, 131:128
     - ``WIDTH_X``, ``_Y``, ``_Z``
     - offset width minus 10, 0 to 6
   * - 136:132
     - ``VCOUNT``
     - vertices, 1 to 16
   * - 141:137
     - ``TCOUNT``
     - triangles, 1 to 16
   * - 157:142
     - ``PARENT``
     - parent node index
   * - 160:158
     - ``CHILD``
     - child slot in the parent, 0 to 7
   * - 164:161
     - ``CHILDREN``
     - the parent's child count, 1 to 8
   * - 180:165
     - ``LINK``
     - overflow slot of this block
   * - 181
     - ``LINKED``
     - ``LINK`` holds a slot of this block
   * - 182
     - ``SPLIT``
     - the second half lies in slot ``LINK``
   * - 183
     - ``COARSE``
     - the frame is coarser than ``PRECISION`` allows
   * - 191:184
     - reserved
     - written 0

The sections after the header are packed without gaps.

- Vertex IDs: a 32-bit base at bit 192 and an 8-bit delta for each vertex
  ``k`` at bit ``224 + 8k``.
- Triangles: triangle ``j`` at bit ``T0 + 12j``, with ``T0 = 224 + 8 VCOUNT``,
  holding three 4-bit local vertex indices (bits 3:0, 7:4, 11:8).
- Offsets: from bit ``P0 = T0 + 12 TCOUNT``, one record of ``W = wx + wy + wz``
  bits for each vertex that the slot holds, in ascending local index, with x
  in the low bits, then y, then z. An unsplit block holds every vertex.

A slot uses ``P0 + n W`` bits for ``n`` vertices. Bits beyond that are written
0 in the lines that are written. A slot of at most 512 bits is written as line
0 alone, and line 1 keeps its old content.

Input blocks must hold vertex indices below ``VCOUNT``, and counts within their
ranges. The unit reads only the header's topology fields (``VCOUNT``,
``TCOUNT``, ``PARENT``, ``CHILD``, ``CHILDREN``, ``LINK``, ``LINKED``), the vertex
IDs and the triangles. The old frame and offsets are not read. Blocks outside
these ranges produce undefined slot contents. Such a block writes line 0 of its
own slot, line 1 as its contents need and, if it splits, its overflow slot,
each line once and in the order of a legal block, and no other line on the
write port. It takes up to 48 cycles.

Positions
~~~~~~~~~

The three lines at ``POSITION_BASE + 3i`` to ``+ 3i + 2`` hold the new
positions of block ``i`` as one 1,536-bit vector (line ``n`` in bits
``512n`` up). Vertex ``k`` is at bit ``96k``: x in bits 31:0, y in 63:32 and
z in 95:64 of its record. Records at or above ``VCOUNT`` are ignored.

Overflow slot
~~~~~~~~~~~~~

Overflow slot ``s`` lies at lines ``OVERFLOW_BASE + 2s`` and ``+ 2s + 1``. It
holds the second half of a split block: the header's frame fields (bits 131:0)
and ``COARSE`` (bit 183) for that half, ``VCOUNT`` (bits 136:132) with the number
of vertices in the slot, the other header bits 0, and the offsets of the half's
vertices from bit 192 in ascending local index. It uses ``192 + n W`` bits and
follows the same one- or two-line rule.

Encoding rule
-------------

The unit applies these steps to each block, in block order.

1. The box of a vertex set is the minimum ``lo`` and maximum ``hi`` of each
   coordinate over the set.
2. The step exponent of an axis is
   ``e = max(bmax, 24) - 23 + PRECISION``, where ``bmax`` is the larger
   exponent field of ``lo`` and ``hi``. The rounding error is then at most
   half a step, ``2^(e - 128)``, which is ``2^(PRECISION - 1)`` units in the
   last place of the largest coordinate when ``bmax`` is 24 or more.
3. The origin index is ``qlo = q(lo, e)`` and the largest offset
   ``d = q(hi, e) - qlo``. The width is ``max(10, bits(d))``, where ``bits(0) = 0``.
   The origin is ``qlo`` on grid ``e``. The offset of a vertex is
   ``q(x, e) - qlo``.
4. A set fits when every width is at most 16 and its slot size is at most
   1,024 bits.
5. A set that does not fit at the frame of step 2 is given the coarser
   frame ``e + k`` on every axis, with the smallest ``k >= 1`` at which it
   fits, and ``COARSE`` is set.

A block is first tried whole, over its ``VCOUNT`` vertices with the block
slot's size. If it fits, it is written unsplit. If it does not fit and
``TCOUNT >= 2``, it is split:

- Half A is triangles 0 to ``ceil(TCOUNT / 2) - 1`` and half B the rest. The
  vertex set of a half is the vertices that its triangles name. Vertices that
  no triangle names are then written in neither half.
- Half A is written in the block's own slot with ``SPLIT`` set, and its size
  counts the whole topology. Half B goes to an overflow slot. Each half is
  encoded by steps 1 to 5 on its own vertex set.
- The overflow slot is ``LINK`` if ``LINKED`` is 1. Otherwise it is
  ``OVERFLOW_NEXT``, provided that is below ``OVERFLOW_LIMIT`` and below
  65,535. The block then takes it, with ``LINK`` set to it and ``LINKED`` set,
  and ``OVERFLOW_NEXT`` advances by one.
- With ``LINKED`` 0 and no slot left, the block is not split. It is written
  whole by step 5, with ``SPLIT`` 0, and ``OVERFLOW_FULL`` is set in
  ``STATUS``.

A block of one triangle is never split and is written whole by step 5. A
block written unsplit keeps ``LINK`` and ``LINKED`` as read and has ``SPLIT``
0, so its slot can be used again when it next splits. The header's other
topology fields and the vertex ID and triangle sections are written as read.

``SPLIT_COUNT`` counts split blocks. ``PRECISION_COUNT`` counts slots written
with ``COARSE`` set, own and overflow slots alike, and any such slot sets
``PRECISION_LOST``.

Every slot is written once in a job, line 0 before line 1. A block that is
written unsplit leaves the write port in block order among the other unsplit
blocks. A split block is written later, when the unit's split queue has taken
it, with its overflow slot before its own slot, so a reader never finds
``SPLIT`` set ahead of the overflow data that it links. The order between
different blocks' lines is otherwise free.

Leaf box
~~~~~~~~

The leaf box of a block is formed from its decoded extremes: on each axis,
``qlo`` and ``q(hi, e)`` on the grid of the frame that was written, as
binary32. A split block's leaf box is the union of its two halves' boxes.

Node format
-----------

A node is a 64-byte line at ``NODE_BASE + PARENT``. The unit writes only this
box line.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 95:0
     - node origin x, y, z, binary32
   * - 119:96
     - node step exponent x, y, z, 8 bits each
   * - 503:120
     - child ``c`` at ``120 + 48c``: ``lo_x``, ``lo_y``, ``lo_z``, ``hi_x``,
       ``hi_y``, ``hi_z``, 8 bits each
   * - 507:504
     - the child count
   * - 511:508
     - 0

For each axis, over the leaf boxes ``[L_c, H_c]`` that the node holds when it
closes, with union ``[L, H]``:

1. ``g = max(bmax, 24) - 23``, where ``bmax`` is the larger exponent field of
   ``L`` and ``H``, and ``D = qc(H, g) - qf(L, g)``.
2. ``j0 = max(0, bits(D) - 8)``. The node exponent ``e`` is ``g + j0`` if
   ``qc(H, g + j0) - qf(L, g + j0) <= 255``, and ``g + j0 + 1`` otherwise.
3. The origin is ``qf(L, e)`` on grid ``e``. Child ``c`` has
   ``lo = qf(L_c, e) - qf(L, e)`` and ``hi = qc(H_c, e) - qf(L, e)``.

Every child box so contains its leaf box. A child slot that received no leaf
holds the empty box, ``lo = 255`` and ``hi = 0`` on every axis. A slot that
received two leaves holds the later one.

Open nodes
~~~~~~~~~~

A node is opened by the first leaf that names it and is written when the
number of leaves it has received reaches or exceeds the ``CHILDREN`` field of
the leaf just received. The node's child count field is that ``CHILDREN``. The
unit keeps at most 16 open nodes. A leaf that names a 17th node drops the
oldest open node unwritten, counts it in ``NODES_DROPPED`` and sets
``NODE_DROPPED``. Nodes still open when the job's last leaf has been
processed are not written. They are counted in ``NODES_DROPPED`` and set
``NODE_UNWRITTEN``, and the table is then empty. Node lines leave the node
port in the order in which the nodes close. A later leaf that names a node
already written or dropped opens it again as a new node. A leaf that names a
17th node drops the oldest open node even if the new node would close at once.

Job
---

Writing ``START`` with ``BUSY`` 0 latches the job registers and sets ``BUSY``.
The unit reads blocks 0 to ``BLOCK_COUNT - 1`` in order and writes each. ``BUSY``
clears once the open nodes have been dropped and every line of the job has
been transferred on the write and node ports, at most 64 cycles after the last
of those lines. ``BLOCKS_DONE`` counts a block when its own slot's last line is
transferred.

Resets
------

Each domain has its own active-low reset, taken through a two-flop synchroniser
of its own clock and then used synchronously.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 8 ``clk`` cycles
     - all core state except ``OVERFLOW_NEXT``: registers, the job, the read
       window, parked lines, open nodes, the core side of the sensor
       handshake. It sets the sensor flush, which abandons a conversion in
       progress and returns the sensor side to idle.
   * - ``sens_rst_n``
     - 4 ``sens_clk`` cycles
     - the sensor side of the handshake and the sensor's request

After ``rst_n`` rises the core takes up to 4 ``clk`` cycles to leave reset. A
register request raised while ``rst_n`` is 0, or in those cycles, is answered
once reset has ended. A request raised in the cycle in which ``rst_n`` falls
may in addition be acknowledged for one cycle at the second ``clk`` edge after
the fall.
``rd_req_valid``, ``wr_valid``, ``node_valid``, ``cfg_ack`` and ``rd_rsp_ready``
are 0 from the third ``clk`` edge after ``rst_n`` falls until the job or
access that follows reset. Memory contents are not cleared, and a write that
was parked when reset came is lost.

A reset of the sensor domain alone leaves the core running. A reset of the core
alone returns the sensor side to idle through the flush (see Sensor requests),
so the minimum length of ``rst_n`` needs no ``sens_clk`` cycles. The bus
stations are not reset.
