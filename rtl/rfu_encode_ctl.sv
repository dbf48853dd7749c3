// Encode control: frame choice, split decision, split queue, lane passes, slot headers and leaf boxes.
module rfu_encode_ctl
  import rfu_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // JOB
  input  logic           job_start,
  input  logic [31:0]    block_base,
  input  logic [3:0]     precision,
  input  logic [31:0]    overflow_base,
  input  logic [16:0]    overflow_limit,
  input  logic [15:0]    overflow_next,
  output logic           overflow_take,
  output logic           event_split,
  output logic           event_overflow_full,
  output logic           event_coarse,

  // RECORD AND BOX
  input  logic           rec_valid,
  output logic           rec_ready,
  input  logic [511:0]   rec_data,
  input  logic           box_valid,
  output logic           box_ready,
  input  logic [4:0]     box_slot,
  input  logic [575:0]   box_data,

  // VERTEX BUFFER
  output logic           vbuf_release,
  output logic [4:0]     vbuf_release_slot,
  output logic           vbuf_rd_en,
  output logic [6:0]     vbuf_rd_row,
  input  logic [383:0]   vbuf_rd_data,

  // TOPOLOGY
  output logic           topo_valid,
  input  logic           topo_ready,
  output logic [433:0]   topo_data,

  // SLOT HEADER
  output logic           slot_valid,
  input  logic           slot_ready,
  output logic           slot_own,
  output logic [31:0]    slot_addr,
  output logic [191:0]   slot_header,
  output logic [15:0]    slot_mask,
  output logic [4:0]     slot_width_x,
  output logic [4:0]     slot_width_y,
  output logic [4:0]     slot_width_z,

  // OFFSET ROWS
  output logic           row_valid,
  input  logic           row_ready,
  output logic [191:0]   row_data,

  // LEAF BOX
  output logic           leaf_valid,
  input  logic           leaf_ready,
  output logic [15:0]    leaf_parent,
  output logic [2:0]     leaf_child,
  output logic [3:0]     leaf_children,
  output logic [191:0]   leaf_box
);

  localparam int BEATS = (4 + LANES - 1) / LANES;   // lane cycles a row

  localparam logic [1:0] SET_WHOLE = 2'd0;
  localparam logic [1:0] SET_A = 2'd1;
  localparam logic [1:0] SET_B = 2'd2;

  localparam logic [1:0] MODE_PROBE = 2'd0;   // whole block at k = 0 in flight
  localparam logic [1:0] MODE_SPLIT = 2'd1;
  localparam logic [1:0] MODE_WHOLE = 2'd2;   // whole block, coarsened

  // A decided frame: grid low (96), step exponents (24), width codes (9),
  // COARSE, the step exponents plus 23 (27) and the low 16 bits of minus the
  // origin index (48), per axis
  localparam int FRAME_BITS = 205;
  localparam int F_EXP = 96;
  localparam int F_CODE = 120;
  localparam int F_COARSE = 129;
  localparam int F_SHIFT = 130;
  localparam int F_ORIGIN = 157;

  // Rows 4 to 7 of a parked block, after the record in rows 0 to 3
  localparam int P_FRAME_B = 0;
  localparam int P_FRAME_A = 205;
  localparam int P_OWN_ADDR = 410;
  localparam int P_OVERFLOW_ADDR = 442;
  localparam int P_LINK = 474;
  localparam int P_COUNT_B = 490;
  localparam int P_SLOT = 495;
  localparam int PARK_BITS = 500;

  // FUNCTIONS

  // max(bmax, 24) of a pair of exponent fields
  function automatic logic [7:0] largest_field(input logic [7:0] low, input logic [7:0] high);
    if (low < 8'd24 && high < 8'd24) begin
      largest_field = 8'd24;
    end else if (low > high) begin
      largest_field = low;
    end else begin
      largest_field = high;
    end
  endfunction

  function automatic logic [7:0] saturate_increment(input logic [7:0] exponent);
    saturate_increment = (exponent == 8'd255) ? 8'd255 : (exponent + 8'd1);
  endfunction

  // The same for a step exponent plus 23
  function automatic logic [8:0] saturate_shift(input logic [8:0] shift);
    saturate_shift = (shift == 9'd278) ? 9'd278 : (shift + 9'd1);
  endfunction

  function automatic logic [4:0] ones(input logic [15:0] mask);
    ones = 5'd0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      ones = ones + {4'd0, mask[bit_index]};
    end
  endfunction

  // Bits needed for the part of an offset above bit 9, so the width is 10 plus this code.
  function automatic logic [2:0] width_code(input logic [5:0] high);
    width_code = 3'd0;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      if (high[bit_index]) begin
        width_code = 3'(bit_index + 1);
      end
    end
  endfunction

  // Size term of one axis, the vertex count times its width code
  function automatic logic [7:0] term_of(input logic [2:0] code, input logic [4:0] count, input logic [7:0] multiple [3]);
    case (code)
      3'd1: term_of = {3'd0, count};
      3'd2: term_of = {2'd0, count, 1'b0};
      3'd3: term_of = multiple[0];
      3'd4: term_of = {1'd0, count, 2'b00};
      3'd5: term_of = multiple[1];
      3'd6: term_of = multiple[2];
      default: term_of = 8'd0;
    endcase
  endfunction

  // 511 minus what a limit leaves after one term, clamped to 0 to 512
  function automatic logic [9:0] room_of(input logic [11:0] limit, input logic [7:0] term);
    logic [12:0] left;
    left = {limit[11], limit} - {5'd0, term};
    if (left[12]) begin
      room_of = 10'd512;
    end else if (left[11:9] != 3'd0) begin
      room_of = 10'd0;
    end else begin
      room_of = {1'b0, ~left[8:0]};
    end
  endfunction

  // Slot header of a frame. The topology fields are given for an own slot and zero otherwise.
  function automatic logic [HEADER_BITS-1:0] header_of(
    input logic [FRAME_BITS-1:0] frame,
    input logic [4:0]            vcount,
    input logic [45:0]           topology   // tcount, parent, child, children, link, linked, split
  );
    header_of = '0;
    header_of[H_ORIGIN +: 96] = frame[95:0];
    header_of[H_EXP +: 24] = frame[F_EXP +: 24];
    header_of[H_WIDTH +: 12] = {1'b0, frame[F_CODE + 6 +: 3], 1'b0, frame[F_CODE + 3 +: 3], 1'b0, frame[F_CODE +: 3]};
    header_of[H_VCOUNT +: 5] = vcount;
    header_of[H_TCOUNT +: 45] = topology[44:0];
    header_of[H_SPLIT] = topology[45];
    header_of[H_COARSE] = frame[F_COARSE];
  endfunction

  // ===========================================================================
  // INTAKE
  // ===========================================================================

  // A box is taken as soon as the next-block register is free, so the
  // gather's box register empties quickly. The block's record stays in
  // block_record until its own frame is decided, or until a split block's
  // record has been parked.
  logic                   running;          // out of reset
  logic                   next_valid;       // next_box holds the next block's box
  logic                   next_aged;        // next_box was loaded a cycle ago or earlier
  logic [575:0]           next_box;
  logic [4:0]             next_slot;
  logic [7:0]             step_offset;      // precision - 23
  logic [7:0]             step_offset_coarser;
  logic [7:0]             intake_field [3][3];  // max(bmax, 24) per set and axis
  logic [23:0]            intake_first;     // whole block at k = 0
  logic [23:0]            intake_base [3];  // next exponent to try, per set
  logic [26:0]            intake_first_shift;   // the same plus 23
  logic [26:0]            intake_base_shift [3];
  logic                   next_ready;
  logic                   accept_open;
  logic                   accept;

  logic [RECORD_BITS-1:0] block_record;
  logic [575:0]           block_box;
  logic [4:0]             block_slot;
  logic [15:0]            block_link;
  logic                   block_linked;
  logic                   block_split;
  logic                   block_single;     // one triangle or none, never split
  logic [4:0]             block_vcount;
  logic [4:0]             block_tcount;
  logic [15:0]            block_mask_a;
  logic [15:0]            block_mask_b;
  logic [31:0]            own_addr;         // line 0 of the block's own slot
  logic [16:0]            own_addr_low;     // own_addr + 2, low half and carry
  logic [31:0]            own_addr_next;
  logic [16:0]            record_link_low;
  logic [31:0]            record_link_addr; // line 0 of overflow slot LINK
  logic [16:0]            next_link_low;
  logic [31:0]            next_link_addr;   // line 0 of overflow slot OVERFLOW_NEXT
  logic [31:0]            overflow_addr;    // line 0 of the block's overflow slot
  logic                   overflow_available;   // OVERFLOW_NEXT is below OVERFLOW_LIMIT and 65,535

  assign block_vcount = block_record[R_VCOUNT +: 5];
  assign block_tcount = block_record[R_TCOUNT +: 5];
  assign block_mask_a = block_record[R_MASK_A +: 16];
  assign block_mask_b = block_record[R_MASK_B +: 16];

  // Nothing is taken in reset, even when a neighbour offers.
  always_ff @(posedge clk) begin
    running <= rst_n;
  end

  assign box_ready = running && !next_valid;
  assign next_ready = next_valid && next_aged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_aged <= 1'b0;
    end else if (box_valid && box_ready) begin
      next_valid <= 1'b1;
      next_aged <= 1'b0;
    end else begin
      if (accept) begin
        next_valid <= 1'b0;
      end
      next_aged <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (box_valid && box_ready) begin
      next_box <= box_data;
      next_slot <= box_slot;
    end
  end

  // The step exponents of the next block are formed from next_box in the
  // cycle after it is loaded.
  always_ff @(posedge clk) begin
    step_offset <= {4'd0, precision} - 8'd23;
    step_offset_coarser <= {4'd0, precision} - 8'd22;
    for (int axis = 0; axis < 3; axis++) begin
      intake_first[8*axis +: 8] <= intake_field[SET_WHOLE][axis] + step_offset;
      intake_base[SET_WHOLE][8*axis +: 8] <= intake_field[SET_WHOLE][axis] + step_offset_coarser;
      intake_base[SET_A][8*axis +: 8] <= intake_field[SET_A][axis] + step_offset;
      intake_base[SET_B][8*axis +: 8] <= intake_field[SET_B][axis] + step_offset;
      intake_first_shift[9*axis +: 9] <= {1'b0, intake_field[SET_WHOLE][axis]} + {5'd0, precision};
      intake_base_shift[SET_WHOLE][9*axis +: 9] <= {1'b0, intake_field[SET_WHOLE][axis]} + {5'd0, precision} + 9'd1;
      intake_base_shift[SET_A][9*axis +: 9] <= {1'b0, intake_field[SET_A][axis]} + {5'd0, precision};
      intake_base_shift[SET_B][9*axis +: 9] <= {1'b0, intake_field[SET_B][axis]} + {5'd0, precision};
    end
  end

  always_comb begin
    for (int set_index = 0; set_index < 3; set_index++) begin
      for (int axis = 0; axis < 3; axis++) begin
        intake_field[set_index][axis] = largest_field(next_box[192*set_index + 32*axis + 23 +: 8], next_box[192*set_index + 96 + 32*axis + 23 +: 8]);
      end
    end
  end

  // A block starts with its record and its box.
  assign accept = rec_valid && next_ready && accept_open;
  assign rec_ready = next_ready && accept_open;

  always_ff @(posedge clk) begin
    if (accept) begin
      block_record <= rec_data[RECORD_BITS-1:0];
      block_box <= next_box;
      block_slot <= next_slot;
      block_single <= (rec_data[R_TCOUNT +: 5] < 5'd2);
    end
  end

  // Addresses are formed ahead of the results that use them, each in two
  // cycles, which is well within the four that a block takes.
  always_ff @(posedge clk) begin
    own_addr_low <= {1'b0, own_addr[15:0]} + 17'd2;
    own_addr_next <= {own_addr[31:16] + {15'd0, own_addr_low[16]}, own_addr_low[15:0]};
    record_link_low <= {1'b0, overflow_base[15:0]} + {1'b0, block_record[R_LINK +: 15], 1'b0};
    record_link_addr <= {overflow_base[31:16] + {15'd0, record_link_low[16]} + {15'd0, block_record[R_LINK + 15]}, record_link_low[15:0]};
    next_link_low <= {1'b0, overflow_base[15:0]} + {1'b0, overflow_next[14:0], 1'b0};
    next_link_addr <= {overflow_base[31:16] + {15'd0, next_link_low[16]} + {15'd0, overflow_next[15]}, next_link_low[15:0]};
    overflow_available <= ({1'b0, overflow_next} < overflow_limit) && (overflow_next != 16'hFFFF);
  end

  // ===========================================================================
  // DECISION STATE
  // ===========================================================================

  logic           block_busy;
  logic           block_parity;      // marks the evaluations of this block
  logic [1:0]     block_mode;
  logic [5:0]     issue_count [3];   // next k to issue, per set
  logic [23:0]    next_exponent [3]; // step exponents of that k, per set
  logic [26:0]    next_shift [3];    // the same plus 23
  logic [4:0]     expect_count [3];  // smallest k not yet known to fail, per set
  logic [2:0]     resolved;
  logic           alternate;
  logic           record_parked;     // a split block's record is in the queue

  // Sizes per set, one cycle behind the block registers and two for the halves
  logic [4:0]     count_a;
  logic [4:0]     count_b;
  logic [11:0]    limit_whole;
  logic [11:0]    limit_a_base;
  logic [11:0]    limit_a;
  logic [11:0]    limit_b;
  logic [7:0]     multiple_whole [3];  // 3, 5 and 6 times the vertex count
  logic [7:0]     multiple_a [3];
  logic [7:0]     multiple_b [3];

  // ===========================================================================
  // EVALUATION PIPELINE
  // ===========================================================================

  logic           issue_valid;
  logic           issue_parity;
  logic [1:0]     issue_set;
  logic [4:0]     issue_k;
  logic [23:0]    issue_exponent;
  logic [26:0]    issue_shift;      // step exponents plus 23
  logic [191:0]   issue_values;     // lo x, y, z, hi x, y, z of the set

  logic           e1_valid;
  logic           e1_parity;
  logic [1:0]     e1_set;
  logic [4:0]     e1_k;
  logic [23:0]    e1_exponent;
  logic [31:0]    e1_value [6];
  logic [23:0]    e1_magnitude [6];
  logic [5:0]     e1_increment;     // the grid index rounds the magnitude up
  logic [4:0]     e1_distance [6];

  logic           e2_valid;
  logic           e2_whole;         // a whole-block frame is in stage 2
  logic           e2_parity;
  logic [1:0]     e2_set;
  logic [4:0]     e2_k;
  logic [23:0]    e2_exponent;
  logic [30:0]    e2_kept [6];      // extremes with the bits below the grid cleared
  logic [30:0]    e2_filled [6];    // the same with those bits set
  logic [5:0]     e2_increment;
  logic [5:0]     e2_beyond;        // r of 24 or more
  logic [5:0]     e2_unit;          // r of 24 and the index rounds up to one step
  logic [5:0]     e2_carry;         // the low 16 filled bits are all ones
  logic [5:0]     e2_sign;
  logic [5:0]     e2_zero;
  logic [47:0]    e2_origin;        // low 16 bits of minus the origin index per axis
  logic [2:0]     e2_over;
  logic [4:0]     e2_count;
  logic [7:0]     e2_multiple [3];
  logic [9:0]     e2_room [7];      // per z code, 511 - (limit - z term), within 0 to 512
  logic [2:0]     e2_code [3];      // width minus 10 per axis

  logic           e3_live;          // the result counts, see RESULTS
  logic [1:0]     e3_set;
  logic [4:0]     e3_k;
  logic [23:0]    e3_exponent;
  logic [26:0]    e3_shift;         // step exponents plus 23
  logic [31:0]    e3_grid [6];
  logic [47:0]    e3_origin;
  logic [8:0]     e3_code;
  logic           e3_fit;

  // ===========================================================================
  // RESULTS
  // ===========================================================================

  logic           result_fail;
  logic           result_fit;
  logic           whole_target_free;
  logic           half_target_free;
  logic           capture;
  logic           replay;
  logic           hold;              // a whole frame waits in stage 3
  logic           completes;
  logic           finishing;
  logic           probe_fail;
  logic           can_split;
  logic           leaf_free;
  logic           topo_free;
  logic           ring_free_one;
  logic           insert;
  logic           frames_held;       // a split block's frames wait to be parked
  logic           record_leaving;    // the last record row is written now
  logic           topo_from_stage;   // topology offered from the stage buffer
  logic           leaf_merge;        // the second half's box waits to widen the leaf

  // Results return in issue order, several of them tried ahead. A result
  // counts only for the current block (parity), for a set that its mode uses,
  // and at the smallest k of that set not yet known to fail, so the first
  // frame that fits is the one taken and the results behind it are dropped.
  // The test is made as the result enters stage 3, against the state that
  // this cycle leaves, so a result is judged by one flip-flop.
  assign result_fail = e3_live && !e3_fit;
  assign result_fit = e3_live && e3_fit;

  // A whole frame that fits while its target is taken waits in stage 3, and
  // the results behind it, which that block no longer needs, pass by. A
  // half's frame is evaluated again later instead, because the other half's
  // results behind it still count. Neither stalls the earlier stages.
  assign leaf_free = (!leaf_valid || leaf_ready) && !leaf_merge;
  assign topo_free = !topo_valid || topo_ready;
  assign whole_target_free = ring_free_one && topo_free && leaf_free;
  assign half_target_free = !frames_held && (leaf_free || resolved[SET_A] || resolved[SET_B]);
  assign capture = result_fit && ((e3_set == SET_WHOLE) ? whole_target_free : half_target_free);
  assign hold = result_fit && (e3_set == SET_WHOLE) && !whole_target_free;
  assign replay = result_fit && (e3_set != SET_WHOLE) && !half_target_free;
  assign completes = (e3_set == SET_WHOLE) || ((e3_set == SET_A) && resolved[SET_B]) || ((e3_set == SET_B) && resolved[SET_A]);
  assign finishing = capture && completes;

  assign probe_fail = result_fail && (block_mode == MODE_PROBE);
  assign can_split = !block_single && (block_linked || overflow_available);

  // The next block is taken as the last frame of this one is decided, once
  // a split block's record has left block_record for the queue.
  assign accept_open = running && (!block_busy || finishing) && (!block_split || record_parked || record_leaving);

  // ===========================================================================
  // ISSUE
  // ===========================================================================

  logic           want_whole;
  logic           want_a;
  logic           want_b;
  logic           issue_any;
  logic [1:0]     issue_choice;
  logic [4:0]     choice_k;
  logic           issue_next;

  // Before the whole block's first result is known, the halves of a block
  // that may split, or the coarser frames of one that cannot, are tried
  // ahead. A whole frame sent back by a replay is issued first. The halves
  // follow the mode once it is known, because OVERFLOW_NEXT can change
  // while a block is decided. A half stops as its frame fits in stage 3,
  // a cycle before it counts as resolved, so the other half gets that slot.
  assign want_whole = (block_mode != MODE_SPLIT) && !resolved[SET_WHOLE] && !issue_count[SET_WHOLE][5] && ((block_mode == MODE_WHOLE) || !can_split || (issue_count[SET_WHOLE] == 6'd0));
  assign want_a = ((block_mode == MODE_SPLIT) || ((block_mode == MODE_PROBE) && can_split)) && !resolved[SET_A] && !issue_count[SET_A][5] && !(result_fit && e3_set == SET_A);
  assign want_b = ((block_mode == MODE_SPLIT) || ((block_mode == MODE_PROBE) && can_split)) && !resolved[SET_B] && !issue_count[SET_B][5] && !(result_fit && e3_set == SET_B);

  always_comb begin
    issue_any = 1'b1;
    if (want_whole) begin
      issue_choice = SET_WHOLE;
    end else if (want_a && want_b) begin
      issue_choice = alternate ? SET_B : SET_A;
    end else if (want_a) begin
      issue_choice = SET_A;
    end else if (want_b) begin
      issue_choice = SET_B;
    end else begin
      issue_any = 1'b0;
      issue_choice = SET_WHOLE;
    end
  end

  assign choice_k = issue_count[issue_choice][4:0];
  assign issue_next = block_busy && issue_any;

  // ===========================================================================
  // DECISION CONTROL
  // ===========================================================================

  logic           busy_next;
  logic           parity_next;
  logic [1:0]     mode_next;
  logic [2:0]     resolved_next;
  logic [4:0]     expect_next [3];

  assign busy_next = accept || (block_busy && !finishing);
  assign parity_next = accept ? !block_parity : block_parity;

  always_comb begin
    if (accept) begin
      mode_next = MODE_PROBE;
      resolved_next = 3'b000;
    end else begin
      mode_next = block_mode;
      if (probe_fail) begin
        mode_next = can_split ? MODE_SPLIT : MODE_WHOLE;
      end
      resolved_next = resolved;
      if (capture) begin
        resolved_next[e3_set] = 1'b1;
      end
    end
    for (int set_index = 0; set_index < 3; set_index++) begin
      if (accept) begin
        expect_next[set_index] = 5'd0;
      end else if (result_fail && e3_set == 2'(set_index)) begin
        expect_next[set_index] = expect_count[set_index] + 5'd1;
      end else begin
        expect_next[set_index] = expect_count[set_index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_busy <= 1'b0;
      block_parity <= 1'b0;
      block_mode <= MODE_PROBE;
      resolved <= 3'b000;
      alternate <= 1'b0;
      for (int set_index = 0; set_index < 3; set_index++) begin
        issue_count[set_index] <= 6'd0;
        expect_count[set_index] <= 5'd0;
      end
    end else begin
      block_busy <= busy_next;
      block_parity <= parity_next;
      block_mode <= mode_next;
      resolved <= resolved_next;
      for (int set_index = 0; set_index < 3; set_index++) begin
        expect_count[set_index] <= expect_next[set_index];
      end
      if (accept) begin
        alternate <= 1'b0;
        issue_count[SET_WHOLE] <= 6'd1;
        issue_count[SET_A] <= 6'd0;
        issue_count[SET_B] <= 6'd0;
      end else begin
        for (int set_index = 0; set_index < 3; set_index++) begin
          if (replay && e3_set == 2'(set_index)) begin
            issue_count[set_index] <= {1'b0, e3_k};
          end else if (issue_next && issue_choice == 2'(set_index)) begin
            issue_count[set_index] <= issue_count[set_index] + 6'd1;
          end
        end
        if (issue_next && issue_choice != SET_WHOLE) begin
          alternate <= !alternate;
        end
      end
    end
  end

  // Next step exponent per set
  always_ff @(posedge clk) begin
    for (int set_index = 0; set_index < 3; set_index++) begin
      if (accept) begin
        next_exponent[set_index] <= intake_base[set_index];
        next_shift[set_index] <= intake_base_shift[set_index];
      end else if (replay && e3_set == 2'(set_index)) begin
        next_exponent[set_index] <= e3_exponent;
        next_shift[set_index] <= e3_shift;
      end else if (issue_next && issue_choice == 2'(set_index)) begin
        for (int axis = 0; axis < 3; axis++) begin
          next_exponent[set_index][8*axis +: 8] <= saturate_increment(next_exponent[set_index][8*axis +: 8]);
          next_shift[set_index][9*axis +: 9] <= saturate_shift(next_shift[set_index][9*axis +: 9]);
        end
      end
    end
  end

  // Link of a split block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_split <= 1'b0;
    end else if (accept) begin
      block_split <= 1'b0;
    end else if (probe_fail && can_split) begin
      block_split <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      block_link <= rec_data[R_LINK +: 16];
      block_linked <= rec_data[R_LINKED];
    end else if (probe_fail && can_split) begin
      block_linked <= 1'b1;
      if (!block_linked) begin
        block_link <= overflow_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (probe_fail) begin
      overflow_addr <= block_linked ? record_link_addr : next_link_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      own_addr <= block_base;
    end else if (finishing) begin
      own_addr <= own_addr_next;
    end
  end

  // Events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_take <= 1'b0;
      event_split <= 1'b0;
      event_overflow_full <= 1'b0;
    end else begin
      overflow_take <= probe_fail && can_split && !block_linked;
      event_split <= probe_fail && can_split;
      event_overflow_full <= probe_fail && !can_split && !block_single;
    end
  end

  // Set sizes: a slot of n vertices fits when n * (code_x + code_y + code_z)
  // stays within the slot's bits left over after n offsets of 30 bits. The
  // product is summed from multiples of n per axis. The halves' limits
  // follow their counts a cycle later, still ahead of their first results.
  always_ff @(posedge clk) begin
    count_a <= ones(block_mask_a);
    count_b <= ones(block_mask_b);
    limit_whole <= 12'd800 - 12'd38 * {7'd0, block_vcount} - 12'd12 * {7'd0, block_tcount};
    limit_a_base <= 12'd800 - 12'd8 * {7'd0, block_vcount} - 12'd12 * {7'd0, block_tcount};
    limit_a <= limit_a_base - 12'd30 * {7'd0, count_a};
    limit_b <= 12'd832 - 12'd30 * {7'd0, count_b};
    multiple_whole[0] <= 8'd3 * {3'd0, block_vcount};
    multiple_whole[1] <= 8'd5 * {3'd0, block_vcount};
    multiple_whole[2] <= 8'd6 * {3'd0, block_vcount};
    multiple_a[0] <= 8'd3 * {3'd0, count_a};
    multiple_a[1] <= 8'd5 * {3'd0, count_a};
    multiple_a[2] <= 8'd6 * {3'd0, count_a};
    multiple_b[0] <= 8'd3 * {3'd0, count_b};
    multiple_b[1] <= 8'd5 * {3'd0, count_b};
    multiple_b[2] <= 8'd6 * {3'd0, count_b};
  end

  // ===========================================================================
  // EVALUATION STAGES
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e2_whole <= 1'b0;
    end else begin
      issue_valid <= accept || issue_next;
      e1_valid <= issue_valid;
      e2_valid <= e1_valid;
      e2_whole <= e1_valid && (e1_set == SET_WHOLE);
    end
  end

  // Issue
  always_ff @(posedge clk) begin
    if (accept) begin
      issue_parity <= !block_parity;
      issue_set <= SET_WHOLE;
      issue_k <= 5'd0;
      issue_exponent <= intake_first;
      issue_shift <= intake_first_shift;
      issue_values <= next_box[191:0];
    end else begin
      issue_parity <= block_parity;
      issue_set <= issue_choice;
      issue_k <= choice_k;
      issue_exponent <= next_exponent[issue_choice];
      issue_shift <= next_shift[issue_choice];
      case (issue_choice)
        SET_A: issue_values <= block_box[383:192];
        SET_B: issue_values <= block_box[575:384];
        default: issue_values <= block_box[191:0];
      endcase
    end
  end

  // Stage 1: align the six extremes of the set, as rfu_grid_align does but
  // from the step exponent plus 23, which saves an addition.
  logic [23:0]    align_magnitude [6];
  logic [5:0]     align_round;
  logic [5:0]     align_sticky;
  logic [4:0]     align_distance [6];

  for (genvar value_index = 0; value_index < 6; value_index++) begin : gen_align
    logic [7:0]  field;
    logic [23:0] significand;
    logic [9:0]  shift_raw;
    logic        shift_negative;
    logic        shift_large;
    logic [24:0] shifted;
    logic [23:0] below;

    // SHIFT r = min(e + 23 - b, 25)
    // A negative distance only comes from inputs outside the specified range and is taken as 0.
    assign field = issue_values[32*value_index + 23 +: 8];
    assign significand = (field == 8'd0) ? 24'd0 : {1'b1, issue_values[32*value_index +: 23]};
    assign shift_raw = {1'b0, issue_shift[9*(value_index % 3) +: 9]} - {2'b00, field};
    assign shift_negative = shift_raw[9];
    assign shift_large = !shift_negative && (shift_raw[8:0] >= 9'd25);
    assign align_distance[value_index] = shift_negative ? 5'd0 : (shift_large ? 5'd25 : shift_raw[4:0]);
    assign shifted = {significand, 1'b0} >> shift_raw[4:0];

    always_comb begin
      for (int bit_index = 0; bit_index < 24; bit_index++) begin
        below[bit_index] = significand[bit_index] && (5'(bit_index + 1) < shift_raw[4:0]);
      end
    end

    always_comb begin
      if (shift_negative) begin
        align_magnitude[value_index] = significand;
        align_round[value_index] = 1'b0;
        align_sticky[value_index] = 1'b0;
      end else if (shift_large) begin
        align_magnitude[value_index] = 24'd0;
        align_round[value_index] = 1'b0;
        align_sticky[value_index] = |significand;
      end else begin
        align_magnitude[value_index] = shifted[24:1];
        align_round[value_index] = shifted[0];
        align_sticky[value_index] = |below;
      end
    end
  end

  always_ff @(posedge clk) begin
    e1_parity <= issue_parity;
    e1_set <= issue_set;
    e1_k <= issue_k;
    e1_exponent <= issue_exponent;
    for (int value_index = 0; value_index < 6; value_index++) begin
      // Half up: a negative value rounds its magnitude up only above half.
      e1_increment[value_index] <= issue_values[32*value_index + 31] ? (align_round[value_index] & align_sticky[value_index]) : align_round[value_index];
      e1_value[value_index] <= issue_values[32*value_index +: 32];
      e1_magnitude[value_index] <= align_magnitude[value_index];
      e1_distance[value_index] <= align_distance[value_index];
    end
  end

  // Stage 2: the largest offset per axis, the origin for the lanes, and the
  // kept bits of each grid value
  for (genvar value_index = 0; value_index < 6; value_index++) begin : gen_kept
    always_ff @(posedge clk) begin
      for (int bit_index = 0; bit_index < 31; bit_index++) begin
        e2_kept[value_index][bit_index] <= e1_value[value_index][bit_index] && (5'(bit_index) >= e1_distance[value_index]);
        e2_filled[value_index][bit_index] <= e1_value[value_index][bit_index] || (5'(bit_index) < e1_distance[value_index]);
      end
      e2_increment[value_index] <= e1_increment[value_index];
      e2_beyond[value_index] <= (e1_distance[value_index] >= 5'd24);
      e2_unit[value_index] <= (e1_distance[value_index] == 5'd24) && e1_increment[value_index];
      e2_carry[value_index] <= &(e1_value[value_index][15:0] | ~({16{1'b1}} << e1_distance[value_index]));
      e2_sign[value_index] <= e1_value[value_index][31];
      e2_zero[value_index] <= (e1_value[value_index][30:23] == 8'd0);
    end
  end

  // The span q(hi) - q(lo) is formed from the aligned magnitudes in one
  // addition instead of after both roundings, to keep the stage short. With
  // a signed magnitude M and rounding carry c, q = (M ^ s) + (c ^ s), so the
  // span is (Mh ^ sh) + ~(Ml ^ sl) + 1 + (ch ^ sh) - (cl ^ sl), and minus the
  // origin index is (Ml ^ ~sl) + (cl ^ ~sl).
  for (genvar axis = 0; axis < 3; axis++) begin : gen_span
    logic        low_sign;
    logic        high_sign;
    logic        low_carry;
    logic        high_carry;
    logic [1:0]  carry_in;
    logic [25:0] high_term;
    logic [25:0] low_term;
    logic [25:0] partial_sum;
    logic [25:0] partial_carry;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [16:0] low_span;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        upper_zero;        // bits 25:16 of the span are zero with no carry into them
    logic        upper_ones;        // they are all ones, so zero with a carry

    assign low_sign = e1_value[axis][31];
    assign high_sign = e1_value[axis + 3][31];
    assign low_carry = e1_increment[axis] ^ low_sign;
    assign high_carry = e1_increment[axis + 3] ^ high_sign;
    assign carry_in = 2'd1 + {1'b0, high_carry} - {1'b0, low_carry};
    assign high_term = {2'b00, e1_magnitude[axis + 3]} ^ {26{high_sign}};
    assign low_term = ~({2'b00, e1_magnitude[axis]} ^ {26{low_sign}});
    assign partial_sum = high_term ^ low_term ^ {24'd0, carry_in};
    assign partial_carry = {(high_term[24:0] & low_term[24:0]) | (high_term[24:0] & {23'd0, carry_in}) | (low_term[24:0] & {23'd0, carry_in}), 1'b0};

    // Only the low 16 bits of the span are added. Whether bits 25:16 are all
    // zero is tested for either carry out of bit 15 without adding them, by
    // the carry-free test for a sum equal to a constant.
    assign low_span = {1'b0, partial_sum[15:0]} + {1'b0, partial_carry[15:0]};
    assign upper_zero = ((partial_sum[25:16] ^ partial_carry[25:16]) == {partial_sum[24:16] | partial_carry[24:16], 1'b0});
    assign upper_ones = &(partial_sum[25:16] ^ partial_carry[25:16]);

    always_ff @(posedge clk) begin
      e2_origin[16*axis +: 16] <= low_term[15:0] + {15'd0, !low_carry};
      e2_over[axis] <= low_span[16] ? !upper_ones : !upper_zero;
      e2_code[axis] <= width_code(low_span[15:10]);
    end
  end

  // Room for the x and y terms
  // The z term is taken off the limit here for each of its codes, so stage 3
  // adds only two selected terms to the selected room. A room above 511 can
  // never be reached by x + y and is clamped, and a negative one becomes 512,
  // which no sum passes.
  logic [4:0]     set_count;
  logic [7:0]     set_multiple [3];
  logic [11:0]    set_limit;

  always_comb begin
    case (e1_set)
      SET_A: begin
        set_count = count_a;
        set_multiple = multiple_a;
        set_limit = limit_a;
      end
      SET_B: begin
        set_count = count_b;
        set_multiple = multiple_b;
        set_limit = limit_b;
      end
      default: begin
        set_count = block_vcount;
        set_multiple = multiple_whole;
        set_limit = limit_whole;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    for (int code = 0; code < 7; code++) begin
      e2_room[code] <= room_of(set_limit, term_of(3'(code), set_count, set_multiple));
    end
  end

  always_ff @(posedge clk) begin
    e2_parity <= e1_parity;
    e2_set <= e1_set;
    e2_k <= e1_k;
    e2_exponent <= e1_exponent;
    e2_count <= set_count;
    e2_multiple <= set_multiple;
  end

  // Stage 3: widths, the fit test and the grid values
  logic [8:0]     size_code;
  logic [7:0]     size_term [2];
  logic [9:0]     size_room;
  logic [9:0]     fit_sum;
  logic [9:0]     fit_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]     fit_total;        // x + y + room, only bit 9 is used
  /* verilator lint_on UNUSEDSIGNAL */
  logic           size_fits;
  logic [31:0]    grid_value [6];
  logic           e3_live_next;

  for (genvar axis = 0; axis < 3; axis++) begin : gen_code
    assign size_code[3*axis +: 3] = e2_code[axis];
  end

  assign size_term[0] = term_of(e2_code[0], e2_count, e2_multiple);
  assign size_term[1] = term_of(e2_code[1], e2_count, e2_multiple);

  always_comb begin
    case (e2_code[2])
      3'd7: size_room = e2_room[0];
      default: size_room = e2_room[e2_code[2]];
    endcase
  end

  // Fit test
  // The set fits when x + y + room stays below 512. The three are reduced in
  // carry-save form, so one short carry chain follows the selects.
  assign fit_sum = {2'd0, size_term[0]} ^ {2'd0, size_term[1]} ^ size_room;
  assign fit_carry = {1'b0, (size_term[0] & size_term[1]) | (size_term[0] & size_room[7:0]) | (size_term[1] & size_room[7:0]), 1'b0};
  assign fit_total = fit_sum + fit_carry;
  assign size_fits = !(|e2_over) && !fit_total[9];

  for (genvar value_index = 0; value_index < 6; value_index++) begin : gen_value
    rfu_grid_value u_value (
      .sign       (e2_sign[value_index]),
      .zero       (e2_zero[value_index]),
      .beyond     (e2_beyond[value_index]),
      .unit       (e2_unit[value_index]),
      .increment  (e2_increment[value_index]),
      .kept       (e2_kept[value_index]),
      .filled     (e2_filled[value_index]),
      .carry      (e2_carry[value_index]),
      .exponent   (e2_exponent[8*(value_index % 3) +: 8]),
      .grid_value (grid_value[value_index])
    );
  end

  always_comb begin
    case (mode_next)
      MODE_SPLIT: e3_live_next = (e2_set == SET_A) || (e2_set == SET_B);
      default: e3_live_next = (e2_set == SET_WHOLE);
    endcase
    e3_live_next = e3_live_next && e2_valid && busy_next && (e2_parity == parity_next) && !resolved_next[e2_set] && (e2_k == expect_next[e2_set]);
  end

  // The last step exponent that is tried is taken as it is, to bound the
  // search for inputs outside the specified range.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e3_live <= 1'b0;
    end else if (!hold) begin
      e3_live <= e3_live_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      e3_set <= e2_set;
      e3_k <= e2_k;
      e3_exponent <= e2_exponent;
      for (int axis = 0; axis < 3; axis++) begin
        e3_shift[9*axis +: 9] <= {1'b0, e2_exponent[8*axis +: 8]} + 9'd23;
      end
      e3_code <= size_code;
      e3_fit <= size_fits || (e2_k == 5'd31);
      e3_origin <= e2_origin;
      for (int value_index = 0; value_index < 6; value_index++) begin
        e3_grid[value_index] <= grid_value[value_index];
      end
    end
  end

  // ===========================================================================
  // CAPTURE
  // ===========================================================================

  logic [FRAME_BITS-1:0] e3_frame;
  logic [15:0]           whole_mask;
  logic [45:0]           whole_topology;

  assign e3_frame = {e3_origin, e3_shift, e3_k != 5'd0, e3_code, e3_exponent, e3_grid[2], e3_grid[1], e3_grid[0]};
  assign whole_mask = (block_vcount >= 5'd16) ? 16'hFFFF : ((16'd1 << block_vcount) - 16'd1);
  assign whole_topology = {1'b0, block_linked, block_link, block_record[R_TCOUNT +: 5 + 16 + 3 + 4]};

  // Frames of a split block, parked with its record
  logic [PARK_BITS-1:0]  park_image;

  always_ff @(posedge clk) begin
    if (capture && e3_set == SET_B) begin
      park_image[P_FRAME_B +: FRAME_BITS] <= e3_frame;
    end
    if (capture && e3_set == SET_A) begin
      park_image[P_FRAME_A +: FRAME_BITS] <= e3_frame;
    end
    if (finishing) begin
      park_image[P_OWN_ADDR +: 32] <= own_addr;
      park_image[P_OVERFLOW_ADDR +: 32] <= overflow_addr;
      park_image[P_LINK +: 16] <= block_link;
      park_image[P_COUNT_B +: 5] <= count_b;
      park_image[P_SLOT +: 5] <= block_slot;
    end
  end

  // Leaf box: a whole block or the first half of a split block loads it. The
  // second half is compared with it as it is captured and widens it in the
  // next cycle, which keeps the comparison off the load enables.
  logic [191:0]   leaf_other;
  logic [5:0]     leaf_wider;       // the second half extends lo x, y, z, hi x, y, z

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_valid <= 1'b0;
      leaf_merge <= 1'b0;
    end else begin
      leaf_merge <= capture && completes && (e3_set != SET_WHOLE);
      if (capture) begin
        leaf_valid <= (e3_set == SET_WHOLE);
      end else if (leaf_merge) begin
        leaf_valid <= 1'b1;
      end else if (leaf_ready) begin
        leaf_valid <= 1'b0;
      end
    end
  end

  // The magnitudes are compared in two halves here and the halves joined in
  // the merge cycle.
  logic [5:0]     wider_sign;       // the second half's value is negative
  logic [5:0]     wider_mixed;      // the two values differ in sign
  logic [5:0]     high_less;        // magnitude bits 30:16 of the second half's value are below
  logic [5:0]     high_more;
  logic [5:0]     low_less;
  logic [5:0]     low_more;

  always_ff @(posedge clk) begin
    for (int value_index = 0; value_index < 6; value_index++) begin
      wider_sign[value_index] <= e3_grid[value_index][31];
      wider_mixed[value_index] <= e3_grid[value_index][31] != leaf_box[32*value_index + 31];
      high_less[value_index] <= e3_grid[value_index][30:16] < leaf_box[32*value_index + 16 +: 15];
      high_more[value_index] <= e3_grid[value_index][30:16] > leaf_box[32*value_index + 16 +: 15];
      low_less[value_index] <= e3_grid[value_index][15:0] < leaf_box[32*value_index +: 16];
      low_more[value_index] <= e3_grid[value_index][15:0] > leaf_box[32*value_index +: 16];
    end
  end

  // A low value widens the box when it orders before it, a high value when after.
  always_comb begin
    for (int value_index = 0; value_index < 6; value_index++) begin
      logic below;
      logic above;
      below = high_less[value_index] || (!high_more[value_index] && low_less[value_index]);
      above = high_more[value_index] || (!high_less[value_index] && low_more[value_index]);
      if (wider_mixed[value_index]) begin
        leaf_wider[value_index] = (value_index < 3) == wider_sign[value_index];
      end else if (wider_sign[value_index]) begin
        leaf_wider[value_index] = (value_index < 3) ? above : below;
      end else begin
        leaf_wider[value_index] = (value_index < 3) ? below : above;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture && completes && e3_set != SET_WHOLE) begin
      leaf_other <= {e3_grid[5], e3_grid[4], e3_grid[3], e3_grid[2], e3_grid[1], e3_grid[0]};
    end
    for (int value_index = 0; value_index < 6; value_index++) begin
      if (capture && (!completes || e3_set == SET_WHOLE)) begin
        leaf_box[32*value_index +: 32] <= e3_grid[value_index];
      end else if (leaf_merge && leaf_wider[value_index]) begin
        leaf_box[32*value_index +: 32] <= leaf_other[32*value_index +: 32];
      end
    end
    if (capture) begin
      leaf_parent <= block_record[R_PARENT +: 16];
      leaf_child <= block_record[R_CHILD +: 3];
      leaf_children <= block_record[R_CHILDREN +: 4];
    end
  end

  // ===========================================================================
  // SPLIT QUEUE
  // ===========================================================================

  // Entry e of the queue is rows 8e to 8e + 7 of the four banks, 128 bits a
  // row: the record in rows 0 to 3 and the frames, addresses, link and
  // vertex-buffer slot in rows 4 to 7. The rows of an open entry take the
  // port before reads.
  localparam int QUEUE_ENTRIES = 32;

  logic           park_active;
  logic           park_start;
  logic [2:0]     park_step;
  logic [2:0]     park_row;
  logic           park_busy;         // an open entry has a row to write
  logic           park_write;
  logic [4:0]     park_tail;
  logic [5:0]     queue_used;        // entries being parked, parked or being read
  logic [5:0]     queue_ready;       // entries parked and not yet read
  logic           queue_full;
  logic [511:0]   record_image;
  logic [511:0]   frame_image;
  logic [127:0]   park_word;

  logic           fetch_active;
  logic           fetch_start;
  logic [2:0]     fetch_step;
  logic [2:0]     fetch_row;
  logic           fetch_busy;
  logic           fetch_read;
  logic           fetch_last;
  logic [4:0]     park_head;

  logic           stage_loading;
  logic           stage_full;
  logic           stage_topology;    // inserted, its record still offered as topology
  // Rows are written whole, so the bits above the record and the frames are unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [511:0]   stage_record;
  logic [511:0]   stage_frames;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]     read_valid;        // read issued one, two, three cycles ago
  logic [2:0]     read_step [3];

  logic           mem_en;
  logic [7:0]     mem_addr;
  logic [127:0]   mem_rdata;

  assign queue_full = (queue_used == 6'(QUEUE_ENTRIES));
  assign record_image = {{(512-RECORD_BITS){1'b0}}, block_record};
  assign frame_image = {{(512-PARK_BITS){1'b0}}, park_image};

  // A split block's entry is opened as its split is known, once a queue
  // entry is free. The record rows follow at once and the frame rows once
  // both halves are decided.
  assign park_start = !park_active && (block_split || (probe_fail && can_split)) && !record_parked && !queue_full;
  assign park_row = park_active ? park_step : 3'd0;
  assign park_busy = park_active && (!park_step[2] || frames_held);
  assign park_write = park_busy || (park_start && !fetch_busy);
  assign record_leaving = park_write && (park_row == 3'd3);
  always_comb begin
    case (park_row)
      3'd0: park_word = record_image[127:0];
      3'd1: park_word = record_image[255:128];
      3'd2: park_word = record_image[383:256];
      3'd3: park_word = record_image[511:384];
      3'd4: park_word = frame_image[127:0];
      3'd5: park_word = frame_image[255:128];
      3'd6: park_word = frame_image[383:256];
      default: park_word = frame_image[511:384];
    endcase
  end

  assign fetch_start = !fetch_active && !stage_loading && !stage_full && !stage_topology && (queue_ready != 6'd0);
  assign fetch_row = fetch_active ? fetch_step : 3'd0;
  assign fetch_busy = fetch_active || fetch_start;
  assign fetch_read = fetch_busy && !park_busy;
  assign fetch_last = fetch_read && (fetch_row == 3'd7);

  assign mem_en = park_write || fetch_read;
  assign mem_addr = park_write ? {park_tail, park_row} : {park_head, fetch_row};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_active <= 1'b0;
      park_step <= 3'd0;
      park_tail <= 5'd0;
      record_parked <= 1'b0;
      frames_held <= 1'b0;
      fetch_active <= 1'b0;
      fetch_step <= 3'd0;
      park_head <= 5'd0;
      queue_used <= 6'd0;
      queue_ready <= 6'd0;
    end else begin
      if (park_write) begin
        park_step <= park_row + 3'd1;
        park_active <= (park_row != 3'd7);
        if (park_row == 3'd7) begin
          park_tail <= park_tail + 5'd1;
        end
      end else if (park_start) begin
        park_active <= 1'b1;
        park_step <= 3'd0;
      end

      if (accept) begin
        record_parked <= 1'b0;
      end else if (park_write && park_row == 3'd3) begin
        record_parked <= 1'b1;
      end

      if (finishing && block_split) begin
        frames_held <= 1'b1;
      end else if (park_write && park_row == 3'd7) begin
        frames_held <= 1'b0;
      end

      if (fetch_read) begin
        fetch_step <= fetch_row + 3'd1;
        fetch_active <= !fetch_last;
        if (fetch_last) begin
          park_head <= park_head + 5'd1;
        end
      end else if (fetch_start) begin
        fetch_active <= 1'b1;
        fetch_step <= 3'd0;
      end

      queue_used <= queue_used + {5'd0, park_start} - {5'd0, fetch_last};
      queue_ready <= queue_ready + {5'd0, park_write && park_row == 3'd7} - {5'd0, fetch_start};
    end
  end

  rfu_sram_256x32 u_tri_bank0 (
    .clk   (clk),
    .en    (mem_en),
    .we    (park_write),
    .addr  (mem_addr),
    .wdata (park_word[31:0]),
    .rdata (mem_rdata[31:0])
  );

  rfu_sram_256x32 u_tri_bank1 (
    .clk   (clk),
    .en    (mem_en),
    .we    (park_write),
    .addr  (mem_addr),
    .wdata (park_word[63:32]),
    .rdata (mem_rdata[63:32])
  );

  rfu_sram_256x32 u_vid_bank0 (
    .clk   (clk),
    .en    (mem_en),
    .we    (park_write),
    .addr  (mem_addr),
    .wdata (park_word[95:64]),
    .rdata (mem_rdata[95:64])
  );

  rfu_sram_256x32 u_vid_bank1 (
    .clk   (clk),
    .en    (mem_en),
    .we    (park_write),
    .addr  (mem_addr),
    .wdata (park_word[127:96]),
    .rdata (mem_rdata[127:96])
  );

  // Stage buffer: the head block is read ahead, so both of its passes can
  // take the lanes as soon as they are free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 3'd0;
      stage_loading <= 1'b0;
      stage_full <= 1'b0;
      stage_topology <= 1'b0;
    end else begin
      read_valid <= {read_valid[1:0], fetch_read};
      if (fetch_start) begin
        stage_loading <= 1'b1;
      end else if (read_valid[2] && read_step[2] == 3'd7) begin
        stage_loading <= 1'b0;
      end
      if (read_valid[2] && read_step[2] == 3'd7) begin
        stage_full <= 1'b1;
      end else if (insert) begin
        stage_full <= 1'b0;
      end
      if (insert) begin
        stage_topology <= 1'b1;
      end else if (topo_valid && topo_ready && topo_from_stage) begin
        stage_topology <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_step[0] <= fetch_row;
    read_step[1] <= read_step[0];
    read_step[2] <= read_step[1];
    for (int word = 0; word < 4; word++) begin
      if (read_valid[2] && read_step[2] == 3'(4 + word)) begin
        stage_frames[128*word +: 128] <= mem_rdata;
      end
      if (read_valid[2] && read_step[2] == 3'(word)) begin
        stage_record[128*word +: 128] <= mem_rdata;
      end
    end
  end

  // ===========================================================================
  // PASS RING
  // ===========================================================================

  // Every pass takes the next position, and entry position[1:0]. Its header
  // part is held until the writer has it, and its lane part until its last
  // row is in the output register. A split block's two passes take two
  // positions together, overflow first.
  logic [2:0]            alloc_pos;
  logic [2:0]            slot_pos;       // next header to send
  logic [2:0]            issue_pos;      // next pass to read from the vertex buffer
  logic [1:0]            issue_row;
  logic [2:0]            done_pos;       // oldest pass with rows still to come
  logic [2:0]            headers_used;
  logic                  ring_free_two;
  logic                  ring_pending;   // a pass has rows left to read
  logic                  ring_last_pass; // exactly one pass has rows left to read
  logic                  ring_draining;  // its last row is read now
  logic                  issue_pause;    // second beat of a row, no read
  logic                  slot_take;      // a header goes to the writer
  logic                  row_done;       // the last row of a pass is in the output register

  logic [HEADER_BITS-1:0] hdr_header [4];
  logic [15:0]            hdr_mask [4];
  logic [31:0]            hdr_addr [4];
  logic [3:0]             hdr_own;

  logic [3:0]             lane_own;
  logic [26:0]            lane_shift [4];    // step exponents plus 23
  logic [47:0]            lane_origin [4];   // minus the origin index
  logic [4:0]             lane_slot [4];

  assign headers_used = alloc_pos - slot_pos;

  // Room for one or two passes, registered from the positions that this
  // cycle leaves
  logic [2:0]            alloc_pos_next;
  logic [2:0]            lanes_used_next;
  logic [2:0]            headers_used_next;

  assign alloc_pos_next = alloc_pos + (insert ? 3'd2 : {2'd0, capture && e3_set == SET_WHOLE});
  assign lanes_used_next = alloc_pos_next - done_pos - {2'd0, row_done};
  assign headers_used_next = alloc_pos_next - slot_pos - {2'd0, slot_take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_free_one <= 1'b1;
      ring_free_two <= 1'b1;
    end else begin
      ring_free_one <= (lanes_used_next < 3'd4) && (headers_used_next < 3'd4);
      ring_free_two <= (lanes_used_next < 3'd3) && (headers_used_next < 3'd3);
    end
  end
  assign ring_pending = (issue_pos != alloc_pos);

  // The split engine takes the lanes once every pass before it has been
  // read, or at once while the queue is full, unless a whole block's frame
  // is ready for them in the same cycle. It may also take them in the cycle
  // that reads the last row, so the lanes do not idle, unless a whole frame
  // is in stage 2, which would then wait behind both passes.
  assign ring_draining = ring_last_pass && (issue_row == 2'd3) && !issue_pause;
  assign insert = stage_full && ring_free_two && topo_free && (!ring_pending || (ring_draining && !e2_whole) || queue_full) && !(result_fit && e3_set == SET_WHOLE);

  // Stage buffer fields
  logic [FRAME_BITS-1:0] stage_frame_b;
  logic [FRAME_BITS-1:0] stage_frame_a;
  logic [45:0]           stage_own_topology;

  assign stage_frame_b = stage_frames[P_FRAME_B +: FRAME_BITS];
  assign stage_frame_a = stage_frames[P_FRAME_A +: FRAME_BITS];
  assign stage_own_topology = {1'b1, 1'b1, stage_frames[P_LINK +: 16], stage_record[R_TCOUNT +: 5 + 16 + 3 + 4]};

  logic [1:0]            first_entry;
  logic [1:0]            second_entry;

  assign first_entry = alloc_pos[1:0];
  assign second_entry = alloc_pos[1:0] + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pos <= 3'd0;
    end else begin
      alloc_pos <= alloc_pos_next;
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      hdr_header[first_entry] <= header_of(stage_frame_b, stage_frames[P_COUNT_B +: 5], 46'd0);
      hdr_mask[first_entry] <= stage_record[R_MASK_B +: 16];
      hdr_addr[first_entry] <= stage_frames[P_OVERFLOW_ADDR +: 32];
      hdr_own[first_entry] <= 1'b0;
      hdr_header[second_entry] <= header_of(stage_frame_a, stage_record[R_VCOUNT +: 5], stage_own_topology);
      hdr_mask[second_entry] <= stage_record[R_MASK_A +: 16];
      hdr_addr[second_entry] <= stage_frames[P_OWN_ADDR +: 32];
      hdr_own[second_entry] <= 1'b1;
      lane_own[first_entry] <= 1'b0;
      lane_shift[first_entry] <= stage_frame_b[F_SHIFT +: 27];
      lane_origin[first_entry] <= stage_frame_b[F_ORIGIN +: 48];
      lane_slot[first_entry] <= stage_frames[P_SLOT +: 5];
      lane_own[second_entry] <= 1'b1;
      lane_shift[second_entry] <= stage_frame_a[F_SHIFT +: 27];
      lane_origin[second_entry] <= stage_frame_a[F_ORIGIN +: 48];
      lane_slot[second_entry] <= stage_frames[P_SLOT +: 5];
    end else if (capture && e3_set == SET_WHOLE) begin
      hdr_header[first_entry] <= header_of(e3_frame, block_vcount, whole_topology);
      hdr_mask[first_entry] <= whole_mask;
      hdr_addr[first_entry] <= own_addr;
      hdr_own[first_entry] <= 1'b1;
      lane_own[first_entry] <= 1'b1;
      lane_shift[first_entry] <= e3_shift;
      lane_origin[first_entry] <= e3_origin;
      lane_slot[first_entry] <= block_slot;
    end
  end

  // ===========================================================================
  // TOPOLOGY
  // ===========================================================================

  // One record is offered at a time, for the latest own pass, and that
  // pass's header waits until the record has gone.
  logic [RECORD_BITS-1:0] topo_record;
  logic [1:0]             topo_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      topo_valid <= 1'b0;
    end else if (insert || (capture && e3_set == SET_WHOLE)) begin
      topo_valid <= 1'b1;
    end else if (topo_ready) begin
      topo_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      topo_from_stage <= 1'b1;
      topo_entry <= second_entry;
    end else if (capture && e3_set == SET_WHOLE) begin
      topo_from_stage <= 1'b0;
      topo_entry <= first_entry;
      topo_record <= block_record;
    end
  end

  assign topo_data = topo_from_stage ? stage_record[RECORD_BITS-1:0] : topo_record;

  // ===========================================================================
  // SLOT HEADERS
  // ===========================================================================

  logic [1:0]     slot_index;

  assign slot_index = slot_pos[1:0];
  assign slot_valid = (headers_used != 3'd0) && !(topo_valid && topo_entry == slot_index);
  assign slot_own = hdr_own[slot_index];
  assign slot_header = hdr_header[slot_index];
  assign slot_mask = hdr_mask[slot_index];
  assign slot_addr = hdr_addr[slot_index];
  assign slot_width_x = 5'd10 + {1'b0, slot_header[H_WIDTH +: 4]};
  assign slot_width_y = 5'd10 + {1'b0, slot_header[H_WIDTH + 4 +: 4]};
  assign slot_width_z = 5'd10 + {1'b0, slot_header[H_WIDTH + 8 +: 4]};
  assign slot_take = slot_valid && slot_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_pos <= 3'd0;
      event_coarse <= 1'b0;
    end else begin
      event_coarse <= slot_take && slot_header[H_COARSE];
      if (slot_take) begin
        slot_pos <= slot_pos + 3'd1;
      end
    end
  end

  // ===========================================================================
  // VERTEX BUFFER READS
  // ===========================================================================

  // Rows are read without credit and the lane stages never stall. A row
  // whose first beat finds the output register still offered is dropped
  // with every row behind it, and reading restarts from it, so the vertex
  // buffer serves as the skid buffer. A pass keeps its lane entry, and its
  // vertex-buffer slot, until its last row is in the output register.
  logic           issue_row_now;
  logic           loss;
  logic [2:0]     tag_valid;       // read issued one, two, three cycles ago
  logic [2:0]     tag_pos [3];
  logic [1:0]     tag_row [3];

  logic [2:0]     issue_pos_next;

  assign issue_row_now = ring_pending && !issue_pause;
  assign vbuf_rd_en = issue_row_now;
  assign vbuf_rd_row = {lane_slot[issue_pos[1:0]], issue_row};

  // LANE STAGES
  // s0 holds the row read, s1 and s2 follow the two stages inside the lanes.
  logic [2:0]     stage_valid;
  logic [2:0]     stage_beat;
  logic [2:0]     stage_pos [3];
  logic [1:0]     stage_row [3];
  logic [47:0]    stage_origin [3];
  logic [383:0]   s0_data;
  logic [26:0]    s0_shift;
  logic           out_first;
  logic           out_last;
  logic           out_load;
  logic [47:0]    lane_offset [LANES];

  assign out_first = (BEATS == 1) || !stage_beat[2];
  assign out_last = (BEATS == 1) || stage_beat[2];
  assign loss = stage_valid[2] && out_first && row_valid && !row_ready;
  assign out_load = stage_valid[2] && !loss;
  assign row_done = out_load && out_last && (stage_row[2] == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pos <= 3'd0;
      issue_row <= 2'd0;
      issue_pause <= 1'b0;
      tag_valid <= 3'd0;
    end else if (loss) begin
      issue_pos <= issue_pos_next;
      issue_row <= stage_row[2];
      issue_pause <= 1'b0;
      tag_valid <= 3'd0;
    end else begin
      issue_pause <= (BEATS > 1) && issue_row_now;
      tag_valid <= {tag_valid[1:0], issue_row_now};
      if (issue_row_now) begin
        issue_row <= issue_row + 2'd1;
        issue_pos <= issue_pos_next;
      end
    end
  end

  always_comb begin
    if (loss) begin
      issue_pos_next = stage_pos[2];
    end else if (issue_row_now && issue_row == 2'd3) begin
      issue_pos_next = issue_pos + 3'd1;
    end else begin
      issue_pos_next = issue_pos;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_last_pass <= 1'b0;
    end else begin
      ring_last_pass <= (alloc_pos_next - issue_pos_next == 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    tag_pos[0] <= issue_pos;
    tag_row[0] <= issue_row;
    for (int stage = 1; stage < 3; stage++) begin
      tag_pos[stage] <= tag_pos[stage - 1];
      tag_row[stage] <= tag_row[stage - 1];
    end
  end

  // A row stays in s0 for BEATS cycles, since reads are spaced that far.
  always_ff @(posedge clk) begin
    if (!rst_n || loss) begin
      stage_valid <= 3'd0;
      stage_beat[0] <= 1'b0;
    end else begin
      if (tag_valid[2]) begin
        stage_valid[0] <= 1'b1;
        stage_beat[0] <= 1'b0;
      end else begin
        stage_valid[0] <= stage_valid[0] && (BEATS > 1) && !stage_beat[0];
        stage_beat[0] <= stage_valid[0] && !stage_beat[0];
      end
      stage_valid[2:1] <= stage_valid[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[2]) begin
      s0_data <= vbuf_rd_data;
      s0_shift <= lane_shift[tag_pos[2][1:0]];
      stage_pos[0] <= tag_pos[2];
      stage_row[0] <= tag_row[2];
      stage_origin[0] <= lane_origin[tag_pos[2][1:0]];
    end
    for (int stage = 1; stage < 3; stage++) begin
      if (stage_valid[stage - 1]) begin
        stage_beat[stage] <= stage_beat[stage - 1];
        stage_pos[stage] <= stage_pos[stage - 1];
        stage_row[stage] <= stage_row[stage - 1];
        stage_origin[stage] <= stage_origin[stage - 1];
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    localparam int SECOND = (LANES + lane < 4) ? (LANES + lane) : 3;
    logic [95:0] vertex;

    if (BEATS == 1) begin : gen_one_beat
      assign vertex = s0_data[96*lane +: 96];
    end else begin : gen_two_beats
      assign vertex = stage_beat[0] ? s0_data[96*SECOND +: 96] : s0_data[96*lane +: 96];
    end

    rfu_lane u_lane (
      .clk            (clk),
      .load           (stage_valid[0]),
      .vertex         (vertex),
      .shift_base     (s0_shift),
      .origin_negated (stage_origin[2]),
      .offset         (lane_offset[lane])
    );
  end

  // ===========================================================================
  // OFFSET ROWS
  // ===========================================================================

  // Vertex f of a row comes from lane f mod LANES in beat f / LANES.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else if (out_load) begin
      row_valid <= out_last;
    end else if (row_ready) begin
      row_valid <= 1'b0;
    end
  end

  for (genvar field = 0; field < 4; field++) begin : gen_field
    always_ff @(posedge clk) begin
      if (out_load && (stage_beat[2] == ((field / LANES) != 0))) begin
        row_data[48*field +: 48] <= lane_offset[field % LANES];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pos <= 3'd0;
      vbuf_release <= 1'b0;
    end else begin
      vbuf_release <= row_done && lane_own[stage_pos[2][1:0]];
      if (row_done) begin
        done_pos <= done_pos + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    vbuf_release_slot <= lane_slot[stage_pos[2][1:0]];
  end

endmodule
