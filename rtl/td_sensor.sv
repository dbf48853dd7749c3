// Port list of the thermal and droop sensor macro, a black box in synthesis.
(* blackbox *)
module td_sensor (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic       ref_clk,
  input  logic       meas_req,
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNDRIVEN */
  output logic [9:0] code,
  output logic       code_valid
  /* verilator lint_on UNDRIVEN */
);

endmodule
