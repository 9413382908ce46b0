// Reset synchronizer: asynchronous assert, release after two clock edges
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;
  logic functional;

  // These two flops are the only ones with an asynchronous clear, so they
  // stay off the scan chains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In test mode the port drives the reset directly, so scan controls it.
  // The select is a kit cell (test_mode & rst_n | !test_mode & stage2), so
  // that synthesis cannot fold the port into a term that test_mode does not
  // gate: with test_mode held at 0, the raw reset then reaches only the
  // asynchronous clears of the two stages.
  assign functional = !test_mode;

  AO22x1_ASAP7_75t_R u_test_select (
    .A1(test_mode),
    .A2(rst_n),
    .B1(functional),
    .B2(stage2),
    .Y (rst_sync_n)
  );

endmodule
