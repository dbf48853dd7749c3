// Registered wrapper of one fakeregfile_128x64 macro, both ports on clk.
module rfu_regfile_128x64 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  // WRITE PORT REGISTERS
  logic        wr_en_q;
  logic [6:0]  wr_addr_q;
  logic [63:0] wr_data_q;

  always_ff @(posedge clk) begin
    wr_en_q <= wr_en;
  end

  always_ff @(posedge clk) begin
    if (wr_en) begin
      wr_addr_q <= wr_addr;
      wr_data_q <= wr_data;
    end
  end

  // READ PORT REGISTERS
  logic        rd_en_q;
  logic [6:0]  rd_addr_q;
  logic        read_q;      // macro read data arrives this cycle
  logic [63:0] macro_rdata;

  always_ff @(posedge clk) begin
    rd_en_q <= rd_en;
    read_q <= rd_en_q;
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      rd_addr_q <= rd_addr;
    end
  end

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (wr_en_q),
    .waddr_in  (wr_addr_q),
    .wdata_in  (wr_data_q),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (rd_en_q),
    .raddr_in  (rd_addr_q),
    .rdata_out (macro_rdata)
  );

  // READ DATA REGISTER
  always_ff @(posedge clk) begin
    if (read_q) begin
      rd_data <= macro_rdata;
    end
  end

endmodule
