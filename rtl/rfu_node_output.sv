// Child box rounding, node line assembly and the node port.
module rfu_node_output
  import rfu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [ADDR_BITS-1:0] node_base,

  input  logic                 start,               // rounding pass of the next node begins
  input  logic [23:0]          start_exponent,
  input  logic [23:0]          start_origin_byte,
  input  logic [95:0]          start_origin_value,
  input  logic [3:0]           start_count,
  input  logic [15:0]          start_parent,
  output logic                 start_ok,
  output logic                 read_ok,             // the new node may send its first child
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

  // ===========================================================================
  // NODE SLOTS
  // ===========================================================================

  // A node holds a slot from the start of its rounding pass until its line
  // moves to the output register, so two slots let one node assemble while
  // the next one starts. The first read of the next node waits while the
  // previous node is still owed and the output register is full. Once that
  // register is empty, the previous node moves on as soon as it completes,
  // and the assembly register is free again when the first child of the new
  // node arrives. Neither test looks at node_ready, which keeps the port
  // input off the read scheduling.
  logic [23:0] slot_exponent [2];
  logic [23:0] slot_origin_byte [2];
  logic [95:0] slot_origin_value [2];
  logic [3:0]  slot_count [2];
  logic [15:0] slot_parent [2];
  logic        start_slot;
  logic        out_slot;
  logic [1:0]  owed;             // nodes started and not yet in the output register
  logic        take;

  assign start_ok = owed != 2'd2;
  assign read_ok = (owed != 2'd2) || !node_valid;
  assign empty = (owed == 2'd0) && !node_valid;

  for (genvar s = 0; s < 2; s++) begin : gen_slot
    always_ff @(posedge clk) begin
      if (start && (start_slot == s[0])) begin
        slot_exponent[s] <= start_exponent;
        slot_origin_byte[s] <= start_origin_byte;
        slot_origin_value[s] <= start_origin_value;
        slot_count[s] <= start_count;
        slot_parent[s] <= start_parent;
      end
    end
  end

  // ===========================================================================
  // ROUNDING PIPELINE
  // ===========================================================================

  // CHILD EXPONENT
  // The exponent register follows the slot of the next cycle, so the first
  // child of a node finds its exponent without a select in front of the
  // alignment. The low and the high values take separate copies, the second
  // one held inverted so that it stays a register of its own, which halves
  // the load at the start of the alignment.
  logic        child_slot;
  logic        child_slot_next;
  logic [23:0] low_exponent;
  logic [23:0] high_exponent_n;

  assign child_slot_next = child_slot ^ (child_valid && child_last);

  always_ff @(posedge clk) begin
    low_exponent <= slot_exponent[child_slot_next];
    high_exponent_n <= ~slot_exponent[child_slot_next];
  end

  // ALIGN
  // Only the low byte of each grid index is formed, because every child
  // offset lies in 0 to 255 and the carries of rounding run upwards.
  logic        align_valid;
  logic        align_last;
  logic [2:0]  align_index;
  logic        align_slot;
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
    logic [7:0]  exponent;

    if (v < 3) begin : gen_low
      assign exponent = low_exponent[8*v +: 8];
    end else begin : gen_high
      assign exponent = ~high_exponent_n[8*(v-3) +: 8];
    end

    rfu_grid_align u_align (
      .value      (child_box[32*v +: 32]),
      .exponent   (exponent),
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
      child_slot <= 1'b0;
    end else begin
      align_valid <= child_valid;
      child_slot <= child_slot_next;
    end
  end

  always_ff @(posedge clk) begin
    align_last <= child_last;
    align_index <= child_index;
    align_slot <= child_slot;
  end

  // ROUND
  logic        round_valid;
  logic        round_last;
  logic [2:0]  round_index;
  logic [47:0] round_bytes;
  logic [23:0] round_origin;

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

    always_ff @(posedge clk) begin
      round_bytes[8*v +: 8] <= index[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= align_valid;
    end
  end

  always_ff @(posedge clk) begin
    round_last <= align_last;
    round_index <= align_index;
    round_origin <= slot_origin_byte[align_slot];
  end

  // ===========================================================================
  // LINE ASSEMBLY
  // ===========================================================================

  // Slots that received no child are filled with the empty box when the line
  // moves to the output register, so a child register is only ever loaded
  // with an offset.
  logic [383:0] children;
  logic [7:0]   filled;
  logic         complete;

  for (genvar c = 0; c < 8; c++) begin : gen_child
    logic place;

    assign place = round_valid && (round_index == 3'(c));

    always_ff @(posedge clk) begin
      if (place) begin
        for (int v = 0; v < 6; v++) begin
          children[48*c + 8*v +: 8] <= round_bytes[8*v +: 8] - round_origin[8*(v%3) +: 8];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        filled[c] <= 1'b0;
      end else if (place) begin
        filled[c] <= 1'b1;
      end else if (take) begin
        filled[c] <= 1'b0;
      end
    end
  end

  assign take = complete && (!node_valid || node_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= 1'b0;
    end else if (round_valid && round_last) begin
      complete <= 1'b1;
    end else if (take) begin
      complete <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= 2'd0;
      start_slot <= 1'b0;
      out_slot <= 1'b0;
    end else begin
      owed <= owed + {1'b0, start} - {1'b0, take};
      if (start) begin
        start_slot <= !start_slot;
      end
      if (take) begin
        out_slot <= !out_slot;
      end
    end
  end

  // ===========================================================================
  // NODE PORT
  // ===========================================================================

  // node_ready loads the output register in the same cycle, so the port can
  // move a line every cycle.
  logic [383:0] line_children;

  for (genvar c = 0; c < 8; c++) begin : gen_line_child
    assign line_children[48*c +: 48] = filled[c] ? children[48*c +: 48] : EMPTY_CHILD;
  end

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
      node_addr <= node_base + {16'd0, slot_parent[out_slot]};
      node_data <= {4'd0, slot_count[out_slot], line_children, slot_exponent[out_slot], slot_origin_value[out_slot]};
    end
  end

endmodule
