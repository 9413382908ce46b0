// Formal models of the kit cell and register files that the partition instantiates

// The clock gate's own model is read beforehand by the Verilog front end (formal_gate.v), which knows the global clock, and this
// declaration only lets the SystemVerilog front end elaborate its instances.
(* blackbox *)
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
endmodule

// The read data is left undriven and made free by the proof script, because no count or flag depends on it.
module fakeregfile_128x64 (
  input         wclk,
  input         rclk,
  input         wen_in,
  input         ren_in,
  input  [6:0]  waddr_in,
  input  [6:0]  raddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  output [63:0] rdata_out
);
endmodule

module fakeregfile_64x64 (
  input         wclk,
  input         rclk,
  input         wen_in,
  input         ren_in,
  input  [5:0]  waddr_in,
  input  [5:0]  raddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  output [63:0] rdata_out
);
endmodule
