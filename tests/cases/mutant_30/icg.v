// the kit's clock gate as a latch that yosys can model, for the mutant 30 proof
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  reg enable_latch;
  always @* if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
