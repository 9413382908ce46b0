// The partition with the top's side of its ports held to the interface rules, for the staging level proof
module stage_env;

  // one clock edge every other step of the solver
  reg clk = 1'b0;

  always @($global_clock) clk <= !clk;

  // The reset lasts four cycles instead of the 16 that the top's synchronizers need, to save depth. The partition registers it once
  // and every unit resets at the next edge, so any reset of three cycles or more leaves the same state.
  reg [2:0] reset_cycles = 3'd0;
  wire      rst_n = reset_cycles == 3'd4;

  always @(posedge clk) if (!rst_n) reset_cycles <= reset_cycles + 3'd1;

  // free inputs
  (* anyconst *) wire [1:0] part_id;
  (* anyseq *) wire         cl_valid;
  (* anyseq *) wire [1:0]   cl_kind;
  (* anyseq *) wire         cl_last;
  (* anyseq *) wire [255:0] cl_data;
  (* anyseq *) wire         cl_fence_valid;
  (* anyseq *) wire         cl_fence_all;
  (* anyseq *) wire [7:0]   cl_fence_tile;
  (* anyseq *) wire         inj_grant_valid;
  (* anyseq *) wire [3:0]   inj_grant_chan;
  (* anyseq *) wire         inj_grant_port;
  (* anyseq *) wire         ldg_fence_done;
  (* anyseq *) wire         cfg_wr_valid;
  (* anyseq *) wire [5:0]   cfg_wr_addr;
  (* anyseq *) wire [31:0]  cfg_wr_data;
  (* anyseq *) wire [5:0]   cfg_rd_addr;

  wire [2:0]   cl_ready;
  wire         cl_fence_ready;
  wire         cl_fence_done;
  wire [8:0]   inj_req;
  wire         inj_flit_valid;
  wire [3:0]   inj_flit_vc;
  wire         inj_flit_head;
  wire         inj_flit_tail;
  wire [255:0] inj_flit_data;
  wire         ldg_fence_valid;
  wire         ldg_fence_all;
  wire [7:0]   ldg_fence_tile;
  wire [31:0]  cfg_rd_data;
  wire [7:0]   scan_out;
  wire [8:0]   mbist_fail;

  niu_part u_part (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .part_id(part_id),
    .cl_valid(cl_valid),
    .cl_kind(cl_kind),
    .cl_last(cl_last),
    .cl_data(cl_data),
    .cl_ready(cl_ready),
    .cl_fence_valid(cl_fence_valid),
    .cl_fence_all(cl_fence_all),
    .cl_fence_tile(cl_fence_tile),
    .cl_fence_ready(cl_fence_ready),
    .cl_fence_done(cl_fence_done),
    .inj_req(inj_req),
    .inj_grant_valid(inj_grant_valid),
    .inj_grant_chan(inj_grant_chan),
    .inj_grant_port(inj_grant_port),
    .inj_flit_valid(inj_flit_valid),
    .inj_flit_vc(inj_flit_vc),
    .inj_flit_head(inj_flit_head),
    .inj_flit_tail(inj_flit_tail),
    .inj_flit_data(inj_flit_data),
    .ldg_fence_valid(ldg_fence_valid),
    .ldg_fence_all(ldg_fence_all),
    .ldg_fence_tile(ldg_fence_tile),
    .ldg_fence_done(ldg_fence_done),
    .cfg_wr_valid(cfg_wr_valid),
    .cfg_wr_addr(cfg_wr_addr),
    .cfg_wr_data(cfg_wr_data),
    .cfg_rd_addr(cfg_rd_addr),
    .cfg_rd_data(cfg_rd_data),
    .mbist_active(1'b0),
    .mbist_write(1'b0),
    .mbist_read(1'b0),
    .mbist_addr(7'd0),
    .mbist_data(1'b0),
    .mbist_clear(1'b0),
    .mbist_fail(mbist_fail)
  );

  // Inputs count only in the low half of a cycle, where the partition's flops and gate latches take them, so the rules below are
  // asked there alone.
  wire sampled = !clk;

  // core link: the beats of a packet are consecutive transfers of one class
  reg       packet_open = 1'b0;
  reg [1:0] packet_class;
  reg [1:0] packet_beats;
  wire      transfer = cl_valid && cl_kind != 2'd3 && cl_ready[cl_kind];

  always @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
    end else if (transfer && !packet_open && cl_kind != 2'd2) begin
      packet_open <= 1'b1;
      packet_class <= cl_kind;
      packet_beats <= 2'd1;
    end else if (transfer && packet_open) begin
      packet_beats <= packet_beats + 2'd1;
      packet_open <= packet_beats != 2'd2;
    end
  end

  always @* begin
    if (sampled && cl_valid && packet_open) begin
      assume (cl_kind == packet_class);
      assume (cl_last == (packet_beats == 2'd2));
    end
    if (sampled && cl_valid && !packet_open && cl_kind != 2'd2) begin
      assume (!cl_last);
    end
  end

  // fences: the ledger answers only a fence that it holds
  always @* if (sampled && ldg_fence_done) assume (ldg_fence_valid);

  // Grants: a grant register loaded at edge g names a VC whose request was up at edge g-1, never one granted at g-1 or g-2, and
  // none follows a three-flit grant for two edges.
  reg [8:0] request_before = 9'd0;
  reg       granted_1 = 1'b0;
  reg [3:0] granted_1_chan;
  reg       granted_2 = 1'b0;
  reg [3:0] granted_2_chan;

  always @(posedge clk) begin
    request_before <= inj_req;
    granted_1 <= rst_n && inj_grant_valid;
    granted_1_chan <= inj_grant_chan;
    granted_2 <= granted_1;
    granted_2_chan <= granted_1_chan;
  end

  always @* begin
    if (sampled && !rst_n) assume (!inj_grant_valid);
    if (sampled && inj_grant_valid) begin
      assume (inj_grant_chan < 4'd9);
      assume (request_before[inj_grant_chan]);
      assume (!(granted_1 && granted_1_chan == inj_grant_chan));
      assume (!(granted_2 && granted_2_chan == inj_grant_chan));
      assume (!(granted_1 && granted_1_chan < 4'd6));
      assume (!(granted_2 && granted_2_chan < 4'd6));
    end
  end

endmodule
