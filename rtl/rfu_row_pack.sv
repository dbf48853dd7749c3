// Places the ranked offset records of one row next to each other.
module rfu_row_pack (
  input  logic [47:0]  ranked_0,
  input  logic [47:0]  ranked_1,
  input  logic [47:0]  ranked_2,
  input  logic [47:0]  ranked_3,
  input  logic [5:0]   shift_0,     // fill modulo 64, plus r (W - 30) for rank r
  input  logic [6:0]   shift_1,
  input  logic [6:0]   shift_2,
  input  logic [6:0]   shift_3,
  output logic [254:0] chunk
);

  // Rank r starts at bit 30 r + shift_r, which is fill modulo 64 plus r W.
  logic [254:0] placed [4];

  assign placed[0] = {207'd0, ranked_0} << shift_0;
  assign placed[1] = {177'd0, ranked_1, 30'd0} << shift_1;
  assign placed[2] = {147'd0, ranked_2, 60'd0} << shift_2;
  assign placed[3] = {117'd0, ranked_3, 90'd0} << shift_3;
  assign chunk = placed[0] | placed[1] | placed[2] | placed[3];

endmodule
