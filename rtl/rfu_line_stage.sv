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
  output logic [7:0]           stage_addr,     // parked line, then row
  output logic [255:0]         stage_wdata,
  input  logic [255:0]         stage_rdata,

  output logic                 wr_valid,
  output logic [ADDR_BITS-1:0] wr_addr,
  output logic [LINE_BITS-1:0] wr_data,
  input  logic                 wr_ready,

  output logic                 event_block_done
);

  localparam int PARK_LINES = 64;

  // A parked line takes rows 4n to 4n + 2 of the staging pair: data bits
  // 255:0, data bits 511:256, then the address and the block-end flag.

  // ===========================================================================
  // CONTROL
  // ===========================================================================

  logic                 out_block_end;
  logic                 skid_valid;
  logic [LINE_BITS-1:0] skid_data;
  logic [ADDR_BITS-1:0] skid_addr;
  logic                 skid_block_end;
  logic [1:0]           spill_row;       // next row of the skid line to park
  logic [6:0]           parked;          // lines complete in the staging pair
  logic [5:0]           park_write;
  logic [5:0]           park_read;
  logic                 read_busy;       // a line is being read back
  logic [1:0]           read_row;        // next row to read, 0 when none
  logic [1:0]           land_valid;
  logic [1:0]           land_row [2];
  logic [2:0]           land_part;       // row landing now: data low, data high, address

  logic port_free;
  logic port_hold;
  logic staged;
  logic line_take;
  logic line_direct;
  logic skid_direct;
  logic read_start;
  logic read_issue;
  logic [1:0] issue_row;
  logic spill;
  logic spill_done;

  assign line_ready = ~skid_valid;
  assign port_free = ~wr_valid | wr_ready;
  assign port_hold = wr_valid & ~wr_ready;
  assign staged = (parked != 7'd0) | read_busy;
  assign line_take = line_valid & ~skid_valid;
  assign line_direct = line_take & ~staged & port_free;
  assign skid_direct = skid_valid & ~staged & port_free;

  // Read-back starts only when the output register is free, and nothing else
  // enters it until the line has landed, so the rows land straight in it.
  assign read_start = (parked != 7'd0) & ~read_busy & port_free;
  assign read_issue = read_start | (read_row != 2'd0);
  assign issue_row = read_start ? 2'd0 : read_row;

  // Lines park only while the port is held.
  assign spill = skid_valid & port_hold & (read_row == 2'd0) & (parked != 7'(PARK_LINES));
  assign spill_done = spill & (spill_row == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      spill_row <= 2'd0;
      parked <= 7'd0;
      park_write <= 6'd0;
      park_read <= 6'd0;
      read_busy <= 1'b0;
      read_row <= 2'd0;
    end else begin
      if (line_take & ~line_direct) begin
        skid_valid <= 1'b1;
      end else if (skid_direct | spill_done) begin
        skid_valid <= 1'b0;
      end
      if (skid_direct | spill_done) begin
        spill_row <= 2'd0;
      end else if (spill) begin
        spill_row <= spill_row + 2'd1;
      end
      if (spill_done) begin
        park_write <= park_write + 6'd1;
      end
      if (read_issue & (issue_row == 2'd2)) begin
        park_read <= park_read + 6'd1;
      end
      parked <= parked + {6'd0, spill_done} - {6'd0, read_start};
      if (read_start) begin
        read_busy <= 1'b1;
      end else if (land_part[2]) begin
        read_busy <= 1'b0;
      end
      if (read_issue) begin
        read_row <= issue_row == 2'd2 ? 2'd0 : issue_row + 2'd1;
      end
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
  assign stage_addr = spill ? {park_write, spill_row} : {park_read, issue_row};

  always_comb begin
    case (spill_row)
      2'd0: stage_wdata = skid_data[255:0];
      2'd1: stage_wdata = skid_data[511:256];
      default: stage_wdata = {223'd0, skid_block_end, skid_addr};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= 2'd0;
      land_part <= 3'd0;
    end else begin
      land_valid <= {land_valid[0], read_issue};
      for (int k = 0; k < 3; k++) begin
        land_part[k] <= land_valid[1] & (land_row[1] == 2'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    land_row[0] <= issue_row;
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
      if (line_direct | skid_direct | (land_part[2])) begin
        wr_valid <= 1'b1;
      end else if (port_free) begin
        wr_valid <= 1'b0;
      end
      event_block_done <= wr_valid & wr_ready & out_block_end;
    end
  end

  // The data selects come from flip-flops alone, and wr_ready reaches only
  // the load enables. A direct line takes the skid entry first, and a landing
  // row is never direct, because the port is staged while a line is read back.
  logic load_direct;

  assign load_direct = line_direct | skid_direct;

  always_ff @(posedge clk) begin
    if (load_direct | land_part[0]) begin
      wr_data[255:0] <= land_part[0] ? stage_rdata : (skid_valid ? skid_data[255:0] : line_data[255:0]);
    end
    if (load_direct | land_part[1]) begin
      wr_data[511:256] <= land_part[1] ? stage_rdata : (skid_valid ? skid_data[511:256] : line_data[511:256]);
    end
    if (load_direct | land_part[2]) begin
      wr_addr <= land_part[2] ? stage_rdata[ADDR_BITS-1:0] : (skid_valid ? skid_addr : line_addr);
      out_block_end <= land_part[2] ? stage_rdata[ADDR_BITS] : (skid_valid ? skid_block_end : line_block_end);
    end
  end

endmodule
