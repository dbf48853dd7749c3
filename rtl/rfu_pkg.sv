// Shared sizes and record layouts of the refit unit.
package rfu_pkg;

  // RE-ENCODE LANES
  localparam int LANES = 4;

  // MEMORY PORT
  localparam int LINE_BITS = 512;
  localparam int ADDR_BITS = 32;
  localparam int BUS_BITS = 552;

  // BLOCK LIMITS
  localparam int MAX_VERTICES = 16;
  localparam int MAX_TRIANGLES = 16;
  localparam int SLOT_BITS = 1024;
  localparam int HEADER_BITS = 192;

  // HEADER FIELDS
  localparam int H_ORIGIN = 0;
  localparam int H_EXP = 96;
  localparam int H_WIDTH = 120;
  localparam int H_VCOUNT = 132;
  localparam int H_TCOUNT = 137;
  localparam int H_PARENT = 142;
  localparam int H_CHILD = 158;
  localparam int H_CHILDREN = 161;
  localparam int H_LINK = 165;
  localparam int H_LINKED = 181;
  localparam int H_SPLIT = 182;
  localparam int H_COARSE = 183;
  localparam int ID_BASE_BIT = 192;
  localparam int ID_DELTA_BIT = 224;

  // TOPOLOGY RECORD FIELDS
  localparam int R_VCOUNT = 0;
  localparam int R_TCOUNT = 5;
  localparam int R_PARENT = 10;
  localparam int R_CHILD = 26;
  localparam int R_CHILDREN = 29;
  localparam int R_LINK = 33;
  localparam int R_LINKED = 49;
  localparam int R_MASK_A = 50;
  localparam int R_MASK_B = 66;
  localparam int R_ID_BASE = 82;
  localparam int R_ID_DELTA = 114;
  localparam int R_TRIANGLES = 242;
  localparam int RECORD_BITS = 434;

  // VERTEX BUFFER
  localparam int VBUF_SLOTS = 32;
  localparam int VBUF_ROWS = 128;
  localparam int ROW_BITS = 384;

  // REGISTER MAP
  localparam logic [5:0] REG_CTRL = 6'h00;
  localparam logic [5:0] REG_STATUS = 6'h01;
  localparam logic [5:0] REG_BLOCK_BASE = 6'h02;
  localparam logic [5:0] REG_POSITION_BASE = 6'h03;
  localparam logic [5:0] REG_BLOCK_COUNT = 6'h04;
  localparam logic [5:0] REG_NODE_BASE = 6'h05;
  localparam logic [5:0] REG_OVERFLOW_BASE = 6'h06;
  localparam logic [5:0] REG_OVERFLOW_NEXT = 6'h07;
  localparam logic [5:0] REG_OVERFLOW_LIMIT = 6'h08;
  localparam logic [5:0] REG_PRECISION = 6'h09;
  localparam logic [5:0] REG_BLOCKS_DONE = 6'h0A;
  localparam logic [5:0] REG_SPLIT_COUNT = 6'h0B;
  localparam logic [5:0] REG_PRECISION_COUNT = 6'h0C;
  localparam logic [5:0] REG_NODES_WRITTEN = 6'h0D;
  localparam logic [5:0] REG_NODES_DROPPED = 6'h0E;
  localparam logic [5:0] REG_SENSOR_CTRL = 6'h0F;
  localparam logic [5:0] REG_SENSOR_CODE = 6'h10;
  localparam logic [5:0] REG_ID = 6'h11;
  localparam logic [31:0] UNIT_ID = 32'h5246_5531;

endpackage
