// Clock gate model for simulators that do not run the kit's latch primitive.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;

  // The enable is taken while CLK is low and held while it is high, so a
  // change of ENA or SE after the rising edge cannot cut the pulse short.
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;
endmodule

// Larger drives of the same gate, as the clock tree and the ECO stage size them
module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;
endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;
endmodule

module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;
endmodule

module ICGx6p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;
endmodule

module ICGx8DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;
endmodule
