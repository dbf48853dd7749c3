// Encode control: frame choice, split decision, lane passes, slot headers and leaf boxes.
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
  output logic           vbuf_rd_en,
  output logic [6:0]     vbuf_rd_row,
  input  logic [383:0]   vbuf_rd_data,

  // TOPOLOGY QUEUE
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

  // FUNCTIONS

  // Step exponent max(bmax, 24) - 23 + precision + k, held at 255 so that
  // values outside the specified range cannot wrap the field.
  function automatic logic [7:0] step_exponent(
    input logic [7:0]  low,         // exponent fields of the extremes
    input logic [7:0]  high,
    input logic [3:0]  allowed,
    input logic        coarser
  );
    logic [7:0] largest;
    logic [8:0] sum;
    largest = (low > high) ? low : high;
    if (largest < 8'd24) begin
      largest = 8'd24;
    end
    sum = {1'b0, largest} - 9'd23 + {5'd0, allowed} + {8'd0, coarser};
    step_exponent = sum[8] ? 8'd255 : sum[7:0];
  endfunction

  function automatic logic [7:0] saturate_increment(input logic [7:0] exponent);
    saturate_increment = (exponent == 8'd255) ? 8'd255 : (exponent + 8'd1);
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

  // Order of two binary32 values. Zero is always written as +0.0.
  function automatic logic float_less(input logic [31:0] a, input logic [31:0] b);
    if (a[31] != b[31]) begin
      float_less = a[31];
    end else if (a[31]) begin
      float_less = a[30:0] > b[30:0];
    end else begin
      float_less = a[30:0] < b[30:0];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // DECISION STATE
  // ---------------------------------------------------------------------------

  logic           block_busy;
  logic           block_gen;
  logic [1:0]     block_mode;
  logic [575:0]   block_box;
  logic [4:0]     block_slot;
  logic [4:0]     block_vcount;
  logic [4:0]     block_tcount;
  logic           block_single;      // one triangle or none, never split
  logic [15:0]    block_parent;
  logic [2:0]     block_child;
  logic [3:0]     block_children;
  logic [15:0]    block_link;
  logic           block_linked;
  logic           block_split;
  logic [15:0]    block_mask_a;
  logic [15:0]    block_mask_b;
  logic [5:0]     issue_count [3];   // next k to issue, per set
  logic [23:0]    next_exponent [3]; // step exponents of that k, per set
  logic [4:0]     expect_count [3];  // smallest k not yet known to fail, per set
  logic [2:0]     resolved;
  logic           alternate;
  logic [1:0]     alloc_ptr;

  // Sizes per set, one cycle behind the block registers
  logic [4:0]     count_whole;
  logic [4:0]     count_a;
  logic [4:0]     count_b;
  logic [11:0]    limit_whole;
  logic [11:0]    limit_a;
  logic [11:0]    limit_b;

  // ---------------------------------------------------------------------------
  // EVALUATION PIPELINE
  // ---------------------------------------------------------------------------

  logic           issue_valid;
  logic           issue_gen;
  logic [1:0]     issue_set;
  logic [4:0]     issue_k;
  logic [23:0]    issue_exponent;
  logic [191:0]   issue_values;     // lo x, y, z, hi x, y, z of the set

  logic           e1_valid;
  logic           e1_gen;
  logic [1:0]     e1_set;
  logic [4:0]     e1_k;
  logic [23:0]    e1_exponent;
  logic [31:0]    e1_value [6];
  logic [23:0]    e1_magnitude [6];
  logic [5:0]     e1_round;
  logic [5:0]     e1_sticky;
  logic [4:0]     e1_distance [6];

  logic           e2_valid;
  logic           e2_gen;
  logic [1:0]     e2_set;
  logic [4:0]     e2_k;
  logic [23:0]    e2_exponent;
  logic [31:0]    e2_grid [6];      // extremes on the grid, binary32
  logic [47:0]    e2_origin;        // low 16 bits of the origin index per axis
  logic [2:0]     e2_over;
  logic [5:0]     e2_high [3];

  logic           e3_valid;
  logic           e3_gen;
  logic [1:0]     e3_set;
  logic [4:0]     e3_k;
  logic [23:0]    e3_exponent;
  logic [31:0]    e3_grid [6];
  logic [47:0]    e3_origin;
  logic [8:0]     e3_code;
  logic           e3_fit;

  // ---------------------------------------------------------------------------
  // SLOT RINGS
  // ---------------------------------------------------------------------------
  // A pass has a position (alloc_ptr and the pointers below count positions).
  // Its header part lives in header entry position[0] until its slot header
  // and leaf step are done, and its lane part in lane entry position[1:0]
  // until its last row has been read.

  logic [1:0]     hdr_valid;
  logic [1:0]     hdr_sent;
  logic [1:0]     hdr_stepped;
  logic [1:0]     hdr_own;
  logic [1:0]     hdr_first;
  logic [95:0]    hdr_low [2];
  logic [95:0]    hdr_high [2];
  logic [23:0]    hdr_exponent [2];
  logic [8:0]     hdr_code [2];
  logic [1:0]     hdr_coarse;
  logic [15:0]    hdr_mask [2];
  logic [4:0]     hdr_vcount [2];
  logic [4:0]     hdr_tcount [2];
  logic [15:0]    hdr_parent [2];
  logic [2:0]     hdr_child [2];
  logic [3:0]     hdr_children [2];
  logic [15:0]    hdr_link [2];
  logic [31:0]    hdr_addr [2];
  logic [1:0]     hdr_linked;
  logic [1:0]     hdr_split;

  logic [3:0]     lane_valid;
  logic [3:0]     lane_issued;
  logic [3:0]     lane_own;
  logic [23:0]    lane_exponent [4];
  logic [47:0]    lane_origin [4];
  logic [4:0]     lane_slot [4];

  logic [1:0]     issue_ptr;
  logic [1:0]     issue_row;
  logic           issue_pause;
  logic [1:0]     slot_ptr;
  logic [1:0]     leaf_ptr;
  logic [23:0]    block_index;      // own slots captured in this job

  // ---------------------------------------------------------------------------
  // RESULT HANDLING
  // ---------------------------------------------------------------------------

  logic           set_active;
  logic           result_live;
  logic           result_fail;
  logic           result_fit;
  logic [1:0]     target_ptr;
  logic           target_free;
  logic           stall;
  logic           capture;
  logic           completes;
  logic           finishing;
  logic           probe_fail;
  logic           can_split;
  logic           accept_open;
  logic           accept;

  always_comb begin
    case (block_mode)
      MODE_SPLIT: set_active = (e3_set == SET_A) || (e3_set == SET_B);
      default: set_active = (e3_set == SET_WHOLE);
    endcase
  end

  assign result_live = e3_valid && block_busy && (e3_gen == block_gen) && set_active && !resolved[e3_set] && (e3_k == expect_count[e3_set]);
  assign result_fail = result_live && !e3_fit;
  assign result_fit = result_live && e3_fit;

  // Half B goes to the first position of a split block and half A to the second.
  assign target_ptr = (e3_set == SET_A) ? (alloc_ptr + 2'd1) : alloc_ptr;
  assign target_free = !hdr_valid[target_ptr[0]] && !lane_valid[target_ptr];
  assign stall = result_fit && !target_free;
  assign capture = result_fit && target_free;
  assign completes = (e3_set == SET_WHOLE) || ((e3_set == SET_A) && resolved[SET_B]) || ((e3_set == SET_B) && resolved[SET_A]);
  assign finishing = capture && completes;

  assign probe_fail = result_fail && (block_mode == MODE_PROBE);
  assign can_split = !block_single && (block_linked || ({1'b0, overflow_next} < overflow_limit));

  // ---------------------------------------------------------------------------
  // BLOCK INTAKE
  // ---------------------------------------------------------------------------
  // The record and the box are taken together, and the record goes on to the
  // writer's topology queue in the same transfer.

  assign accept_open = (!block_busy || finishing) && !stall;
  assign accept = rec_valid && box_valid && topo_ready && accept_open;
  assign rec_ready = box_valid && topo_ready && accept_open;
  assign box_ready = rec_valid && topo_ready && accept_open;
  assign topo_valid = rec_valid && box_valid && accept_open;
  assign topo_data = rec_data[RECORD_BITS-1:0];

  // ---------------------------------------------------------------------------
  // ISSUE
  // ---------------------------------------------------------------------------

  logic           want_whole;
  logic           want_a;
  logic           want_b;
  logic           issue_any;
  logic [1:0]     issue_choice;
  logic [4:0]     choice_k;
  logic [23:0]    first_exponent;
  logic [23:0]    base_exponent [3];

  assign want_whole = !resolved[SET_WHOLE] && !issue_count[SET_WHOLE][5];
  assign want_a = !resolved[SET_A] && !issue_count[SET_A][5];
  assign want_b = !resolved[SET_B] && !issue_count[SET_B][5];

  // Before the whole block's first result is known, the halves of a block
  // that may split, or the coarser frames of one that cannot, are tried ahead.
  always_comb begin
    issue_any = 1'b0;
    issue_choice = SET_WHOLE;
    if (block_mode == MODE_WHOLE || (block_mode == MODE_PROBE && block_single)) begin
      issue_any = want_whole;
      issue_choice = SET_WHOLE;
    end else if (want_a && want_b) begin
      issue_any = 1'b1;
      issue_choice = alternate ? SET_B : SET_A;
    end else if (want_a) begin
      issue_any = 1'b1;
      issue_choice = SET_A;
    end else if (want_b) begin
      issue_any = 1'b1;
      issue_choice = SET_B;
    end
  end

  assign choice_k = issue_count[issue_choice][4:0];

  // The whole block's first frame is issued as the block is taken, so its next exponent is one step coarser.
  for (genvar axis = 0; axis < 3; axis++) begin : gen_issue_exponent
    assign first_exponent[8*axis +: 8] = step_exponent(box_data[32*axis + 23 +: 8], box_data[96 + 32*axis + 23 +: 8], precision, 1'b0);
    assign base_exponent[SET_WHOLE][8*axis +: 8] = step_exponent(box_data[32*axis + 23 +: 8], box_data[96 + 32*axis + 23 +: 8], precision, 1'b1);
    assign base_exponent[SET_A][8*axis +: 8] = step_exponent(box_data[192 + 32*axis + 23 +: 8], box_data[288 + 32*axis + 23 +: 8], precision, 1'b0);
    assign base_exponent[SET_B][8*axis +: 8] = step_exponent(box_data[384 + 32*axis + 23 +: 8], box_data[480 + 32*axis + 23 +: 8], precision, 1'b0);
  end

  logic           issue_next;

  assign issue_next = block_busy && !finishing && !stall && issue_any;

  // ---------------------------------------------------------------------------
  // DECISION CONTROL
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_busy <= 1'b0;
      block_gen <= 1'b0;
      block_mode <= MODE_PROBE;
      resolved <= 3'b000;
      alternate <= 1'b0;
      alloc_ptr <= 2'd0;
      for (int set_index = 0; set_index < 3; set_index++) begin
        issue_count[set_index] <= 6'd0;
        expect_count[set_index] <= 5'd0;
      end
    end else begin
      if (finishing) begin
        alloc_ptr <= alloc_ptr + (block_split ? 2'd2 : 2'd1);
      end

      if (accept) begin
        block_busy <= 1'b1;
        block_gen <= !block_gen;
        block_mode <= MODE_PROBE;
        resolved <= 3'b000;
        alternate <= 1'b0;
        issue_count[SET_WHOLE] <= 6'd1;
        issue_count[SET_A] <= 6'd0;
        issue_count[SET_B] <= 6'd0;
        for (int set_index = 0; set_index < 3; set_index++) begin
          expect_count[set_index] <= 5'd0;
        end
      end else begin
        if (finishing) begin
          block_busy <= 1'b0;
        end

        if (capture) begin
          resolved[e3_set] <= 1'b1;
        end

        if (result_fail) begin
          expect_count[e3_set] <= expect_count[e3_set] + 5'd1;
        end

        if (probe_fail) begin
          block_mode <= can_split ? MODE_SPLIT : MODE_WHOLE;
        end

        if (issue_next) begin
          issue_count[issue_choice] <= issue_count[issue_choice] + 6'd1;
          if (issue_choice != SET_WHOLE) begin
            alternate <= !alternate;
          end
        end
      end
    end
  end

  // Next step exponent per set
  always_ff @(posedge clk) begin
    if (accept) begin
      for (int set_index = 0; set_index < 3; set_index++) begin
        next_exponent[set_index] <= base_exponent[set_index];
      end
    end else if (issue_next) begin
      for (int axis = 0; axis < 3; axis++) begin
        next_exponent[issue_choice][8*axis +: 8] <= saturate_increment(next_exponent[issue_choice][8*axis +: 8]);
      end
    end
  end

  // Block registers
  always_ff @(posedge clk) begin
    if (accept) begin
      block_box <= box_data;
      block_slot <= box_slot;
      block_vcount <= rec_data[R_VCOUNT +: 5];
      block_tcount <= rec_data[R_TCOUNT +: 5];
      block_single <= (rec_data[R_TCOUNT +: 5] < 5'd2);
      block_parent <= rec_data[R_PARENT +: 16];
      block_child <= rec_data[R_CHILD +: 3];
      block_children <= rec_data[R_CHILDREN +: 4];
      block_link <= rec_data[R_LINK +: 16];
      block_linked <= rec_data[R_LINKED];
      block_split <= 1'b0;
      block_mask_a <= rec_data[R_MASK_A +: 16];
      block_mask_b <= rec_data[R_MASK_B +: 16];
    end else if (probe_fail && can_split) begin
      block_split <= 1'b1;
      block_linked <= 1'b1;
      if (!block_linked) begin
        block_link <= overflow_next;
      end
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
  // stays within the slot's bits left over after n offsets of 30 bits.
  always_ff @(posedge clk) begin
    count_whole <= block_vcount;
    count_a <= ones(block_mask_a);
    count_b <= ones(block_mask_b);
    limit_whole <= 12'd800 - 12'd38 * {7'd0, block_vcount} - 12'd12 * {7'd0, block_tcount};
    limit_a <= 12'd800 - 12'd8 * {7'd0, block_vcount} - 12'd12 * {7'd0, block_tcount} - 12'd30 * {7'd0, ones(block_mask_a)};
    limit_b <= 12'd832 - 12'd30 * {7'd0, ones(block_mask_b)};
  end

  // ---------------------------------------------------------------------------
  // EVALUATION STAGES
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
    end else if (!stall) begin
      issue_valid <= accept || issue_next;
      e1_valid <= issue_valid;
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
    end
  end

  // Issue
  always_ff @(posedge clk) begin
    if (!stall) begin
      if (accept) begin
        issue_gen <= !block_gen;
        issue_set <= SET_WHOLE;
        issue_k <= 5'd0;
        issue_exponent <= first_exponent;
        issue_values <= box_data[191:0];
      end else begin
        issue_gen <= block_gen;
        issue_set <= issue_choice;
        issue_k <= choice_k;
        issue_exponent <= next_exponent[issue_choice];
        issue_values <= block_box[192*issue_choice +: 192];
      end
    end
  end

  // Stage 1: align the six extremes of the set
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]     align_sign;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0]    align_magnitude [6];
  logic [5:0]     align_round;
  logic [5:0]     align_sticky;
  logic [4:0]     align_distance [6];

  for (genvar value_index = 0; value_index < 6; value_index++) begin : gen_align
    rfu_grid_align u_align (
      .value      (issue_values[32*value_index +: 32]),
      .exponent   (issue_exponent[8*(value_index % 3) +: 8]),
      .sign       (align_sign[value_index]),
      .magnitude  (align_magnitude[value_index]),
      .round_bit  (align_round[value_index]),
      .sticky_bit (align_sticky[value_index]),
      .distance   (align_distance[value_index])
    );
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      e1_gen <= issue_gen;
      e1_set <= issue_set;
      e1_k <= issue_k;
      e1_exponent <= issue_exponent;
      e1_round <= align_round;
      e1_sticky <= align_sticky;
      for (int value_index = 0; value_index < 6; value_index++) begin
        e1_value[value_index] <= issue_values[32*value_index +: 32];
        e1_magnitude[value_index] <= align_magnitude[value_index];
        e1_distance[value_index] <= align_distance[value_index];
      end
    end
  end

  // Stage 2: round, and the largest offset per axis
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0]    round_index [3];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [25:0]    span [3];
  logic [31:0]    grid_value [6];

  for (genvar value_index = 0; value_index < 3; value_index++) begin : gen_round
    rfu_grid_round u_round (
      .sign       (e1_value[value_index][31]),
      .magnitude  (e1_magnitude[value_index]),
      .round_bit  (e1_round[value_index]),
      .sticky_bit (e1_sticky[value_index]),
      .mode       (2'd0),
      .index      (round_index[value_index])
    );
  end

  for (genvar value_index = 0; value_index < 6; value_index++) begin : gen_value
    rfu_grid_value u_value (
      .value      (e1_value[value_index]),
      .exponent   (e1_exponent[8*(value_index % 3) +: 8]),
      .distance   (e1_distance[value_index]),
      .round_bit  (e1_round[value_index]),
      .sticky_bit (e1_sticky[value_index]),
      .grid_value (grid_value[value_index])
    );
  end

  // The span q(hi) - q(lo) is formed from the aligned magnitudes in one
  // addition instead of after both roundings, to keep the stage short. With
  // a signed magnitude M and rounding carry c, q = (M ^ s) + (c ^ s), so the
  // span is (Mh ^ sh) + ~(Ml ^ sl) + 1 + (ch ^ sh) - (cl ^ sl).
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

    assign low_sign = e1_value[axis][31];
    assign high_sign = e1_value[axis + 3][31];
    assign low_carry = (low_sign ? (e1_round[axis] & e1_sticky[axis]) : e1_round[axis]) ^ low_sign;
    assign high_carry = (high_sign ? (e1_round[axis + 3] & e1_sticky[axis + 3]) : e1_round[axis + 3]) ^ high_sign;
    assign carry_in = 2'd1 + {1'b0, high_carry} - {1'b0, low_carry};
    assign high_term = {2'b00, e1_magnitude[axis + 3]} ^ {26{high_sign}};
    assign low_term = ~({2'b00, e1_magnitude[axis]} ^ {26{low_sign}});
    assign partial_sum = high_term ^ low_term ^ {24'd0, carry_in};
    assign partial_carry = {(high_term[24:0] & low_term[24:0]) | (high_term[24:0] & {23'd0, carry_in}) | (low_term[24:0] & {23'd0, carry_in}), 1'b0};
    assign span[axis] = partial_sum + partial_carry;
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      e2_gen <= e1_gen;
      e2_set <= e1_set;
      e2_k <= e1_k;
      e2_exponent <= e1_exponent;
      for (int value_index = 0; value_index < 6; value_index++) begin
        e2_grid[value_index] <= grid_value[value_index];
      end
      for (int axis = 0; axis < 3; axis++) begin
        e2_origin[16*axis +: 16] <= round_index[axis][15:0];
        e2_over[axis] <= |span[axis][25:16];
        e2_high[axis] <= span[axis][15:10];
      end
    end
  end

  // Stage 3: widths and the fit test
  logic [8:0]     size_code;
  logic [4:0]     code_sum;
  logic [4:0]     set_count;
  logic [11:0]    set_limit;
  logic [9:0]     size_extra;
  logic           size_fits;

  for (genvar axis = 0; axis < 3; axis++) begin : gen_code
    assign size_code[3*axis +: 3] = width_code(e2_high[axis]);
  end

  always_comb begin
    case (e2_set)
      SET_A: begin
        set_count = count_a;
        set_limit = limit_a;
      end
      SET_B: begin
        set_count = count_b;
        set_limit = limit_b;
      end
      default: begin
        set_count = count_whole;
        set_limit = limit_whole;
      end
    endcase
  end

  assign code_sum = {2'd0, size_code[2:0]} + {2'd0, size_code[5:3]} + {2'd0, size_code[8:6]};
  assign size_extra = {5'd0, set_count} * {5'd0, code_sum};
  assign size_fits = !(|e2_over) && ($signed({2'b00, size_extra}) <= $signed(set_limit));

  // The last step exponent that is tried is taken as it is, to bound the
  // search for inputs outside the specified range.
  always_ff @(posedge clk) begin
    if (!stall) begin
      e3_gen <= e2_gen;
      e3_set <= e2_set;
      e3_k <= e2_k;
      e3_exponent <= e2_exponent;
      e3_code <= size_code;
      e3_fit <= size_fits || (e2_k == 5'd31);
      e3_origin <= e2_origin;
      for (int value_index = 0; value_index < 6; value_index++) begin
        e3_grid[value_index] <= e2_grid[value_index];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // CAPTURE INTO THE RINGS
  // ---------------------------------------------------------------------------

  logic [15:0]    whole_mask;
  logic [31:0]    capture_addr;

  assign capture_addr = (e3_set == SET_B) ? (overflow_base + {15'd0, block_link, 1'b0}) : (block_base + {7'd0, block_index, 1'b0});
  assign whole_mask = (block_vcount >= 5'd16) ? 16'hFFFF : ((16'd1 << block_vcount) - 16'd1);

  // Header part
  logic           slot_take;
  logic           leaf_step;
  logic [1:0]     sent_now;
  logic [1:0]     stepped_now;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (capture && target_ptr[0] == entry[0]) begin
        hdr_own[entry] <= (e3_set != SET_B);
        hdr_first[entry] <= (e3_set != SET_A);
        hdr_low[entry] <= {e3_grid[2], e3_grid[1], e3_grid[0]};
        hdr_high[entry] <= {e3_grid[5], e3_grid[4], e3_grid[3]};
        hdr_exponent[entry] <= e3_exponent;
        hdr_code[entry] <= e3_code;
        hdr_coarse[entry] <= (e3_k != 5'd0);
        hdr_vcount[entry] <= (e3_set == SET_B) ? count_b : block_vcount;
        hdr_tcount[entry] <= block_tcount;
        hdr_parent[entry] <= block_parent;
        hdr_child[entry] <= block_child;
        hdr_children[entry] <= block_children;
        hdr_link[entry] <= block_link;
        hdr_addr[entry] <= capture_addr;
        hdr_linked[entry] <= block_linked;
        hdr_split[entry] <= block_split;
        case (e3_set)
          SET_A: hdr_mask[entry] <= block_mask_a;
          SET_B: hdr_mask[entry] <= block_mask_b;
          default: hdr_mask[entry] <= whole_mask;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_valid <= 2'b00;
      hdr_sent <= 2'b00;
      hdr_stepped <= 2'b00;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (capture && target_ptr[0] == entry[0]) begin
          hdr_valid[entry] <= 1'b1;
          hdr_sent[entry] <= 1'b0;
          hdr_stepped[entry] <= 1'b0;
        end else begin
          if (sent_now[entry]) begin
            hdr_sent[entry] <= 1'b1;
          end
          if (stepped_now[entry]) begin
            hdr_stepped[entry] <= 1'b1;
          end
          if ((hdr_sent[entry] || sent_now[entry]) && (hdr_stepped[entry] || stepped_now[entry])) begin
            hdr_valid[entry] <= 1'b0;
          end
        end
      end
    end
  end

  // Lane part
  logic           row_capture;
  logic           row_loss;
  logic           issue_row_now;
  logic           tag1_valid;
  logic [1:0]     tag1_ptr;
  logic [1:0]     tag1_row;
  logic           tag2_valid;
  logic [1:0]     tag2_ptr;
  logic [1:0]     tag2_row;
  logic           tag3_valid;
  logic [1:0]     tag3_ptr;
  logic [1:0]     tag3_row;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (capture && target_ptr == entry[1:0]) begin
        lane_own[entry] <= (e3_set != SET_B);
        lane_exponent[entry] <= e3_exponent;
        lane_origin[entry] <= e3_origin;
        lane_slot[entry] <= block_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 4'b0000;
      lane_issued <= 4'b0000;
    end else begin
      for (int entry = 0; entry < 4; entry++) begin
        if (capture && target_ptr == entry[1:0]) begin
          lane_valid[entry] <= 1'b1;
          lane_issued[entry] <= 1'b0;
        end else begin
          if (issue_row_now && issue_ptr == entry[1:0] && issue_row == 2'd3) begin
            lane_issued[entry] <= 1'b1;
          end
          if (row_loss && tag3_ptr == entry[1:0]) begin
            lane_issued[entry] <= 1'b0;
          end
          if (row_capture && tag3_ptr == entry[1:0] && tag3_row == 2'd3) begin
            lane_valid[entry] <= 1'b0;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // VERTEX BUFFER READS
  // ---------------------------------------------------------------------------
  // Rows are read ahead without credit. A row that arrives while the first
  // lane stage is full is dropped, and reading restarts from it, so the vertex
  // buffer serves as the skid buffer. Its slot is held until the last row is in.

  logic           s0_valid;
  logic           s0_free;
  logic           s0_move;
  logic           s0_last_beat;
  logic           s1_valid;
  logic           s1_free;
  logic           s1_move;
  logic           out_free;

  assign row_capture = tag3_valid && s0_free;
  assign row_loss = tag3_valid && !s0_free;
  assign issue_row_now = lane_valid[issue_ptr] && !lane_issued[issue_ptr] && !issue_pause && !row_loss;

  assign vbuf_rd_en = issue_row_now;
  assign vbuf_rd_row = {lane_slot[issue_ptr], issue_row};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_ptr <= 2'd0;
      issue_row <= 2'd0;
      issue_pause <= 1'b0;
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
      tag3_valid <= 1'b0;
      vbuf_release <= 1'b0;
    end else begin
      issue_pause <= (BEATS > 1) && issue_row_now;
      vbuf_release <= row_capture && (tag3_row == 2'd3) && lane_own[tag3_ptr];
      if (row_loss) begin
        issue_ptr <= tag3_ptr;
        issue_row <= tag3_row;
        tag1_valid <= 1'b0;
        tag2_valid <= 1'b0;
        tag3_valid <= 1'b0;
      end else begin
        tag1_valid <= issue_row_now;
        tag2_valid <= tag1_valid;
        tag3_valid <= tag2_valid;
        if (issue_row_now) begin
          issue_row <= issue_row + 2'd1;
          if (issue_row == 2'd3) begin
            issue_ptr <= issue_ptr + 2'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    tag1_ptr <= issue_ptr;
    tag1_row <= issue_row;
    tag2_ptr <= tag1_ptr;
    tag2_row <= tag1_row;
    tag3_ptr <= tag2_ptr;
    tag3_row <= tag2_row;
  end

  // ---------------------------------------------------------------------------
  // LANES
  // ---------------------------------------------------------------------------

  logic [383:0]   s0_row;
  logic [23:0]    s0_exponent;
  logic [47:0]    s0_origin;
  logic           s0_beat;
  logic           s1_beat;
  logic [47:0]    s1_origin;
  logic [47:0]    lane_offset [LANES];

  assign out_free = !row_valid || row_ready;
  assign s1_free = !s1_valid || out_free;
  assign s1_move = s1_valid && out_free;
  assign s0_last_beat = (BEATS == 1) || s0_beat;
  assign s0_move = s0_valid && s1_free;
  assign s0_free = !s0_valid || (s0_move && s0_last_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_beat <= 1'b0;
      s1_valid <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      if (row_capture) begin
        s0_valid <= 1'b1;
        s0_beat <= 1'b0;
      end else if (s0_move) begin
        s0_valid <= !s0_last_beat;
        s0_beat <= !s0_last_beat;
      end

      if (s0_move) begin
        s1_valid <= 1'b1;
      end else if (s1_move) begin
        s1_valid <= 1'b0;
      end

      if (s1_move) begin
        row_valid <= (BEATS == 1) || s1_beat;
      end else if (row_ready) begin
        row_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_capture) begin
      s0_row <= vbuf_rd_data;
      s0_exponent <= lane_exponent[tag3_ptr];
      s0_origin <= lane_origin[tag3_ptr];
    end
    if (s0_move) begin
      s1_beat <= s0_beat;
      s1_origin <= s0_origin;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    localparam int SECOND = (LANES + lane < 4) ? (LANES + lane) : 3;
    logic [95:0] vertex;

    assign vertex = s0_beat ? s0_row[96*SECOND +: 96] : s0_row[96*lane +: 96];

    rfu_lane u_lane (
      .clk      (clk),
      .load     (s0_move),
      .vertex   (vertex),
      .exponent (s0_exponent),
      .origin   (s1_origin),
      .offset   (lane_offset[lane])
    );
  end

  // Row assembly: vertex f of a row comes from lane f mod LANES in beat f / LANES.
  for (genvar field = 0; field < 4; field++) begin : gen_field
    always_ff @(posedge clk) begin
      if (s1_move && (s1_beat == ((field / LANES) != 0))) begin
        row_data[48*field +: 48] <= lane_offset[field % LANES];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // SLOT HEADERS
  // ---------------------------------------------------------------------------

  logic           slot_index;

  assign slot_index = slot_ptr[0];
  assign slot_valid = hdr_valid[slot_index] && !hdr_sent[slot_index];
  assign slot_own = hdr_own[slot_index];
  assign slot_mask = hdr_mask[slot_index];
  assign slot_width_x = 5'd10 + {2'd0, hdr_code[slot_index][2:0]};
  assign slot_width_y = 5'd10 + {2'd0, hdr_code[slot_index][5:3]};
  assign slot_width_z = 5'd10 + {2'd0, hdr_code[slot_index][8:6]};

  assign slot_header[H_ORIGIN +: 96] = hdr_low[slot_index];
  assign slot_header[H_EXP +: 24] = hdr_exponent[slot_index];
  assign slot_header[H_WIDTH +: 12] = {1'b0, hdr_code[slot_index][8:6], 1'b0, hdr_code[slot_index][5:3], 1'b0, hdr_code[slot_index][2:0]};
  assign slot_header[H_VCOUNT +: 5] = hdr_vcount[slot_index];
  assign slot_header[H_TCOUNT +: 5] = slot_own ? hdr_tcount[slot_index] : 5'd0;
  assign slot_header[H_PARENT +: 16] = slot_own ? hdr_parent[slot_index] : 16'd0;
  assign slot_header[H_CHILD +: 3] = slot_own ? hdr_child[slot_index] : 3'd0;
  assign slot_header[H_CHILDREN +: 4] = slot_own ? hdr_children[slot_index] : 4'd0;
  assign slot_header[H_LINK +: 16] = slot_own ? hdr_link[slot_index] : 16'd0;
  assign slot_header[H_LINKED] = slot_own && hdr_linked[slot_index];
  assign slot_header[H_SPLIT] = slot_own && hdr_split[slot_index];
  assign slot_header[H_COARSE] = hdr_coarse[slot_index];
  assign slot_header[HEADER_BITS-1:H_COARSE+1] = '0;

  assign slot_addr = hdr_addr[slot_index];

  assign slot_take = slot_valid && slot_ready;
  assign sent_now = slot_take ? (2'b01 << slot_index) : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ptr <= 2'd0;
      block_index <= 24'd0;
      event_coarse <= 1'b0;
    end else begin
      event_coarse <= slot_take && hdr_coarse[slot_index];
      if (slot_take) begin
        slot_ptr <= slot_ptr + 2'd1;
      end
      if (job_start) begin
        block_index <= 24'd0;
      end else if (capture && e3_set != SET_B) begin
        block_index <= block_index + 24'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // LEAF BOX
  // ---------------------------------------------------------------------------
  // The first pass of a block loads the box and a second pass widens it.

  logic           leaf_index;
  logic [95:0]    leaf_low;
  logic [95:0]    leaf_high;

  assign leaf_index = leaf_ptr[0];
  assign leaf_step = hdr_valid[leaf_index] && !hdr_stepped[leaf_index] && (!leaf_valid || leaf_ready);
  assign stepped_now = leaf_step ? (2'b01 << leaf_index) : 2'b00;
  assign leaf_box = {leaf_high, leaf_low};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_ptr <= 2'd0;
      leaf_valid <= 1'b0;
    end else begin
      if (leaf_step) begin
        leaf_ptr <= leaf_ptr + 2'd1;
        leaf_valid <= hdr_own[leaf_index];
      end else if (leaf_ready) begin
        leaf_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (leaf_step) begin
      for (int axis = 0; axis < 3; axis++) begin
        if (hdr_first[leaf_index] || float_less(hdr_low[leaf_index][32*axis +: 32], leaf_low[32*axis +: 32])) begin
          leaf_low[32*axis +: 32] <= hdr_low[leaf_index][32*axis +: 32];
        end
        if (hdr_first[leaf_index] || float_less(leaf_high[32*axis +: 32], hdr_high[leaf_index][32*axis +: 32])) begin
          leaf_high[32*axis +: 32] <= hdr_high[leaf_index][32*axis +: 32];
        end
      end
      leaf_parent <= hdr_parent[leaf_index];
      leaf_child <= hdr_child[leaf_index];
      leaf_children <= hdr_children[leaf_index];
    end
  end

endmodule
