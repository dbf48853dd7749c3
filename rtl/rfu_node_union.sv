// Union of the child boxes of one node, one child a cycle.
module rfu_node_union (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         child_valid,
  input  logic         child_first,
  input  logic         child_last,
  input  logic [191:0] child_box,

  output logic         union_done,     // union_box holds a complete node this cycle
  output logic [191:0] union_box
);

  // A value whose exponent field is 0 reads as zero, so it is taken as +0.0
  // before comparing.
  function automatic logic [31:0] as_zero(input logic [31:0] value);
    return (value[30:23] == 8'd0) ? 32'd0 : value;
  endfunction

  // Ordered as unsigned integers, the keys follow the real values.
  function automatic logic [31:0] order_key(input logic [31:0] value);
    return value[31] ? ~value : {1'b1, value[30:0]};
  endfunction

  function automatic logic less(input logic [31:0] left, input logic [31:0] right);
    return order_key(left) < order_key(right);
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

    assign value = as_zero(child_box[32*v +: 32]);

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
