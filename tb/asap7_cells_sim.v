// Kit cells that the RTL instantiates, for the project's own simulations.
// The kit's clock-gate model misbehaves in Verilator; sign-off supplies its own.

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;
  always @* if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;

  // Enable probe for the testbench. Sign-off's bench may not look inside the
  // design, so only this model carries it: while the bench declares the unit
  // quiet, every gate, SRAM port gates included, must have both enables low.
  initial scoreboard_pkg::gate_probes++;

  always @(scoreboard_pkg::probe_strobe) begin
    if (scoreboard_pkg::gates_quiet) begin
      scoreboard_pkg::gate_samples++;
      if (ENA !== 1'b0 || SE !== 1'b0)
        scoreboard_pkg::fail($sformatf("clock gate %m open on a quiet unit (enable %b, test enable %b)", ENA, SE));
    end
  end
endmodule

// AND-OR cell of the kit, instantiated as the reset synchronizers' test select
module AO22x1_ASAP7_75t_R (Y, A1, A2, B1, B2);
  output Y;
  input A1, A2, B1, B2;
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
