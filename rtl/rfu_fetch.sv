// Block fetcher: read requests, return intake, unpacker and block input buffer.
module rfu_fetch
  import rfu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 job_start,
  input  logic [ADDR_BITS-1:0] block_base,
  input  logic [ADDR_BITS-1:0] position_base,
  input  logic [23:0]          block_count,

  output logic                 rd_req_valid,
  output logic [ADDR_BITS-1:0] rd_req_addr,
  input  logic                 rd_req_ready,
  input  logic                 rd_rsp_valid,
  input  logic [LINE_BITS-1:0] rd_rsp_data,
  output logic                 rd_rsp_ready,

  output logic                 rec_valid,
  input  logic                 rec_ready,
  output logic [511:0]         rec_data,

  output logic                 pos_valid,
  input  logic                 pos_ready,
  output logic [LINE_BITS-1:0] pos_data,
  output logic [1:0]           pos_line,
  output logic [4:0]           pos_vcount,
  output logic [15:0]          pos_mask_a,
  output logic [15:0]          pos_mask_b
);

  // ===========================================================================
  // REQUEST GENERATOR
  // ===========================================================================

  logic                 job_active;     // blocks left to request
  logic [23:0]          blocks_left;
  logic [2:0]           request_line;   // 0 and 1 block lines, 2 to 4 positions
  logic [ADDR_BITS-1:0] block_addr;
  logic [ADDR_BITS-1:0] position_addr;
  logic [7:0]           records_used;   // input buffer records held by blocks
  logic                 record_release;
  logic                 window_open;    // room for a block's five lines in the read window
  logic                 request_skid_valid;
  logic [ADDR_BITS-1:0] request_skid_addr;
  logic                 generate_fire;
  logic                 generate_block_line;
  logic                 generate_last_line;
  logic [ADDR_BITS-1:0] generate_addr;
  logic                 request_free;

  assign generate_block_line = ~request_line[2] & ~request_line[1];
  assign generate_last_line = request_line[2];
  assign generate_fire = job_active & ~request_skid_valid & (request_line != 3'd0 | (~records_used[7] & window_open));
  assign generate_addr = generate_block_line ? block_addr : position_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      request_line <= 3'd0;
    end else if (job_start) begin
      job_active <= block_count != 24'd0;
    end else if (generate_fire) begin
      request_line <= generate_last_line ? 3'd0 : request_line + 3'd1;
      if (generate_last_line && blocks_left == 24'd1) begin
        job_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      blocks_left <= block_count;
      block_addr <= block_base;
      position_addr <= position_base;
    end else if (generate_fire) begin
      if (generate_last_line) begin
        blocks_left <= blocks_left - 24'd1;
      end
      if (generate_block_line) begin
        block_addr <= block_addr + 32'd1;
      end else begin
        position_addr <= position_addr + 32'd1;
      end
    end
  end

  // Record credits
  // A block takes its record when its first line is requested and gives it back
  // once both rows have been read out, so the input buffer never overflows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      records_used <= 8'd0;
    end else begin
      records_used <= records_used + {7'd0, generate_fire & (request_line == 3'd0)} - {7'd0, record_release};
    end
  end

  // Request register and skid entry
  assign request_free = ~rd_req_valid | rd_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_req_valid <= 1'b0;
      request_skid_valid <= 1'b0;
    end else if (request_free) begin
      rd_req_valid <= request_skid_valid | generate_fire;
      request_skid_valid <= 1'b0;
    end else begin
      request_skid_valid <= request_skid_valid | generate_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (request_free) begin
      rd_req_addr <= request_skid_valid ? request_skid_addr : generate_addr;
    end
    if (!request_skid_valid) begin
      request_skid_addr <= generate_addr;
    end
  end

  // ===========================================================================
  // RETURN INTAKE
  // ===========================================================================

  logic                 response_enable;
  logic                 response_fire;
  logic                 skid_valid;
  logic [LINE_BITS-1:0] skid_data;
  logic                 skid_valid_next;
  logic                 line_valid;
  logic [LINE_BITS-1:0] line_data;
  logic [2:0]           line_kind;      // 0 and 1 block lines, 2 to 4 positions
  logic                 line_is_block;
  logic                 line_taken;
  logic                 line_free;

  assign response_fire = rd_rsp_valid & rd_rsp_ready;
  assign line_is_block = ~line_kind[2] & ~line_kind[1];
  assign line_taken = line_valid & (line_is_block | pos_ready);
  assign line_free = ~line_valid | line_taken;
  assign skid_valid_next = (skid_valid | response_fire) & ~line_free;

  // The skid entry captures the port whenever it is empty, so that the
  // valid input never reaches the enable of the 512 data flip-flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_enable <= 1'b0;
      rd_rsp_ready <= 1'b0;
      skid_valid <= 1'b0;
      line_valid <= 1'b0;
      line_kind <= 3'd0;
    end else begin
      response_enable <= response_enable | job_start;
      rd_rsp_ready <= (response_enable | job_start) & ~skid_valid_next;
      skid_valid <= skid_valid_next;
      if (line_free) begin
        line_valid <= skid_valid | response_fire;
      end
      if (line_taken) begin
        line_kind <= line_kind == 3'd4 ? 3'd0 : line_kind + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= rd_rsp_data;
    end
    if (line_free) begin
      line_data <= skid_valid ? skid_data : rd_rsp_data;
    end
  end

  // Read window
  // A line is counted from its request until the cycle after its return is
  // taken, so the count never falls below the lines in flight at the port. A
  // block starts only with at most 635 lines counted, which keeps the window
  // within 640 lines.
  logic       return_taken;
  logic [9:0] lines_out;
  logic [9:0] lines_next;

  assign lines_next = lines_out + {9'd0, generate_fire} - {9'd0, return_taken};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_taken <= 1'b0;
      lines_out <= 10'd0;
      window_open <= 1'b1;
    end else begin
      return_taken <= response_fire;
      lines_out <= lines_next;
      window_open <= (lines_next <= 10'd635);
    end
  end

  // ===========================================================================
  // UNPACKER
  // ===========================================================================

  logic         first_line;
  logic         second_line;
  logic [4:0]   line_vcount;
  logic [3:0]   triangle_shift;
  logic [311:0] triangle_source;
  logic [191:0] triangle_window;
  logic [127:0] delta_kept;

  logic [49:0]  hold_topology;    // header bits 181:132
  logic [31:0]  hold_id_base;
  logic [127:0] hold_id_delta;
  logic [191:0] hold_triangles;   // the part of the section in line 0

  assign first_line = line_valid & (line_kind == 3'd0);
  assign second_line = line_valid & (line_kind == 3'd1);
  assign line_vcount = line_data[H_VCOUNT +: 5];

  // Triangle section of line 0
  // The section starts at bit 224 + 8 VCOUNT. Only VCOUNT 1 to 16 is legal,
  // so the shift uses VCOUNT - 1 modulo 16.
  assign triangle_shift = line_vcount[3:0] - 4'd1;
  assign triangle_source = {32'd0, line_data[LINE_BITS-1:232]};
  assign triangle_window = triangle_source[8*triangle_shift +: 192];

  always_comb begin
    for (int k = 0; k < MAX_VERTICES; k++) begin
      delta_kept[8*k +: 8] = k < line_vcount ? line_data[ID_DELTA_BIT + 8*k +: 8] : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (first_line) begin
      hold_topology <= line_data[H_LINKED:H_VCOUNT];
      hold_id_base <= line_data[ID_BASE_BIT +: 32];
      hold_id_delta <= delta_kept;
      hold_triangles <= triangle_window;
    end
  end

  // Triangles from line 1
  // With VCOUNT 13 to 16 the section runs up to 32 bits into line 1.
  logic [4:0]   hold_vcount;
  logic [4:0]   hold_tcount;
  logic [3:0]   hold_shift;
  logic [191:0] triangles_line1;
  logic [191:0] triangles_merged;
  logic [191:0] triangles;
  logic [15:0]  triangle_in_a;
  logic [15:0]  triangle_in_b;
  logic [15:0]  mask_a;
  logic [15:0]  mask_b;

  assign hold_vcount = hold_topology[R_VCOUNT +: 5];
  assign hold_tcount = hold_topology[R_TCOUNT +: 5];
  assign hold_shift = hold_vcount[3:0] - 4'd1;

  always_comb begin
    triangles_line1 = 192'd0;
    case (hold_shift)
      4'd12: triangles_line1[191:184] = line_data[7:0];
      4'd13: triangles_line1[191:176] = line_data[15:0];
      4'd14: triangles_line1[191:168] = line_data[23:0];
      4'd15: triangles_line1[191:160] = line_data[31:0];
      default: triangles_line1 = 192'd0;
    endcase
  end

  assign triangles_merged = hold_triangles | triangles_line1;

  // Half masks
  // Half A is triangles 0 to ceil(TCOUNT / 2) - 1, that is every j with
  // 2j < TCOUNT, and half B the rest below TCOUNT.
  logic [15:0] triangle_hits [MAX_TRIANGLES];   // vertices named by triangle j

  always_comb begin
    for (int j = 0; j < MAX_TRIANGLES; j++) begin
      triangle_in_a[j] = 2 * j < hold_tcount;
      triangle_in_b[j] = ~triangle_in_a[j] & (j < hold_tcount);
      triangles[12*j +: 12] = triangle_in_a[j] | triangle_in_b[j] ? triangles_merged[12*j +: 12] : 12'd0;
      triangle_hits[j] = 16'd0;
      for (int c = 0; c < 3; c++) begin
        triangle_hits[j] = triangle_hits[j] | (16'd1 << triangles_merged[12*j + 4*c +: 4]);
      end
    end
  end

  always_comb begin
    mask_a = 16'd0;
    mask_b = 16'd0;
    for (int j = 0; j < MAX_TRIANGLES; j++) begin
      mask_a = mask_a | ({16{triangle_in_a[j]}} & triangle_hits[j]);
      mask_b = mask_b | ({16{triangle_in_b[j]}} & triangle_hits[j]);
    end
  end

  // Block masks for the position stream
  logic [4:0]  block_vcount;
  logic [15:0] block_mask_a;
  logic [15:0] block_mask_b;

  always_ff @(posedge clk) begin
    if (second_line) begin
      block_vcount <= hold_vcount;
      block_mask_a <= mask_a;
      block_mask_b <= mask_b;
    end
  end

  // ===========================================================================
  // BLOCK INPUT BUFFER
  // ===========================================================================

  // A record is two rows: row 1 (triangle bits 191:14) is written while line 1
  // is at the intake and row 0 in the next cycle. Writes take the port first,
  // which leaves three free cycles in every five for the two reads.
  logic                 row0_pending;
  logic [6:0]           write_record;
  logic [6:0]           read_record;
  logic [7:0]           records_stored;
  logic                 read_row1;        // row 0 read issued, row 1 next
  logic                 stage_busy;       // a record is in flight or staged
  logic                 buffer_write;
  logic                 read_row0_fire;
  logic                 read_row1_fire;
  logic [255:0]         row0_data;
  logic [255:0]         row1_data;
  logic                 buffer_en;
  logic [7:0]           buffer_addr;
  logic [255:0]         buffer_wdata;
  logic [255:0]         buffer_rdata;

  // Triangle bits 13:0 always lie in line 0, so they are still valid here.
  assign row0_data = {triangles[13:0], hold_id_delta, hold_id_base, block_mask_b, block_mask_a, hold_topology};
  assign row1_data = {78'd0, triangles[191:14]};

  assign buffer_write = second_line | row0_pending;
  assign read_row0_fire = ~buffer_write & ~read_row1 & ~stage_busy & (records_stored != 8'd0);
  assign read_row1_fire = ~buffer_write & read_row1;
  assign record_release = read_row1_fire;

  assign buffer_en = buffer_write | read_row0_fire | read_row1_fire;
  assign buffer_wdata = row0_pending ? row0_data : row1_data;

  always_comb begin
    if (buffer_write) begin
      buffer_addr = {write_record, ~row0_pending};
    end else begin
      buffer_addr = {read_record, read_row1};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row0_pending <= 1'b0;
      write_record <= 7'd0;
      read_record <= 7'd0;
      records_stored <= 8'd0;
      read_row1 <= 1'b0;
    end else begin
      row0_pending <= second_line;
      if (row0_pending) begin
        write_record <= write_record + 7'd1;
      end
      if (read_row1_fire) begin
        read_record <= read_record + 7'd1;
      end
      records_stored <= records_stored + {7'd0, row0_pending} - {7'd0, read_row0_fire};
      read_row1 <= read_row1 ? ~read_row1_fire : read_row0_fire;
    end
  end

  rfu_sram_256x128 u_ibuf_bank0 (
    .clk   (clk),
    .en    (buffer_en),
    .we    (buffer_write),
    .addr  (buffer_addr),
    .wdata (buffer_wdata[127:0]),
    .rdata (buffer_rdata[127:0])
  );

  rfu_sram_256x128 u_ibuf_bank1 (
    .clk   (clk),
    .en    (buffer_en),
    .we    (buffer_write),
    .addr  (buffer_addr),
    .wdata (buffer_wdata[255:128]),
    .rdata (buffer_rdata[255:128])
  );

  // ===========================================================================
  // RECORD STREAM
  // ===========================================================================

  // Row 0 is copied aside and row 1 stays in the wrapper's read register until
  // the record moves to the output, so one record is staged behind rec_data.
  logic [2:0]             read_pending;   // read issued one, two, three cycles ago
  logic [2:0]             read_pending_row1;
  logic                   row1_arrive;
  logic                   staged_valid;
  logic                   staged_now;
  logic                   record_load;
  logic [255:0]           staged_row0;
  logic [RECORD_BITS-1:0] record_out;

  assign row1_arrive = read_pending[2] & read_pending_row1[2];
  assign staged_now = staged_valid | row1_arrive;
  assign record_load = staged_now & (~rec_valid | rec_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 3'd0;
      staged_valid <= 1'b0;
      stage_busy <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      read_pending <= {read_pending[1:0], read_row0_fire | read_row1_fire};
      staged_valid <= staged_now & ~record_load;
      stage_busy <= read_row0_fire | (stage_busy & ~record_load);
      rec_valid <= record_load | (rec_valid & ~rec_ready);
    end
  end

  always_ff @(posedge clk) begin
    read_pending_row1 <= {read_pending_row1[1:0], read_row1};
    if (read_pending[2] && !read_pending_row1[2]) begin
      staged_row0 <= buffer_rdata;
    end
    if (record_load) begin
      record_out <= {buffer_rdata[RECORD_BITS-257:0], staged_row0};
    end
  end

  assign rec_data = {{(512-RECORD_BITS){1'b0}}, record_out};

  // ===========================================================================
  // POSITION STREAM
  // ===========================================================================

  assign pos_valid = line_valid & ~line_is_block;
  assign pos_data = line_data;
  assign pos_line = line_kind[2] ? 2'd2 : {1'b0, line_kind[0]};
  assign pos_vcount = block_vcount;
  assign pos_mask_a = block_mask_a;
  assign pos_mask_b = block_mask_b;

endmodule
