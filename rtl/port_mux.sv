// Flit multiplexer and output register of one router injection port.
// A grant registered at edge g selects its partition's flit bus for the next
// L cycles, so the port register carries the packet at edges g+2 to g+L+1.
module port_mux
  import niu_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_enable,

  input  logic [NUM_PARTS-1:0]           grant_valid,
  input  logic [NUM_PARTS*4-1:0]         grant_vc,
  input  logic [NUM_PARTS-1:0]           grant_port,

  input  logic [NUM_PARTS-1:0]           flit_valid,
  input  logic [NUM_PARTS*4-1:0]         flit_vc,
  input  logic [NUM_PARTS-1:0]           flit_head,
  input  logic [NUM_PARTS-1:0]           flit_tail,
  input  logic [NUM_PARTS*FLIT_BITS-1:0] flit_data,

  output logic                           port_valid,
  output logic [3:0]                     port_vc,
  output logic                           port_head,
  output logic                           port_tail,
  output logic [FLIT_BITS-1:0]           port_data,

  // store header now in the port register
  output logic                           store_valid,
  output logic [7:0]                     store_tile,
  output logic [1:0]                     store_core
);

  // selection window
  logic       active;
  logic [1:0] part;
  logic [1:0] remain;
  logic       granted;
  logic [1:0] granted_part;
  logic [1:0] granted_remain;

  always_comb begin
    granted = 1'b0;
    granted_part = 2'd0;
    granted_remain = 2'd0;
    for (int p = 0; p < NUM_PARTS; p++) begin
      if (grant_valid[p] && grant_port[p] == 1'(PORT)) begin
        granted = 1'b1;
        granted_part = 2'(p);
        granted_remain = (grant_vc[4*p +: 4] < 4'd6) ? 2'd2 : 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      part <= 2'd0;
      remain <= 2'd0;
    end else if (granted) begin
      active <= 1'b1;
      part <= granted_part;
      remain <= granted_remain;
    end else if (remain != 2'd0) begin
      remain <= remain - 2'd1;
    end else begin
      active <= 1'b0;
    end
  end

  // port register
  logic load;

  assign load = active && flit_valid[part];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_vc <= 4'd0;
      port_head <= 1'b0;
      port_tail <= 1'b0;
      store_valid <= 1'b0;
      store_core <= 2'd0;
      store_tile <= 8'd0;
    end else begin
      port_valid <= load;
      if (load) begin
        port_vc <= flit_vc[4*part +: 4];
        port_head <= flit_head[part];
        port_tail <= flit_tail[part];
        store_core <= part;
        store_tile <= flit_data[FLIT_BITS*part + HDR_DEST_LSB +: 8];
      end
      store_valid <= load && flit_head[part] && flit_vc[4*part +: 4] < 4'd3;
    end
  end

  // Data is loaded only with a flit and needs no reset. Its clock is gated by
  // the same load: the two ports' 512 data registers are a sixth of the top's
  // flops but two fifths of those on the free-running clock, and there they
  // drew clock power in every cycle without a flit.
  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    port_data <= flit_data[FLIT_BITS*part +: FLIT_BITS];
  end

endmodule
