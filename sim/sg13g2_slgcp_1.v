// Clock gate of the kit for netlists whose cells come from Liberty, which leaves it out.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable;

  always @* if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
