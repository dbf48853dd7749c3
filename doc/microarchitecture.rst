Whirlwind-RFU microarchitecture
===============================

The unit is one flat level, ``rfu``, with one module per file under ``rtl/``.
Blocks are read, gathered and decided strictly in job order, and each block's
leaf box goes to the node refit when its frames are decided, so the nodes, the
counters and the overflow allocation follow from the job's input alone. An
unsplit block goes on to the lanes at once. A split block is parked in the
split queue, which holds its record and its decision in the triangle-index and
vertex-ID memories while its vertex-buffer rows stay in place, and the split
engine runs its two passes when the lanes are free. Only the order of lines on
the write port therefore depends on timing.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_fetch``
     - ``rfu_fetch``
     - read requests, return intake, unpacker, block input buffer
   * - ``u_gather``
     - ``rfu_gather``
     - position rows into the vertex buffer, box per block and per half
   * - ``u_encode``
     - ``rfu_encode_ctl``
     - frame choice, split decision, coarsening, split queue, lane passes,
       leaf boxes
   * - ``u_encode.gen_lane[k].u_lane``
     - ``rfu_lane``
     - one vertex a cycle from binary32 to offsets
   * - ``u_writer``
     - ``rfu_writer``
     - slot packing, output staging, write port
   * - ``u_refit``
     - ``rfu_refit``
     - open node table, partial nodes, node box lines, node port
   * - ``u_cfg``
     - ``rfu_cfg``
     - register port, job control, counters
   * - ``u_sensor_if``
     - ``rfu_sensor_if``
     - measurement handshake between ``clk`` and ``sens_clk``
   * - ``u_sensor``
     - ``td_sensor``
     - thermal and droop sensor (black box)
   * - ``u_bus_west``, ``u_bus_east``
     - ``rfu_bus_station``
     - the two stations of the return bus (S1 and S2)
   * - ``u_rst_core``, ``u_rst_sens``
     - ``rfu_sync``
     - reset synchronisers

Module ports
------------

Every unit takes ``clk`` and ``rst_n``, the synchronous active-low reset from
its domain's synchroniser. Widths are those of the streams below.

.. list-table::
   :header-rows: 1

   * - Module
     - Ports besides ``clk`` and ``rst_n``
   * - ``rfu_fetch``
     - ``job_start``, ``block_base``, ``position_base``, ``block_count``;
       ``rd_req_valid``, ``rd_req_addr``, ``rd_req_ready``, ``rd_rsp_valid``,
       ``rd_rsp_data``, ``rd_rsp_ready``; ``rec_*``; ``pos_*``
   * - ``rfu_gather``
     - ``job_start``; ``pos_*``; ``box_*``; ``vbuf_release``,
       ``vbuf_release_slot``;
       ``vbuf_rd_en``, ``vbuf_rd_row``, ``vbuf_rd_data``
   * - ``rfu_encode_ctl``
     - ``job_start``, ``block_base``, ``precision``, ``overflow_base``,
       ``overflow_limit``, ``overflow_next``, ``overflow_take``;
       ``event_split``, ``event_overflow_full``, ``event_coarse``; ``rec_*``;
       ``box_*``; ``vbuf_release``, ``vbuf_release_slot``, ``vbuf_rd_*``;
       ``topo_*``; ``slot_*``;
       ``row_*``; ``leaf_*``
   * - ``rfu_writer``
     - ``job_start``; ``topo_*``; ``slot_*``; ``row_*``; ``wr_valid``,
       ``wr_addr``, ``wr_data``, ``wr_ready``; ``event_block_done``
   * - ``rfu_refit``
     - ``job_start``, ``block_count``, ``node_base``; ``leaf_*``;
       ``node_valid``, ``node_addr``, ``node_data``, ``node_ready``;
       ``event_node_written``, ``event_node_dropped``,
       ``event_node_unwritten``, ``refit_done``
   * - ``rfu_cfg``
     - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``,
       ``cfg_rdata``; the job parameters and ``job_busy`` (out);
       ``overflow_take`` and every ``event_*`` and ``refit_done`` (in);
       ``sensor_start`` (out), ``sensor_pending``, ``sensor_code``,
       ``sensor_seen`` (in)
   * - ``rfu_sensor_if``
     - ``sens_clk``, ``sens_rst_n``; ``sensor_start``, ``sensor_pending``,
       ``sensor_code``, ``sensor_seen``; ``meas_req`` (out), ``code``,
       ``code_valid`` (in)
   * - ``rfu_bus_station``
     - ``d``, ``q`` (parameter ``WIDTH``), no reset
   * - ``rfu_sync``
     - ``d``, ``q`` (parameter ``WIDTH``), no reset
   * - ``rfu_grid_index``
     - ``value[31:0]``, ``exponent[7:0]``, ``mode[1:0]`` (0 for ``q``, 1 for
       ``qf``, 2 for ``qc``, 3 unused), ``index[25:0]``, no clock. It is not
       instantiated in ``rfu``.
   * - ``td_sensor``
     - ``ref_clk``, ``meas_req``, ``code[9:0]``, ``code_valid``; supplies
       ``VDD`` and ``VSS`` in its LEF only

Memory wrappers
---------------

Each wrapper registers its inputs and its read data, so a macro pin never
meets logic of the pipeline directly and the wrapper's flip-flops can sit in
the channel beside the macro. A read or write presented in cycle ``c`` (enable
1 at the end of cycle ``c``) reaches the macro at the end of cycle ``c + 1``,
and read data is at the wrapper's output throughout cycle ``c + 3``, held
until the next read returns. A single-port wrapper takes either a read or a
write in a cycle. The macro inside each wrapper is instance ``u_macro``.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Instances
   * - ``rfu_sram_256x128``
     - ``fakeram_256x128``
     - ``u_fetch.u_ibuf_bank0``, ``_bank1``; ``u_writer.u_stage_bank0``, ``_bank1``
   * - ``rfu_sram_256x32``
     - ``fakeram7_256x32``
     - ``u_encode.u_tri_bank0``, ``_bank1``; ``u_encode.u_vid_bank0``, ``_bank1``
   * - ``rfu_regfile_128x64``
     - ``fakeregfile_128x64``
     - ``u_gather.u_vbuf_bank0`` to ``_bank5``
   * - ``rfu_sram_64x256``
     - ``fakeram7_64x256``
     - ``u_refit.u_pnode_bank0``, ``_bank1``

Ports of ``rfu_sram_256x128``: ``clk``, ``en``, ``we``, ``addr[7:0]``,
``wdata[127:0]``, ``rdata[127:0]``. The others follow the same pattern with
their widths. ``rfu_regfile_128x64`` has a write port (``wr_en``,
``wr_addr[6:0]``, ``wr_data[63:0]``) and a read port (``rd_en``,
``rd_addr[6:0]``, ``rd_data[63:0]``), both on ``clk``, with the mask held at
all ones.

The kit's model of the fakeram macros ORs a write into the old word, and it
ships no model of ``fakeregfile_128x64`` or ``fakeram7_64x256`` that matches
their LEF. We keep our own behavioural model of each of the four macros in
``views/models/``, written from the LEF pin lists, in which a write replaces
the word and read data changes only on a read. Simulation and sign-off use
these models, and synthesis treats the macros as black boxes.

Internal streams
----------------

Every stream is valid/ready: a word moves in a cycle in which both are 1, and
valid with its data stays until then. Vectors are little-endian: field lists
start at bit 0.

Job parameters (``u_cfg`` to all)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``job_start`` is a one-cycle pulse when ``START`` is accepted. The job
registers are held constant while ``job_busy`` is 1: ``block_base[31:0]``,
``position_base[31:0]``, ``block_count[23:0]``, ``node_base[31:0]``,
``overflow_base[31:0]``, ``overflow_limit[16:0]``, ``precision[3:0]``.
``overflow_next[15:0]`` is live, and ``u_encode`` advances it with the pulse
``overflow_take``.

Events back to ``u_cfg``, each a one-cycle pulse: ``event_block_done``
(``u_writer``, own slot's last line transferred), ``event_split`` and
``event_overflow_full`` (``u_encode``), ``event_coarse`` (``u_encode``, once
for each slot with ``COARSE``, at most one a cycle), ``event_node_written``,
``event_node_dropped``, ``event_node_unwritten`` (``u_refit``, one for each
node) and ``refit_done`` (``u_refit``, after it has taken ``block_count``
leaves, written or dropped every node and emptied its node port). ``BUSY``
clears when ``BLOCKS_DONE`` equals ``block_count`` and ``refit_done`` has been
seen.

Topology record (``u_fetch`` to ``u_encode``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rec_valid``, ``rec_ready``, ``rec_data[511:0]``, one record a block in job
order. Fields from bit 0: ``vcount[4:0]``, ``tcount[4:0]``, ``parent[15:0]``,
``child[2:0]``, ``children[3:0]``, ``link[15:0]``, ``linked``,
``mask_a[15:0]``, ``mask_b[15:0]``, ``id_base[31:0]``, ``id_delta[127:0]``
(vertex ``k`` at ``8k``), ``triangles[191:0]`` (triangle ``j`` at ``12j``,
zero beyond ``tcount``), then zeros. The masks name the vertices of half A
(triangles 0 to ``ceil(tcount/2) - 1``) and half B (the rest); ``mask_b`` is
0 when ``tcount`` is 1. The record is 434 bits and is stored as two 256-bit
rows of the input buffer.

Positions (``u_fetch`` to ``u_gather``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pos_valid``, ``pos_ready``, ``pos_data[511:0]``, ``pos_line[1:0]`` (0 to 2),
``pos_vcount[4:0]``, ``pos_mask_a[15:0]``, ``pos_mask_b[15:0]``, one word for
each position line in return order. The counts and masks are the block's, from
its record. ``rd_rsp_ready`` is 0 for a position line while ``pos_ready`` is 0.

Box (``u_gather`` to ``u_encode``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``box_valid``, ``box_ready``, ``box_slot[4:0]``, ``box_data[575:0]``, one a
block. ``box_slot`` is the block's place in the vertex buffer, whose rows are
``4 box_slot`` to ``4 box_slot + 3``; row ``r`` holds vertices ``4r`` to
``4r + 3`` at bit ``96`` times the vertex's place in the row. ``box_data``
holds three boxes of six binary32 values each (``lo_x``, ``lo_y``, ``lo_z``,
``hi_x``, ``hi_y``, ``hi_z``): the whole block over its ``vcount`` vertices
from bit 0, half A from bit 192 and half B from bit 384. The box of an empty
set is unspecified and never used.

``u_gather`` takes each block's slot from a list of free slots, which holds
all 32 after reset and at ``job_start``. ``u_encode`` returns a slot with the
pulse ``vbuf_release`` and its number on ``vbuf_release_slot[4:0]`` once the
block's last pass has read the rows, in any order. ``u_gather`` holds
``pos_ready`` at 0 for a new block while no slot is free.

Vertex buffer read (``u_encode`` to ``u_gather``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``vbuf_rd_en``, ``vbuf_rd_row[6:0]``, and ``vbuf_rd_data[383:0]`` three
cycles later, by the wrapper timing above. The write port belongs to
``u_gather``, which never writes a row of a slot that is in use.

Split queue (inside ``u_encode``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A block that splits is parked with its record and its decision (both frames,
headers, masks, addresses and vertex-buffer slot), up to 32 blocks, in the
triangle-index memories ``u_encode.u_tri_bank0`` and ``_bank1`` and the
vertex-ID memories ``u_encode.u_vid_bank0`` and ``_bank1`` (``rfu_sram_256x32``).
The four banks move 128 bits a cycle, so parking or fetching a block takes at
most eight cycles, which only split blocks pay. Routing every block's topology
through these 32-bit memories would need 704 bits of port traffic a block,
more than five cycles of the four ports together, which is why they serve only
the split path. The split engine takes the lanes when no unsplit pass is
waiting to be read, or when the queue is full. It already takes them in the
cycle that reads the last waiting row, so the lanes do not idle, unless an
unsplit block's frame is one cycle from its decision. It yields to an unsplit
block whose frame is decided in the same cycle, and runs a parked block's
overflow pass and then its own pass without a break. Decisions stall only while
the queue is full or the previous split block is still being parked.

Topology (``u_encode`` to ``u_writer``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``topo_valid``, ``topo_ready``, ``topo_data[433:0]`` in the record layout, one
for each own slot, sent before that slot's header. ``u_writer`` holds at most
two in flip-flops and uses the head one for the next own slot.

Slot header (``u_encode`` to ``u_writer``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``slot_valid``, ``slot_ready`` with ``slot_own`` (1 for the block's own slot,
0 for an overflow slot), ``slot_addr[31:0]`` (line address of line 0),
``slot_header[191:0]`` (the complete header as written), ``slot_mask[15:0]``
(the vertices that the slot holds), ``slot_width_x[4:0]``, ``_y``, ``_z`` (10
to 16). A split block sends its overflow slot first, then its own slot.

Offset rows (``u_encode`` to ``u_writer``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``row_valid``, ``row_ready``, ``row_data[191:0]``: four rows for each slot,
in row order, after its slot header. Vertex ``4r + j`` is at ``48j``, with the
x offset in bits 15:0, y in 31:16 and z in 47:32 of its field, zero above its
width. Vertices outside ``slot_mask`` carry any value.

The lanes cannot stall. A row that finds the output register still offered
is dropped with the rows behind it, and they are read again from the vertex
buffer.

Leaf box (``u_encode`` to ``u_refit``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``leaf_valid``, ``leaf_ready``, ``leaf_parent[15:0]``, ``leaf_child[2:0]``,
``leaf_children[3:0]``, ``leaf_box[191:0]`` (``lo_x`` to ``hi_z`` as
binary32), one for each block in job order, sent when the block's frames are
decided.

Sensor (``u_cfg`` to ``u_sensor_if``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sensor_start`` (pulse), and back ``sensor_pending``, ``sensor_code[9:0]``,
``sensor_seen``. ``u_sensor_if`` drives ``meas_req`` of ``u_sensor`` and reads
its ``code[9:0]`` and ``code_valid`` in the ``sens_clk`` domain.

Output staging
--------------

``u_writer.u_stage`` (``rfu_line_stage``) owns the write port. A packed line
goes straight into the output register when the port is free and nothing is
staged. Otherwise it waits in the skid entry, and while the port is held it is
parked in the staging pair ``u_writer.u_stage_bank0`` and ``_bank1``, whose
two 128-bit words form one 256-bit row. Line ``n`` of the ring takes rows
``3n`` (data bits 255:0), ``3n + 1`` (data bits 511:256) and ``3n + 2``
(address in bits 31:0, block-end flag in bit 32) for ``n`` from 0 to 84. A
line that can go straight to the port before its third row is written leaves
its rows unused.

Read-back has priority over parking, and no read starts while the port is
held. The three rows of a line are read in consecutive cycles and land in their
parts of the output register, and ``wr_valid`` rises with the address row. The
next line's first row is read as the current line's first row lands, so it
lands when the current line is presented. If the port holds that line, the row
is dropped (``replay``) with the two rows behind it, ``read_base`` steps back
one line and the line is read again once the port is free. A line counts
against the 85 until its first row is taken, because a replay reads it again.
The port counts as staged while a line is parked or a row is in flight, so that
no line overtakes a parked one.

The data selects of the output register come from flip-flops. ``wr_ready``
reaches its load enables and, through the read, replay and parking decisions,
the staging port's enables and address select.

Resets and clocks
-----------------

``u_rst_core`` takes ``rst_n`` through two flip-flops on ``clk``, and its
output ``core_rst_n`` is the synchronous reset of every core register.
``u_rst_sens`` does the same for ``sens_rst_n`` on ``sens_clk``. ``rfu_sync``
has a ``WIDTH`` parameter and no reset, and its first stage feeds only its
second. The handshake of ``u_sensor_if`` uses it as well.

Datapath registers may go without reset where no control output depends on
their value after reset. ``u_cfg.overflow_next`` also has no reset, so that a
core reset keeps the overflow slots already handed out. The scan ports stand
in the RTL with ``scan_out`` tied to 0. Chains are inserted after placement.

Rate
----

A block needs five read cycles, four vertex-buffer writes, four lane cycles
(eight with two lanes), and one or two write lines. A split block needs two
passes of four rows and one extra decision cycle for each coarsening step.
