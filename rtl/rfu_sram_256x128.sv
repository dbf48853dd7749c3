// Registered wrapper of one fakeram_256x128 macro.
module rfu_sram_256x128 (
  input  logic         clk,
  input  logic         en,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // MACRO INPUT REGISTERS
  logic         en_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [127:0] wdata_q;
  logic         read_q;       // macro read data arrives this cycle
  logic [127:0] macro_rdata;

  always_ff @(posedge clk) begin
    en_q <= en;
    read_q <= en_q & ~we_q;
  end

  always_ff @(posedge clk) begin
    if (en) begin
      we_q <= we;
      addr_q <= addr;
    end
  end

  always_ff @(posedge clk) begin
    if (en & we) begin
      wdata_q <= wdata;
    end
  end

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (en_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (macro_rdata)
  );

  // READ DATA REGISTER
  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata <= macro_rdata;
    end
  end

endmodule
