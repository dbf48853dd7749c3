// Two-entry topology queue of the block writer, held in flip-flops.
module rfu_topo_queue
  import rfu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   topo_valid,
  output logic                   topo_ready,
  // The slot header carries the record's header fields, so only the vertex
  // count, vertex IDs and triangles are kept.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RECORD_BITS-1:0] topo_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                   head_valid,
  output logic [351:0]           head_topology,   // slot bits 543:192
  input  logic                   head_pop
);

  // A record enters the tail entry as it arrives and moves to the head entry
  // when the head is free. The move lays the record out as the slot holds it,
  // so neither the port nor the packer sees the shift.

  // ===========================================================================
  // TAIL ENTRY
  // ===========================================================================

  logic         tail_valid;
  logic [4:0]   tail_vcount;
  logic [31:0]  tail_base;
  logic [127:0] tail_delta;
  logic [191:0] tail_triangles;
  logic         move;

  assign topo_ready = ~tail_valid;
  assign move = tail_valid & (~head_valid | head_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid <= 1'b0;
    end else if (topo_valid & ~tail_valid) begin
      tail_valid <= 1'b1;
    end else if (move) begin
      tail_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (topo_valid & ~tail_valid) begin
      tail_vcount <= topo_data[R_VCOUNT +: 5];
      tail_base <= topo_data[R_ID_BASE +: 32];
      tail_delta <= topo_data[R_ID_DELTA +: 128];
      tail_triangles <= topo_data[R_TRIANGLES +: 192];
    end
  end

  // ===========================================================================
  // TOPOLOGY SECTION
  // ===========================================================================

  logic [4:0]   vcount_clamped;
  logic [127:0] delta_kept;
  logic [319:0] triangles_placed;

  assign vcount_clamped = tail_vcount[4] ? 5'd16 : tail_vcount;

  always_comb begin
    for (int k = 0; k < MAX_VERTICES; k++) begin
      delta_kept[8*k +: 8] = (5'(k) < vcount_clamped) ? tail_delta[8*k +: 8] : 8'd0;
    end
  end

  assign triangles_placed = {128'd0, tail_triangles} << {vcount_clamped, 3'b000};

  // ===========================================================================
  // HEAD ENTRY
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (move) begin
      head_valid <= 1'b1;
    end else if (head_pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      head_topology <= {triangles_placed, 32'd0} | {192'd0, delta_kept, tail_base};
    end
  end

endmodule
