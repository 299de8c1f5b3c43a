// ASAP7 ICGx1 clock gates, from the statetable and GCLK function of the kit's Liberty

// The latch is open while CLK is low, so IQ holds through the high phase.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg IQ;

  always @(CLK or ENA or SE)
    if (!CLK) IQ = ENA | SE;

  assign GCLK = CLK & IQ;

endmodule

module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  ICGx1_ASAP7_75t_R u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));

endmodule

module ICGx1_ASAP7_75t_SL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  ICGx1_ASAP7_75t_R u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));

endmodule
