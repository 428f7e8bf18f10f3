// ASAP7 clock gate cells
//
// Every ASAP7 ICG that the flow may use has the same function: a latch
// that holds ENA | SE while CLK is high, and GCLK = CLK & latch. The flow
// uses ICGx1 (RVT) at synthesis, ICGx2 (SLVT) up to release 1.0 and
// ICGx4 (SLVT) from the designed clock tree on; each name wraps one model.

module l2_icg_model (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latch;

  // Hold the enable while the clock is high
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  l2_icg_model u_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx2_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  l2_icg_model u_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  l2_icg_model u_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
