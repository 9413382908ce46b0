// Delgany-NIU top level: four partitions, the injection arbiter and port
// registers, the store ledger, the APB block with the configuration bridge,
// the memory test engine and the TAP. Every clock-domain crossing of the
// block is here, in the three reset synchronizers and four handshakes.
module niu
  import niu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out,
  input  logic         cl0_valid,
  input  logic [1:0]   cl0_kind,
  input  logic         cl0_last,
  input  logic [255:0] cl0_data,
  output logic [2:0]   cl0_ready,
  input  logic         cl0_fence_valid,
  input  logic         cl0_fence_all,
  input  logic [7:0]   cl0_fence_tile,
  output logic         cl0_fence_ready,
  output logic         cl0_fence_done,
  input  logic         cl1_valid,
  input  logic [1:0]   cl1_kind,
  input  logic         cl1_last,
  input  logic [255:0] cl1_data,
  output logic [2:0]   cl1_ready,
  input  logic         cl1_fence_valid,
  input  logic         cl1_fence_all,
  input  logic [7:0]   cl1_fence_tile,
  output logic         cl1_fence_ready,
  output logic         cl1_fence_done,
  input  logic         cl2_valid,
  input  logic [1:0]   cl2_kind,
  input  logic         cl2_last,
  input  logic [255:0] cl2_data,
  output logic [2:0]   cl2_ready,
  input  logic         cl2_fence_valid,
  input  logic         cl2_fence_all,
  input  logic [7:0]   cl2_fence_tile,
  output logic         cl2_fence_ready,
  output logic         cl2_fence_done,
  input  logic         cl3_valid,
  input  logic [1:0]   cl3_kind,
  input  logic         cl3_last,
  input  logic [255:0] cl3_data,
  output logic [2:0]   cl3_ready,
  input  logic         cl3_fence_valid,
  input  logic         cl3_fence_all,
  input  logic [7:0]   cl3_fence_tile,
  output logic         cl3_fence_ready,
  output logic         cl3_fence_done,
  output logic         rt0_flit_valid,
  output logic [3:0]   rt0_flit_vc,
  output logic         rt0_flit_head,
  output logic         rt0_flit_tail,
  output logic [255:0] rt0_flit_data,
  input  logic         rt0_credit_valid,
  input  logic [3:0]   rt0_credit_vc,
  output logic         rt1_flit_valid,
  output logic [3:0]   rt1_flit_vc,
  output logic         rt1_flit_head,
  output logic         rt1_flit_tail,
  output logic [255:0] rt1_flit_data,
  input  logic         rt1_credit_valid,
  input  logic [3:0]   rt1_credit_vc,
  input  logic         ack_valid,
  input  logic [7:0]   ack_tile,
  input  logic [1:0]   ack_core,
  input  logic [3:0]   ack_epoch,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // resets
  logic clk_rst_sync_n;
  logic pclk_rst_n;
  logic tck_rst_n;
  logic part_rst_n;

  reset_sync u_clk_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (clk_rst_sync_n)
  );

  reset_sync u_pclk_reset (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (pclk_rst_n)
  );

  reset_sync u_tck_reset (
    .clk        (tck),
    .rst_n      (trst_n),
    .test_mode  (test_mode),
    .rst_sync_n (tck_rst_n)
  );

  // One register stage carries the clk-domain reset to the partitions and to
  // the top's own clk logic, which are both reset synchronously from it.
  always_ff @(posedge clk) begin
    part_rst_n <= clk_rst_sync_n;
  end

  // The reset level once more for the APB block's power-up test, from a
  // register that resets nothing, so that it crosses to pclk as plain data
  logic clk_running;

  always_ff @(posedge clk) begin
    clk_running <= part_rst_n;
  end

  // partition buses
  logic [NUM_PARTS*NUM_VCS-1:0]   inj_req;
  logic [NUM_PARTS-1:0]           grant_valid;
  logic [NUM_PARTS*4-1:0]         grant_vc;
  logic [NUM_PARTS-1:0]           grant_port;
  logic [NUM_PARTS-1:0]           flit_valid;
  logic [NUM_PARTS*4-1:0]         flit_vc;
  logic [NUM_PARTS-1:0]           flit_head;
  logic [NUM_PARTS-1:0]           flit_tail;
  logic [NUM_PARTS*FLIT_BITS-1:0] flit_data;
  logic [NUM_PARTS-1:0]           fence_valid;
  logic [NUM_PARTS-1:0]           fence_all;
  logic [NUM_PARTS*8-1:0]         fence_tile;
  logic [NUM_PARTS-1:0]           fence_done;
  logic                           cfg_wr_valid;
  logic [5:0]                     cfg_wr_addr;
  logic [31:0]                    cfg_wr_data;
  logic [5:0]                     cfg_rd_addr;
  logic [NUM_PARTS*32-1:0]        cfg_rd_data;
  logic                           mbist_active;
  logic                           mbist_write;
  logic                           mbist_read;
  logic [6:0]                     mbist_addr;
  logic                           mbist_data;
  logic                           mbist_clear;
  logic [37:0]                    mbist_fail;

  // partitions
  niu_part u_part0 (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0]),
    .part_id         (2'd0),
    .cl_valid        (cl0_valid),
    .cl_kind         (cl0_kind),
    .cl_last         (cl0_last),
    .cl_data         (cl0_data),
    .cl_ready        (cl0_ready),
    .cl_fence_valid  (cl0_fence_valid),
    .cl_fence_all    (cl0_fence_all),
    .cl_fence_tile   (cl0_fence_tile),
    .cl_fence_ready  (cl0_fence_ready),
    .cl_fence_done   (cl0_fence_done),
    .inj_req         (inj_req[8:0]),
    .inj_grant_valid (grant_valid[0]),
    .inj_grant_chan  (grant_vc[3:0]),
    .inj_grant_port  (grant_port[0]),
    .inj_flit_valid  (flit_valid[0]),
    .inj_flit_vc     (flit_vc[3:0]),
    .inj_flit_head   (flit_head[0]),
    .inj_flit_tail   (flit_tail[0]),
    .inj_flit_data   (flit_data[255:0]),
    .ldg_fence_valid (fence_valid[0]),
    .ldg_fence_all   (fence_all[0]),
    .ldg_fence_tile  (fence_tile[7:0]),
    .ldg_fence_done  (fence_done[0]),
    .cfg_wr_valid    (cfg_wr_valid),
    .cfg_wr_addr     (cfg_wr_addr),
    .cfg_wr_data     (cfg_wr_data),
    .cfg_rd_addr     (cfg_rd_addr),
    .cfg_rd_data     (cfg_rd_data[31:0]),
    .mbist_active    (mbist_active),
    .mbist_write     (mbist_write),
    .mbist_read      (mbist_read),
    .mbist_addr      (mbist_addr),
    .mbist_data      (mbist_data),
    .mbist_clear     (mbist_clear),
    .mbist_fail      (mbist_fail[8:0])
  );

  niu_part u_part1 (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8]),
    .part_id         (2'd1),
    .cl_valid        (cl1_valid),
    .cl_kind         (cl1_kind),
    .cl_last         (cl1_last),
    .cl_data         (cl1_data),
    .cl_ready        (cl1_ready),
    .cl_fence_valid  (cl1_fence_valid),
    .cl_fence_all    (cl1_fence_all),
    .cl_fence_tile   (cl1_fence_tile),
    .cl_fence_ready  (cl1_fence_ready),
    .cl_fence_done   (cl1_fence_done),
    .inj_req         (inj_req[17:9]),
    .inj_grant_valid (grant_valid[1]),
    .inj_grant_chan  (grant_vc[7:4]),
    .inj_grant_port  (grant_port[1]),
    .inj_flit_valid  (flit_valid[1]),
    .inj_flit_vc     (flit_vc[7:4]),
    .inj_flit_head   (flit_head[1]),
    .inj_flit_tail   (flit_tail[1]),
    .inj_flit_data   (flit_data[511:256]),
    .ldg_fence_valid (fence_valid[1]),
    .ldg_fence_all   (fence_all[1]),
    .ldg_fence_tile  (fence_tile[15:8]),
    .ldg_fence_done  (fence_done[1]),
    .cfg_wr_valid    (cfg_wr_valid),
    .cfg_wr_addr     (cfg_wr_addr),
    .cfg_wr_data     (cfg_wr_data),
    .cfg_rd_addr     (cfg_rd_addr),
    .cfg_rd_data     (cfg_rd_data[63:32]),
    .mbist_active    (mbist_active),
    .mbist_write     (mbist_write),
    .mbist_read      (mbist_read),
    .mbist_addr      (mbist_addr),
    .mbist_data      (mbist_data),
    .mbist_clear     (mbist_clear),
    .mbist_fail      (mbist_fail[17:9])
  );

  niu_part u_part2 (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16]),
    .part_id         (2'd2),
    .cl_valid        (cl2_valid),
    .cl_kind         (cl2_kind),
    .cl_last         (cl2_last),
    .cl_data         (cl2_data),
    .cl_ready        (cl2_ready),
    .cl_fence_valid  (cl2_fence_valid),
    .cl_fence_all    (cl2_fence_all),
    .cl_fence_tile   (cl2_fence_tile),
    .cl_fence_ready  (cl2_fence_ready),
    .cl_fence_done   (cl2_fence_done),
    .inj_req         (inj_req[26:18]),
    .inj_grant_valid (grant_valid[2]),
    .inj_grant_chan  (grant_vc[11:8]),
    .inj_grant_port  (grant_port[2]),
    .inj_flit_valid  (flit_valid[2]),
    .inj_flit_vc     (flit_vc[11:8]),
    .inj_flit_head   (flit_head[2]),
    .inj_flit_tail   (flit_tail[2]),
    .inj_flit_data   (flit_data[767:512]),
    .ldg_fence_valid (fence_valid[2]),
    .ldg_fence_all   (fence_all[2]),
    .ldg_fence_tile  (fence_tile[23:16]),
    .ldg_fence_done  (fence_done[2]),
    .cfg_wr_valid    (cfg_wr_valid),
    .cfg_wr_addr     (cfg_wr_addr),
    .cfg_wr_data     (cfg_wr_data),
    .cfg_rd_addr     (cfg_rd_addr),
    .cfg_rd_data     (cfg_rd_data[95:64]),
    .mbist_active    (mbist_active),
    .mbist_write     (mbist_write),
    .mbist_read      (mbist_read),
    .mbist_addr      (mbist_addr),
    .mbist_data      (mbist_data),
    .mbist_clear     (mbist_clear),
    .mbist_fail      (mbist_fail[26:18])
  );

  niu_part u_part3 (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24]),
    .part_id         (2'd3),
    .cl_valid        (cl3_valid),
    .cl_kind         (cl3_kind),
    .cl_last         (cl3_last),
    .cl_data         (cl3_data),
    .cl_ready        (cl3_ready),
    .cl_fence_valid  (cl3_fence_valid),
    .cl_fence_all    (cl3_fence_all),
    .cl_fence_tile   (cl3_fence_tile),
    .cl_fence_ready  (cl3_fence_ready),
    .cl_fence_done   (cl3_fence_done),
    .inj_req         (inj_req[35:27]),
    .inj_grant_valid (grant_valid[3]),
    .inj_grant_chan  (grant_vc[15:12]),
    .inj_grant_port  (grant_port[3]),
    .inj_flit_valid  (flit_valid[3]),
    .inj_flit_vc     (flit_vc[15:12]),
    .inj_flit_head   (flit_head[3]),
    .inj_flit_tail   (flit_tail[3]),
    .inj_flit_data   (flit_data[1023:768]),
    .ldg_fence_valid (fence_valid[3]),
    .ldg_fence_all   (fence_all[3]),
    .ldg_fence_tile  (fence_tile[31:24]),
    .ldg_fence_done  (fence_done[3]),
    .cfg_wr_valid    (cfg_wr_valid),
    .cfg_wr_addr     (cfg_wr_addr),
    .cfg_wr_data     (cfg_wr_data),
    .cfg_rd_addr     (cfg_rd_addr),
    .cfg_rd_data     (cfg_rd_data[127:96]),
    .mbist_active    (mbist_active),
    .mbist_write     (mbist_write),
    .mbist_read      (mbist_read),
    .mbist_addr      (mbist_addr),
    .mbist_data      (mbist_data),
    .mbist_clear     (mbist_clear),
    .mbist_fail      (mbist_fail[35:27])
  );

  // The top's own four chains are stitched after placement, so their scan
  // inputs are still open here.
  assign scan_out[35:32] = 4'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] top_scan_in;
  assign top_scan_in = scan_in[35:32];
  /* verilator lint_on UNUSEDSIGNAL */

  // arbitration
  logic [NUM_PARTS-1:0]   store_pause;
  logic [NUM_PORTS*6-1:0] port_free;

  inj_arbiter u_arbiter (
    .clk          (clk),
    .rst_n        (part_rst_n),
    .test_enable  (scan_en),
    .inj_req      (inj_req),
    .store_pause  (store_pause),
    .credit_valid ({rt1_credit_valid, rt0_credit_valid}),
    .credit_vc    ({rt1_credit_vc, rt0_credit_vc}),
    .grant_valid  (grant_valid),
    .grant_vc     (grant_vc),
    .grant_port   (grant_port),
    .free_count   (port_free)
  );

  // port registers
  logic [NUM_PORTS-1:0]   store_valid;
  logic [NUM_PORTS*8-1:0] store_tile;
  logic [NUM_PORTS*2-1:0] store_core;

  port_mux #(.PORT(0)) u_port0 (
    .clk         (clk),
    .rst_n       (part_rst_n),
    .test_enable (scan_en),
    .grant_valid (grant_valid),
    .grant_vc    (grant_vc),
    .grant_port  (grant_port),
    .flit_valid  (flit_valid),
    .flit_vc     (flit_vc),
    .flit_head   (flit_head),
    .flit_tail   (flit_tail),
    .flit_data   (flit_data),
    .port_valid  (rt0_flit_valid),
    .port_vc     (rt0_flit_vc),
    .port_head   (rt0_flit_head),
    .port_tail   (rt0_flit_tail),
    .port_data   (rt0_flit_data),
    .store_valid (store_valid[0]),
    .store_tile  (store_tile[7:0]),
    .store_core  (store_core[1:0])
  );

  port_mux #(.PORT(1)) u_port1 (
    .clk         (clk),
    .rst_n       (part_rst_n),
    .test_enable (scan_en),
    .grant_valid (grant_valid),
    .grant_vc    (grant_vc),
    .grant_port  (grant_port),
    .flit_valid  (flit_valid),
    .flit_vc     (flit_vc),
    .flit_head   (flit_head),
    .flit_tail   (flit_tail),
    .flit_data   (flit_data),
    .port_valid  (rt1_flit_valid),
    .port_vc     (rt1_flit_vc),
    .port_head   (rt1_flit_head),
    .port_tail   (rt1_flit_tail),
    .port_data   (rt1_flit_data),
    .store_valid (store_valid[1]),
    .store_tile  (store_tile[15:8]),
    .store_core  (store_core[3:2])
  );

  // store grants, counted into the core totals
  logic [NUM_PARTS-1:0] grant_store;

  always_comb begin
    for (int p = 0; p < NUM_PARTS; p++) begin
      grant_store[p] = grant_valid[p] && grant_vc[4*p +: 4] < 4'd3;
    end
  end

  // ledger
  logic [EPOCH_BITS-1:0]   epoch;
  logic                    run;
  logic                    window_start;
  logic [7:0]              window_tile;
  logic [1:0]              window_core;
  logic                    window_done;
  logic [15:0]             window_count;
  logic                    error_clear;
  logic                    ledger_error;
  logic                    sweep_done;
  logic [NUM_PARTS*16-1:0] core_total;

  ledger u_ledger (
    .clk          (clk),
    .rst_n        (part_rst_n),
    .test_enable  (scan_en),
    .store_valid  (store_valid),
    .store_tile   (store_tile),
    .store_core   (store_core),
    .ack_valid    (ack_valid),
    .ack_tile     (ack_tile),
    .ack_core     (ack_core),
    .ack_epoch    (ack_epoch),
    .epoch        (epoch),
    .run          (run),
    .grant_store  (grant_store),
    .store_pause  (store_pause),
    .fence_valid  (fence_valid),
    .fence_all    (fence_all),
    .fence_tile   (fence_tile),
    .fence_done   (fence_done),
    .window_start (window_start),
    .window_tile  (window_tile),
    .window_core  (window_core),
    .window_done  (window_done),
    .window_count (window_count),
    .error_clear  (error_clear),
    .error        (ledger_error),
    .sweep_done   (sweep_done),
    .core_total   (core_total),
    .mbist_active (mbist_active),
    .mbist_write  (mbist_write),
    .mbist_read   (mbist_read),
    .mbist_addr   (mbist_addr),
    .mbist_data   (mbist_data),
    .mbist_clear  (mbist_clear),
    .mbist_fail   (mbist_fail[37:36])
  );

  // configuration bridge, APB side and clk side
  logic        bridge_req;
  logic [1:0]  bridge_op;
  logic [9:0]  bridge_addr;
  logic [31:0] bridge_data;
  logic        bridge_ack;
  logic [31:0] bridge_rdata;
  logic        mbist_done;

  apb_regs u_apb (
    .pclk           (pclk),
    .presetn        (pclk_rst_n),
    .test_enable    (scan_en),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .req            (bridge_req),
    .cmd_op         (bridge_op),
    .cmd_addr       (bridge_addr),
    .cmd_data       (bridge_data),
    .ack            (bridge_ack),
    .rdata          (bridge_rdata),
    .clk_rst_n      (part_rst_n),
    .clk_running    (clk_running),
    .clk_run        (run),
    .clk_sweep_done (sweep_done)
  );

  // Any SRAM failed, registered in clk so that one flop crosses to the TAP
  logic       mbist_fail_any;

  always_ff @(posedge clk) begin
    if (!part_rst_n) begin
      mbist_fail_any <= 1'b0;
    end else begin
      mbist_fail_any <= |mbist_fail;
    end
  end

  cfg_bridge u_bridge (
    .clk            (clk),
    .rst_n          (part_rst_n),
    .req            (bridge_req),
    .cmd_op         (bridge_op),
    .cmd_addr       (bridge_addr),
    .cmd_data       (bridge_data),
    .ack            (bridge_ack),
    .rdata          (bridge_rdata),
    .cfg_wr_valid   (cfg_wr_valid),
    .cfg_wr_addr    (cfg_wr_addr),
    .cfg_wr_data    (cfg_wr_data),
    .cfg_rd_addr    (cfg_rd_addr),
    .cfg_rd_data    (cfg_rd_data),
    .epoch          (epoch),
    .run            (run),
    .sweep_done     (sweep_done),
    .ledger_error   (ledger_error),
    .mbist_done     (mbist_done),
    .mbist_fail_any (mbist_fail_any),
    .core_total     (core_total),
    .port_free      (port_free),
    .error_clear    (error_clear),
    .window_start   (window_start),
    .window_tile    (window_tile),
    .window_core    (window_core),
    .window_done    (window_done),
    .window_count   (window_count)
  );

  // memory test, started from the TAP
  logic       tap_req;
  logic       tap_start;
  logic       tap_clear;
  logic       engine_ack;

  mbist_ctrl u_mbist (
    .clk          (clk),
    .rst_n        (part_rst_n),
    .req          (tap_req),
    .cmd_start    (tap_start),
    .cmd_clear    (tap_clear),
    .ack          (engine_ack),
    .done         (mbist_done),
    .mbist_active (mbist_active),
    .mbist_write  (mbist_write),
    .mbist_read   (mbist_read),
    .mbist_addr   (mbist_addr),
    .mbist_data   (mbist_data),
    .mbist_clear  (mbist_clear)
  );

  jtag_tap u_tap (
    .tck         (tck),
    .rst_n       (tck_rst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .mbist_req   (tap_req),
    .mbist_start (tap_start),
    .mbist_clear (tap_clear),
    .mbist_ack   (engine_ack),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .mbist_fail_any (mbist_fail_any)
  );

endmodule
