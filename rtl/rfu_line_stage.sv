// Write port of the block writer, with its skid entry and the output staging FIFO.
module rfu_line_stage
  import rfu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 line_valid,
  output logic                 line_ready,
  input  logic [LINE_BITS-1:0] line_data,
  input  logic [ADDR_BITS-1:0] line_addr,
  input  logic                 line_block_end,

  output logic                 stage_en,
  output logic                 stage_we,
  output logic [7:0]           stage_addr,
  output logic [255:0]         stage_wdata,
  input  logic [255:0]         stage_rdata,

  output logic                 wr_valid,
  output logic [ADDR_BITS-1:0] wr_addr,
  output logic [LINE_BITS-1:0] wr_data,
  input  logic                 wr_ready,

  output logic                 event_block_done
);

  // A parked line takes three consecutive rows of the staging pair: data bits
  // 255:0, data bits 511:256, then the address and the block-end flag. The
  // 256 rows hold 85 lines, and row 255 is never used.
  localparam int PARK_LINES = 85;
  localparam logic [7:0] LAST_BASE = 8'(3 * (PARK_LINES - 1));

  // ===========================================================================
  // CONTROL
  // ===========================================================================

  logic                 out_block_end;
  logic                 skid_valid;
  logic [LINE_BITS-1:0] skid_data;
  logic [ADDR_BITS-1:0] skid_addr;
  logic                 skid_block_end;
  logic [1:0]           spill_part;      // next row of the skid line to park
  logic [7:0]           write_base;      // first row of the line being parked
  logic [7:0]           read_base;       // first row of the line being read back
  logic [1:0]           read_part;       // next row to read, 0 between lines
  logic [6:0]           parked;          // lines parked and not yet read
  logic [1:0]           land_valid;
  logic [1:0]           land_row [2];
  logic [2:0]           landing;         // row at stage_rdata now: data low, data high, address

  logic port_free;
  logic port_hold;
  logic reading;
  logic staged;
  logic line_take;
  logic line_direct;
  logic skid_direct;
  logic read_start;
  logic read_issue;
  logic read_done;
  logic replay;
  logic room;
  logic spill;
  logic spill_done;

  assign line_ready = ~skid_valid;
  assign port_free = ~wr_valid | wr_ready;
  assign port_hold = wr_valid & ~wr_ready;
  assign reading = (read_part != 2'd0) | (|land_valid) | (|landing);
  assign staged = (parked != 7'd0) | reading;
  assign line_take = line_valid & ~skid_valid;
  assign line_direct = line_take & ~staged & port_free;
  assign skid_direct = skid_valid & ~staged & port_free;

  // Read-back
  // A line's first row is read while the line ahead is still landing, on the
  // guess that the port takes that line as soon as it is whole. If the port
  // holds it, the row is dropped as it lands, with the two rows behind it, and
  // the line is read again from its first row.
  assign read_start = (parked != 7'd0) & (read_part == 2'd0) & ~port_hold;
  assign read_issue = read_start | (read_part != 2'd0);
  assign read_done = read_issue & (read_part == 2'd2);
  assign replay = landing[0] & port_hold;

  // Parking
  // A line being read keeps its rows until its first row is taken, because a
  // replay reads them again.
  assign room = parked + 7'(reading) != 7'(PARK_LINES);
  assign spill = skid_valid & ~skid_direct & ~read_issue & (spill_part != 2'd0 | (port_hold & room));
  assign spill_done = spill & (spill_part == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      spill_part <= 2'd0;
      write_base <= 8'd0;
      read_base <= 8'd0;
      read_part <= 2'd0;
      parked <= 7'd0;
    end else begin
      if (line_take & ~line_direct) begin
        skid_valid <= 1'b1;
      end else if (skid_direct | spill_done) begin
        skid_valid <= 1'b0;
      end

      // A part-parked line that can go direct leaves its rows behind unused.
      if (skid_direct | spill_done) begin
        spill_part <= 2'd0;
      end else if (spill) begin
        spill_part <= spill_part + 2'd1;
      end
      if (spill_done) begin
        write_base <= write_base == LAST_BASE ? 8'd0 : write_base + 8'd3;
      end

      if (read_issue) begin
        read_part <= read_done ? 2'd0 : read_part + 2'd1;
      end
      if (read_done) begin
        read_base <= read_base == LAST_BASE ? 8'd0 : read_base + 8'd3;
      end else if (replay) begin
        read_base <= read_base == 8'd0 ? LAST_BASE : read_base - 8'd3;
      end

      parked <= parked + 7'(spill_done) + 7'(replay) - 7'(read_start);
    end
  end

  always_ff @(posedge clk) begin
    if (line_take & ~line_direct) begin
      skid_data <= line_data;
      skid_addr <= line_addr;
      skid_block_end <= line_block_end;
    end
  end

  // ===========================================================================
  // STAGING PORT
  // ===========================================================================

  assign stage_en = read_issue | spill;
  assign stage_we = spill;
  assign stage_addr = spill ? write_base + 8'(spill_part) : read_base + 8'(read_part);

  always_comb begin
    case (spill_part)
      2'd0: stage_wdata = skid_data[255:0];
      2'd1: stage_wdata = skid_data[511:256];
      default: stage_wdata = {223'd0, skid_block_end, skid_addr};
    endcase
  end

  // Read data reaches stage_rdata in the third cycle after the read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= 2'd0;
      landing <= 3'd0;
    end else if (replay) begin
      land_valid <= 2'd0;
      landing <= 3'd0;
    end else begin
      land_valid <= {land_valid[0], read_issue};
      for (int k = 0; k < 3; k++) begin
        landing[k] <= land_valid[1] & (land_row[1] == 2'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    land_row[0] <= read_part;
    land_row[1] <= land_row[0];
  end

  // ===========================================================================
  // OUTPUT REGISTER
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      event_block_done <= 1'b0;
    end else begin
      if (line_direct | skid_direct | landing[2]) begin
        wr_valid <= 1'b1;
      end else if (port_free) begin
        wr_valid <= 1'b0;
      end
      event_block_done <= wr_valid & wr_ready & out_block_end;
    end
  end

  // The data selects come from flip-flops alone, and wr_ready reaches only
  // the load enables. A direct line takes the skid entry first. A direct line
  // and a landing row never meet, because the port is staged while any row is
  // in flight, and the second and third rows of a line land while the output
  // register is empty.
  logic load_direct;

  assign load_direct = line_direct | skid_direct;

  always_ff @(posedge clk) begin
    if (load_direct | (landing[0] & port_free)) begin
      wr_data[255:0] <= landing[0] ? stage_rdata : (skid_valid ? skid_data[255:0] : line_data[255:0]);
    end
    if (load_direct | landing[1]) begin
      wr_data[511:256] <= landing[1] ? stage_rdata : (skid_valid ? skid_data[511:256] : line_data[511:256]);
    end
    if (load_direct | landing[2]) begin
      wr_addr <= landing[2] ? stage_rdata[ADDR_BITS-1:0] : (skid_valid ? skid_addr : line_addr);
      out_block_end <= landing[2] ? stage_rdata[ADDR_BITS] : (skid_valid ? skid_block_end : line_block_end);
    end
  end

endmodule
