// behavioural model of the kit's clock gate, which read_liberty does not import
module ICGx1_ASAP7_75t_R (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK;
  input ENA;
  input SE;

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
