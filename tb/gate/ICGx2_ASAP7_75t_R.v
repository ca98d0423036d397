// Integrated clock gate of the ASAP7 kit, x2 drive, after the statetable of its Liberty view.
module ICGx2_ASAP7_75t_R (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;

  reg IQ;

  // The latch is open while CLK is low.
  always @*
    if (!CLK) IQ = ENA | SE;

  assign GCLK = CLK & IQ;

endmodule
