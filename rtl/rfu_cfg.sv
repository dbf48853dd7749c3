// Register port, job control, status flags and event counters.
module rfu_cfg
  import rfu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 cfg_req,
  input  logic                 cfg_we,
  input  logic [5:0]           cfg_addr,
  input  logic [31:0]          cfg_wdata,
  output logic                 cfg_ack,
  output logic [31:0]          cfg_rdata,

  output logic                 job_start,
  output logic                 job_busy,
  output logic [ADDR_BITS-1:0] block_base,
  output logic [ADDR_BITS-1:0] position_base,
  output logic [23:0]          block_count,
  output logic [ADDR_BITS-1:0] node_base,
  output logic [ADDR_BITS-1:0] overflow_base,
  output logic [16:0]          overflow_limit,
  output logic [3:0]           precision,
  output logic [15:0]          overflow_next,
  input  logic                 overflow_take,

  input  logic                 event_block_done,
  input  logic                 event_split,
  input  logic                 event_overflow_full,
  input  logic                 event_coarse,
  input  logic                 event_node_written,
  input  logic                 event_node_dropped,
  input  logic                 event_node_unwritten,
  input  logic                 refit_done,

  output logic                 sensor_start,
  input  logic                 sensor_pending,
  input  logic [9:0]           sensor_code,
  input  logic                 sensor_seen
);

  localparam logic [23:0] COUNT_MAX = 24'hFF_FFFF;

  function automatic logic [23:0] saturating_add(input logic [23:0] count, input logic [1:0] amount);
    logic [24:0] sum;
    sum = {1'b0, count} + {23'd0, amount};
    return sum[24] ? COUNT_MAX : sum[23:0];
  endfunction

  // REQUEST CAPTURE
  logic        req_q;
  logic        we_q;
  logic [5:0]  addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    we_q <= cfg_we;
    addr_q <= cfg_addr;
    wdata_q <= cfg_wdata;
  end

  logic access;
  logic write;
  logic start;

  assign access = req_q && !cfg_ack;
  assign write = access && we_q;
  assign start = write && (addr_q == REG_CTRL) && wdata_q[0] && !job_busy;

  // JOB REGISTERS
  // Writes to the job registers are dropped while a job runs, so the
  // registers themselves serve as the latched job parameters.
  logic idle_write;

  assign idle_write = write && !job_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_base <= '0;
      position_base <= '0;
      block_count <= '0;
      node_base <= '0;
      overflow_base <= '0;
      overflow_limit <= '0;
      precision <= '0;
    end else if (idle_write) begin
      case (addr_q)
        REG_BLOCK_BASE: block_base <= wdata_q;
        REG_POSITION_BASE: position_base <= wdata_q;
        REG_BLOCK_COUNT: block_count <= wdata_q[23:0];
        REG_NODE_BASE: node_base <= wdata_q;
        REG_OVERFLOW_BASE: overflow_base <= wdata_q;
        REG_OVERFLOW_LIMIT: overflow_limit <= wdata_q[16:0];
        REG_PRECISION: precision <= wdata_q[3:0];
        default: ;
      endcase
    end
  end

  // Slot allocation
  // overflow_next has no reset, so that the slots linked before a core reset
  // in mid-job are not handed out again. The encoder never takes slot 65,535,
  // so the count stops there.
  always_ff @(posedge clk) begin
    if (overflow_take) begin
      overflow_next <= overflow_next + 16'd1;
    end else if (idle_write && (addr_q == REG_OVERFLOW_NEXT)) begin
      overflow_next <= wdata_q[15:0];
    end
  end

  // JOB CONTROL
  logic [23:0] blocks_done;
  logic        refit_seen;
  logic        job_end;

  assign job_end = job_busy && refit_seen && (blocks_done == block_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_busy <= 1'b0;
      job_start <= 1'b0;
      refit_seen <= 1'b0;
    end else begin
      job_start <= start;
      if (start) begin
        job_busy <= 1'b1;
        refit_seen <= 1'b0;
      end else begin
        if (refit_done) begin
          refit_seen <= 1'b1;
        end
        if (job_end) begin
          job_busy <= 1'b0;
        end
      end
    end
  end

  // STATUS FLAGS
  // An event in the cycle of a clearing write wins, so no event is lost.
  logic flag_node_dropped;
  logic flag_node_unwritten;
  logic flag_precision_lost;
  logic flag_overflow_full;
  logic status_clear;

  assign status_clear = write && (addr_q == REG_STATUS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_node_dropped <= 1'b0;
      flag_node_unwritten <= 1'b0;
      flag_precision_lost <= 1'b0;
      flag_overflow_full <= 1'b0;
    end else begin
      if (event_node_dropped) begin
        flag_node_dropped <= 1'b1;
      end else if (status_clear && wdata_q[1]) begin
        flag_node_dropped <= 1'b0;
      end
      if (event_node_unwritten) begin
        flag_node_unwritten <= 1'b1;
      end else if (status_clear && wdata_q[2]) begin
        flag_node_unwritten <= 1'b0;
      end
      if (event_coarse) begin
        flag_precision_lost <= 1'b1;
      end else if (status_clear && wdata_q[3]) begin
        flag_precision_lost <= 1'b0;
      end
      if (event_overflow_full) begin
        flag_overflow_full <= 1'b1;
      end else if (status_clear && wdata_q[4]) begin
        flag_overflow_full <= 1'b0;
      end
    end
  end

  // COUNTERS
  logic [23:0] split_count;
  logic [23:0] precision_count;
  logic [23:0] nodes_written;
  logic [23:0] nodes_dropped;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      blocks_done <= '0;
      split_count <= '0;
      precision_count <= '0;
      nodes_written <= '0;
      nodes_dropped <= '0;
    end else begin
      blocks_done <= saturating_add(blocks_done, {1'b0, event_block_done});
      split_count <= saturating_add(split_count, {1'b0, event_split});
      precision_count <= saturating_add(precision_count, {1'b0, event_coarse});
      nodes_written <= saturating_add(nodes_written, {1'b0, event_node_written});
      nodes_dropped <= saturating_add(nodes_dropped, {1'b0, event_node_dropped} + {1'b0, event_node_unwritten});
    end
  end

  // SENSOR REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sensor_start <= 1'b0;
    end else begin
      sensor_start <= write && (addr_q == REG_SENSOR_CTRL) && wdata_q[0] && !sensor_pending;
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (addr_q)
      REG_CTRL: read_value = {31'd0, job_busy};
      REG_STATUS: read_value = {27'd0, flag_overflow_full, flag_precision_lost, flag_node_unwritten, flag_node_dropped, job_busy};
      REG_BLOCK_BASE: read_value = block_base;
      REG_POSITION_BASE: read_value = position_base;
      REG_BLOCK_COUNT: read_value = {8'd0, block_count};
      REG_NODE_BASE: read_value = node_base;
      REG_OVERFLOW_BASE: read_value = overflow_base;
      REG_OVERFLOW_NEXT: read_value = {16'd0, overflow_next};
      REG_OVERFLOW_LIMIT: read_value = {15'd0, overflow_limit};
      REG_PRECISION: read_value = {28'd0, precision};
      REG_BLOCKS_DONE: read_value = {8'd0, blocks_done};
      REG_SPLIT_COUNT: read_value = {8'd0, split_count};
      REG_PRECISION_COUNT: read_value = {8'd0, precision_count};
      REG_NODES_WRITTEN: read_value = {8'd0, nodes_written};
      REG_NODES_DROPPED: read_value = {8'd0, nodes_dropped};
      REG_SENSOR_CTRL: read_value = {31'd0, sensor_pending};
      REG_SENSOR_CODE: read_value = {sensor_seen, 21'd0, sensor_code};
      REG_ID: read_value = UNIT_ID;
      default: read_value = 32'd0;
    endcase
  end

  // ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else if (access) begin
      cfg_ack <= 1'b1;
      cfg_rdata <= we_q ? 32'd0 : read_value;
    end else if (!req_q) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end
  end

endmodule
