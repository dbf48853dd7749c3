// Top level of the compressed-leaf BVH refit unit.
module rfu
  import rfu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 sens_clk,
  input  logic                 sens_rst_n,

  input  logic [BUS_BITS-1:0]  bus_in,
  output logic [BUS_BITS-1:0]  bus_out,

  output logic                 rd_req_valid,
  output logic [ADDR_BITS-1:0] rd_req_addr,
  input  logic                 rd_req_ready,
  input  logic                 rd_rsp_valid,
  input  logic [LINE_BITS-1:0] rd_rsp_data,
  output logic                 rd_rsp_ready,

  output logic                 wr_valid,
  output logic [ADDR_BITS-1:0] wr_addr,
  output logic [LINE_BITS-1:0] wr_data,
  input  logic                 wr_ready,

  output logic                 node_valid,
  output logic [ADDR_BITS-1:0] node_addr,
  output logic [LINE_BITS-1:0] node_data,
  input  logic                 node_ready,

  input  logic                 cfg_req,
  input  logic                 cfg_we,
  input  logic [5:0]           cfg_addr,
  input  logic [31:0]          cfg_wdata,
  output logic                 cfg_ack,
  output logic [31:0]          cfg_rdata,

  // Scan chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 scan_en,
  input  logic [16:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]          scan_out
);

  assign scan_out = 17'd0;

  // ===========================================================================
  // RESETS
  // ===========================================================================

  logic core_rst_n;
  logic sens_sync_rst_n;

  rfu_sync #(.WIDTH(1)) u_rst_core (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  rfu_sync #(.WIDTH(1)) u_rst_sens (
    .clk (sens_clk),
    .d   (sens_rst_n),
    .q   (sens_sync_rst_n)
  );

  // ===========================================================================
  // RETURN BUS STATIONS
  // ===========================================================================

  logic [BUS_BITS-1:0] bus_middle;

  rfu_bus_station #(.WIDTH(BUS_BITS)) u_bus_west (
    .clk (clk),
    .d   (bus_in),
    .q   (bus_middle)
  );

  rfu_bus_station #(.WIDTH(BUS_BITS)) u_bus_east (
    .clk (clk),
    .d   (bus_middle),
    .q   (bus_out)
  );

  // ===========================================================================
  // REGISTERS AND JOB
  // ===========================================================================

  logic                 job_start;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                 job_busy;       // no unit waits on it, STATUS reads it
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ADDR_BITS-1:0] block_base;
  logic [ADDR_BITS-1:0] position_base;
  logic [23:0]          block_count;
  logic [ADDR_BITS-1:0] node_base;
  logic [ADDR_BITS-1:0] overflow_base;
  logic [16:0]          overflow_limit;
  logic [3:0]           precision;
  logic [15:0]          overflow_next;
  logic                 overflow_take;

  logic event_block_done;
  logic event_split;
  logic event_overflow_full;
  logic event_coarse;
  logic event_node_written;
  logic event_node_dropped;
  logic event_node_unwritten;
  logic refit_done;

  logic       sensor_start;
  logic       sensor_pending;
  logic [9:0] sensor_code;
  logic       sensor_seen;

  rfu_cfg u_cfg (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .cfg_req              (cfg_req),
    .cfg_we               (cfg_we),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_ack              (cfg_ack),
    .cfg_rdata            (cfg_rdata),
    .job_start            (job_start),
    .job_busy             (job_busy),
    .block_base           (block_base),
    .position_base        (position_base),
    .block_count          (block_count),
    .node_base            (node_base),
    .overflow_base        (overflow_base),
    .overflow_limit       (overflow_limit),
    .precision            (precision),
    .overflow_next        (overflow_next),
    .overflow_take        (overflow_take),
    .event_block_done     (event_block_done),
    .event_split          (event_split),
    .event_overflow_full  (event_overflow_full),
    .event_coarse         (event_coarse),
    .event_node_written   (event_node_written),
    .event_node_dropped   (event_node_dropped),
    .event_node_unwritten (event_node_unwritten),
    .refit_done           (refit_done),
    .sensor_start         (sensor_start),
    .sensor_pending       (sensor_pending),
    .sensor_code          (sensor_code),
    .sensor_seen          (sensor_seen)
  );

  // ===========================================================================
  // FETCH
  // ===========================================================================

  logic                 rec_valid;
  logic                 rec_ready;
  logic [511:0]         rec_data;
  logic                 pos_valid;
  logic                 pos_ready;
  logic [LINE_BITS-1:0] pos_data;
  logic [1:0]           pos_line;
  logic [4:0]           pos_vcount;
  logic [15:0]          pos_mask_a;
  logic [15:0]          pos_mask_b;

  rfu_fetch u_fetch (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .job_start     (job_start),
    .block_base    (block_base),
    .position_base (position_base),
    .block_count   (block_count),
    .rd_req_valid  (rd_req_valid),
    .rd_req_addr   (rd_req_addr),
    .rd_req_ready  (rd_req_ready),
    .rd_rsp_valid  (rd_rsp_valid),
    .rd_rsp_data   (rd_rsp_data),
    .rd_rsp_ready  (rd_rsp_ready),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .pos_valid     (pos_valid),
    .pos_ready     (pos_ready),
    .pos_data      (pos_data),
    .pos_line      (pos_line),
    .pos_vcount    (pos_vcount),
    .pos_mask_a    (pos_mask_a),
    .pos_mask_b    (pos_mask_b)
  );

  // ===========================================================================
  // GATHER
  // ===========================================================================

  logic                box_valid;
  logic                box_ready;
  logic [4:0]          box_slot;
  logic [575:0]        box_data;
  logic                vbuf_release;
  logic [4:0]          vbuf_release_slot;
  logic                vbuf_rd_en;
  logic [6:0]          vbuf_rd_row;
  logic [ROW_BITS-1:0] vbuf_rd_data;

  rfu_gather u_gather (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .job_start         (job_start),
    .pos_valid         (pos_valid),
    .pos_ready         (pos_ready),
    .pos_data          (pos_data),
    .pos_line          (pos_line),
    .pos_vcount        (pos_vcount),
    .pos_mask_a        (pos_mask_a),
    .pos_mask_b        (pos_mask_b),
    .box_valid         (box_valid),
    .box_ready         (box_ready),
    .box_slot          (box_slot),
    .box_data          (box_data),
    .vbuf_release      (vbuf_release),
    .vbuf_release_slot (vbuf_release_slot),
    .vbuf_rd_en        (vbuf_rd_en),
    .vbuf_rd_row       (vbuf_rd_row),
    .vbuf_rd_data      (vbuf_rd_data)
  );

  // ===========================================================================
  // ENCODE
  // ===========================================================================

  logic                   topo_valid;
  logic                   topo_ready;
  logic [RECORD_BITS-1:0] topo_data;
  logic                   slot_valid;
  logic                   slot_ready;
  logic                   slot_own;
  logic [ADDR_BITS-1:0]   slot_addr;
  logic [HEADER_BITS-1:0] slot_header;
  logic [15:0]            slot_mask;
  logic [4:0]             slot_width_x;
  logic [4:0]             slot_width_y;
  logic [4:0]             slot_width_z;
  logic                   row_valid;
  logic                   row_ready;
  logic [191:0]           row_data;
  logic                   leaf_valid;
  logic                   leaf_ready;
  logic [15:0]            leaf_parent;
  logic [2:0]             leaf_child;
  logic [3:0]             leaf_children;
  logic [191:0]           leaf_box;

  rfu_encode_ctl u_encode (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .job_start           (job_start),
    .block_base          (block_base),
    .precision           (precision),
    .overflow_base       (overflow_base),
    .overflow_limit      (overflow_limit),
    .overflow_next       (overflow_next),
    .overflow_take       (overflow_take),
    .event_split         (event_split),
    .event_overflow_full (event_overflow_full),
    .event_coarse        (event_coarse),
    .rec_valid           (rec_valid),
    .rec_ready           (rec_ready),
    .rec_data            (rec_data),
    .box_valid           (box_valid),
    .box_ready           (box_ready),
    .box_slot            (box_slot),
    .box_data            (box_data),
    .vbuf_release        (vbuf_release),
    .vbuf_release_slot   (vbuf_release_slot),
    .vbuf_rd_en          (vbuf_rd_en),
    .vbuf_rd_row         (vbuf_rd_row),
    .vbuf_rd_data        (vbuf_rd_data),
    .topo_valid          (topo_valid),
    .topo_ready          (topo_ready),
    .topo_data           (topo_data),
    .slot_valid          (slot_valid),
    .slot_ready          (slot_ready),
    .slot_own            (slot_own),
    .slot_addr           (slot_addr),
    .slot_header         (slot_header),
    .slot_mask           (slot_mask),
    .slot_width_x        (slot_width_x),
    .slot_width_y        (slot_width_y),
    .slot_width_z        (slot_width_z),
    .row_valid           (row_valid),
    .row_ready           (row_ready),
    .row_data            (row_data),
    .leaf_valid          (leaf_valid),
    .leaf_ready          (leaf_ready),
    .leaf_parent         (leaf_parent),
    .leaf_child          (leaf_child),
    .leaf_children       (leaf_children),
    .leaf_box            (leaf_box)
  );

  // ===========================================================================
  // WRITER
  // ===========================================================================

  rfu_writer u_writer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .job_start        (job_start),
    .topo_valid       (topo_valid),
    .topo_ready       (topo_ready),
    .topo_data        (topo_data),
    .slot_valid       (slot_valid),
    .slot_ready       (slot_ready),
    .slot_own         (slot_own),
    .slot_addr        (slot_addr),
    .slot_header      (slot_header),
    .slot_mask        (slot_mask),
    .slot_width_x     (slot_width_x),
    .slot_width_y     (slot_width_y),
    .slot_width_z     (slot_width_z),
    .row_valid        (row_valid),
    .row_ready        (row_ready),
    .row_data         (row_data),
    .wr_valid         (wr_valid),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .wr_ready         (wr_ready),
    .event_block_done (event_block_done)
  );

  // ===========================================================================
  // REFIT
  // ===========================================================================

  rfu_refit u_refit (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .job_start            (job_start),
    .block_count          (block_count),
    .node_base            (node_base),
    .leaf_valid           (leaf_valid),
    .leaf_ready           (leaf_ready),
    .leaf_parent          (leaf_parent),
    .leaf_child           (leaf_child),
    .leaf_children        (leaf_children),
    .leaf_box             (leaf_box),
    .node_valid           (node_valid),
    .node_addr            (node_addr),
    .node_data            (node_data),
    .node_ready           (node_ready),
    .event_node_written   (event_node_written),
    .event_node_dropped   (event_node_dropped),
    .event_node_unwritten (event_node_unwritten),
    .refit_done           (refit_done)
  );

  // ===========================================================================
  // SENSOR
  // ===========================================================================

  logic       meas_req;
  logic [9:0] sensor_raw_code;
  logic       sensor_code_valid;

  rfu_sensor_if u_sensor_if (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .sens_clk       (sens_clk),
    .sens_rst_n     (sens_sync_rst_n),
    .sensor_start   (sensor_start),
    .sensor_pending (sensor_pending),
    .sensor_code    (sensor_code),
    .sensor_seen    (sensor_seen),
    .meas_req       (meas_req),
    .code           (sensor_raw_code),
    .code_valid     (sensor_code_valid)
  );

  td_sensor u_sensor (
    .ref_clk    (sens_clk),
    .meas_req   (meas_req),
    .code       (sensor_raw_code),
    .code_valid (sensor_code_valid)
  );

endmodule
