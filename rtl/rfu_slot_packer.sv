// Streams each slot's header, topology and offset records into 512-bit lines.
module rfu_slot_packer
  import rfu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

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

  input  logic                   head_valid,
  input  logic [31:0]            head_base,
  input  logic [127:0]           head_delta,
  input  logic [191:0]           head_triangles,
  output logic                   head_pop,

  output logic                   line_valid,
  input  logic                   line_ready,
  output logic [LINE_BITS-1:0]   line_data,
  output logic [ADDR_BITS-1:0]   line_addr,
  output logic                   line_block_end   // last line of an own slot
);

  // ===========================================================================
  // NEXT SLOT HEADER
  // ===========================================================================

  // The header register is freed when the slot's first row is merged, so the
  // next header can arrive while the other three rows stream.

  logic                   next_valid;
  logic                   next_own;
  logic [ADDR_BITS-1:0]   next_addr;
  logic [HEADER_BITS-1:0] next_header;
  logic [15:0]            next_mask;
  logic [6:0]             next_width;      // record width W
  logic [2:0]             next_x_code;     // width_x - 10
  logic [3:0]             next_xy_code;    // width_x + width_y - 20
  logic [9:0]             next_start;      // first offset bit P0
  logic [4:0]             next_vcount;     // at most 16

  logic [4:0] slot_vcount;
  logic [4:0] slot_tcount;
  logic [4:0] slot_vcount_clamped;
  logic [4:0] slot_tcount_clamped;
  logic [3:0] slot_width_xy;   // modulo 16
  logic       next_take;
  logic       next_release;

  assign slot_ready = ~next_valid;
  assign next_take = slot_valid & ~next_valid;

  // Counts above 16 give undefined contents but must not move P0 past the slot.
  assign slot_vcount = slot_header[H_VCOUNT +: 5];
  assign slot_tcount = slot_header[H_TCOUNT +: 5];
  assign slot_vcount_clamped = slot_vcount[4] ? 5'd16 : slot_vcount;
  assign slot_tcount_clamped = slot_tcount[4] ? 5'd16 : slot_tcount;
  assign slot_width_xy = slot_width_x[3:0] + slot_width_y[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (next_take) begin
      next_valid <= 1'b1;
    end else if (next_release) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (next_take) begin
      next_own <= slot_own;
      next_addr <= slot_addr;
      next_header <= slot_header;
      next_mask <= slot_mask;
      next_width <= {2'd0, slot_width_x} + {2'd0, slot_width_y} + {2'd0, slot_width_z};
      next_x_code <= slot_width_x[2:0] - 3'd2;
      next_xy_code <= slot_width_xy - 4'd4;
      next_vcount <= slot_vcount_clamped;
      if (slot_own) begin
        next_start <= 10'd224 + {2'd0, slot_vcount_clamped, 3'd0} + {2'd0, slot_tcount_clamped, 3'd0} + {3'd0, slot_tcount_clamped, 2'd0};
      end else begin
        next_start <= 10'(HEADER_BITS);
      end
    end
  end

  // ===========================================================================
  // ROW INTAKE
  // ===========================================================================

  logic [1:0]  row_index;          // row of the slot expected next
  logic        row_first;
  logic        row_take;
  logic [15:0] pack_mask;          // slot of the rows being compacted
  logic [6:0]  pack_width;
  logic [2:0]  pack_x_code;
  logic [3:0]  pack_xy_code;
  logic [15:0] take_mask;
  logic [6:0]  take_width;
  logic [3:0]  take_row_mask;
  logic        take_later;         // offsets follow in later rows
  logic [8:0]  width_times [5];
  logic [2:0]  rank_1;             // records before vertex 1, 2 and 3
  logic [2:0]  rank_2;
  logic [2:0]  rank_3;
  logic [2:0]  take_count;

  logic         compact_valid;
  logic [191:0] compact_row;
  logic [3:0]   compact_mask;
  logic         compact_first;
  logic         compact_last;
  logic         compact_later;
  logic [7:0]   compact_shift_1;
  logic [7:0]   compact_shift_2;
  logic [7:0]   compact_shift_3;
  logic [8:0]   compact_advance;   // bits the row adds to the slot
  logic         compact_move;

  assign row_first = row_index == 2'd0;
  assign row_ready = (~compact_valid | compact_move) & (~row_first | next_valid);
  assign row_take = row_valid & row_ready;

  assign take_mask = row_first ? next_mask : pack_mask;
  assign take_width = row_first ? next_width : pack_width;
  assign take_row_mask = take_mask[4*row_index +: 4];

  always_comb begin
    case (row_index)
      2'd0: take_later = |take_mask[15:4];
      2'd1: take_later = |take_mask[15:8];
      2'd2: take_later = |take_mask[15:12];
      default: take_later = 1'b0;
    endcase
  end

  // Multiples of W
  assign width_times[0] = 9'd0;
  assign width_times[1] = {2'd0, take_width};
  assign width_times[2] = {1'd0, take_width, 1'b0};
  assign width_times[3] = width_times[1] + width_times[2];
  assign width_times[4] = {take_width, 2'b00};

  assign rank_1 = {2'd0, take_row_mask[0]};
  assign rank_2 = rank_1 + {2'd0, take_row_mask[1]};
  assign rank_3 = rank_2 + {2'd0, take_row_mask[2]};
  assign take_count = rank_3 + {2'd0, take_row_mask[3]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_index <= 2'd0;
      compact_valid <= 1'b0;
    end else begin
      if (row_take) begin
        row_index <= row_index + 2'd1;
      end
      if (row_take) begin
        compact_valid <= 1'b1;
      end else if (compact_move) begin
        compact_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_take) begin
      compact_row <= row_data;
      compact_mask <= take_row_mask;
      compact_first <= row_first;
      compact_last <= row_index == 2'd3;
      compact_later <= take_later;
      compact_shift_1 <= width_times[rank_1][7:0];
      compact_shift_2 <= width_times[rank_2][7:0];
      compact_shift_3 <= width_times[rank_3][7:0];
      compact_advance <= width_times[take_count];
    end
    if (row_take & row_first) begin
      pack_mask <= next_mask;
      pack_width <= next_width;
      pack_x_code <= next_x_code;
      pack_xy_code <= next_xy_code;
    end
  end

  // ===========================================================================
  // ROW COMPACTION
  // ===========================================================================

  logic [191:0] compact_chunk;

  rfu_row_pack u_row_pack (
    .row     (compact_row),
    .mask    (compact_mask),
    .x_code  (pack_x_code),
    .xy_code (pack_xy_code),
    .shift_1 (compact_shift_1),
    .shift_2 (compact_shift_2),
    .shift_3 (compact_shift_3),
    .chunk   (compact_chunk)
  );

  // ===========================================================================
  // MERGE INTO THE LINE
  // ===========================================================================

  logic                 merge_valid;
  logic [191:0]         merge_chunk;
  logic                 merge_first;
  logic                 merge_last;
  logic                 merge_cross;      // the row completes line 0 of a two-line slot
  logic [9:0]           merge_end;        // line bit after the row
  logic                 merge_own;
  logic [ADDR_BITS-1:0] merge_addr;
  logic [9:0]           fill;             // line bit where the row starts
  logic                 first_line_sent;
  logic                 second_line_pending;
  logic [511:0]         line_acc;
  logic                 head_ready;
  logic                 merge_fire;
  logic [9:0]           fill_after;
  logic [9:0]           load_fill;
  logic                 load_sent;
  logic [9:0]           load_end;
  logic                 load_cross;

  assign head_ready = ~(merge_first & merge_own) | head_valid;
  assign merge_fire = merge_valid & line_ready & ~second_line_pending & head_ready;
  assign head_pop = merge_fire & merge_first & merge_own;
  assign next_release = merge_fire & merge_first;

  // A slot whose line 0 ends in its last row has two lines to send from that
  // row. The second goes out of the accumulator in the next cycle, and the
  // next row waits for it.
  assign compact_move = compact_valid & (~merge_valid | merge_fire) & ~(merge_fire & merge_cross & merge_last) & (~second_line_pending | line_ready);

  // Line 0 is sent early only when line 1 will hold offset bits, so a slot of
  // exactly 512 bits stays a single line.
  assign fill_after = merge_cross ? merge_end - 10'd512 : merge_end;
  assign load_fill = compact_first ? next_start : (merge_fire ? fill_after : fill);
  assign load_sent = ~compact_first & (merge_fire ? first_line_sent | merge_cross : first_line_sent);
  assign load_end = load_fill + {1'b0, compact_advance};
  assign load_cross = ~load_sent & ((load_end > 10'd512) | ((load_end == 10'd512) & compact_later));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      second_line_pending <= 1'b0;
    end else begin
      if (compact_move) begin
        merge_valid <= 1'b1;
      end else if (merge_fire) begin
        merge_valid <= 1'b0;
      end
      if (merge_fire & merge_cross & merge_last) begin
        second_line_pending <= 1'b1;
      end else if (line_ready) begin
        second_line_pending <= 1'b0;
      end
    end
  end

  // The chunk is cleared when the stage empties, so a second line goes out
  // of the accumulator unchanged.
  always_ff @(posedge clk) begin
    if (compact_move) begin
      merge_chunk <= compact_chunk;
      merge_first <= compact_first;
      merge_last <= compact_last;
      merge_end <= load_end;
      merge_cross <= load_cross;
    end else if (merge_fire) begin
      merge_chunk <= 192'd0;
    end
    if (compact_move & compact_first) begin
      merge_own <= next_own;
      merge_addr <= next_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (compact_move & compact_first) begin
      fill <= next_start;
      first_line_sent <= 1'b0;
    end else if (merge_fire) begin
      fill <= fill_after;
      first_line_sent <= first_line_sent | merge_cross;
    end
  end

  // Header and topology of line 0
  logic [127:0] delta_kept;
  logic [319:0] triangles_placed;
  logic [351:0] topology;
  logic [543:0] slot_start;
  logic         from_start;
  logic [735:0] rows_placed;
  logic [735:0] merged;

  always_comb begin
    for (int k = 0; k < MAX_VERTICES; k++) begin
      delta_kept[8*k +: 8] = k < next_vcount ? head_delta[8*k +: 8] : 8'd0;
    end
  end

  assign triangles_placed = {128'd0, head_triangles} << {next_vcount, 3'b000};
  assign topology = {triangles_placed, 32'd0} | {192'd0, delta_kept, head_base};
  assign slot_start = {next_own ? topology : 352'd0, next_header};

  assign from_start = merge_valid & merge_first;
  assign rows_placed = {544'd0, merge_chunk} << fill;
  assign merged = (from_start ? {192'd0, slot_start} : {224'd0, line_acc}) | rows_placed;

  always_ff @(posedge clk) begin
    if (merge_fire) begin
      line_acc <= merge_cross ? {288'd0, merged[735:512]} : merged[511:0];
    end
  end

  // LINE OUTPUT
  assign line_valid = second_line_pending | (merge_valid & head_ready & (merge_cross | merge_last));
  assign line_data = merged[511:0];
  assign line_addr = merge_addr + {31'd0, second_line_pending | first_line_sent};
  assign line_block_end = merge_own & (second_line_pending | (merge_last & ~merge_cross));

endmodule
