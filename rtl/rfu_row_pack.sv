// Packs the selected offset records of one row next to each other.
module rfu_row_pack (
  input  logic [191:0] row,
  input  logic [3:0]   mask,
  input  logic [2:0]   x_code,      // width_x - 10
  input  logic [3:0]   xy_code,     // width_x + width_y - 20
  input  logic [7:0]   shift_1,     // bit place of vertex 1, 2 and 3
  input  logic [7:0]   shift_2,
  input  logic [7:0]   shift_3,
  output logic [191:0] chunk
);

  logic [47:0]  record [4];
  logic [191:0] placed [4];

  // RECORDS
  // Offsets are zero above their width, so the three fields can be ORed.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      record[j] = {32'd0, row[48*j +: 16]};
      record[j] = record[j] | (({32'd0, row[48*j + 16 +: 16]} << 10) << x_code);
      record[j] = record[j] | (({32'd0, row[48*j + 32 +: 16]} << 20) << xy_code);
      record[j] = mask[j] ? record[j] : 48'd0;
    end
  end

  // PLACEMENT BY RANK
  assign placed[0] = {144'd0, record[0]};
  assign placed[1] = {144'd0, record[1]} << shift_1;
  assign placed[2] = {144'd0, record[2]} << shift_2;
  assign placed[3] = {144'd0, record[3]} << shift_3;
  assign chunk = placed[0] | placed[1] | placed[2] | placed[3];

endmodule
