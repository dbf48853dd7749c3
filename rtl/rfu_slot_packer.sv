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
  input  logic [351:0]           head_topology,   // slot bits 543:192
  output logic                   head_pop,

  output logic                   line_valid,
  input  logic                   line_ready,
  output logic [LINE_BITS-1:0]   line_data,
  output logic [ADDR_BITS-1:0]   line_addr,
  output logic                   line_block_end   // last line of an own slot
);

  // A row passes three registers: intake (records and their line place),
  // compaction (records next to each other) and merge (into the line).

  // Record r of a row takes vertex j when j is in the slot and r vertices of
  // the slot come before it in the row. Bits are (r, j) = 00 01 02 03 11 12 13
  // 22 23 33.
  function automatic logic [9:0] rank_select(input logic [3:0] mask);
    logic [1:0] before_1;
    logic [1:0] before_2;
    logic [1:0] before_3;
    before_1 = {1'b0, mask[0]};
    before_2 = before_1 + {1'b0, mask[1]};
    before_3 = before_2 + {1'b0, mask[2]};
    rank_select[0] = mask[0];
    rank_select[1] = mask[1] & (before_1 == 2'd0);
    rank_select[2] = mask[2] & (before_2 == 2'd0);
    rank_select[3] = mask[3] & (before_3 == 2'd0);
    rank_select[4] = mask[1] & (before_1 == 2'd1);
    rank_select[5] = mask[2] & (before_2 == 2'd1);
    rank_select[6] = mask[3] & (before_3 == 2'd1);
    rank_select[7] = mask[2] & (before_2 == 2'd2);
    rank_select[8] = mask[3] & (before_3 == 2'd2);
    rank_select[9] = mask[3] & (before_3 == 2'd3);
  endfunction

  // ===========================================================================
  // NEXT SLOT HEADER
  // ===========================================================================

  // The header register is freed when the slot's first row is merged, so the
  // next header can arrive while the other three rows stream.

  logic                   next_valid;
  logic                   next_own;
  logic [ADDR_BITS-1:0]   next_addr;
  logic [HEADER_BITS-1:0] next_header;
  logic [9:0]             next_pick [4];   // rank selects of each row
  logic [2:0]             next_count [4];  // records in each row
  logic [3:0]             next_later;      // offsets follow in later rows
  logic [5:0]             next_width;      // record width W
  logic [7:0]             next_width_3;    // 3 W
  logic [2:0]             next_x_code;     // width_x - 10
  logic [3:0]             next_xy_code;    // width_x + width_y - 20
  logic [9:0]             next_start;      // first offset bit P0

  logic [4:0] slot_vcount;
  logic [4:0] slot_tcount;
  logic [4:0] slot_vcount_clamped;
  logic [4:0] slot_tcount_clamped;
  logic [3:0] slot_width_xy;   // modulo 16
  logic [5:0] slot_width_sum;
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
  assign slot_width_sum = {1'd0, slot_width_x} + {1'd0, slot_width_y} + {1'd0, slot_width_z};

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
      for (int r = 0; r < 4; r++) begin
        next_pick[r] <= rank_select(slot_mask[4*r +: 4]);
        next_count[r] <= 3'(slot_mask[4*r]) + 3'(slot_mask[4*r + 1]) + 3'(slot_mask[4*r + 2]) + 3'(slot_mask[4*r + 3]);
      end
      next_later <= {1'b0, |slot_mask[15:12], |slot_mask[15:8], |slot_mask[15:4]};
      next_width <= slot_width_sum;
      next_width_3 <= {2'd0, slot_width_sum} + {1'd0, slot_width_sum, 1'b0};
      next_x_code <= slot_width_x[2:0] - 3'd2;
      next_xy_code <= slot_width_xy - 4'd4;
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
  logic [9:0]  pack_pick [3];      // rows 1 to 3 of the slot, shifted down a row at a time
  logic [2:0]  pack_count [3];
  logic [2:0]  pack_later;
  logic [5:0]  pack_width;
  logic [7:0]  pack_width_3;
  logic [2:0]  pack_x_code;
  logic [3:0]  pack_xy_code;
  logic [9:0]  take_pick;
  logic [2:0]  take_count;
  logic        take_later;
  logic [5:0]  take_width;
  logic [7:0]  take_width_3;
  logic [2:0]  take_x_code;
  logic [3:0]  take_xy_code;

  logic         compact_valid;
  logic         compact_move;

  assign row_ready = (~compact_valid | compact_move) & (~row_first | next_valid);
  assign row_take = row_valid & row_ready;

  assign take_pick = row_first ? next_pick[0] : pack_pick[0];
  assign take_count = row_first ? next_count[0] : pack_count[0];
  assign take_later = row_first ? next_later[0] : pack_later[0];
  assign take_width = row_first ? next_width : pack_width;
  assign take_width_3 = row_first ? next_width_3 : pack_width_3;
  assign take_x_code = row_first ? next_x_code : pack_x_code;
  assign take_xy_code = row_first ? next_xy_code : pack_xy_code;

  // Records
  // Offsets are zero above their width, so the three fields can be ORed.
  logic [47:0] record [4];
  logic [47:0] ranked [4];         // records in rank order

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      record[j] = {32'd0, row_data[48*j +: 16]};
      record[j] = record[j] | (({32'd0, row_data[48*j + 16 +: 16]} << 10) << take_x_code);
      record[j] = record[j] | (({32'd0, row_data[48*j + 32 +: 16]} << 20) << take_xy_code);
    end
  end

  always_comb begin
    ranked[0] = ({48{take_pick[0]}} & record[0]) | ({48{take_pick[1]}} & record[1]) | ({48{take_pick[2]}} & record[2]) | ({48{take_pick[3]}} & record[3]);
    ranked[1] = ({48{take_pick[4]}} & record[1]) | ({48{take_pick[5]}} & record[2]) | ({48{take_pick[6]}} & record[3]);
    ranked[2] = ({48{take_pick[7]}} & record[2]) | ({48{take_pick[8]}} & record[3]);
    ranked[3] = {48{take_pick[9]}} & record[3];
  end

  // Line place
  // The row starts at bit fill of the line being built, which is at or above
  // 512 only for the first row of a slot whose topology ends past line 0.
  logic [8:0]  advance;            // bits the row adds to the slot
  logic [9:0]  intake_fill;        // line bit after the previous row
  logic        intake_sent;        // line 0 of the slot has been sent
  logic [9:0]  row_fill;
  logic [9:0]  row_end;
  logic        row_sent;
  logic        row_cross;          // the row completes line 0 of a two-line slot
  logic [4:0]  width_extra;        // W - 30
  logic [5:0]  width_extra_3;      // 3 W - 90
  logic [5:0]  row_shift_0;        // extra shift of each rank
  logic [6:0]  row_shift_1;
  logic [6:0]  row_shift_2;
  logic [6:0]  row_shift_3;

  always_comb begin
    case (take_count)
      3'd0: advance = 9'd0;
      3'd1: advance = {3'd0, take_width};
      3'd2: advance = {2'd0, take_width, 1'b0};
      3'd3: advance = {1'd0, take_width_3};
      default: advance = {1'd0, take_width, 2'b00};
    endcase
  end
  assign row_fill = row_first ? next_start : intake_fill;
  assign row_end = row_fill + {1'b0, advance};
  assign row_sent = ~row_first & intake_sent;

  // Line 0 is sent early only when line 1 will hold offset bits, so a slot of
  // exactly 512 bits stays a single line. A row never ends past bit 1023.
  assign row_cross = ~row_sent & row_end[9] & ((|row_end[8:0]) | take_later);

  assign width_extra = take_width[4:0] - 5'd30;
  assign width_extra_3 = take_width_3[5:0] - 6'd26;   // modulo 64
  assign row_shift_0 = row_fill[5:0];
  assign row_shift_1 = {2'd0, width_extra} + {1'd0, row_fill[5:0]};
  assign row_shift_2 = {1'd0, width_extra, 1'b0} + {1'd0, row_fill[5:0]};
  assign row_shift_3 = {1'd0, width_extra_3} + {1'd0, row_fill[5:0]};

  logic [47:0] compact_ranked [4];
  logic [5:0]  compact_shift_0;
  logic [6:0]  compact_shift_1;
  logic [6:0]  compact_shift_2;
  logic [6:0]  compact_shift_3;
  logic [7:0]  compact_keep;       // 64-bit groups that stay in the current line
  logic [2:0]  compact_group;      // fill in 64-bit groups
  logic        compact_first;
  logic        compact_last;
  logic        compact_cross;
  logic        compact_sent;
  logic [7:0]  row_keep;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      row_keep[g] = ~row_fill[9] & (3'(g) >= row_fill[8:6]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_index <= 2'd0;
      row_first <= 1'b1;
      compact_valid <= 1'b0;
    end else begin
      if (row_take) begin
        row_index <= row_index + 2'd1;
        row_first <= row_index == 2'd3;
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
      for (int r = 0; r < 4; r++) begin
        compact_ranked[r] <= ranked[r];
      end
      compact_shift_0 <= row_shift_0;
      compact_shift_1 <= row_shift_1;
      compact_shift_2 <= row_shift_2;
      compact_shift_3 <= row_shift_3;
      compact_keep <= row_keep;
      compact_group <= row_fill[8:6];
      compact_first <= row_first;
      compact_last <= row_index == 2'd3;
      compact_cross <= row_cross;
      compact_sent <= row_sent;
      intake_fill <= {row_end[9] & ~row_cross, row_end[8:0]};
      intake_sent <= row_sent | row_cross;
    end
    if (row_take) begin
      if (row_first) begin
        pack_pick[0] <= next_pick[1];
        pack_pick[1] <= next_pick[2];
        pack_pick[2] <= next_pick[3];
        pack_count[0] <= next_count[1];
        pack_count[1] <= next_count[2];
        pack_count[2] <= next_count[3];
        pack_later <= next_later[3:1];
      end else begin
        pack_pick[0] <= pack_pick[1];
        pack_pick[1] <= pack_pick[2];
        pack_count[0] <= pack_count[1];
        pack_count[1] <= pack_count[2];
        pack_later <= {1'b0, pack_later[2:1]};
      end
    end
    if (row_take & row_first) begin
      pack_width <= next_width;
      pack_width_3 <= next_width_3;
      pack_x_code <= next_x_code;
      pack_xy_code <= next_xy_code;
    end
  end

  // ===========================================================================
  // ROW COMPACTION
  // ===========================================================================

  logic [254:0] compact_chunk;

  rfu_row_pack u_row_pack (
    .ranked_0 (compact_ranked[0]),
    .ranked_1 (compact_ranked[1]),
    .ranked_2 (compact_ranked[2]),
    .ranked_3 (compact_ranked[3]),
    .shift_0  (compact_shift_0),
    .shift_1  (compact_shift_1),
    .shift_2  (compact_shift_2),
    .shift_3  (compact_shift_3),
    .chunk    (compact_chunk)
  );

  // ===========================================================================
  // MERGE INTO THE LINE
  // ===========================================================================

  logic                 merge_valid;
  logic [254:0]         merge_chunk;
  logic [7:0]           merge_keep;
  logic [2:0]           merge_group;
  logic                 merge_first;
  logic                 merge_last;
  logic                 merge_cross;
  logic                 merge_sent;
  logic                 merge_own;
  logic [ADDR_BITS-1:0] merge_addr;
  logic                 second_line_pending;
  logic [511:0]         line_acc;
  logic                 head_ready;
  logic                 merge_fire;

  assign head_ready = ~(merge_first & merge_own) | head_valid;
  assign merge_fire = merge_valid & line_ready & ~second_line_pending & head_ready;
  assign head_pop = merge_fire & merge_first & merge_own;
  assign next_release = merge_fire & merge_first;

  // A slot whose line 0 ends in its last row has two lines to send from that
  // row. The second goes out of the accumulator in the next cycle, and the
  // next row waits for it.
  assign compact_move = compact_valid & (~merge_valid | merge_fire) & ~(merge_fire & merge_cross & merge_last) & (~second_line_pending | line_ready);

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

  // The kept groups are cleared when the stage empties, so a second line goes
  // out of the accumulator unchanged.
  always_ff @(posedge clk) begin
    if (compact_move) begin
      merge_chunk <= compact_chunk;
      merge_keep <= compact_keep;
      merge_group <= compact_group;
      merge_first <= compact_first;
      merge_last <= compact_last;
      merge_cross <= compact_cross;
      merge_sent <= compact_sent;
    end else if (merge_fire) begin
      merge_keep <= 8'd0;
    end
    if (compact_move & compact_first) begin
      merge_own <= next_own;
      merge_addr <= next_addr;
    end
  end

  // Placement
  // The chunk is rotated by whole 64-bit groups. Groups below the fill wrap
  // round into the next line.
  logic [511:0] rotated;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1023:0] doubled;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [511:0] keep_bits;
  logic         from_start;
  logic [511:0] base_line;
  logic [31:0]  base_carry;
  logic [511:0] line_now;
  logic [511:0] carry;

  assign doubled = {257'd0, merge_chunk, 257'd0, merge_chunk} << {merge_group, 6'b000000};
  assign rotated = doubled[1023:512];

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      keep_bits[64*g +: 64] = {64{merge_keep[g]}};
    end
  end

  // Header and topology of line 0
  assign from_start = merge_valid & merge_first;
  assign base_line = from_start ? {next_own ? head_topology[319:0] : 320'd0, next_header} : line_acc;
  assign base_carry = (from_start & next_own) ? head_topology[351:320] : 32'd0;
  assign line_now = base_line | (rotated & keep_bits);
  assign carry = {480'd0, base_carry} | (rotated & ~keep_bits);

  always_ff @(posedge clk) begin
    if (merge_fire) begin
      line_acc <= merge_cross ? carry : line_now;
    end
  end

  // LINE OUTPUT
  assign line_valid = second_line_pending | (merge_valid & head_ready & (merge_cross | merge_last));
  assign line_data = line_now;
  assign line_addr = merge_addr + {31'd0, second_line_pending | merge_sent};
  assign line_block_end = merge_own & (second_line_pending | (merge_last & ~merge_cross));

endmodule
