// Union of the child boxes of one node, one child a cycle.
module rfu_node_union (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         child_valid,
  input  logic         child_first,
  input  logic         child_last,
  input  logic [191:0] child_box,      // values with exponent field 0 given as +0.0

  output logic         union_done,     // union_box holds a complete node this cycle
  output logic [191:0] union_box
);

  // Values are ordered by sign and then by magnitude, with -0 below +0. The
  // signs only select between two magnitude compares at the end, so they do
  // not fan out at the start of the loop.
  function automatic logic less(input logic [31:0] left, input logic [31:0] right);
    logic magnitude_less;
    logic magnitude_greater;
    magnitude_less = left[30:0] < right[30:0];
    magnitude_greater = left[30:0] > right[30:0];
    if (left[31] != right[31]) begin
      return left[31];
    end
    return left[31] ? magnitude_greater : magnitude_less;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      union_done <= 1'b0;
    end else begin
      union_done <= child_valid && child_last;
    end
  end

  for (genvar v = 0; v < 6; v++) begin : gen_value
    logic [31:0] value;
    logic        take;

    assign value = child_box[32*v +: 32];

    if (v < 3) begin : gen_low
      assign take = less(value, union_box[32*v +: 32]);
    end else begin : gen_high
      assign take = less(union_box[32*v +: 32], value);
    end

    always_ff @(posedge clk) begin
      if (child_valid && (child_first || take)) begin
        union_box[32*v +: 32] <= value;
      end
    end
  end

endmodule
