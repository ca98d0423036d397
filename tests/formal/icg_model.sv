module ICGx1_ASAP7_75t_R(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic statet;
  always_latch if (!CLK) statet = ENA | SE;
  assign GCLK = CLK & statet;
endmodule
