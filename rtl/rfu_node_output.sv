// Child box rounding, node line assembly and the node port.
module rfu_node_output
  import rfu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [ADDR_BITS-1:0] node_base,

  input  logic                 alloc,
  input  logic [23:0]          alloc_exponent,
  input  logic [23:0]          alloc_origin_byte,
  input  logic [95:0]          alloc_origin_value,
  input  logic [3:0]           alloc_count,
  input  logic [15:0]          alloc_parent,
  output logic                 space,
  output logic                 empty,

  input  logic                 child_valid,
  input  logic                 child_last,
  input  logic [2:0]           child_index,
  input  logic [191:0]         child_box,

  output logic                 node_valid,
  output logic [ADDR_BITS-1:0] node_addr,
  output logic [LINE_BITS-1:0] node_data,
  input  logic                 node_ready,

  output logic                 event_node_written
);

  localparam logic [47:0] EMPTY_CHILD = 48'h00_0000_FF_FFFF;   // lo 255, hi 0 on every axis

  // Two line entries sit in front of the output register. An entry is taken
  // when its node is started, so rounding never waits on the port.
  logic [95:0]  entry_origin_value [2];
  logic [23:0]  entry_exponent [2];
  logic [23:0]  entry_origin_byte [2];
  logic [3:0]   entry_count [2];
  logic [15:0]  entry_parent [2];
  logic [383:0] entry_children [2];
  logic [1:0]   entry_complete;
  logic [1:0]   entries_used;
  logic         alloc_ptr;
  logic         quantize_ptr;
  logic         fill_ptr;
  logic         out_ptr;
  logic         take;

  assign space = entries_used != 2'd2;
  assign empty = (entries_used == 2'd0) && !node_valid;
  assign take = entry_complete[out_ptr] && (!node_valid || node_ready);

  // CHILD INPUT
  logic         child_valid_q;
  logic         child_last_q;
  logic [2:0]   child_index_q;
  logic [191:0] child_box_q;
  logic [23:0]  child_exponent_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      child_valid_q <= 1'b0;
    end else begin
      child_valid_q <= child_valid;
    end
  end

  always_ff @(posedge clk) begin
    child_last_q <= child_last;
    child_index_q <= child_index;
    child_box_q <= child_box;
    child_exponent_q <= entry_exponent[quantize_ptr];
  end

  // ALIGN
  // Only the low byte of each grid index is formed, because every child
  // offset lies in 0 to 255 and the carries of rounding run upwards.
  logic        align_valid;
  logic        align_last;
  logic [2:0]  align_index;
  logic [5:0]  align_sign;
  logic [47:0] align_magnitude;
  logic [5:0]  align_round;
  logic [5:0]  align_sticky;

  for (genvar v = 0; v < 6; v++) begin : gen_align
    logic        sign;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [23:0] magnitude;
    logic [4:0]  distance;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        round_bit;
    logic        sticky_bit;

    rfu_grid_align u_align (
      .value      (child_box_q[32*v +: 32]),
      .exponent   (child_exponent_q[8*(v%3) +: 8]),
      .sign       (sign),
      .magnitude  (magnitude),
      .round_bit  (round_bit),
      .sticky_bit (sticky_bit),
      .distance   (distance)
    );

    always_ff @(posedge clk) begin
      align_sign[v] <= sign;
      align_magnitude[8*v +: 8] <= magnitude[7:0];
      align_round[v] <= round_bit;
      align_sticky[v] <= sticky_bit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= child_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    align_last <= child_last_q;
    align_index <= child_index_q;
  end

  // ROUND AND OFFSET
  logic [23:0] fill_origin;
  logic [47:0] rounded_box;

  assign fill_origin = entry_origin_byte[fill_ptr];

  for (genvar v = 0; v < 6; v++) begin : gen_round
    /* verilator lint_off UNUSEDSIGNAL */
    logic [25:0] index;
    /* verilator lint_on UNUSEDSIGNAL */

    rfu_grid_round u_round (
      .sign       (align_sign[v]),
      .magnitude  ({16'd0, align_magnitude[8*v +: 8]}),
      .round_bit  (align_round[v]),
      .sticky_bit (align_sticky[v]),
      .mode       (v < 3 ? 2'd1 : 2'd2),
      .index      (index)
    );

    assign rounded_box[8*v +: 8] = index[7:0] - fill_origin[8*(v%3) +: 8];
  end

  // LINE ENTRIES
  for (genvar n = 0; n < 2; n++) begin : gen_entry
    logic start;
    logic fill;

    assign start = alloc && (alloc_ptr == n[0]);
    assign fill = align_valid && (fill_ptr == n[0]);

    always_ff @(posedge clk) begin
      if (start) begin
        entry_origin_value[n] <= alloc_origin_value;
        entry_exponent[n] <= alloc_exponent;
        entry_origin_byte[n] <= alloc_origin_byte;
        entry_count[n] <= alloc_count;
        entry_parent[n] <= alloc_parent;
      end
    end

    for (genvar c = 0; c < 8; c++) begin : gen_slot
      logic place;

      assign place = fill && (align_index == 3'(c));

      always_ff @(posedge clk) begin
        if (start) begin
          entry_children[n][48*c +: 48] <= EMPTY_CHILD;
        end else if (place) begin
          entry_children[n][48*c +: 48] <= rounded_box;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_complete[n] <= 1'b0;
      end else if (fill && align_last) begin
        entry_complete[n] <= 1'b1;
      end else if (take && (out_ptr == n[0])) begin
        entry_complete[n] <= 1'b0;
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries_used <= 2'd0;
      alloc_ptr <= 1'b0;
      quantize_ptr <= 1'b0;
      fill_ptr <= 1'b0;
      out_ptr <= 1'b0;
    end else begin
      entries_used <= entries_used + {1'b0, alloc} - {1'b0, take};
      if (alloc) begin
        alloc_ptr <= !alloc_ptr;
      end
      if (child_valid && child_last) begin
        quantize_ptr <= !quantize_ptr;
      end
      if (align_valid && align_last) begin
        fill_ptr <= !fill_ptr;
      end
      if (take) begin
        out_ptr <= !out_ptr;
      end
    end
  end

  // NODE PORT
  // node_ready loads the output register in the same cycle, so the port can
  // move a line every cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_valid <= 1'b0;
      event_node_written <= 1'b0;
    end else begin
      event_node_written <= node_valid && node_ready;
      if (take) begin
        node_valid <= 1'b1;
      end else if (node_ready) begin
        node_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      node_addr <= node_base + {16'd0, entry_parent[out_ptr]};
      node_data <= {4'd0, entry_count[out_ptr], entry_children[out_ptr], entry_exponent[out_ptr], entry_origin_value[out_ptr]};
    end
  end

endmodule
