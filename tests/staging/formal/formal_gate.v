// Formal model of the kit's clock gate
//
// The enable latch is kept as a flop of the solver's global clock that takes the enable while the gate's clock is low. It holds the
// value of the end of the low phase at the rising edge, as the latch does, and breaks the loop from a gated flop through its own
// gate's enable that a transparent latch makes in the proof's netlist.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;
  always @($global_clock) if (!CLK) enable_latched <= ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
