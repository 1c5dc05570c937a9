// Functional model of the kit's clock gate with scan enable.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  // read_liberty leaves this cell out because its Liberty has a statetable and
  // no latch group, so the latch is written here by hand.
  reg enable_q;

  always @(CLK or GATE or SCE)
    if (!CLK) enable_q = GATE | SCE;

  assign GCLK = CLK & enable_q;
endmodule
