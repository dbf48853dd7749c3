// One pipeline station of the return bus.
module rfu_bus_station #(
  parameter int WIDTH = 552
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
