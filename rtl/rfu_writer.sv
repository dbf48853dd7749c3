// Block writer: topology queue, slot packing, output staging and write port.
module rfu_writer
  import rfu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // The writer keeps no state from one job to the next.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   job_start,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                   topo_valid,
  output logic                   topo_ready,
  input  logic [RECORD_BITS-1:0] topo_data,

  input  logic                   slot_valid,
  output logic                   slot_ready,
  input  logic                   slot_own,
  input  logic [ADDR_BITS-1:0]   slot_addr,
  input  logic [HEADER_BITS-1:0] slot_header,
  input  logic [15:0]            slot_mask,
  input  logic [4:0]             slot_width_x,
  input  logic [4:0]             slot_width_y,
  input  logic [4:0]             slot_width_z,

  input  logic                   row_valid,
  output logic                   row_ready,
  input  logic [191:0]           row_data,

  output logic                   wr_valid,
  output logic [ADDR_BITS-1:0]   wr_addr,
  output logic [LINE_BITS-1:0]   wr_data,
  input  logic                   wr_ready,

  output logic                   event_block_done
);

  // ===========================================================================
  // TOPOLOGY QUEUE
  // ===========================================================================

  logic         head_valid;
  logic [351:0] head_topology;
  logic         head_pop;

  rfu_topo_queue u_topo (
    .clk           (clk),
    .rst_n         (rst_n),
    .topo_valid    (topo_valid),
    .topo_ready    (topo_ready),
    .topo_data     (topo_data),
    .head_valid    (head_valid),
    .head_topology (head_topology),
    .head_pop      (head_pop)
  );

  // ===========================================================================
  // SLOT PACKER
  // ===========================================================================

  logic                 line_valid;
  logic                 line_ready;
  logic [LINE_BITS-1:0] line_data;
  logic [ADDR_BITS-1:0] line_addr;
  logic                 line_block_end;

  rfu_slot_packer u_packer (
    .clk            (clk),
    .rst_n          (rst_n),
    .slot_valid     (slot_valid),
    .slot_ready     (slot_ready),
    .slot_own       (slot_own),
    .slot_addr      (slot_addr),
    .slot_header    (slot_header),
    .slot_mask      (slot_mask),
    .slot_width_x   (slot_width_x),
    .slot_width_y   (slot_width_y),
    .slot_width_z   (slot_width_z),
    .row_valid      (row_valid),
    .row_ready      (row_ready),
    .row_data       (row_data),
    .head_valid     (head_valid),
    .head_topology  (head_topology),
    .head_pop       (head_pop),
    .line_valid     (line_valid),
    .line_ready     (line_ready),
    .line_data      (line_data),
    .line_addr      (line_addr),
    .line_block_end (line_block_end)
  );

  // ===========================================================================
  // OUTPUT STAGING AND WRITE PORT
  // ===========================================================================

  logic         stage_en;
  logic         stage_we;
  logic [7:0]   stage_addr;
  logic [255:0] stage_wdata;
  logic [255:0] stage_rdata;

  rfu_line_stage u_stage (
    .clk              (clk),
    .rst_n            (rst_n),
    .line_valid       (line_valid),
    .line_ready       (line_ready),
    .line_data        (line_data),
    .line_addr        (line_addr),
    .line_block_end   (line_block_end),
    .stage_en         (stage_en),
    .stage_we         (stage_we),
    .stage_addr       (stage_addr),
    .stage_wdata      (stage_wdata),
    .stage_rdata      (stage_rdata),
    .wr_valid         (wr_valid),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .wr_ready         (wr_ready),
    .event_block_done (event_block_done)
  );

  rfu_sram_256x128 u_stage_bank0 (
    .clk   (clk),
    .en    (stage_en),
    .we    (stage_we),
    .addr  (stage_addr),
    .wdata (stage_wdata[127:0]),
    .rdata (stage_rdata[127:0])
  );

  rfu_sram_256x128 u_stage_bank1 (
    .clk   (clk),
    .en    (stage_en),
    .we    (stage_we),
    .addr  (stage_addr),
    .wdata (stage_wdata[255:128]),
    .rdata (stage_rdata[255:128])
  );

endmodule
