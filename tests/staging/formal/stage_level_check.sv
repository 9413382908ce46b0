// Level bound of a three-flit staging channel, bound into every channel for the proof
`ifndef LEVEL_LIMIT
`define LEVEL_LIMIT 3
`endif

module stage_level_check #(
  parameter int PACKET_FLITS = 3
) (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] count,
  input logic [2:0] allocated,
  input logic       popped,
  input logic       pop,
  input logic       request
);

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  if (PACKET_FLITS == 3) begin : g_wide
    always_comb begin
      if (reset_seen && rst_n) begin
        assert (count <= 3'(`LEVEL_LIMIT));
        cover (count == 3'd3);
      end
    end

`ifdef LEVEL_HELPERS
    // Steps toward an inductive proof: room is taken at most once ahead of the last two pops of the packet that is leaving.
    always_comb begin
      if (reset_seen && rst_n) begin
        assert (count <= allocated);
        assert (allocated <= 3'd4);
        assert (allocated != 3'd1 || popped);
        assert (allocated != 3'd2 || (pop && popped));
        assert (allocated != 3'd4 || (popped && count <= 3'd2));
        assert (!popped || allocated != 3'd0);
        assert (!request || count != 3'd0);
      end
    end
`endif
  end else begin : g_single
    always_comb begin
      if (reset_seen && rst_n) begin
        cover (count == 3'd5);
      end
    end
  end

endmodule

bind part_stage_channel stage_level_check #(
  .PACKET_FLITS(PACKET_FLITS)
) u_level_check (
  .clk(clk),
  .rst_n(rst_n),
  .count(count),
  .allocated(allocated),
  .popped(popped),
  .pop(pop),
  .request(request)
);
