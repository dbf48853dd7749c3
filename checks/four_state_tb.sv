`timescale 1ns/100fs

module four_state_tb;

  // RESET LENGTHS
  localparam int SYNC_STAGES = 2;
  localparam int CORE_RESET_CYCLES = 8 + SYNC_STAGES;
  localparam int SENSOR_RESET_CYCLES = 4 + SYNC_STAGES;
  localparam int FIRST_CHECKED_EDGE = 3;     // outputs are 0 from the third clk edge after rst_n falls
  localparam int REPORTED_MAX = 10;

  int cycles_after_reset;
  int last_cycle;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles_after_reset))
      cycles_after_reset = 400;
    last_cycle = CORE_RESET_CYCLES + cycles_after_reset;
  end

  // CLOCKS
  logic clk;
  logic sens_clk;

  initial begin
    clk = 1'b0;
    forever #0.4165 clk = ~clk;
  end

  // The sensor clock starts off the core clock's edges, as an asynchronous clock would.
  initial begin
    sens_clk = 1'b0;
    #1.3;
    forever #5.0 sens_clk = ~sens_clk;
  end

  // DUT
  logic rst_n;
  logic sens_rst_n;
  logic [551:0] bus_in;
  logic [551:0] bus_out;
  logic rd_req_valid;
  logic [31:0] rd_req_addr;
  logic rd_req_ready;
  logic rd_rsp_valid;
  logic [511:0] rd_rsp_data;
  logic rd_rsp_ready;
  logic wr_valid;
  logic [31:0] wr_addr;
  logic [511:0] wr_data;
  logic wr_ready;
  logic node_valid;
  logic [31:0] node_addr;
  logic [511:0] node_data;
  logic node_ready;
  logic cfg_req;
  logic cfg_we;
  logic [5:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  rfu dut (
    .clk(clk),
    .rst_n(rst_n),
    .sens_clk(sens_clk),
    .sens_rst_n(sens_rst_n),
    .bus_in(bus_in),
    .bus_out(bus_out),
    .rd_req_valid(rd_req_valid),
    .rd_req_addr(rd_req_addr),
    .rd_req_ready(rd_req_ready),
    .rd_rsp_valid(rd_rsp_valid),
    .rd_rsp_data(rd_rsp_data),
    .rd_rsp_ready(rd_rsp_ready),
    .wr_valid(wr_valid),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_ready(wr_ready),
    .node_valid(node_valid),
    .node_addr(node_addr),
    .node_data(node_data),
    .node_ready(node_ready),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // INPUTS
  // Every input is known from time 0 and never changes except the resets, so
  // an unknown output can only come from state that the reset did not clear.
  initial begin
    rst_n = 1'b0;
    sens_rst_n = 1'b0;
    bus_in = '0;
    rd_req_ready = 1'b1;
    rd_rsp_valid = 1'b0;
    rd_rsp_data = '0;
    wr_ready = 1'b1;
    node_ready = 1'b1;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // RESET SEQUENCE
  int cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.1 rst_n = 1'b1;
  end

  initial begin
    repeat (SENSOR_RESET_CYCLES) @(posedge sens_clk);
    #0.1 sens_rst_n = 1'b1;
  end

  // CHECKS
  typedef enum int {
    RD_REQ_VALID, RD_RSP_READY, WR_VALID, NODE_VALID, CFG_ACK, CFG_RDATA, SCAN_OUT,
    RD_REQ_ADDR, WR_ADDR, NODE_ADDR, OUTPUT_COUNT
  } output_index_t;

  string output_name [OUTPUT_COUNT] = '{"rd_req_valid", "rd_rsp_ready", "wr_valid", "node_valid", "cfg_ack",
                                        "cfg_rdata", "scan_out", "rd_req_addr", "wr_addr", "node_addr"};
  int unknown_count [OUTPUT_COUNT];
  int failures;

  task automatic report_unknown(output_index_t index, string value);
    string phase;
    failures++;
    unknown_count[index]++;
    phase = "in reset";
    if (rst_n)
      phase = "after reset";
    if (failures <= REPORTED_MAX)
      $display("unknown %s = %s at cycle %0d, %s", output_name[index], value, cycle, phase);
  endtask

  always @(negedge clk) begin
    if (cycle >= FIRST_CHECKED_EDGE && cycle <= last_cycle) begin
      if ($isunknown(rd_req_valid))
        report_unknown(RD_REQ_VALID, $sformatf("%b", rd_req_valid));
      if ($isunknown(rd_rsp_ready))
        report_unknown(RD_RSP_READY, $sformatf("%b", rd_rsp_ready));
      if ($isunknown(wr_valid))
        report_unknown(WR_VALID, $sformatf("%b", wr_valid));
      if ($isunknown(node_valid))
        report_unknown(NODE_VALID, $sformatf("%b", node_valid));
      if ($isunknown(cfg_ack))
        report_unknown(CFG_ACK, $sformatf("%b", cfg_ack));
      if ($isunknown(cfg_rdata))
        report_unknown(CFG_RDATA, $sformatf("%b", cfg_rdata));
      if ($isunknown(scan_out))
        report_unknown(SCAN_OUT, $sformatf("%b", scan_out));
      if (rd_req_valid === 1'b1 && $isunknown(rd_req_addr))
        report_unknown(RD_REQ_ADDR, $sformatf("%b", rd_req_addr));
      if (wr_valid === 1'b1 && $isunknown(wr_addr))
        report_unknown(WR_ADDR, $sformatf("%b", wr_addr));
      if (node_valid === 1'b1 && $isunknown(node_addr))
        report_unknown(NODE_ADDR, $sformatf("%b", node_addr));
    end
  end

  // VERDICT
  initial begin
    wait (cycle > last_cycle);
    @(negedge clk);
    $display("checked cycles %0d to %0d: core reset released after cycle %0d, sensor reset after %0d sens_clk cycles",
             FIRST_CHECKED_EDGE, last_cycle, CORE_RESET_CYCLES, SENSOR_RESET_CYCLES);
    $display("not checked: bus_out, which has no reset, and the data outputs wr_data, node_data");
    for (int index = 0; index < OUTPUT_COUNT; index++)
      if (unknown_count[index] > 0)
        $display("%s unknown in %0d cycles", output_name[index], unknown_count[index]);
    if (sens_rst_n !== 1'b1)
      $display("FOUR-STATE FAIL: sens_rst_n was never released");
    else if (failures == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL: %0d unknown samples", failures);
    $finish;
  end

endmodule
