`timescale 1ns/1ps
// Commits into each staging slot and the highest level of one channel, printed at the end of the run
module slot_probe #(
  parameter int DEPTH = 5,
  parameter int PACKET_FLITS = 3
) (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] count,
  input logic       write_commit,
  input logic       popped
);

  longint writes [DEPTH] = '{default: 0};
  longint stray = 0;
  longint edges = 0;
  int     max_level = 0;
  string  line;

  // A commit lands on slot count, or on slot count-1 when the registered pop shifts in the same edge. An index outside the channel is
  // counted as stray, so that a probe reading the wrong signals shows up instead of folding into a slot.
  always @(posedge clk) begin
    int index;
    int level;
    if (rst_n === 1'b1) begin
      edges++;
      index = int'(count) - ((popped === 1'b1) ? 1 : 0);
      level = int'(count);
      if (write_commit === 1'b1) begin
        if (index >= 0 && index < DEPTH && !$isunknown(count)) writes[index]++;
        else stray++;
        level = index + 1;
      end else if (popped === 1'b1) begin
        level = index;
      end
      if (level > max_level) max_level = level;
    end
  end

  final begin
    line = $sformatf("PROBE slots %m depth %0d flits %0d writes", DEPTH, PACKET_FLITS);
    for (int i = 0; i < DEPTH; i++) line = {line, $sformatf(" %0d", writes[i])};
    $display("%s max %0d stray %0d edges %0d", line, max_level, stray, edges);
  end

endmodule

bind part_stage_channel slot_probe #(
  .DEPTH(DEPTH),
  .PACKET_FLITS(PACKET_FLITS)
) u_slot_probe (
  .clk(clk),
  .rst_n(rst_n),
  .count(count),
  .write_commit(write_commit),
  .popped(popped)
);
