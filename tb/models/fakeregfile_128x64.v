// Simulation model of the 128x64 two-port register file, with the pins of its abstract
module fakeregfile_128x64 (
  input             wclk,
  input             rclk,
  input             wen_in,
  input             ren_in,
  input      [6:0]  waddr_in,
  input      [6:0]  raddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:128-1];

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Fault for memory-test runs: +sram_stuck_bit=N reads bit N of every word as 1.
  reg [63:0] stuck_mask;
  integer    stuck_bit;

  initial begin
    stuck_mask = 64'd0;
    if ($value$plusargs("sram_stuck_bit=%d", stuck_bit)) stuck_mask[stuck_bit] = 1'b1;
  end

  // A read on the write's edge returns the old word.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in] | stuck_mask;
    end
  end

endmodule
