// Kit cells that the RTL instantiates, for the project's own simulations.
// The kit's clock-gate model misbehaves in Verilator; sign-off supplies its own.

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;
  always @* if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule

// AND-OR cell of the kit, instantiated as the reset synchronizers' test select
module AO22x1_ASAP7_75t_R (Y, A1, A2, B1, B2);
  output Y;
  input A1, A2, B1, B2;
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
