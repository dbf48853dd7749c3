// Topology queue of the block writer, held in the triangle-index and vertex-ID memories.
module rfu_topo_queue
  import rfu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   topo_valid,
  output logic                   topo_ready,
  // The slot header carries the record's header fields, so only the counts,
  // vertex IDs and triangles are kept.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RECORD_BITS-1:0] topo_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                   head_valid,
  output logic [31:0]            head_base,
  output logic [127:0]           head_delta,
  output logic [191:0]           head_triangles,
  input  logic                   head_pop,

  output logic                   mem_en,
  output logic                   mem_we,
  output logic [7:0]             mem_addr,      // block entry, then step
  output logic [31:0]            tri_wdata0,
  output logic [31:0]            tri_wdata1,
  output logic [31:0]            vid_wdata0,
  output logic [31:0]            vid_wdata1,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            tri_rdata0,    // one triangle in bits 11:0
  input  logic [31:0]            tri_rdata1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]            vid_rdata0,
  input  logic [31:0]            vid_rdata1
);

  localparam int ENTRIES = 32;

  // A step moves triangles 2k and 2k + 1 through the triangle banks, and
  // vertex-ID words 2k and 2k + 1 (base, then four words of deltas) through
  // the ID banks. Every bank sees the same address and direction.

  // ===========================================================================
  // STEPS OF A RECORD
  // ===========================================================================

  logic [4:0]   record_vcount;
  logic [4:0]   record_tcount;
  logic [4:0]   record_vcount_clamped;
  logic [4:0]   record_tcount_clamped;
  logic [3:0]   record_pairs;          // triangle pairs, 0 to 8
  logic [1:0]   record_id_steps;       // steps for the base and deltas, 1 to 3
  logic [2:0]   record_last_step;
  logic [191:0] record_triangles;
  logic [511:0] record_id_stream;

  assign record_vcount = topo_data[R_VCOUNT +: 5];
  assign record_tcount = topo_data[R_TCOUNT +: 5];
  assign record_vcount_clamped = record_vcount[4] ? 5'd16 : record_vcount;
  assign record_tcount_clamped = record_tcount[4] ? 5'd16 : record_tcount;
  assign record_pairs = record_tcount_clamped[4:1] + {3'd0, record_tcount_clamped[0]};

  // The base and one word for every four deltas
  always_comb begin
    if (record_vcount_clamped > 5'd12) begin
      record_id_steps = 2'd3;
    end else if (record_vcount_clamped > 5'd4) begin
      record_id_steps = 2'd2;
    end else begin
      record_id_steps = 2'd1;
    end
  end
  assign record_triangles = topo_data[R_TRIANGLES +: 192];
  assign record_id_stream = {352'd0, topo_data[R_ID_DELTA +: 128], topo_data[R_ID_BASE +: 32]};

  always_comb begin
    if (record_pairs > {2'd0, record_id_steps}) begin
      record_last_step = record_pairs[2:0] - 3'd1;
    end else begin
      record_last_step = {1'b0, record_id_steps} - 3'd1;
    end
  end

  // ===========================================================================
  // MEMORY SEQUENCER
  // ===========================================================================

  // Bursts are not interrupted. A read burst starts whenever the head register
  // is free and a record waits, so the next own slot finds its topology early.

  logic [4:0]  write_entry;
  logic [4:0]  read_entry;
  logic [5:0]  stored;                 // records written and not yet popped
  logic [5:0]  unread;                 // records written and not yet read
  logic [2:0]  entry_last_step [ENTRIES];
  logic        burst_active;
  logic        burst_read;
  logic [2:0]  burst_step;
  logic [2:0]  burst_last;
  logic        head_busy;              // head register taken by a record
  logic        read_start;
  logic        write_start;
  logic        step_active;
  logic        step_read;
  logic [2:0]  step_index;
  logic [2:0]  step_last;
  logic        step_final;
  logic        write_commit;

  assign read_start = ~burst_active & ((unread != 6'd0) | topo_ready) & (~head_busy | head_pop);
  assign write_start = ~burst_active & ~read_start & topo_valid & ~topo_ready & (stored != 6'(ENTRIES));

  assign step_active = burst_active | read_start | write_start;
  assign step_read = burst_active ? burst_read : read_start;
  assign step_index = burst_active ? burst_step : 3'd0;
  assign step_last = burst_active ? burst_last : (read_start ? entry_last_step[read_entry] : record_last_step);
  assign step_final = step_active & (step_index == step_last);
  assign write_commit = step_final & ~step_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
    end else begin
      burst_active <= step_active & ~step_final;
    end
  end

  always_ff @(posedge clk) begin
    if (step_active) begin
      burst_read <= step_read;
      burst_step <= step_index + 3'd1;
      burst_last <= step_last;
    end
  end

  // The record is acknowledged, and counted, in the cycle after its last
  // write. Its data stays on topo_data until then, and no write burst starts
  // in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      topo_ready <= 1'b0;
      write_entry <= 5'd0;
      read_entry <= 5'd0;
      stored <= 6'd0;
      unread <= 6'd0;
      head_busy <= 1'b0;
    end else begin
      topo_ready <= write_commit;
      if (topo_ready) begin
        write_entry <= write_entry + 5'd1;
      end
      if (step_final & step_read) begin
        read_entry <= read_entry + 5'd1;
      end
      stored <= stored + {5'd0, topo_ready} - {5'd0, head_pop};
      unread <= unread + {5'd0, topo_ready} - {5'd0, read_start};
      if (read_start) begin
        head_busy <= 1'b1;
      end else if (head_pop) begin
        head_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_commit) begin
      entry_last_step[write_entry] <= step_last;
    end
  end

  assign mem_en = step_active;
  assign mem_we = ~step_read;
  assign mem_addr = {step_read ? read_entry : write_entry, step_index};
  assign tri_wdata0 = {20'd0, record_triangles[24*step_index +: 12]};
  assign tri_wdata1 = {20'd0, record_triangles[24*step_index + 12 +: 12]};
  assign vid_wdata0 = record_id_stream[64*step_index +: 32];
  assign vid_wdata1 = record_id_stream[64*step_index + 32 +: 32];

  // ===========================================================================
  // HEAD REGISTER
  // ===========================================================================

  // Read data lands three cycles after its step. The landing values are also
  // the outputs, so the last step can be packed in the cycle it lands.

  logic [2:0]   land_valid;
  logic [2:0]   land_last;
  logic [2:0]   land_step [3];
  logic         head_complete;
  logic [31:0]  head_base_q;
  logic [127:0] head_delta_q;
  logic [191:0] head_triangles_q;
  logic [2:0]   landing_step;
  logic         landing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= 3'd0;
    end else begin
      land_valid <= {land_valid[1:0], step_active & step_read};
    end
  end

  always_ff @(posedge clk) begin
    land_last <= {land_last[1:0], step_final};
    land_step[0] <= step_index;
    land_step[1] <= land_step[0];
    land_step[2] <= land_step[1];
  end

  assign landing = land_valid[2];
  assign landing_step = land_step[2];

  always_comb begin
    head_triangles = head_triangles_q;
    head_base = head_base_q;
    head_delta = head_delta_q;
    if (landing) begin
      head_triangles[24*landing_step +: 24] = {tri_rdata1[11:0], tri_rdata0[11:0]};
      case (landing_step)
        3'd0: begin
          head_base = vid_rdata0;
          head_delta[31:0] = vid_rdata1;
        end
        3'd1: begin
          head_delta[63:32] = vid_rdata0;
          head_delta[95:64] = vid_rdata1;
        end
        3'd2: begin
          head_delta[127:96] = vid_rdata0;
        end
        default: begin
        end
      endcase
    end
  end

  // Pairs after the record's last step are not read, so the triangles are
  // cleared when a read starts.
  always_ff @(posedge clk) begin
    if (landing) begin
      head_base_q <= head_base;
      head_delta_q <= head_delta;
    end
    if (landing | read_start) begin
      head_triangles_q <= read_start ? 192'd0 : head_triangles;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_complete <= 1'b0;
    end else begin
      head_complete <= ~head_pop & head_valid;
    end
  end

  assign head_valid = head_complete | (landing & land_last[2]);

endmodule
