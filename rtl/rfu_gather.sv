// Vertex gather: position rows into the vertex buffer and the boxes of each block.
module rfu_gather
  import rfu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 job_start,

  input  logic                 pos_valid,
  output logic                 pos_ready,
  input  logic [LINE_BITS-1:0] pos_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]           pos_line,    // lines arrive in order, see line_next
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]           pos_vcount,
  input  logic [15:0]          pos_mask_a,
  input  logic [15:0]          pos_mask_b,

  output logic                 box_valid,
  input  logic                 box_ready,
  output logic [4:0]           box_slot,
  output logic [575:0]         box_data,

  input  logic                 vbuf_release,
  input  logic [4:0]           vbuf_release_slot,
  input  logic                 vbuf_rd_en,
  input  logic [6:0]           vbuf_rd_row,
  output logic [ROW_BITS-1:0]  vbuf_rd_data
);

  localparam int SETS = 3;    // whole block, half A, half B
  localparam int AXES = 3;

  function automatic logic order_before(input logic sign_i, input logic sign_j, input logic magnitude_below);
    order_before = (sign_i & ~sign_j) | (~sign_i & ~sign_j & magnitude_below) | (sign_i & sign_j & ~magnitude_below);
  endfunction

  // ===========================================================================
  // ROW FORMATION
  // ===========================================================================

  // Three lines carry four rows. Each line writes one row and leaves its upper
  // part in the carry register, and line 2 leaves a whole row, which is written
  // in the following cycle while pos_ready is held low.
  logic                pos_fire;
  logic                row3_cycle;
  logic                row_valid;
  logic [1:0]          row_index;
  logic [2:0]          line_next;      // one-hot, the line that comes next
  logic [2:0]          line_after;
  logic [ROW_BITS-1:0] row_data;
  logic [ROW_BITS-1:0] carry;
  logic [3:0]          row3_whole;
  logic [3:0]          row3_a;
  logic [3:0]          row3_b;
  logic                block_start;
  logic [4:0]          write_slot;     // slot of the block in progress
  logic [4:0]          alloc_slot;     // slot that the next block takes

  assign pos_fire = pos_valid & pos_ready;
  assign block_start = pos_fire & line_next[0];
  assign row_valid = pos_fire | row3_cycle;
  assign line_after = pos_fire ? {line_next[1:0], line_next[2]} : line_next;
  assign row_index = {row3_cycle | line_next[2], row3_cycle | line_next[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row3_cycle <= 1'b0;
      line_next <= 3'b001;
    end else begin
      row3_cycle <= pos_fire & line_next[2];
      line_next <= line_after;
    end
  end

  // Row select
  // Every 32-bit word of the row and of the carry register has its own copy
  // of the line state, so that no select drives more than about a hundred
  // loads. Each copy follows its own previous value, which keeps synthesis
  // from merging the copies.
  logic [3:0] word_pick [ROW_BITS/32];   // one-hot: line 0, 1, 2, row 3

  always_ff @(posedge clk) begin
    for (int w = 0; w < ROW_BITS/32; w++) begin
      if (!rst_n || word_pick[w][3]) begin
        word_pick[w] <= 4'b0001;
      end else if (pos_fire) begin
        word_pick[w] <= {word_pick[w][2:0], 1'b0};
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      row_data[32*w +: 32] = ({32{word_pick[w][0]}} & pos_data[32*w +: 32]) | ({32{~word_pick[w][0]}} & carry[32*w +: 32]);
    end
    for (int w = 4; w < 8; w++) begin
      row_data[32*w +: 32] = ({32{word_pick[w][0]}} & pos_data[32*w +: 32]) | ({32{word_pick[w][1]}} & pos_data[32*w - 128 +: 32]) | ({32{word_pick[w][2] | word_pick[w][3]}} & carry[32*w +: 32]);
    end
    for (int w = 8; w < 12; w++) begin
      row_data[32*w +: 32] = ({32{word_pick[w][0]}} & pos_data[32*w +: 32]) | ({32{word_pick[w][1]}} & pos_data[32*w - 128 +: 32]) | ({32{word_pick[w][2]}} & pos_data[32*w - 256 +: 32]) | ({32{word_pick[w][3]}} & carry[32*w +: 32]);
    end
  end

  // A line is never taken in the row 3 cycle, so the carry select needs only
  // the line bits of each copy.
  always_ff @(posedge clk) begin
    if (pos_fire) begin
      for (int w = 0; w < 4; w++) begin
        carry[32*w +: 32] <= ({32{word_pick[w][0]}} & pos_data[32*w + 384 +: 32]) | ({32{word_pick[w][1]}} & pos_data[32*w + 256 +: 32]) | ({32{word_pick[w][2]}} & pos_data[32*w + 128 +: 32]);
      end
      for (int w = 4; w < 8; w++) begin
        carry[32*w +: 32] <= word_pick[w][2] ? pos_data[32*w + 128 +: 32] : pos_data[32*w + 256 +: 32];
      end
      carry[383:256] <= pos_data[511:384];
      row3_whole <= {pos_vcount > 5'd15, pos_vcount > 5'd14, pos_vcount > 5'd13, pos_vcount > 5'd12};
      row3_a <= pos_mask_a[15:12];
      row3_b <= pos_mask_b[15:12];
    end
  end

  // Set membership of the row's four vertices
  logic [3:0] row_member [SETS];

  always_comb begin
    case (row_index)
      2'd0: begin
        row_member[0] = {pos_vcount > 5'd3, pos_vcount > 5'd2, pos_vcount > 5'd1, pos_vcount > 5'd0};
        row_member[1] = pos_mask_a[3:0];
        row_member[2] = pos_mask_b[3:0];
      end
      2'd1: begin
        row_member[0] = {pos_vcount > 5'd7, pos_vcount > 5'd6, pos_vcount > 5'd5, pos_vcount > 5'd4};
        row_member[1] = pos_mask_a[7:4];
        row_member[2] = pos_mask_b[7:4];
      end
      2'd2: begin
        row_member[0] = {pos_vcount > 5'd11, pos_vcount > 5'd10, pos_vcount > 5'd9, pos_vcount > 5'd8};
        row_member[1] = pos_mask_a[11:8];
        row_member[2] = pos_mask_b[11:8];
      end
      default: begin
        row_member[0] = row3_whole;
        row_member[1] = row3_a;
        row_member[2] = row3_b;
      end
    endcase
  end

  // ===========================================================================
  // ROW REGISTER
  // ===========================================================================

  // The formed row is registered before the reduction, so the 384-bit select
  // and the compares fall in different cycles.
  logic                held_valid;
  logic [1:0]          held_index;
  logic [4:0]          held_slot;
  logic [ROW_BITS-1:0] held_row;
  logic [3:0]          member [SETS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      held_index <= row_index;
      held_slot <= block_start ? alloc_slot : write_slot;
      held_row <= row_data;
      for (int s = 0; s < SETS; s++) begin
        member[s] <= row_member[s];
      end
    end
  end

  // ===========================================================================
  // VERTEX BUFFER
  // ===========================================================================

  rfu_regfile_128x64 u_vbuf_bank0 (
    .clk     (clk),
    .wr_en   (held_valid),
    .wr_addr ({held_slot, held_index}),
    .wr_data (held_row[63:0]),
    .rd_en   (vbuf_rd_en),
    .rd_addr (vbuf_rd_row),
    .rd_data (vbuf_rd_data[63:0])
  );

  rfu_regfile_128x64 u_vbuf_bank1 (
    .clk     (clk),
    .wr_en   (held_valid),
    .wr_addr ({held_slot, held_index}),
    .wr_data (held_row[127:64]),
    .rd_en   (vbuf_rd_en),
    .rd_addr (vbuf_rd_row),
    .rd_data (vbuf_rd_data[127:64])
  );

  rfu_regfile_128x64 u_vbuf_bank2 (
    .clk     (clk),
    .wr_en   (held_valid),
    .wr_addr ({held_slot, held_index}),
    .wr_data (held_row[191:128]),
    .rd_en   (vbuf_rd_en),
    .rd_addr (vbuf_rd_row),
    .rd_data (vbuf_rd_data[191:128])
  );

  rfu_regfile_128x64 u_vbuf_bank3 (
    .clk     (clk),
    .wr_en   (held_valid),
    .wr_addr ({held_slot, held_index}),
    .wr_data (held_row[255:192]),
    .rd_en   (vbuf_rd_en),
    .rd_addr (vbuf_rd_row),
    .rd_data (vbuf_rd_data[255:192])
  );

  rfu_regfile_128x64 u_vbuf_bank4 (
    .clk     (clk),
    .wr_en   (held_valid),
    .wr_addr ({held_slot, held_index}),
    .wr_data (held_row[319:256]),
    .rd_en   (vbuf_rd_en),
    .rd_addr (vbuf_rd_row),
    .rd_data (vbuf_rd_data[319:256])
  );

  rfu_regfile_128x64 u_vbuf_bank5 (
    .clk     (clk),
    .wr_en   (held_valid),
    .wr_addr ({held_slot, held_index}),
    .wr_data (held_row[383:320]),
    .rd_en   (vbuf_rd_en),
    .rd_addr (vbuf_rd_row),
    .rd_data (vbuf_rd_data[383:320])
  );

  // ===========================================================================
  // PAIRWISE ORDER
  // ===========================================================================

  // Values are ordered by sign and magnitude as stored. Every value with
  // exponent field 0 then lies between the negative and the positive normal
  // values, so the box is right for zeros without normalising them first.
  // Equal values may order either way, which keeps one magnitude compare for
  // each pair: i is before j when i is negative and j is not, or both are
  // positive and i is smaller, or both are negative and i is not smaller.
  logic [31:0] held_value [4][AXES];
  logic [5:0]  held_ahead [AXES];    // pairs 01 02 03 12 13 23

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      for (int a = 0; a < AXES; a++) begin
        held_value[v][a] = held_row[96*v + 32*a +: 32];
      end
    end
  end

  always_comb begin
    for (int a = 0; a < AXES; a++) begin
      held_ahead[a][0] = order_before(held_value[0][a][31], held_value[1][a][31], held_value[0][a][30:0] < held_value[1][a][30:0]);
      held_ahead[a][1] = order_before(held_value[0][a][31], held_value[2][a][31], held_value[0][a][30:0] < held_value[2][a][30:0]);
      held_ahead[a][2] = order_before(held_value[0][a][31], held_value[3][a][31], held_value[0][a][30:0] < held_value[3][a][30:0]);
      held_ahead[a][3] = order_before(held_value[1][a][31], held_value[2][a][31], held_value[1][a][30:0] < held_value[2][a][30:0]);
      held_ahead[a][4] = order_before(held_value[1][a][31], held_value[3][a][31], held_value[1][a][30:0] < held_value[3][a][30:0]);
      held_ahead[a][5] = order_before(held_value[2][a][31], held_value[3][a][31], held_value[2][a][30:0] < held_value[3][a][30:0]);
    end
  end

  // Winner selection
  // The minimum is the member before every other member and the maximum the
  // member after every other one, so exactly one vertex is selected for each.
  logic [3:0] held_min_select [SETS][AXES];
  logic [3:0] held_max_select [SETS][AXES];

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      for (int a = 0; a < AXES; a++) begin
        held_min_select[s][a][0] = member[s][0] & (~member[s][1] | held_ahead[a][0]) & (~member[s][2] | held_ahead[a][1]) & (~member[s][3] | held_ahead[a][2]);
        held_min_select[s][a][1] = member[s][1] & (~member[s][0] | ~held_ahead[a][0]) & (~member[s][2] | held_ahead[a][3]) & (~member[s][3] | held_ahead[a][4]);
        held_min_select[s][a][2] = member[s][2] & (~member[s][0] | ~held_ahead[a][1]) & (~member[s][1] | ~held_ahead[a][3]) & (~member[s][3] | held_ahead[a][5]);
        held_min_select[s][a][3] = member[s][3] & (~member[s][0] | ~held_ahead[a][2]) & (~member[s][1] | ~held_ahead[a][4]) & (~member[s][2] | ~held_ahead[a][5]);
        held_max_select[s][a][0] = member[s][0] & (~member[s][1] | ~held_ahead[a][0]) & (~member[s][2] | ~held_ahead[a][1]) & (~member[s][3] | ~held_ahead[a][2]);
        held_max_select[s][a][1] = member[s][1] & (~member[s][0] | held_ahead[a][0]) & (~member[s][2] | ~held_ahead[a][3]) & (~member[s][3] | ~held_ahead[a][4]);
        held_max_select[s][a][2] = member[s][2] & (~member[s][0] | held_ahead[a][1]) & (~member[s][1] | held_ahead[a][3]) & (~member[s][3] | ~held_ahead[a][5]);
        held_max_select[s][a][3] = member[s][3] & (~member[s][0] | held_ahead[a][2]) & (~member[s][1] | held_ahead[a][4]) & (~member[s][2] | held_ahead[a][5]);
      end
    end
  end

  // ===========================================================================
  // SELECT REGISTER
  // ===========================================================================

  // The selects are registered with a copy of the row, so that only their
  // 32-bit fanout and the multiplexers fall in the next cycle.
  logic              order_valid;
  logic [1:0]        order_index;
  logic [4:0]        order_slot;
  logic [SETS-1:0]   order_member;
  logic [31:0]       value [4][AXES];
  logic [3:0]        min_select [SETS][AXES];
  logic [3:0]        max_select [SETS][AXES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_valid <= 1'b0;
    end else begin
      order_valid <= held_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (held_valid) begin
      order_index <= held_index;
      order_slot <= held_slot;
      for (int s = 0; s < SETS; s++) begin
        order_member[s] <= |member[s];
        for (int a = 0; a < AXES; a++) begin
          min_select[s][a] <= held_min_select[s][a];
          max_select[s][a] <= held_max_select[s][a];
        end
      end
      for (int a = 0; a < AXES; a++) begin
        for (int v = 0; v < 4; v++) begin
          value[v][a] <= held_value[v][a];
        end
      end
    end
  end

  // ===========================================================================
  // ROW REDUCTION
  // ===========================================================================

  logic [31:0] row_min [SETS][AXES];
  logic [31:0] row_max [SETS][AXES];

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      for (int a = 0; a < AXES; a++) begin
        row_min[s][a] = 32'd0;
        row_max[s][a] = 32'd0;
        for (int v = 0; v < 4; v++) begin
          row_min[s][a] = row_min[s][a] | ({32{min_select[s][a][v]}} & value[v][a]);
          row_max[s][a] = row_max[s][a] | ({32{max_select[s][a][v]}} & value[v][a]);
        end
      end
    end
  end

  // ===========================================================================
  // CANDIDATE REGISTER
  // ===========================================================================

  logic              candidate_valid;
  logic              candidate_first;
  logic              candidate_last;
  logic [4:0]        candidate_slot;
  logic [SETS-1:0]   candidate_member;
  logic [31:0]       candidate_min [SETS][AXES];
  logic [31:0]       candidate_max [SETS][AXES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= order_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (order_valid) begin
      candidate_first <= order_index == 2'd0;
      candidate_last <= order_index == 2'd3;
      candidate_slot <= order_slot;
      for (int s = 0; s < SETS; s++) begin
        candidate_member[s] <= order_member[s];
        for (int a = 0; a < AXES; a++) begin
          candidate_min[s][a] <= row_min[s][a];
          candidate_max[s][a] <= row_max[s][a];
        end
      end
    end
  end

  // ===========================================================================
  // RUNNING MINIMUM AND MAXIMUM
  // ===========================================================================

  logic              run_done;      // holds a finished block for the box register
  logic [4:0]        run_slot;
  logic [SETS-1:0]   run_member;
  logic [31:0]       run_min [SETS][AXES];
  logic [31:0]       run_max [SETS][AXES];
  logic              box_load;

  assign box_load = run_done & ~box_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_done <= 1'b0;
    end else begin
      run_done <= (run_done & ~box_load) | (candidate_valid & candidate_last);
    end
  end

  // Running compare
  // A new block loads its first candidates. After that a candidate replaces
  // the running value when it orders before it (minimum) or after it (maximum).
  logic [SETS*AXES-1:0] min_take;
  logic [SETS*AXES-1:0] max_take;

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      for (int a = 0; a < AXES; a++) begin
        min_take[AXES*s + a] = candidate_first | ~run_member[s] | order_before(candidate_min[s][a][31], run_min[s][a][31], candidate_min[s][a][30:0] < run_min[s][a][30:0]);
        max_take[AXES*s + a] = candidate_first | ~run_member[s] | ~order_before(candidate_max[s][a][31], run_max[s][a][31], candidate_max[s][a][30:0] < run_max[s][a][30:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_valid) begin
      if (candidate_first) begin
        run_slot <= candidate_slot;
      end
      for (int s = 0; s < SETS; s++) begin
        run_member[s] <= candidate_member[s] | (run_member[s] & ~candidate_first);
        if (candidate_member[s]) begin
          for (int a = 0; a < AXES; a++) begin
            if (min_take[AXES*s + a]) begin
              run_min[s][a] <= candidate_min[s][a];
            end
            if (max_take[AXES*s + a]) begin
              run_max[s][a] <= candidate_max[s][a];
            end
          end
        end
      end
    end
  end

  // ===========================================================================
  // BOX OUTPUT
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (box_load) begin
      box_slot <= run_slot;
      for (int s = 0; s < SETS; s++) begin
        for (int a = 0; a < AXES; a++) begin
          box_data[192*s + 32*a +: 32] <= run_min[s][a];
          box_data[192*s + 96 + 32*a +: 32] <= run_max[s][a];
        end
      end
    end
  end

  // ===========================================================================
  // FREE SLOTS
  // ===========================================================================

  // The next slot is chosen from registers alone, the first free one at or
  // after the slot taken last, so slots that come back in order are used in
  // order. The choice lags the list by a cycle, which the three lines of a
  // block cover.
  logic [VBUF_SLOTS-1:0] slot_free;
  logic [VBUF_SLOTS-1:0] take_mask;
  logic [VBUF_SLOTS-1:0] return_mask;
  logic [VBUF_SLOTS-1:0] free_ahead;     // free slots at or after the cursor
  logic [4:0]            cursor;
  logic [4:0]            first_ahead;
  logic [4:0]            first_any;
  logic                  slot_available;

  always_comb begin
    for (int n = 0; n < VBUF_SLOTS; n++) begin
      take_mask[n] = block_start & (alloc_slot == 5'(n));
      return_mask[n] = vbuf_release & (vbuf_release_slot == 5'(n));
      free_ahead[n] = slot_free[n] & (5'(n) >= cursor);
    end
  end

  always_comb begin
    first_ahead = 5'd0;
    first_any = 5'd0;
    for (int n = VBUF_SLOTS - 1; n >= 0; n--) begin
      if (free_ahead[n]) begin
        first_ahead = 5'(n);
      end
      if (slot_free[n]) begin
        first_any = 5'(n);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      slot_free <= '1;
      cursor <= 5'd0;
      alloc_slot <= 5'd0;
      slot_available <= 1'b1;
    end else begin
      slot_free <= (slot_free & ~take_mask) | return_mask;
      if (block_start) begin
        cursor <= alloc_slot + 5'd1;
      end
      alloc_slot <= (|free_ahead) ? first_ahead : first_any;
      slot_available <= |slot_free;
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      write_slot <= alloc_slot;
    end
  end

  // ===========================================================================
  // FLOW CONTROL
  // ===========================================================================

  // A block is started only while a vertex buffer slot is free and at most one
  // other block waits for its box to be taken, so the running registers are
  // always free when the first row of a block reaches them.
  logic [1:0] boxes_pending;    // blocks started whose box is not yet taken
  logic       box_fire;
  logic [1:0] boxes_pending_next;

  assign box_fire = box_valid & box_ready;
  assign boxes_pending_next = boxes_pending + {1'b0, block_start} - {1'b0, box_fire};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      box_valid <= 1'b0;
    end else begin
      box_valid <= box_load | (box_valid & ~box_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      boxes_pending <= 2'd0;
      pos_ready <= 1'b0;
    end else begin
      boxes_pending <= boxes_pending_next;
      pos_ready <= ~(pos_fire & line_next[2]) & (~line_after[0] | (~boxes_pending_next[1] & slot_available));
    end
  end

endmodule
