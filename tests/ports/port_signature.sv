// Signature of a partition's outputs over a run, bound into every niu_part
//
// Each clock edge folds every output into a 64-bit hash. Two designs whose
// partitions give the same signature and cycle count in a run drove the same
// values at their ports in every cycle of it, up to a hash collision. A second
// hash leaves out the status data of PROMOTIONS reads (index 0x22), which
// follow the read address by two edges.
module port_signature (
  input logic         clk,
  input logic [7:0]   scan_out,
  input logic [2:0]   cl_ready,
  input logic         cl_fence_ready,
  input logic         cl_fence_done,
  input logic [8:0]   inj_req,
  input logic         inj_flit_valid,
  input logic [3:0]   inj_flit_vc,
  input logic         inj_flit_head,
  input logic         inj_flit_tail,
  input logic [255:0] inj_flit_data,
  input logic         ldg_fence_valid,
  input logic         ldg_fence_all,
  input logic [7:0]   ldg_fence_tile,
  input logic [5:0]   cfg_rd_addr,
  input logic [31:0]  cfg_rd_data,
  input logic [8:0]   mbist_fail
);

  logic [63:0] signature = 64'h6a09e667f3bcc909;
  logic [63:0] masked = 64'h6a09e667f3bcc909;
  logic [1:0]  promotions_read = '0;
  logic [351:0] masked_outputs;
  longint unsigned edges = 0;
  logic [351:0] outputs;

  assign outputs = {scan_out, cl_ready, cl_fence_ready, cl_fence_done, inj_req, inj_flit_valid, inj_flit_vc, inj_flit_head,
                    inj_flit_tail, inj_flit_data, ldg_fence_valid, ldg_fence_all, ldg_fence_tile, cfg_rd_data, mbist_fail};
  assign masked_outputs = {scan_out, cl_ready, cl_fence_ready, cl_fence_done, inj_req, inj_flit_valid, inj_flit_vc,
                           inj_flit_head, inj_flit_tail, inj_flit_data, ldg_fence_valid, ldg_fence_all, ldg_fence_tile,
                           promotions_read[1] ? 32'd0 : cfg_rd_data, mbist_fail};

  // A rotate, multiply and fold per 64-bit word keeps the order of cycles and words in the hash.
  function automatic logic [63:0] mix(logic [63:0] state, logic [63:0] word);
    logic [63:0] next;
    next = {state[50:0], state[63:51]} ^ word;
    return next * 64'h9e3779b97f4a7c15 + 64'd1;
  endfunction

  always @(posedge clk) begin
    logic [63:0] state;
    logic [63:0] other;
    state = signature;
    other = masked;
    for (int w = 0; w < 6; w++) begin
      state = mix(state, 64'(outputs >> (64 * w)));
      other = mix(other, 64'(masked_outputs >> (64 * w)));
    end
    signature <= state;
    masked <= other;
    promotions_read <= {promotions_read[0], cfg_rd_addr == 6'h22};
    edges <= edges + 1;
  end

  final begin
    $display("PORTSIG %m edges %0d signature %016h masked %016h", edges, signature, masked);
  end

endmodule

bind niu_part port_signature u_port_signature (.*);
