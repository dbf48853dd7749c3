// Behavioural model of the thermal and droop sensor.
module td_sensor #(
  parameter int CONVERSION_CYCLES = 20   // ref_clk cycles from request to code
) (
  input  logic       ref_clk,
  input  logic       meas_req,
  output logic [9:0] code,
  output logic       code_valid
);

  // The code is the number of measurements completed since power-up, so a
  // testbench can tell one result from the next.
  logic [9:0] completed;
  int         elapsed;

  initial begin
    completed = 10'd0;
    elapsed = 0;
    code = 10'd0;
    code_valid = 1'b0;
  end

  always @(posedge ref_clk) begin
    if (!meas_req) begin
      elapsed <= 0;
      code_valid <= 1'b0;
    end else if (!code_valid) begin
      if (elapsed >= CONVERSION_CYCLES - 1) begin
        code <= completed;
        code_valid <= 1'b1;
        completed <= completed + 10'd1;
      end else begin
        elapsed <= elapsed + 1;
      end
    end
  end

endmodule
