`timescale 1ns/1ps
// Self-checking top-level testbench of the injection unit
module niu_tb;

  import scoreboard_pkg::*;

  // clocks
  real  clk_period = 0.952;
  logic clk = 0;
  logic pclk = 0;
  logic tck = 0;
  bit   tck_run = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #2.5 pclk = ~pclk;
  end

  initial begin
    #3.7;
    forever begin
      #10.0;
      tck = tck_run ? ~tck : 1'b0;
    end
  end

  always @(posedge clk) cycle++;

  // unit ports
  logic         rst_n = 1;
  logic         presetn = 1;
  logic         trst_n = 1;

  logic         cl_valid [4];
  logic [1:0]   cl_kind [4];
  logic         cl_last [4];
  logic [255:0] cl_data [4];
  logic [2:0]   cl_ready [4];
  logic         cl_fence_valid [4];
  logic         cl_fence_all [4];
  logic [7:0]   cl_fence_tile [4];
  logic         cl_fence_ready [4];
  logic         cl_fence_done [4];

  logic         rt_flit_valid [2];
  logic [3:0]   rt_flit_vc [2];
  logic         rt_flit_head [2];
  logic         rt_flit_tail [2];
  logic [255:0] rt_flit_data [2];
  logic         rt_credit_valid [2];
  logic [3:0]   rt_credit_vc [2];

  logic         ack_valid;
  logic [7:0]   ack_tile;
  logic [1:0]   ack_core;
  logic [3:0]   ack_epoch;

  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         tms;
  logic         tdi;
  logic         tdo;

  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  niu dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .cl0_valid(cl_valid[0]),
    .cl0_kind(cl_kind[0]),
    .cl0_last(cl_last[0]),
    .cl0_data(cl_data[0]),
    .cl0_ready(cl_ready[0]),
    .cl0_fence_valid(cl_fence_valid[0]),
    .cl0_fence_all(cl_fence_all[0]),
    .cl0_fence_tile(cl_fence_tile[0]),
    .cl0_fence_ready(cl_fence_ready[0]),
    .cl0_fence_done(cl_fence_done[0]),
    .cl1_valid(cl_valid[1]),
    .cl1_kind(cl_kind[1]),
    .cl1_last(cl_last[1]),
    .cl1_data(cl_data[1]),
    .cl1_ready(cl_ready[1]),
    .cl1_fence_valid(cl_fence_valid[1]),
    .cl1_fence_all(cl_fence_all[1]),
    .cl1_fence_tile(cl_fence_tile[1]),
    .cl1_fence_ready(cl_fence_ready[1]),
    .cl1_fence_done(cl_fence_done[1]),
    .cl2_valid(cl_valid[2]),
    .cl2_kind(cl_kind[2]),
    .cl2_last(cl_last[2]),
    .cl2_data(cl_data[2]),
    .cl2_ready(cl_ready[2]),
    .cl2_fence_valid(cl_fence_valid[2]),
    .cl2_fence_all(cl_fence_all[2]),
    .cl2_fence_tile(cl_fence_tile[2]),
    .cl2_fence_ready(cl_fence_ready[2]),
    .cl2_fence_done(cl_fence_done[2]),
    .cl3_valid(cl_valid[3]),
    .cl3_kind(cl_kind[3]),
    .cl3_last(cl_last[3]),
    .cl3_data(cl_data[3]),
    .cl3_ready(cl_ready[3]),
    .cl3_fence_valid(cl_fence_valid[3]),
    .cl3_fence_all(cl_fence_all[3]),
    .cl3_fence_tile(cl_fence_tile[3]),
    .cl3_fence_ready(cl_fence_ready[3]),
    .cl3_fence_done(cl_fence_done[3]),
    .rt0_flit_valid(rt_flit_valid[0]),
    .rt0_flit_vc(rt_flit_vc[0]),
    .rt0_flit_head(rt_flit_head[0]),
    .rt0_flit_tail(rt_flit_tail[0]),
    .rt0_flit_data(rt_flit_data[0]),
    .rt0_credit_valid(rt_credit_valid[0]),
    .rt0_credit_vc(rt_credit_vc[0]),
    .rt1_flit_valid(rt_flit_valid[1]),
    .rt1_flit_vc(rt_flit_vc[1]),
    .rt1_flit_head(rt_flit_head[1]),
    .rt1_flit_tail(rt_flit_tail[1]),
    .rt1_flit_data(rt_flit_data[1]),
    .rt1_credit_valid(rt_credit_valid[1]),
    .rt1_credit_vc(rt_credit_vc[1]),
    .ack_valid(ack_valid),
    .ack_tile(ack_tile),
    .ack_core(ack_core),
    .ack_epoch(ack_epoch),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench components
  core_driver #(.CORE(0)) u_core0 (.clk(clk), .valid(cl_valid[0]), .kind(cl_kind[0]), .last(cl_last[0]), .data(cl_data[0]),
    .ready(cl_ready[0]), .fence_valid(cl_fence_valid[0]), .fence_all(cl_fence_all[0]), .fence_tile(cl_fence_tile[0]),
    .fence_ready(cl_fence_ready[0]), .fence_done(cl_fence_done[0]));
  core_driver #(.CORE(1)) u_core1 (.clk(clk), .valid(cl_valid[1]), .kind(cl_kind[1]), .last(cl_last[1]), .data(cl_data[1]),
    .ready(cl_ready[1]), .fence_valid(cl_fence_valid[1]), .fence_all(cl_fence_all[1]), .fence_tile(cl_fence_tile[1]),
    .fence_ready(cl_fence_ready[1]), .fence_done(cl_fence_done[1]));
  core_driver #(.CORE(2)) u_core2 (.clk(clk), .valid(cl_valid[2]), .kind(cl_kind[2]), .last(cl_last[2]), .data(cl_data[2]),
    .ready(cl_ready[2]), .fence_valid(cl_fence_valid[2]), .fence_all(cl_fence_all[2]), .fence_tile(cl_fence_tile[2]),
    .fence_ready(cl_fence_ready[2]), .fence_done(cl_fence_done[2]));
  core_driver #(.CORE(3)) u_core3 (.clk(clk), .valid(cl_valid[3]), .kind(cl_kind[3]), .last(cl_last[3]), .data(cl_data[3]),
    .ready(cl_ready[3]), .fence_valid(cl_fence_valid[3]), .fence_all(cl_fence_all[3]), .fence_tile(cl_fence_tile[3]),
    .fence_ready(cl_fence_ready[3]), .fence_done(cl_fence_done[3]));

  router_model #(.PORT(0)) u_router0 (.clk(clk), .flit_valid(rt_flit_valid[0]), .flit_vc(rt_flit_vc[0]),
    .flit_head(rt_flit_head[0]), .flit_tail(rt_flit_tail[0]), .flit_data(rt_flit_data[0]),
    .credit_valid(rt_credit_valid[0]), .credit_vc(rt_credit_vc[0]));
  router_model #(.PORT(1)) u_router1 (.clk(clk), .flit_valid(rt_flit_valid[1]), .flit_vc(rt_flit_vc[1]),
    .flit_head(rt_flit_head[1]), .flit_tail(rt_flit_tail[1]), .flit_data(rt_flit_data[1]),
    .credit_valid(rt_credit_valid[1]), .credit_vc(rt_credit_vc[1]));

  mesh_model u_mesh (.clk(clk), .ack_valid(ack_valid), .ack_tile(ack_tile), .ack_core(ack_core), .ack_epoch(ack_epoch));

  apb_driver u_apb (.pclk(pclk), .paddr(apb_paddr), .psel(apb_psel), .penable(apb_penable), .pwrite(apb_pwrite),
    .pwdata(apb_pwdata), .prdata(apb_prdata), .pready(apb_pready), .pslverr(apb_pslverr));

  jtag_driver u_jtag (.tck(tck), .tms(tms), .tdi(tdi), .tdo(tdo));

  // run settings
  string  test = "workload";
  int     seed = 1;
  longint release_cycle = 0;
  longint reset_low_cycles = 0;
  bit     ready_seen = 0;
  real    release_ns = 0.0;
  bit     run_rise_counted = 0;
  real    run_rise_ns = -1.0;
  real    run_spacing_min_ns = 0.0;
  int     run_spacings = 0;
  logic [31:0] status_mask = 32'h7;
  int     watchdog_cycles = 60000;

  logic [31:0] value_seen;
  longint write_start_cycle = 0;
  longint write_end_cycle = 0;

  localparam logic [11:0] TOP_STATUS = 12'h200;
  localparam logic [11:0] LEDGER_INDEX = 12'h204;
  localparam logic [11:0] LEDGER_COUNT = 12'h208;
  localparam logic [11:0] CORE_TOTAL = 12'h210;
  localparam logic [11:0] PORT_FREE = 12'h220;
  localparam logic [31:0] IDCODE_VALUE = 32'h0DE1A001;

  function automatic logic [11:0] status_address(int part, int index);
    return 12'h100 + 12'(part * 'h40) + 12'(index * 4);
  endfunction

  function automatic logic [11:0] register_address(int part, int index);
    return 12'h400 + 12'(part * 'h100) + 12'(index * 4);
  endfunction

  // core driver access by number
  task automatic core_traffic(int c, int store_period, int reply_per_mille, int ack_per_mille, int gap_percent,
                              int tile_mode, logic [7:0] hot_tile);
    case (c)
      0: begin u_core0.store_period = store_period; u_core0.store_phase = 0; u_core0.reply_per_mille = reply_per_mille; u_core0.ack_per_mille = ack_per_mille; u_core0.gap_percent = gap_percent; u_core0.tile_mode = tile_mode; u_core0.hot_tile = hot_tile; end
      1: begin u_core1.store_period = store_period; u_core1.store_phase = 1; u_core1.reply_per_mille = reply_per_mille; u_core1.ack_per_mille = ack_per_mille; u_core1.gap_percent = gap_percent; u_core1.tile_mode = tile_mode; u_core1.hot_tile = hot_tile; end
      2: begin u_core2.store_period = store_period; u_core2.store_phase = 3; u_core2.reply_per_mille = reply_per_mille; u_core2.ack_per_mille = ack_per_mille; u_core2.gap_percent = gap_percent; u_core2.tile_mode = tile_mode; u_core2.hot_tile = hot_tile; end
      default: begin u_core3.store_period = store_period; u_core3.store_phase = 4; u_core3.reply_per_mille = reply_per_mille; u_core3.ack_per_mille = ack_per_mille; u_core3.gap_percent = gap_percent; u_core3.tile_mode = tile_mode; u_core3.hot_tile = hot_tile; end
    endcase
  endtask

  task automatic all_traffic(int store_period, int reply_per_mille, int ack_per_mille, int gap_percent, int tile_mode, logic [7:0] hot_tile);
    for (int c = 0; c < 4; c++) core_traffic(c, store_period, reply_per_mille, ack_per_mille, gap_percent, tile_mode, hot_tile);
  endtask

  task automatic core_push(int c, int class_id);
    case (c)
      0: u_core0.push(class_id);
      1: u_core1.push(class_id);
      2: u_core2.push(class_id);
      default: u_core3.push(class_id);
    endcase
  endtask

  task automatic core_gap(int c, int fixed_gap);
    case (c)
      0: u_core0.fixed_gap = fixed_gap;
      1: u_core1.fixed_gap = fixed_gap;
      2: u_core2.fixed_gap = fixed_gap;
      default: u_core3.fixed_gap = fixed_gap;
    endcase
  endtask

  task automatic core_fence(int c, bit all, logic [7:0] tile);
    case (c)
      0: u_core0.request_fence(all, tile);
      1: u_core1.request_fence(all, tile);
      2: u_core2.request_fence(all, tile);
      default: u_core3.request_fence(all, tile);
    endcase
  endtask

  function automatic int core_stores(int c);
    case (c)
      0: return u_core0.accepted[0];
      1: return u_core1.accepted[0];
      2: return u_core2.accepted[0];
      default: return u_core3.accepted[0];
    endcase
  endfunction

  function automatic bit core_busy(int c);
    case (c)
      0: return u_core0.busy();
      1: return u_core1.busy();
      2: return u_core2.busy();
      default: return u_core3.busy();
    endcase
  endfunction

  function automatic bit core_fencing(int c);
    case (c)
      0: return u_core0.fence_wanted || u_core0.fence_pending;
      1: return u_core1.fence_wanted || u_core1.fence_pending;
      2: return u_core2.fence_wanted || u_core2.fence_pending;
      default: return u_core3.fence_wanted || u_core3.fence_pending;
    endcase
  endfunction

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic set_credit_delay(int minimum, int maximum);
    u_router0.credit_delay_min = minimum;
    u_router0.credit_delay_max = maximum;
    u_router1.credit_delay_min = minimum;
    u_router1.credit_delay_max = maximum;
  endtask

  task automatic set_credit_hold(bit hold);
    u_router0.hold = hold;
    u_router1.hold = hold;
  endtask

  task automatic set_ack_delay(int minimum, int maximum);
    ack_delay_min = minimum;
    ack_delay_max = maximum;
  endtask

  // configuration through APB, mirrored in the reference model
  task automatic config_write(int index, logic [31:0] value);
    if (index == 2)
      for (int p = 0; p < 4; p++) niu_ref_pkg::restart_promotions(p, core_escape_packets[p]);
    write_start_cycle = cycle;
    u_apb.write(12'(4 * index), value);
    write_end_cycle = cycle;
    niu_ref_pkg::apb_reg[index] = value;
    case (index)
      0: niu_ref_pkg::tile_id = value[7:0];
      default:
        if (index >= 16 && index < 32) begin
          int k;
          k = (index - 16) / 2;
          if (index % 2 == 0) niu_ref_pkg::hash_mask[k][31:0] = value;
          else niu_ref_pkg::hash_mask[k][39:32] = value[7:0];
        end
    endcase
    // the broadcast reaches the partitions a few cycles after the write ends
    cycles(8);
  endtask

  task automatic setup_config(int promotion_limit);
    config_write(0, 32'($urandom_range(0, 255)));
    config_write(2, 32'(promotion_limit));
    for (int k = 0; k < 8; k++) begin
      logic [31:0] low;
      low = $urandom;
      config_write(16 + 2 * k, low);
      config_write(17 + 2 * k, {$urandom} & ~((32'd2 << k) - 32'd1) & 32'hFF | (32'd1 << k));
    end
    for (int index = 0; index < 3; index++)
      u_apb.expect_read(12'(4 * index), niu_ref_pkg::apb_reg[index], 32'hFFFF_FFFF, "configuration read-back");
  endtask

  // rst_n and the wait for the replay and the ledger sweep
  task automatic wait_run();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      u_apb.read(TOP_STATUS, value);
      polls++;
      if (polls > 400) begin
        fail("replay and ledger sweep never completed");
        break;
      end
    end while (value[1:0] !== 2'b11);
    u_apb.expect_read(12'h010, 32'd1, 32'h1, "RUN after replay");
    u_apb.read(12'h00C, value);
    if (value[3:0] !== niu_ref_pkg::apb_epoch)
      fail($sformatf("EPOCH reads %0d after rst_n, expected %0d", value[3:0], niu_ref_pkg::apb_epoch));
    niu_ref_pkg::run_written();
  endtask

  task automatic assert_rst_n(int low_cycles);
    @(negedge clk);
    rst_n = 0;
    link_reset = 1;
    reset_low_cycles = 0;
    drop_all();
    niu_ref_pkg::clear_ledger();
    niu_ref_pkg::ledger_error = 0;
    niu_ref_pkg::epoch_at_rst_n();
    niu_ref_pkg::epoch = niu_ref_pkg::apb_epoch;
    epoch_rst_n();
    for (int c = 0; c < 4; c++) begin
      core_port_flits[c][0] = 0;
      core_port_flits[c][1] = 0;
      core_escape_packets[c] = 0;
      niu_ref_pkg::restart_promotions(c, 0);
    end
    cycles(low_cycles);
    rst_n = 1;
    link_reset = 0;
    release_cycle = cycle;
    release_ns = $realtime;
    ready_seen = 0;
    run_rise_counted = niu_ref_pkg::apb_reg[1][3:0] != 4'd0;
  endtask

  // EPOCH, its used flag and the RUN spacing as after presetn and rst_n together
  function automatic void power_up_epoch_state();
    niu_ref_pkg::power_up_epoch();
    niu_ref_pkg::epoch = 0;
    epoch_power_up();
    run_rise_ns = -1.0;
  endfunction

  // resets at power-up
  task automatic power_up(bit tap_reset);
    // Every reset pin starts high and falls 5 ps in, as a pin does at power-up,
    // so the asynchronous clears act from whatever state the flops start in.
    #0.005;
    rst_n = 0;
    presetn = 0;
    trst_n = 0;
    link_reset = 1;
    power_up_epoch_state();
    niu_ref_pkg::reset_apb_copy();
    niu_ref_pkg::clear_ledger();
    cycles(4);
    checking = 1;
    cycles(8);

    // presetn overlaps rst_n by more than 6 pclk cycles, twice what a power-up needs
    repeat (6) @(negedge pclk);
    presetn = 1;
    if (tap_reset) begin
      @(negedge tck);
      @(negedge tck);
      trst_n = 1;
    end
    assert_rst_n(20);
    wait_run();
    if (niu_ref_pkg::epoch !== 4'd0) fail($sformatf("EPOCH is %0d after power-up, expected 0", niu_ref_pkg::epoch));
    if (run_rise_ns < release_ns) fail("no ready rose after power-up");
    else if (run_rise_ns - release_ns > niu_ref_pkg::EPOCH_HOLD * niu_ref_pkg::PCLK_NS)
      fail($sformatf("readies rose %0.1f ns after power-up: the first RUN waited for the RUN spacing", run_rise_ns - release_ns));
    niu_ref_pkg::replay();
    for (int p = 0; p < 4; p++)
      u_apb.expect_read(status_address(p, 2), 32'd0, 32'hFFFF, $sformatf("partition %0d PROMOTIONS after power-up", p));
  endtask

  // everything accepted has left, every credit and acknowledgment is back
  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (core_busy(0) || core_busy(1) || core_busy(2) || core_busy(3) || expected.num() != 0 ||
           !u_router0.drained() || !u_router1.drained() || !u_mesh.idle()) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no drain after %0d cycles: %0d packets outstanding, cores busy %b%b%b%b, free %0d %0d, %0d acknowledgments in the mesh",
                       limit, expected.num(), core_busy(3), core_busy(2), core_busy(1), core_busy(0),
                       u_router0.free_count, u_router1.free_count, mesh_acks.size()));
        foreach (expected[tag])
          $display("  missing tag %08x class %0d core %0d accepted at %0d", tag, expected[tag].class_id, expected[tag].core, expected[tag].accept_cycle);
        break;
      end
    end
    cycles(20);
  endtask

  task automatic check_ledger_counts(logic [7:0] first_tile, int tiles);
    for (int c = 0; c < 4; c++) begin
      u_apb.expect_read(CORE_TOTAL + 12'(4 * c), 32'(niu_ref_pkg::core_total(c)), 32'hFFFF, $sformatf("CORE_TOTAL[%0d]", c));
      for (int t = 0; t < tiles; t++) begin
        logic [7:0] tile;
        tile = first_tile + 8'(t);
        u_apb.write(LEDGER_INDEX, {22'd0, 2'(c), tile});
        u_apb.expect_read(LEDGER_COUNT, 32'(niu_ref_pkg::ledger_count[c][tile]), 32'hFFFF,
                          $sformatf("LEDGER_COUNT tile %0d core %0d", tile, c));
      end
    end
  endtask

  // every partition's configuration copy against the APB copy
  task automatic check_partition_copies(string what, int last = 31);
    logic [31:0] value;
    for (int index = 0; index <= last; index++) begin
      u_apb.read(12'(4 * index), value);
      if (index == 3 && value !== {28'd0, niu_ref_pkg::epoch})
        fail($sformatf("EPOCH reads %0d %s, expected %0d", value, what, niu_ref_pkg::epoch));
      for (int p = 0; p < 4; p++)
        u_apb.expect_read(register_address(p, index), value, 32'hFFFF_FFFF,
                          $sformatf("partition %0d register %02x %s", p, index, what));
    end
  endtask

  // the full window on an idle unit: status as in the short window, unused indices zero
  task automatic check_partition_window();
    logic [31:0] value;
    for (int p = 0; p < 4; p++) begin
      for (int index = 32; index < 64; index++) begin
        if (index < 37) u_apb.read(status_address(p, index - 32), value);
        else value = 32'd0;
        if (index < 37 || p == 0 || index == 63)
          u_apb.expect_read(register_address(p, index), value, 32'hFFFF_FFFF, $sformatf("partition %0d register %02x", p, index));
      end
    end
  endtask

  // Every clock gate and SRAM port enable must stay low on a drained unit with
  // no APB access. Only the bench's own clock-gate model carries the probe,
  // so with any other model the check is reported as not done.
  `include "clock_gates.svh"

  task automatic quiet_gates(int count);
    longint samples_before;
    cycles(30);
    samples_before = gate_samples;
    gates_quiet = 1;
    repeat (count) begin
      @(negedge clk);
      probe_strobe++;
    end
    @(negedge clk);
    gates_quiet = 0;
    if (gate_probes == 0) begin
      $display("clock-gate enables not probed: the clock-gate model in use has no probe");
    end else begin
      if (gate_probes != CLOCK_GATES) fail($sformatf("%0d clock gates carry the probe, expected %0d", gate_probes, CLOCK_GATES));
      if (gate_samples - samples_before != longint'(gate_probes) * count)
        fail($sformatf("%0d samples of %0d clock gates over %0d cycles", gate_samples - samples_before, gate_probes, count));
      $display("clock-gate enables low on the quiet unit: %0d gates over %0d cycles", gate_probes, count);
    end
  endtask

  // state of an idle unit after traffic has drained
  task automatic final_checks(bit gates = 1);
    all_traffic(0, 0, 0, 0, 0, 0);
    drain(20000);
    for (int c = 0; c < 4; c++)
      if (cl_ready[c] !== 3'b111 || cl_fence_ready[c] !== 1'b1)
        fail($sformatf("core %0d link idle and open but ready %b fence %b", c, cl_ready[c], cl_fence_ready[c]));
    u_apb.expect_read(PORT_FREE, 32'h0000_2020, 32'h0000_3F3F, "PORT_FREE after drain");
    u_apb.expect_read(TOP_STATUS, {29'd0, niu_ref_pkg::ledger_error, 2'b11}, status_mask, "TOP_STATUS after drain");
    for (int c = 0; c < 4; c++)
      u_apb.expect_read(CORE_TOTAL + 12'(4 * c), 32'd0, 32'hFFFF, $sformatf("CORE_TOTAL[%0d] after drain", c));
    for (int p = 0; p < 4; p++) begin
      u_apb.expect_read(status_address(p, 0), 32'd0, 32'h007F_FFFF, $sformatf("partition %0d QUEUE_LEVEL", p));
      u_apb.expect_read(status_address(p, 1), 32'd0, 32'h07FF_FFFF, $sformatf("partition %0d STAGE_LEVEL", p));
      u_apb.expect_read(status_address(p, 3), {16'(core_port_flits[p][1]), 16'(core_port_flits[p][0])}, 32'hFFFF_FFFF,
                        $sformatf("partition %0d PORT_FLITS", p));
      u_apb.expect_read(status_address(p, 4), 32'd0, 32'h1FF, $sformatf("partition %0d MBIST_FAIL", p));
    end
    if (u_router0.free_count != 32 || u_router1.free_count != 32)
      fail($sformatf("router buffers not empty at the end: %0d %0d", u_router0.free_count, u_router1.free_count));
    if (gates) quiet_gates(64);
  endtask

  // Throughput over a window of the running load. Returns flits per cycle.
  task automatic measure(int warmup, int window, output real rate);
    longint start_flits;
    longint start_cycle;
    cycles(warmup);
    start_flits = port_flits[0] + port_flits[1];
    start_cycle = cycle;
    cycles(window);
    rate = real'(port_flits[0] + port_flits[1] - start_flits) / real'(cycle - start_cycle);
  endtask

  // The readies rise one crossing after the replay's RUN write, so two rises
  // are at least the RUN spacing apart, less a pclk cycle for the crossing. A
  // replay sent with every link closed leaves its RUN unseen.
  function automatic void note_run_rise();
    real spacing;
    if (!run_rise_counted) begin
      run_rise_ns = -1.0;
      return;
    end
    if (run_rise_ns >= 0.0) begin
      spacing = $realtime - run_rise_ns;
      if (run_spacings == 0 || spacing < run_spacing_min_ns) run_spacing_min_ns = spacing;
      run_spacings++;
      if (spacing < (niu_ref_pkg::EPOCH_HOLD - 1) * niu_ref_pkg::PCLK_NS)
        fail($sformatf("readies rose %0.1f ns after the previous RUN, less than %0d pclk cycles", spacing, niu_ref_pkg::EPOCH_HOLD));
    end
    run_rise_ns = $realtime;
  endfunction

  // reset and ready monitor
  always @(negedge clk) begin
    if (checking) begin
      if (rst_n === 1'b0) begin
        reset_low_cycles++;
        if (reset_low_cycles > 4) begin
          for (int c = 0; c < 4; c++)
            if (cl_ready[c] !== 3'b000 || cl_fence_ready[c] !== 1'b0)
              fail($sformatf("core %0d link ready (%b, fence %b) during rst_n", c, cl_ready[c], cl_fence_ready[c]));
          if (rt_flit_valid[0] !== 1'b0 || rt_flit_valid[1] !== 1'b0) fail("router flit during rst_n");
        end
      end else begin
        for (int c = 0; c < 4; c++) begin
          if ($isunknown(cl_ready[c]) || $isunknown(cl_fence_ready[c]) || $isunknown(cl_fence_done[c]))
            fail($sformatf("core %0d link outputs unknown", c));
          if (!ready_seen && (cl_ready[c] != 0)) begin
            ready_seen = 1;
            if (cycle - release_cycle < niu_ref_pkg::SWEEP_CYCLES)
              fail($sformatf("core %0d ready rose %0d cycles after rst_n, before the ledger sweep could end", c, cycle - release_cycle));
            note_run_rise();
          end
        end
      end
    end
  end

  // watchdog
  initial begin
    string name;
    if ($value$plusargs("test=%s", name)) begin
      if (name == "reset") watchdog_cycles = 300000;
      if (name == "saturation") watchdog_cycles = 400000;
      if (name == "promotion") watchdog_cycles = 200000;
      if (name == "reset_run_write") watchdog_cycles = 200000;
    end
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle >= longint'(watchdog_cycles));
    fail($sformatf("watchdog: run %s still going after %0d cycles", test, watchdog_cycles));
    $finish;
  end

  task automatic report_vc_use();
    $display("flits per VC: %0d %0d %0d | %0d %0d %0d | %0d %0d %0d",
             vc_flits[0], vc_flits[1], vc_flits[2], vc_flits[3], vc_flits[4], vc_flits[5], vc_flits[6], vc_flits[7], vc_flits[8]);
  endtask

  // sustained load from four cores, stores to any tile or to one
  task automatic run_workload(bit hot);
    real rate;
    logic [7:0] hot_tile;
    hot_tile = 8'($urandom);
    setup_config(16);
    set_credit_delay(1, 6);
    set_ack_delay(4, 40);
    all_traffic(6, 60, 60, 5, hot ? 1 : 0, hot_tile);
    measure(400, 4000, rate);
    $display("FIGURE router_flits_per_cycle %0.3f", rate);
    report_vc_use();
    if (vc_flits[1] + vc_flits[2] == 0 || vc_flits[4] + vc_flits[5] == 0)
      fail("adaptive VCs of stores or replies carried nothing");
    if (hot) begin
      // ledger entries of the hot tile, with acknowledgments held back
      u_mesh.pause = 1;
      all_traffic(0, 0, 0, 0, 0, 0);
      while (core_busy(0) || core_busy(1) || core_busy(2) || core_busy(3) || expected.num() != 0) cycles(1);
      cycles(30);
      check_ledger_counts(hot_tile, 1);
      u_mesh.pause = 0;
    end
    final_checks();
  endtask

  task automatic run_one_core();
    setup_config(16);
    set_credit_delay(1, 6);
    core_traffic(0, 6, 60, 60, 5, 0, 0);
    cycles(5000);

    // Stores alone with gaps between their beats, while credits come back
    // late, so that a store still open on the link often enters a channel
    // right behind the tail of the one before. Its header must wait there
    // for its last beat.
    set_credit_delay(4, 14);
    for (int gap = 30; gap <= 90; gap += 30) begin
      core_traffic(0, 1, 0, 0, gap, 0, 0);
      cycles(1500);
    end
    set_credit_delay(1, 6);
    report_vc_use();
    final_checks();
  endtask

  // no traffic, APB polling
  task automatic run_idle();
    logic [31:0] value;
    logic [31:0] ledger_index_values [4] = '{32'h3C3, 32'h03C, 32'h15A, 32'h2A5};
    bit error;
    setup_config(16);

    // closed links
    config_write(1, 32'h5);
    cycles(10);
    for (int c = 0; c < 4; c++) begin
      if (c % 2 == 1 && (cl_ready[c] !== 3'b000 || cl_fence_ready[c] !== 1'b0))
        fail($sformatf("core %0d link closed by LINK_ENABLE but ready %b fence %b", c, cl_ready[c], cl_fence_ready[c]));
      if (c % 2 == 0 && (cl_ready[c] !== 3'b111 || cl_fence_ready[c] !== 1'b1))
        fail($sformatf("core %0d link open and idle but ready %b fence %b", c, cl_ready[c], cl_fence_ready[c]));
    end
    config_write(1, 32'hF);
    cycles(10);
    for (int c = 0; c < 4; c++)
      if (cl_ready[c] !== 3'b111) fail($sformatf("core %0d link reopened but ready %b", c, cl_ready[c]));

    // read-only registers keep their values
    u_apb.access(1, 12'h00C, 32'h5, value, error);
    u_apb.access(1, 12'h010, 32'h0, value, error);
    u_apb.expect_read(12'h00C, niu_ref_pkg::apb_reg[3], 32'hF, "EPOCH after a write");
    u_apb.expect_read(12'h010, 32'h1, 32'h1, "RUN after a write");

    // every configuration bit of every partition read back at both levels
    for (int pass = 0; pass < 2; pass++) begin
      for (int index = 0; index < 32; index++) begin
        if (index == 0 || index == 2 || index >= 16) begin
          logic [31:0] pattern;
          pattern = (pass == 0) ? 32'hA5C3_3C5A ^ 32'(index * 'h0101_0101) : ~niu_ref_pkg::apb_reg[index];
          config_write(index, pattern);
        end
      end
      check_partition_copies(pass == 0 ? "after a pattern" : "after its complement");
    end
    config_write(1, 32'h0);
    for (int p = 0; p < 4; p++)
      u_apb.expect_read(register_address(p, 1), 32'h0, 32'hFFFF_FFFF, $sformatf("partition %0d LINK_ENABLE with every link closed", p));
    config_write(1, 32'hF);

    // LEDGER_INDEX keeps every bit written
    foreach (ledger_index_values[i]) begin
      u_apb.write(LEDGER_INDEX, ledger_index_values[i]);
      u_apb.expect_read(LEDGER_INDEX, ledger_index_values[i], 32'h3FF, "LEDGER_INDEX read-back");
    end

    // unlisted addresses
    u_apb.access(0, 12'h300, 0, value, error);
    if (error !== 1'b1 || value !== 32'd0) fail($sformatf("unlisted address 300 gives error %b data %08x", error, value));
    u_apb.access(0, 12'h114, 0, value, error);
    if (error !== 1'b1 || value !== 32'd0) fail($sformatf("unlisted address 114 gives error %b data %08x", error, value));

    // polling
    for (int i = 0; i < 120; i++) begin
      u_apb.expect_read(TOP_STATUS, 32'h3, 32'h7, "TOP_STATUS while idle");
      u_apb.expect_read(PORT_FREE, 32'h2020, 32'h3F3F, "PORT_FREE while idle");
      u_apb.expect_read(status_address(i % 4, 0), 32'd0, 32'h007F_FFFF, "QUEUE_LEVEL while idle");
    end
    if (port_flits[0] + port_flits[1] != 0) fail("flits on an idle unit");
    final_checks();
  endtask

  // idle-store latency, beats back to back and with gaps
  task automatic run_latency();
    int worst;
    int gapped;
    setup_config(16);
    set_credit_delay(1, 2);
    worst = 0;
    for (int c = 0; c < 4; c++) begin
      for (int gap = 0; gap <= 2; gap++) begin
        for (int class_id = 0; class_id < 3; class_id++) begin
          core_gap(c, gap);
          core_push(c, class_id);
          while (core_busy(c) || expected.num() != 0) cycles(1);
          cycles(30);
          $display("latency core %0d class %0d gap %0d: %0d cycles", c, class_id, gap, last_latency);
          if (class_id == 0 && gap == 0) begin
            if (last_latency > worst) worst = last_latency;
            if (last_latency > 8) fail($sformatf("idle store latency %0d cycles on core %0d, limit 8", last_latency, c));
          end
        end
      end
      core_gap(c, 0);
    end
    $display("FIGURE idle_store_latency_cycles %0d", worst);

    // Stores alone up to 63 since reset on every core: a class that took their
    // queue credit would now hold one entry of its 64 and drop its ready.
    for (int c = 0; c < 4; c++) repeat (63 - core_stores(c)) core_push(c, 0);
    final_checks();
  endtask

  // reset_epoch_two_resets_late_ack: a store whose acknowledgment the mesh
  // holds, two rst_n, a new store of the same core to the same tile, then the
  // held acknowledgment with the epoch of two resets back. The 4-bit epoch
  // differs, so the count must stay at 1 and the fence wait for the new store.
  task automatic epoch_two_resets_late_ack(logic [7:0] tile);
    logic [3:0] store_epoch;
    int waited;
    all_traffic(0, 0, 0, 0, 0, 0);
    set_ack_delay(4, 40);
    drain(20000);
    u_mesh.pause = 1;
    core_traffic(0, 0, 0, 0, 0, 1, tile);
    store_epoch = niu_ref_pkg::epoch;
    core_push(0, 0);
    while (core_busy(0) || expected.num() != 0) cycles(1);
    cycles(20);
    if (mesh_acks.size() != 1) fail($sformatf("%0d acknowledgments held in the mesh, expected 1", mesh_acks.size()));
    mesh_acks.delete();
    repeat (2) begin
      assert_rst_n(20);
      wait_run();
    end
    if (niu_ref_pkg::epoch == store_epoch) fail("epoch after two resets equals the epoch of the store");
    core_push(0, 0);
    while (core_busy(0) || expected.num() != 0) cycles(1);
    cycles(20);
    u_mesh.inject(tile, 2'd0, store_epoch);
    cycles(20);
    u_apb.write(LEDGER_INDEX, {22'd0, 2'd0, tile});
    u_apb.expect_read(LEDGER_COUNT, 32'd1, 32'hFFFF, "LEDGER_COUNT after an acknowledgment from two resets back");
    u_apb.expect_read(CORE_TOTAL, 32'd1, 32'hFFFF, "CORE_TOTAL[0] after an acknowledgment from two resets back");
    core_fence(0, 0, tile);
    cycles(200);
    if (!core_fencing(0)) fail("tile fence answered while its store waits for its acknowledgment");
    u_mesh.pause = 0;
    wait_fences(3000);
    drain(5000);
    u_apb.expect_read(TOP_STATUS, 32'h3, 32'h7, "TOP_STATUS after an acknowledgment from two resets back");
  endtask

  // presetn cuts the replay that follows rst_n, several times over. The APB
  // block sees the clk domain still without RUN and restarts the replay at
  // once, and the gaps between cuts let 1 to 4 replay writes through before
  // the next cut. Replies are promoted in partition 0
  // beforehand, so a count kept across the reset would show. The first cut
  // starts within a pclk cycle of the end of rst_n, so it counts as a
  // power-up (EPOCH returns to 0, and the mesh must be empty), and the later
  // ones, 10 pclk cycles on and more, as lone presetn. PROMOTIONS is read
  // once the last replay is through, and again after a PROMO_LIMIT write and
  // two more configuration writes, each of which clocks the partition's
  // configuration once: the count's stages must read 0 at every step.
  task automatic replay_cut_by_presetn(int cuts);
    logic [31:0] value;
    logic [15:0] promotions_before;
    int waited;

    // promoted replies
    all_traffic(0, 0, 0, 0, 0, 0);
    drain(20000);
    config_write(2, 1);
    u_apb.read(status_address(0, 2), value);
    promotions_before = value[15:0];
    u_router0.hold_adaptive = 1;
    u_router1.hold_adaptive = 1;
    repeat (24) core_push(0, 1);
    waited = 0;
    while ((core_busy(0) || expected.num() != 0) && waited < 5000) begin
      cycles(1);
      waited++;
    end
    u_router0.hold_adaptive = 0;
    u_router1.hold_adaptive = 0;
    drain(20000);
    u_apb.read(status_address(0, 2), value);
    $display("partition 0 promoted %0d replies before the cut replay", 16'(value[15:0] - promotions_before));
    if (value[15:0] == promotions_before) fail("no reply of partition 0 was promoted before the reset");

    // rst_n, then the cuts
    assert_rst_n(20);
    for (int cut = 0; cut < cuts; cut++) begin
      @(negedge pclk);
      presetn = 0;
      if (cut == 0) begin
        if (!u_mesh.idle()) fail("acknowledgments in the mesh at a presetn that counts as a power-up");
        power_up_epoch_state();
      end
      repeat (4) @(negedge pclk);
      presetn = 1;
      repeat (5 + 6 * (cut % 4)) @(negedge pclk);
    end

    // the APB copies are back at their reset values, EPOCH at 0, and the replay sends them
    niu_ref_pkg::reset_apb_copy();
    wait_run();
    niu_ref_pkg::replay();
    u_apb.expect_read(status_address(0, 2), 32'd0, 32'hFFFF, "partition 0 PROMOTIONS after a replay cut by presetn");
    check_partition_copies("after a replay cut by presetn");

    // a restarted count, step by step
    config_write(2, niu_ref_pkg::apb_reg[2]);
    for (int step = 0; step < 3; step++) begin
      u_apb.expect_read(status_address(0, 2), 32'd0, 32'hFFFF,
                        $sformatf("partition 0 PROMOTIONS %0d configuration writes after a PROMO_LIMIT write", step));
      config_write(0, 32'(niu_ref_pkg::tile_id));
    end
  endtask

  // stores from one core to one tile until they have left, with their acknowledgments held in the mesh
  task automatic held_stores(int c, logic [7:0] tile, int count, ref ack_t held [$]);
    u_mesh.pause = 1;
    core_traffic(c, 0, 0, 0, 0, 1, tile);
    repeat (count) core_push(c, 0);
    while (core_busy(c) || expected.num() != 0) cycles(1);
    cycles(20);
    held = mesh_acks;
    mesh_acks.delete();
    u_mesh.pause = 0;
    if (held.size() != count) fail($sformatf("%0d acknowledgments held in the mesh, expected %0d", held.size(), count));
    foreach (held[i])
      if (held[i].tile != tile) fail($sformatf("held acknowledgment of tile %0d, expected %0d", held[i].tile, tile));
  endtask

  // One new store of core c to the tile, its acknowledgment held, then the
  // old acknowledgments: they must be discarded, so the count stays at 1 and
  // a fence on the tile waits for the new store's own acknowledgment.
  task automatic late_acks_discarded(int c, logic [7:0] tile, ack_t held [$], string what);
    u_mesh.hold_core[c] = 1;
    core_traffic(c, 0, 0, 0, 0, 1, tile);
    core_push(c, 0);
    while (core_busy(c) || expected.num() != 0) cycles(1);
    cycles(20);
    if (niu_ref_pkg::ledger_count[c][tile] != 1)
      fail($sformatf("reference ledger holds %0d stores of core %0d to tile %0d, expected 1", niu_ref_pkg::ledger_count[c][tile], c, tile));
    foreach (held[i]) u_mesh.inject(held[i].tile, held[i].core, held[i].epoch);
    cycles(20);
    u_apb.write(LEDGER_INDEX, {22'd0, 2'(c), tile});
    u_apb.expect_read(LEDGER_COUNT, 32'd1, 32'hFFFF, $sformatf("LEDGER_COUNT %s", what));
    u_apb.expect_read(CORE_TOTAL + 12'(4 * c), 32'd1, 32'hFFFF, $sformatf("CORE_TOTAL[%0d] %s", c, what));
    core_fence(c, 0, tile);
    cycles(200);
    if (!core_fencing(c)) fail($sformatf("tile fence answered while its store waits for its acknowledgment, %s", what));
    u_mesh.hold_core[c] = 0;
    wait_fences(3000);
  endtask

  // reset_epoch_lone_presetn: the stores of the first epoch after power-up
  // wait for their acknowledgments in the mesh. A lone presetn keeps EPOCH, so
  // the rst_n that follows gives a new value, and the old acknowledgments no
  // longer match a new store of the same core to the same tile.
  task automatic epoch_kept_through_presetn(logic [7:0] tile);
    logic [31:0] saved [32];
    logic [3:0] store_epoch;
    ack_t held [$];
    all_traffic(0, 0, 0, 0, 0, 0);
    drain(20000);
    assert_rst_n(20);
    wait_run();
    store_epoch = niu_ref_pkg::epoch;
    if (store_epoch != 4'd1) fail($sformatf("EPOCH is %0d after the first rst_n since power-up, expected 1", store_epoch));
    held_stores(0, tile, 2, held);

    // presetn alone
    saved = niu_ref_pkg::apb_reg;
    @(negedge pclk);
    presetn = 0;
    repeat (4) @(negedge pclk);
    presetn = 1;
    niu_ref_pkg::reset_apb_copy();
    u_apb.expect_read(12'h00C, {28'd0, store_epoch}, 32'hFFFF_FFFF, "EPOCH after a lone presetn");
    u_apb.expect_read(12'h000, 32'd0, 32'hFFFF_FFFF, "TILE_ID after a lone presetn");
    config_write(0, saved[0]);
    config_write(2, saved[2]);
    for (int index = 16; index < 32; index++) config_write(index, saved[index]);

    // then rst_n
    assert_rst_n(20);
    wait_run();
    if (niu_ref_pkg::epoch == store_epoch) fail("EPOCH after a lone presetn and rst_n equals the epoch of the held stores");
    late_acks_discarded(0, tile, held, "after a lone presetn, rst_n and a held acknowledgment of the epoch before");
    drain(5000);
    u_apb.expect_read(TOP_STATUS, 32'h3, 32'h7, "TOP_STATUS after held acknowledgments across a lone presetn");
  endtask

  // reset_epoch_wrap: sixteen rst_n in a row, each followed by a store of
  // every core, so that every epoch value is used. The acknowledgment of a
  // store from before the first is held, and released in the last epoch
  // before its value returns, while a fence waits on a store of that tile.
  // An rst_n that cuts a replay must not advance the epoch. The epoch monitor
  // checks that no value returns sooner than 15 RUN spacings after the rst_n
  // that ended its use.
  task automatic epoch_wrap(logic [7:0] tile);
    logic [3:0] first_epoch;
    real first_reset_ns;
    int reuses_before;
    ack_t held [$];
    all_traffic(0, 0, 0, 0, 0, 0);
    drain(20000);
    setup_config(16);
    set_ack_delay(4, 40);
    held_stores(1, tile, 1, held);
    first_epoch = niu_ref_pkg::epoch;
    reuses_before = epoch_reuses;
    for (int round = 1; round <= 16; round++) begin
      assert_rst_n(20);
      if (round == 1) first_reset_ns = $realtime;
      if (round == 8) begin
        cycles(40);
        assert_rst_n(20);
      end
      wait_run();
      // registers 0 to 3 only, so that round 15 stays inside the window
      if (round == 8) check_partition_copies("after an rst_n that cut the replay", 3);
      if (niu_ref_pkg::epoch != first_epoch + 4'(round))
        fail($sformatf("EPOCH %0d after %0d used epochs and a cut replay, expected %0d", niu_ref_pkg::epoch, round, first_epoch + 4'(round)));
      if (round == 15) begin
        $display("held acknowledgment of epoch %0d released %0.1f ns after the rst_n that ended its use", first_epoch,
                 $realtime - first_reset_ns);
        if ($realtime - first_reset_ns >= niu_ref_pkg::EPOCH_REUSE_NS)
          fail("the held acknowledgment is released after its epoch value may return");
        late_acks_discarded(1, tile, held, "with a held acknowledgment from 15 epochs back");
      end
      for (int c = 0; c < 4; c++) if (c != 1 || round != 15) core_push(c, 0);
      while (core_busy(0) || core_busy(1) || core_busy(2) || core_busy(3) || expected.num() != 0) cycles(1);
    end
    cycles(60);
    $display("epoch %0d used again after 16 rst_n: closest reuse %0.1f ns after the rst_n that ended a value's use, RUN spacing at least %0.1f ns",
             first_epoch, epoch_reuse_min_ns, run_spacing_min_ns);
    if (epoch_reuses == reuses_before) fail("no epoch value was used again after 16 rst_n");
    drain(20000);
    u_apb.expect_read(TOP_STATUS, 32'h3, 32'h7, "TOP_STATUS after the epoch wrapped");
  endtask

  // An rst_n that cuts the replay restarts it. The cut comes 30 to 65 cycles
  // after the first rst_n ends, so that a replay crossing is in flight and
  // its acknowledgment comes at every phase of the restart. The replay must
  // send every register again, and the epoch must not advance.
  task automatic replay_cut_by_rst_n();
    logic [3:0] epoch_before;
    all_traffic(0, 0, 0, 0, 0, 0);
    drain(20000);
    for (int delay = 30; delay <= 65; delay += 5) begin
      assert_rst_n(20);
      epoch_before = niu_ref_pkg::apb_epoch;
      cycles(delay);
      assert_rst_n(20);
      wait_run();
      if (niu_ref_pkg::apb_epoch != epoch_before) fail("the model advanced the epoch at an rst_n that cut the replay");
      check_partition_copies($sformatf("after an rst_n %0d cycles into the replay", delay), 3);
    end
  endtask

  // Reset in operation, as the integration notes give it: links closed with
  // LINK_ENABLE, QUEUE_LEVEL and STAGE_LEVEL of every partition polled to
  // zero, then rst_n with the router side. Every packet accepted from the
  // cores must have left at a router port by then. The cores keep traffic
  // queued, so beats are offered from the first cycle after the reset, and
  // an APB read starts in that cycle too. The replay restores the closed
  // links, so every ready stays low until LINK_ENABLE is written back.
  task automatic reset_in_operation();
    logic [31:0] links;
    logic [31:0] value;
    int polls;
    bit empty;
    bit watching;
    set_credit_delay(1, 6);
    set_ack_delay(20, 300);
    all_traffic(6, 60, 60, 5, 0, 0);
    cycles(600);
    links = niu_ref_pkg::apb_reg[1];
    config_write(1, 32'h0);
    polls = 0;
    do begin
      empty = 1;
      for (int p = 0; p < 4; p++) begin
        u_apb.read(status_address(p, 0), value);
        if (value[22:0] != 0) empty = 0;
        u_apb.read(status_address(p, 1), value);
        if (value[26:0] != 0) empty = 0;
      end
      polls++;
    end while (!empty && polls < 100);
    if (!empty) fail("QUEUE_LEVEL and STAGE_LEVEL never all read zero with the links closed");
    foreach (expected[tag])
      fail($sformatf("packet %08x of class %0d accepted from core %0d at %0d had not left when the levels read zero",
                     tag, expected[tag].class_id, expected[tag].core, expected[tag].accept_cycle));
    $display("reset in operation at cycle %0d after %0d polls, %0d acknowledgments in the mesh", cycle, polls, mesh_acks.size());

    assert_rst_n(20);
    watching = 1;
    fork
      while (watching) begin
        @(negedge clk);
        if (cycle == release_cycle + 2 && !(u_core0.valid === 1'b1 || u_core1.valid === 1'b1 || u_core2.valid === 1'b1 || u_core3.valid === 1'b1))
          fail("no core offers a beat in the first cycles after a reset in operation");
        for (int c = 0; c < 4; c++)
          if (watching && (cl_ready[c] !== 3'b000 || cl_fence_ready[c] !== 1'b0))
            fail($sformatf("core %0d ready %b fence %b after a reset in operation, before LINK_ENABLE is written back", c, cl_ready[c], cl_fence_ready[c]));
      end
      begin
        u_apb.read(TOP_STATUS, value);
        wait_run();
        check_partition_copies("after a reset in operation");
        watching = 0;
      end
    join
    config_write(1, links);
    cycles(600);
    all_traffic(0, 0, 0, 0, 0, 0);
    drain(20000);
    u_apb.expect_read(TOP_STATUS, 32'h3, 32'h7, "TOP_STATUS after a reset in operation");
  endtask

  // A write to a byte address inside a writable word ends with pslverr and
  // must change neither the APB copy nor, through the next replay, the
  // partitions.
  task automatic refused_byte_writes();
    logic [11:0] addresses [4] = '{12'h001, 12'h002, 12'h003, 12'h042};
    logic [31:0] unused;
    logic [31:0] value;
    bit error;
    foreach (addresses[i]) begin
      value = (niu_ref_pkg::apb_reg[addresses[i][11:2]][7:0] == 8'h5A) ? 32'hA5 : 32'h5A;
      u_apb.access(1, addresses[i], value, unused, error);
      if (!error) fail($sformatf("APB write of %02x to %03x ended without pslverr", value, addresses[i]));
    end
    for (int index = 0; index < 32; index++)
      if (index < 3 || index >= 16)
        u_apb.expect_read(12'(4 * index), niu_ref_pkg::apb_reg[index], 32'hFFFF_FFFF, "register after refused byte writes");
    check_partition_copies("after refused byte writes");
    assert_rst_n(20);
    wait_run();
    niu_ref_pkg::replay();
    for (int index = 0; index < 32; index++)
      if (index < 3 || index >= 16)
        u_apb.expect_read(12'(4 * index), niu_ref_pkg::apb_reg[index], 32'hFFFF_FFFF, "register after the replay that follows refused byte writes");
    check_partition_copies("after the replay that follows refused byte writes");
  endtask

  // Status reads cut by rst_n. The interface makes a status read wait until
  // the clk domain is out of reset, so a read that rst_n meets must return a
  // value that the register held before the reset or after it. rst_n falls
  // just after the k-th clk edge after the read's setup phase, for every k
  // from the bridge's command to past the read's end, and is held low for
  // 16 to 23 cycles. PORT_FREE reads 0x2020 on both sides of the reset,
  // PROMO_LIMIT's partition copies 0x33 before and their reset value 16
  // until the replay writes 0x33 again, and LINK_ENABLE's copy 0xF.
  // one status read, with rst_n falling just after the k-th clk edge after
  // its setup phase and held low for the given cycles
  task automatic read_cut_by_rst_n(logic [11:0] address, int k, int low, output logic [31:0] value);
    logic [31:0] result;
    fork
      u_apb.read(address, result);
      begin
        @(posedge pclk iff (apb_psel === 1'b1 && apb_penable === 1'b0 && apb_paddr === address));
        repeat (k) @(posedge clk);
        assert_rst_n(low);
      end
    join
    value = result;
  endtask

  // The cuts go in groups of three, each group after the replay's RUN write,
  // so that no RUN write falls between two cuts of a group (they are at
  // least 512 pclk cycles apart) and EPOCH advances once per group, at its
  // first cut.
  task automatic status_reads_cut(logic [11:0] address, int first, logic [31:0] held_before, logic [31:0] held_after);
    logic [31:0] value;
    for (int k = first; k <= first + 16; k++) begin
      int low;
      low = 16 + k % 8;
      if ((k - first) % 3 == 0) wait_run();
      read_cut_by_rst_n(address, k, low, value);
      if (value !== held_before && value !== held_after)
        fail($sformatf("APB read of %03x cut by an rst_n of %0d cycles %0d clk edges after its setup phase reads %08x, expected %08x or %08x",
                       address, low, k, value, held_before, held_after));
    end
  endtask

  task automatic status_read_cut_by_rst_n();
    config_write(2, 32'h33);
    all_traffic(6, 40, 40, 5, 0, 0);
    cycles(300);
    all_traffic(0, 0, 0, 0, 0, 0);
    drain(20000);
    if (niu_ref_pkg::apb_reg[1][3:0] != 4'hF) fail("LINK_ENABLE is not at its reset value before the status reads cut by rst_n");
    u_apb.expect_read(PORT_FREE, 32'h2020, 32'hFFFF_FFFF, "PORT_FREE ahead of the rst_n cuts");
    u_apb.expect_read(register_address(0, 2), 32'h33, 32'hFFFF_FFFF, "partition 0 PROMO_LIMIT copy ahead of the rst_n cuts");
    u_apb.expect_read(register_address(3, 2), 32'h33, 32'hFFFF_FFFF, "partition 3 PROMO_LIMIT copy ahead of the rst_n cuts");
    u_apb.expect_read(register_address(1, 1), 32'hF, 32'hFFFF_FFFF, "partition 1 LINK_ENABLE copy ahead of the rst_n cuts");
    // a RUN write just before the first group, whose cuts then meet none
    assert_rst_n(20);
    wait_run();
    status_reads_cut(PORT_FREE, 16, 32'h2020, 32'h2020);
    status_reads_cut(register_address(0, 2), 22, 32'h33, 32'd16);
    status_reads_cut(register_address(3, 2), 22, 32'h33, 32'd16);
    status_reads_cut(register_address(1, 1), 22, 32'hF, 32'hF);
    wait_run();
    niu_ref_pkg::replay();
    check_partition_copies("after the status reads cut by rst_n");
    u_apb.expect_read(PORT_FREE, 32'h2020, 32'hFFFF_FFFF, "PORT_FREE after the status reads cut by rst_n");
  endtask

  // each reset alone in mid-traffic
  task automatic run_reset();
    logic [7:0]  hot_tile;
    logic [31:0] promotion_limit;
    logic [3:0]  old_epoch;
    logic [31:0] value;
    logic [63:0] captured;
    hot_tile = 8'($urandom);
    setup_config(16);
    epoch_kept_through_presetn(hot_tile);
    set_credit_delay(1, 6);
    set_ack_delay(20, 300);
    all_traffic(6, 40, 40, 5, 2, hot_tile);
    cycles(500);

    // rst_n with packets held in gated channels and acknowledgments in the mesh
    set_credit_hold(1);
    cycles(100);
    old_epoch = niu_ref_pkg::epoch;
    $display("rst_n at cycle %0d, %0d acknowledgments in the mesh", cycle, mesh_acks.size());
    fork
      assert_rst_n(20);
      begin
        wait (link_reset == 1);
        cycles(2);
        set_credit_hold(0);
      end
    join
    // first cycle after: a stale acknowledgment, an APB read, and the cores' beats already offered
    u_mesh.inject(hot_tile, 2'd0, old_epoch);
    u_apb.read(TOP_STATUS, value);

    // an APB write during the replay lands in the APB copy at once and reaches the partitions
    config_write(2, 32'd12);
    u_apb.expect_read(12'h008, 32'd12, 32'hFFFF_FFFF, "PROMO_LIMIT written during the replay");
    u_apb.expect_read(CORE_TOTAL, 32'd0, 32'hFFFF, "CORE_TOTAL[0] during the replay");
    u_apb.expect_read(12'h008, 32'd12, 32'hFFFF_FFFF, "PROMO_LIMIT after a status read during the replay");
    wait_run();
    for (int index = 0; index < 3; index++)
      if (index != 1) u_apb.expect_read(12'(4 * index), niu_ref_pkg::apb_reg[index], 32'hFFFF_FFFF, "register after rst_n");
    for (int k = 0; k < 16; k++)
      u_apb.expect_read(12'(4 * (16 + k)), niu_ref_pkg::apb_reg[16 + k], 32'hFFFF_FFFF, "hash mask after rst_n");
    check_partition_copies("after the replay");
    for (int i = 0; i < 8; i++) u_mesh.inject(hot_tile + 8'(i % 4), 2'(i), old_epoch);

    // a fence and hashed stores after the reset, with late old-epoch acknowledgments still arriving
    cycles(200);
    core_fence(0, 0, hot_tile);
    core_fence(1, 1, 0);
    cycles(600);
    u_apb.expect_read(TOP_STATUS, 32'h3, 32'h7, "TOP_STATUS with old-epoch acknowledgments");
    epoch_two_resets_late_ack(hot_tile);
    all_traffic(6, 40, 40, 5, 2, hot_tile);
    set_ack_delay(20, 300);
    cycles(200);

    // trst_n alone, with IDCODE read in the first TAP cycle after it
    @(negedge tck);
    trst_n = 0;
    @(negedge tck);
    @(negedge tck);
    trst_n = 1;
    u_jtag.reset_tap();
    u_jtag.shift_dr(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after trst_n reads %08x", captured[31:0]));
    cycles(300);

    // presetn alone: the APB block returns to its reset values but for EPOCH, the partitions keep their copies
    promotion_limit = niu_ref_pkg::apb_reg[2];
    @(negedge pclk);
    presetn = 0;
    repeat (6) @(negedge pclk);
    presetn = 1;
    // RUN in the first access after the release, while the clk domain runs on
    u_apb.expect_read(12'h010, 32'd1, 32'hFFFF_FFFF, "RUN in the first access after a lone presetn");
    status_mask = 32'h4;
    niu_ref_pkg::reset_apb_copy();
    for (int index = 0; index < 4; index++)
      u_apb.expect_read(12'(4 * index), niu_ref_pkg::apb_reg[index], 32'hFFFF_FFFF, "register after presetn");
    u_apb.expect_read(12'h040, 32'd0, 32'hFFFF_FFFF, "HASH_MASK_LO[0] after presetn");
    for (int p = 0; p < 4; p++) begin
      u_apb.expect_read(register_address(p, 0), 32'(niu_ref_pkg::tile_id), 32'hFFFF_FFFF,
                        $sformatf("partition %0d TILE_ID copy after presetn", p));
      u_apb.expect_read(register_address(p, 16), niu_ref_pkg::hash_mask[0][31:0], 32'hFFFF_FFFF,
                        $sformatf("partition %0d HASH_MASK_LO[0] copy after presetn", p));
    end
    cycles(300);
    config_write(0, 32'(niu_ref_pkg::tile_id));
    config_write(2, promotion_limit);
    for (int k = 0; k < 8; k++) begin
      config_write(16 + 2 * k, niu_ref_pkg::hash_mask[k][31:0]);
      config_write(17 + 2 * k, 32'(niu_ref_pkg::hash_mask[k][39:32]));
    end
    cycles(300);
    set_ack_delay(4, 40);
    final_checks();
    check_partition_copies("after the rewrite that follows presetn");
    check_partition_window();
    $display("fences answered: %0d %0d %0d %0d", fence_count[0], fence_count[1], fence_count[2], fence_count[3]);
    if (fence_count[0] < 1 || fence_count[1] < 1) fail("fences after rst_n were not answered");
    replay_cut_by_presetn(8);
    epoch_wrap(hot_tile);
    replay_cut_by_rst_n();
    reset_in_operation();
    refused_byte_writes();
    status_read_cut_by_rst_n();
    final_checks();
  endtask

  // The readies rise at the sixth clk edge after the APB block raises the
  // replay's RUN request: two synchronizer stages, the bridge, the
  // partition's capture, its copy and the ready register.
  localparam int RUN_READY_EDGES = 6;

  real last_open_ns = 0.0;

  // clk cycles after which clk and pclk edges come back in the same phase
  function automatic int phase_cycles();
    int a;
    int b;
    int r;
    a = int'(niu_ref_pkg::PCLK_NS * 1000.0);
    b = 2 * int'(clk_period * 500.0);
    while (b != 0) begin
      r = a % b;
      a = b;
      b = r;
    end
    return int'(niu_ref_pkg::PCLK_NS * 1000.0) / a;
  endfunction

  function automatic bit any_ready();
    for (int c = 0; c < 4; c++) if (cl_ready[c] !== 3'b000 || cl_fence_ready[c] !== 1'b0) return 1;
    return 0;
  endfunction

  // rst_n that ends at the same phase of clk against pclk every time, once
  // the RUN spacing since the last opening has passed. With no APB access
  // during the replay, its RUN write then leaves the APB block at the same
  // clk edge counted from the end of rst_n.
  task automatic rst_n_at_phase(int low_cycles);
    int period;
    period = phase_cycles();
    cycles(1);
    while ($realtime < last_open_ns + niu_ref_pkg::EPOCH_HOLD * niu_ref_pkg::PCLK_NS) cycles(1);
    while ((cycle + 1 + low_cycles) % period != 0) cycles(1);
    assert_rst_n(low_cycles);
  endtask

  // the edge at which the readies of every link rise together
  task automatic wait_open(string what, output longint opened);
    int waited;
    waited = 0;
    while (!any_ready()) begin
      cycles(1);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("readies never rose %s", what));
        break;
      end
    end
    opened = cycle;
    last_open_ns = $realtime;
    for (int c = 0; c < 4; c++)
      if (cl_ready[c] !== 3'b111 || cl_fence_ready[c] !== 1'b1)
        fail($sformatf("core %0d ready %b fence %b as the links open %s", c, cl_ready[c], cl_fence_ready[c], what));
  endtask

  // an uncut replay: clk edges from the end of rst_n to the readies
  task automatic reference_replay(output longint delay);
    longint opened;
    rst_n_at_phase(20);
    wait_open("after an uncut replay", opened);
    delay = opened - release_cycle;
    wait_run();
  endtask

  // rst_n while the replay's RUN write crosses, at the given clk edge after
  // the APB block raised its request: 1, before the bridge takes it; 2, taken
  // and broadcast but not applied; 3, just written into the partitions'
  // copies; 4, written, with the readies out for one cycle. The RUN write
  // was issued, so EPOCH advances, and the links stay closed until a new
  // replay sends RUN a full RUN spacing later.
  task automatic run_write_cut(int phase, int low_cycles, longint delay);
    longint open_edge;
    longint cut_edge;
    longint opened;
    real cut_ns;
    logic [3:0] epoch_before;
    logic [31:0] value;
    int masks [2] = '{16, 31};
    string what;
    what = $sformatf("after an rst_n of %0d cycles at edge %0d of the RUN write", low_cycles, phase);
    rst_n_at_phase(20);
    open_edge = release_cycle + delay;
    cut_edge = open_edge - RUN_READY_EDGES + phase;
    while (cycle < cut_edge - 1) begin
      cycles(1);
      if (any_ready()) fail($sformatf("readies rose at cycle %0d, before the RUN write that opens them at %0d", cycle, open_edge));
    end
    niu_ref_pkg::run_written();
    epoch_before = niu_ref_pkg::apb_epoch;
    cut_ns = $realtime + clk_period;
    fork
      assert_rst_n(low_cycles);
      repeat (low_cycles + 1) begin
        @(negedge clk);
        if (phase == 4 && cycle == open_edge) begin
          for (int c = 0; c < 4; c++)
            if (cl_ready[c] !== 3'b111)
              fail($sformatf("core %0d ready %b at cycle %0d, where the RUN write just written opens it for one cycle", c, cl_ready[c], cycle));
        end else if (any_ready()) begin
          fail($sformatf("readies up at cycle %0d during rst_n at edge %0d of the RUN write", cycle, phase));
        end
      end
    join

    // links closed until the new replay's RUN
    wait_open(what, opened);
    if ($realtime - cut_ns < (niu_ref_pkg::EPOCH_HOLD - 1) * niu_ref_pkg::PCLK_NS)
      fail($sformatf("links opened %0.1f ns after the cut RUN write, less than the RUN spacing, %s", $realtime - cut_ns, what));
    $display("links open again %0.1f ns after rst_n at edge %0d of the RUN write (%0d cycles low)", $realtime - cut_ns, phase, low_cycles);
    wait_run();
    if (niu_ref_pkg::apb_epoch != epoch_before + 4'd1)
      fail($sformatf("the model's EPOCH is %0d, expected %0d %s", niu_ref_pkg::apb_epoch, epoch_before + 4'd1, what));
    check_partition_copies(what, 4);
    foreach (masks[i]) begin
      u_apb.read(12'(4 * masks[i]), value);
      for (int p = 0; p < 4; p++)
        u_apb.expect_read(register_address(p, masks[i]), value, 32'hFFFF_FFFF, $sformatf("partition %0d register %02x %s", p, masks[i], what));
    end

    // stores and replies carry the new epoch, and every store is acknowledged in it
    for (int c = 0; c < 4; c++) begin
      core_push(c, 0);
      core_push(c, 1);
    end
    drain(20000);
    for (int c = 0; c < 4; c++)
      u_apb.expect_read(CORE_TOTAL + 12'(4 * c), 32'd0, 32'hFFFF, $sformatf("CORE_TOTAL[%0d] %s", c, what));
    u_apb.expect_read(TOP_STATUS, 32'h3, 32'h7, $sformatf("TOP_STATUS %s", what));
  endtask

  task automatic run_reset_run_write();
    longint delay;
    longint again;
    int low [2] = '{16, 40};
    setup_config(16);
    last_open_ns = $realtime;
    reference_replay(delay);
    reference_replay(again);
    $display("readies rise %0d clk cycles after an rst_n that ends at the reference phase", delay);
    if (again != delay) fail($sformatf("two uncut replays opened the links %0d and %0d cycles after rst_n", delay, again));
    foreach (low[i])
      for (int phase = 1; phase <= 4; phase++) run_write_cut(phase, low[i], delay);
    final_checks();
  endtask

  // One packet per core at a time, so each enters an empty adaptive channel
  // and every packet that arrives on an escape VC was promoted. With credit
  // to spare after the move, this is promotion_request_after_move.
  task automatic single_promotions(int rounds);
    for (int round = 0; round < rounds; round++) begin
      for (int c = 0; c < 4; c++) core_push(c, (round + c) % 3);
      while (core_busy(0) || core_busy(1) || core_busy(2) || core_busy(3) || expected.num() != 0) cycles(1);
      cycles(4);
    end
    cycles(20);
    for (int p = 0; p < 4; p++) begin
      $display("partition %0d single-packet promotions %0d", p, core_escape_packets[p]);
      u_apb.expect_read(status_address(p, 2), 32'(niu_ref_pkg::promotions_of_escapes(p, core_escape_packets[p])), 32'hFFFF,
                        $sformatf("partition %0d PROMOTIONS of single packets", p));
    end
  endtask

  // Adaptive credits held until the shared credit is below one flit, with the
  // escape reserves still returned: a packet in an adaptive channel can then
  // leave only by promotion, so every packet must arrive on an escape VC. The
  // limit is raised for this, so that the wait counters have to count.
  // The first part is escape_reserve_adaptive_blocked.
  task automatic forced_promotions(int limit);
    longint start_flits [9];
    int waited;
    logic [31:0] value;
    logic [15:0] promotions_before [4];
    int escape_before [4];
    config_write(2, 6);
    u_router0.hold_adaptive = 1;
    u_router1.hold_adaptive = 1;
    all_traffic(4, 300, 300, 0, 0, 0);
    cycles(1500);
    for (int v = 0; v < 9; v++) start_flits[v] = vc_flits[v];
    cycles(1500);
    all_traffic(0, 0, 0, 0, 0, 0);
    waited = 0;
    while (core_busy(0) || core_busy(1) || core_busy(2) || core_busy(3) || expected.num() != 0) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d packets stuck with adaptive credits held and escape credits returned", expected.num()));
        break;
      end
    end
    for (int v = 0; v < 9; v++)
      if (v % 3 != 0 && vc_flits[v] != start_flits[v])
        fail($sformatf("%0d flits on adaptive VC %0d with no shared credit", vc_flits[v] - start_flits[v], v));
    $display("escape flits with adaptive credits held: %0d %0d %0d", vc_flits[0] - start_flits[0], vc_flits[3] - start_flits[3],
             vc_flits[6] - start_flits[6]);

    // Pairs of replies from every core, with the gap inside a pair stepping
    // through 16 values. Both adaptive reply channels stay full at the highest
    // limit, so each reply enters the escape channel, and for one gap the second
    // is admitted in the first cycle of room, while the first streams out.
    config_write(2, 255);
    for (int i = 0; i < 32; i++) begin
      for (int pair = 0; pair < 2; pair++) begin
        for (int c = 0; c < 4; c++) core_push(c, 1);
        while (core_busy(0) || core_busy(1) || core_busy(2) || core_busy(3)) cycles(1);
        cycles(pair == 0 ? i % 16 : 40);
      end
    end
    config_write(2, 6);
    waited = 0;
    while (expected.num() != 0 && waited < limit) begin
      cycles(1);
      waited++;
    end

    // One packet per core at a time at limit 1. Each enters an empty adaptive
    // channel and can leave only by promotion, so PROMOTIONS of every partition
    // must grow by exactly its 30 packets. The classes come 3, 2 and 1 in six,
    // so that a count taken from the wrong class shows.
    config_write(2, 1);
    for (int p = 0; p < 4; p++) begin
      u_apb.read(status_address(p, 2), value);
      promotions_before[p] = value[15:0];
      escape_before[p] = core_escape_packets[p];
    end
    for (int round = 0; round < 30; round++) begin
      for (int c = 0; c < 4; c++) core_push(c, (round + c) % 6 < 3 ? 0 : ((round + c) % 6 < 5 ? 1 : 2));
      waited = 0;
      while ((core_busy(0) || core_busy(1) || core_busy(2) || core_busy(3) || expected.num() != 0) && waited < limit) begin
        cycles(1);
        waited++;
      end
      if (waited >= limit) fail($sformatf("single packets stuck with adaptive credits held, round %0d", round));
      cycles(4);
    end
    cycles(20);
    for (int p = 0; p < 4; p++) begin
      u_apb.read(status_address(p, 2), value);
      if (16'(value[15:0] - promotions_before[p]) != 16'd30 || core_escape_packets[p] - escape_before[p] != 30)
        fail($sformatf("partition %0d promoted %0d and sent %0d of 30 single packets on escape VCs with adaptive credits held",
                       p, 16'(value[15:0] - promotions_before[p]), core_escape_packets[p] - escape_before[p]));
    end

    // promotion_escape_load_race: two or three stores per core back to back,
    // so a later store waits in the class queue while the first is promoted
    // out of its adaptive channel. Every store must arrive on the escape VC.
    for (int p = 0; p < 4; p++) escape_before[p] = core_escape_packets[p];
    for (int v = 0; v < 9; v++) start_flits[v] = vc_flits[v];
    for (int round = 0; round < 12; round++) begin
      for (int c = 0; c < 4; c++) repeat (2 + round % 2) core_push(c, 0);
      waited = 0;
      while ((core_busy(0) || core_busy(1) || core_busy(2) || core_busy(3) || expected.num() != 0) && waited < limit) begin
        cycles(1);
        waited++;
      end
      if (waited >= limit) fail($sformatf("store pairs stuck with adaptive credits held, round %0d", round));
      cycles(4);
    end
    for (int p = 0; p < 4; p++)
      if (core_escape_packets[p] - escape_before[p] != 30)
        fail($sformatf("core %0d sent %0d of 30 queued stores on the escape VC with adaptive credits held",
                       p, core_escape_packets[p] - escape_before[p]));
    for (int v = 0; v < 9; v++)
      if (v % 3 != 0 && vc_flits[v] != start_flits[v])
        fail($sformatf("%0d flits of queued stores on adaptive VC %0d with no shared credit", vc_flits[v] - start_flits[v], v));
    u_router0.hold_adaptive = 0;
    u_router1.hold_adaptive = 0;
    drain(20000);
    config_write(2, 1);
  endtask

  // Promotion count saturation. Acknowledgments alone flow, with adaptive
  // credits held and escape credits returned, so one that enters an adaptive
  // channel can leave only by promotion, and the acknowledgment class of
  // every partition counts past 65,535. PROMOTIONS must rise to ffff and
  // stay there, also over single packets sent afterwards, each of which is
  // promoted. A partition promotes about one packet in four cycles, so four
  // partitions take only a fifth longer than two.
  task automatic run_saturation();
    logic [31:0] value;
    logic [15:0] count [4];
    int polls;
    bit full;
    setup_config(1);
    set_credit_delay(0, 2);
    u_router0.hold_adaptive = 1;
    u_router1.hold_adaptive = 1;
    all_traffic(0, 0, 1000, 0, 0, 0);
    count = '{default: 0};
    polls = 0;
    do begin
      cycles(5000);
      full = 1;
      for (int p = 0; p < 4; p++) begin
        u_apb.read(status_address(p, 2), value);
        if (value[15:0] < count[p]) fail($sformatf("partition %0d PROMOTIONS fell from %04x to %04x", p, count[p], value[15:0]));
        count[p] = value[15:0];
        if (count[p] != 16'hFFFF) full = 0;
      end
      polls++;
    end while (!full && polls < 80);
    $display("PROMOTIONS %04x %04x %04x %04x at cycle %0d, %0d acknowledgments on escape VCs", count[0], count[1], count[2], count[3],
             cycle, vc_flits[6]);
    if (!full) fail("PROMOTIONS never reached ffff in every partition");
    all_traffic(0, 0, 0, 0, 0, 0);
    while (core_busy(0) || core_busy(1) || core_busy(2) || core_busy(3) || expected.num() != 0) cycles(1);
    for (int round = 0; round < 8; round++) begin
      for (int c = 0; c < 4; c++) core_push(c, 2);
      while (core_busy(0) || core_busy(1) || core_busy(2) || core_busy(3) || expected.num() != 0) cycles(1);
      cycles(4);
    end
    cycles(20);
    for (int p = 0; p < 4; p++)
      u_apb.expect_read(status_address(p, 2), 32'hFFFF, 32'hFFFF, $sformatf("partition %0d PROMOTIONS after saturation", p));

    // a write of the limit already held restarts the saturated count, which then counts again
    config_write(2, niu_ref_pkg::apb_reg[2]);
    for (int p = 0; p < 4; p++) expect_promotions(p, 16'd0, "after a restart at saturation");
    for (int round = 0; round < 8; round++) begin
      for (int c = 0; c < 4; c++) core_push(c, 2);
      while (core_busy(0) || core_busy(1) || core_busy(2) || core_busy(3) || expected.num() != 0) cycles(1);
      cycles(4);
    end
    cycles(20);
    for (int p = 0; p < 4; p++) begin
      if (core_escape_packets[p] - niu_ref_pkg::escape_at_restart[p] != 8)
        fail($sformatf("partition %0d sent %0d of 8 acknowledgments on the escape VC after a restart at saturation", p,
                       core_escape_packets[p] - niu_ref_pkg::escape_at_restart[p]));
      expect_promotions(p, niu_ref_pkg::promotions_of_escapes(p, core_escape_packets[p]), "counting again after a restart at saturation");
    end
    u_router0.hold_adaptive = 0;
    u_router1.hold_adaptive = 0;
    final_checks();
  endtask

  // promotion at the lowest limit under contention
  task automatic run_promotion();
    logic [31:0] value;
    int promotions;
    longint escape_before;
    setup_config(1);
    set_credit_delay(1, 6);
    single_promotions(60);
    forced_promotions(3000);

    // promotion_grant_same_cycle: limit 1 while credits come back late and
    // unevenly, so grants and drops meet in one cycle. Every packet must
    // arrive once, on the VC of its grant, no partition may count more
    // promotions than its packets on escape VCs, and the credits must balance.
    // The write of limit 0 restarts the counts, so they are held to the
    // escape packets that arrive after it.
    set_credit_delay(2, 12);
    all_traffic(4, 120, 100, 5, 0, 0);
    cycles(4000);
    set_credit_delay(0, 3);
    cycles(2000);
    escape_before = vc_flits[0] / 3 + vc_flits[3] / 3 + vc_flits[6];
    config_write(2, 0);
    cycles(1500);
    all_traffic(0, 0, 0, 0, 0, 0);
    drain(20000);
    promotions = 0;
    for (int p = 0; p < 4; p++) begin
      u_apb.read(status_address(p, 2), value);
      $display("partition %0d promotions %0d", p, value[15:0]);
      promotions += value[15:0];
    end
    report_vc_use();
    for (int p = 0; p < 4; p++) begin
      longint escapes;
      escapes = core_escape_packets[p] - niu_ref_pkg::escape_at_restart[p];
      u_apb.read(status_address(p, 2), value);
      if (longint'(value[15:0]) > escapes)
        fail($sformatf("partition %0d counts %0d promotions for %0d packets on escape VCs since the write of limit 0", p, value[15:0], escapes));
    end
    if (promotions == 0) fail("no promotion under contention after the write of limit 0");
    if (longint'(promotions) > vc_flits[0] / 3 + vc_flits[3] / 3 + vc_flits[6] - escape_before)
      fail($sformatf("%0d promotions counted but only %0d packets on escape VCs since the write of limit 0", promotions,
                     vc_flits[0] / 3 + vc_flits[3] / 3 + vc_flits[6] - escape_before));
    final_checks();
  endtask

  // PROMOTIONS of a partition through the status window and the register window
  task automatic expect_promotions(int part, logic [15:0] wanted, string what);
    u_apb.expect_read(status_address(part, 2), 32'(wanted), 32'hFFFF, $sformatf("partition %0d PROMOTIONS %s", part, what));
    u_apb.expect_read(register_address(part, 'h22), 32'(wanted), 32'hFFFF,
                      $sformatf("partition %0d PROMOTIONS in the register window %s", part, what));
  endtask

  function automatic longint core_last_accept(int c);
    case (c)
      0: return u_core0.last_accept_cycle;
      1: return u_core1.last_accept_cycle;
      2: return u_core2.last_accept_cycle;
      default: return u_core3.last_accept_cycle;
    endcase
  endfunction

  task automatic wait_delivered(int limit, string what);
    int waited;
    waited = 0;
    while (core_busy(0) || core_busy(1) || core_busy(2) || core_busy(3) || expected.num() != 0) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d packets still outstanding %s", expected.num(), what));
        break;
      end
    end
  endtask

  // headers on escape VCs at the router ports while watched: edge and source partition
  typedef struct {
    longint head_edge;
    int     part;
  } escape_head_t;

  escape_head_t escape_heads [$];
  bit watch_escapes = 0;

  always @(negedge clk) begin
    if (watch_escapes)
      for (int j = 0; j < 2; j++)
        if (rt_flit_valid[j] === 1'b1 && rt_flit_head[j] === 1'b1 && rt_flit_vc[j] % 3 == 0)
          escape_heads.push_back('{head_edge: cycle, part: int'(rt_flit_data[j][17:16])});
  end

  // Acknowledgments fill both ports on adaptive VCs while the routers keep
  // those credits, until no shared credit is left. From then on every
  // acknowledgment leaves by promotion, as one flit on its escape VC.
  task automatic hold_shared_credit();
    int escape [3];
    u_router0.hold_adaptive = 1;
    u_router1.hold_adaptive = 1;
    repeat (16) for (int c = 0; c < 4; c++) core_push(c, 2);
    wait_delivered(5000, "while the shared credit is used up");
    cycles(10);
    u_router0.escape_held(escape);
    if (niu_ref_pkg::shared_free(u_router0.free_count, escape) >= 1)
      fail($sformatf("port 0 keeps %0d flits of shared credit", niu_ref_pkg::shared_free(u_router0.free_count, escape)));
    u_router1.escape_held(escape);
    if (niu_ref_pkg::shared_free(u_router1.free_count, escape) >= 1)
      fail($sformatf("port 1 keeps %0d flits of shared credit", niu_ref_pkg::shared_free(u_router1.free_count, escape)));
  endtask

  // Escape request edges of moved packets, taken from their headers at the
  // router ports while no shared credit is left. A lone packet meets an empty
  // escape channel. The second of a pair finds the last flit of the first
  // there, leaving at its d+1 (stores and replies back to back,
  // acknowledgments accepted 3 edges apart), or the first acknowledgment,
  // granted at its d (back to back or 2 apart). Spacing -1 sends one packet
  // and 0 a pair back to back.
  localparam int EDGE_LIMIT = 1;

  task automatic escape_edge_case(int c, int class_id, int spacing, int offset);
    longint accepts [$];
    longint drops [$];
    longint requests [$];
    longint heads [$];
    string seen;

    escape_heads.delete();
    watch_escapes = 1;
    core_push(c, class_id);
    if (spacing == 0) core_push(c, class_id);
    while (core_busy(c)) cycles(1);
    if (spacing > 0) begin
      longint first;
      foreach (expected[tag]) if (expected[tag].core == c) first = expected[tag].accept_cycle;
      while (cycle < first + spacing - 2) cycles(1);
      @(posedge clk);
      core_push(c, class_id);
      while (core_busy(c)) cycles(1);
    end
    foreach (expected[tag]) if (expected[tag].core == c) accepts.push_back(expected[tag].accept_cycle);
    accepts.sort();
    wait_delivered(2000, "after a move of known spacing");
    cycles(10);
    watch_escapes = 0;
    foreach (escape_heads[i]) if (escape_heads[i].part == c) heads.push_back(escape_heads[i].head_edge);

    if (accepts.size() != (spacing < 0 ? 1 : 2) || heads.size() != accepts.size()) begin
      fail($sformatf("core %0d class %0d spacing %0d: %0d packets accepted and %0d headers on the escape VC", c, class_id,
                     spacing, accepts.size(), heads.size()));
      return;
    end
    if (spacing > 0 && accepts[1] - accepts[0] != spacing)
      fail($sformatf("core %0d class %0d: second packet accepted %0d edges after the first, wanted %0d", c, class_id,
                     accepts[1] - accepts[0], spacing));
    niu_ref_pkg::move_edges(class_id, EDGE_LIMIT, accepts, drops, requests);
    seen = "";
    foreach (heads[i]) begin
      longint request;
      request = heads[i] - niu_ref_pkg::REQUEST_TO_PORT;
      seen = {seen, $sformatf(" d+%0d", request - drops[i])};
      if (request != requests[i] + offset)
        fail($sformatf("core %0d class %0d spacing %0d packet %0d: escape request at d+%0d, wanted d+%0d (d = accept + %0d)", c,
                       class_id, spacing, i, request - drops[i], requests[i] + offset - drops[i], drops[i] - accepts[i]));
    end
    $display("escape request after a move: core %0d class %0d spacing %0d:%s", c, class_id, spacing, seen);
  endtask

  // The self-test moves every wanted edge by +escape_edge_offset, and the check must then fail.
  task automatic escape_request_edges();
    int offset;
    offset = 0;
    void'($value$plusargs("escape_edge_offset=%d", offset));
    all_traffic(0, 0, 0, 0, 0, 0);
    config_write(2, EDGE_LIMIT);
    for (int c = 0; c < 4; c++) begin
      for (int class_id = 0; class_id < 3; class_id++) begin
        escape_edge_case(c, class_id, -1, offset);
        escape_edge_case(c, class_id, class_id == 2 ? 3 : 0, offset);
      end
      escape_edge_case(c, 2, 0, offset);
      escape_edge_case(c, 2, 2, offset);
    end
  endtask

  localparam int RESTART_OLD_LIMIT = 48;
  localparam int RESTART_WRITE_CYCLE = 60;
  localparam int RESTART_STREAM = 3;
  localparam int RESTART_STREAM_GAP = 5;

  // One restart under promoting traffic. PROMO_LIMIT is lowered from
  // RESTART_OLD_LIMIT to new_limit while the stream partition's
  // acknowledgments, five cycles apart, move on their own around the write.
  // The observer partition's acknowledgment has waited past the new limit
  // when the write is applied, so it moves at once and its header gives w.
  // Every move is found from its header at the router port, and every
  // partition must then count exactly the moves with d+1 after w. Moves that
  // start at w+3 or later may wait for a port, but those are counted anyway,
  // and no earlier move meets another request. Returns the first move of the
  // stream against w (d+1 - w), and whether a move of the stream started at w.
  task automatic restart_try(int observer, int stream, int offset, int new_limit, output longint first_move, output bit meeting);
    longint write_edge;
    longint observer_head;
    longint accepted;
    int heads [4];
    int counted [4];
    string moves;

    // the old limit, and one move in every partition to restart from
    config_write(2, RESTART_OLD_LIMIT);
    for (int c = 0; c < 4; c++) core_push(c, 2);
    wait_delivered(2000, "before a restart");
    cycles(10);
    for (int p = 0; p < 4; p++)
      u_apb.expect_read(status_address(p, 2), 32'd1, 32'hFFFF, $sformatf("partition %0d PROMOTIONS with one move since a write", p));

    // the stream, the observer and the write, timed from a pclk edge
    escape_heads.delete();
    watch_escapes = 1;
    @(negedge pclk);
    @(negedge clk);
    fork
      begin
        cycles(offset);
        repeat (RESTART_STREAM) begin
          core_push(stream, 2);
          cycles(RESTART_STREAM_GAP);
        end
      end
      begin
        cycles(RESTART_WRITE_CYCLE);
        core_push(observer, 2);
        config_write(2, new_limit);
      end
    join
    wait_delivered(2000, "after a restart");
    cycles(20);
    watch_escapes = 0;

    // w from the observer
    heads = '{default: 0};
    observer_head = -1;
    foreach (escape_heads[i]) begin
      heads[escape_heads[i].part]++;
      if (escape_heads[i].part == observer) observer_head = escape_heads[i].head_edge;
    end
    for (int p = 0; p < 4; p++)
      if (heads[p] != (p == observer ? 1 : (p == stream ? RESTART_STREAM : 0)))
        fail($sformatf("partition %0d sent %0d acknowledgments on the escape VC around a restart", p, heads[p]));
    write_edge = observer_head - niu_ref_pkg::MOVE_TO_PORT - niu_ref_pkg::LOWERED_LIMIT_MOVE;
    accepted = core_last_accept(observer);
    if (write_edge <= write_start_cycle || write_edge > write_end_cycle)
      fail($sformatf("restart edge %0d from the observer lies outside the APB write, edges %0d to %0d", write_edge,
                     write_start_cycle, write_end_cycle));
    if (accepted + 3 + new_limit >= write_edge || accepted + 3 + RESTART_OLD_LIMIT <= write_edge + 4)
      fail($sformatf("observer acknowledgment accepted at %0d cannot give the restart edge %0d", accepted, write_edge));

    // the moves counted after w
    counted = '{default: 0};
    first_move = 0;
    meeting = 0;
    moves = "";
    foreach (escape_heads[i]) begin
      longint first_edge;
      first_edge = escape_heads[i].head_edge - niu_ref_pkg::MOVE_TO_PORT;
      if (niu_ref_pkg::move_counted(first_edge, write_edge)) counted[escape_heads[i].part]++;
      if (escape_heads[i].part == stream) begin
        if (moves == "") first_move = first_edge - write_edge;
        if (first_edge == write_edge) meeting = 1;
        moves = {moves, $sformatf(" %0d", first_edge - write_edge)};
      end
    end
    $display("restart at edge %0d, limit %0d: observer %0d, stream %0d moves at d+1 - w%s, counted %0d %0d %0d %0d", write_edge,
             new_limit, observer, stream, moves, counted[0], counted[1], counted[2], counted[3]);
    for (int p = 0; p < 4; p++)
      expect_promotions(p, niu_ref_pkg::promotions_reading(counted[p]), $sformatf("after a restart at edge %0d", write_edge));
  endtask

  // PROMOTIONS restarted by writes of PROMO_LIMIT, with adaptive credits held
  // so that every acknowledgment is promoted. For each partition as the
  // stream, the stream is moved against the write until one of its moves
  // starts at w itself, and then one cycle either side.
  task automatic run_promotion_restart();
    int meetings [4];
    int offset;
    int aimed;
    longint first_move;
    bit meeting;
    logic [31:0] limit;
    setup_config(RESTART_OLD_LIMIT);
    set_credit_delay(0, 1);
    hold_shared_credit();
    escape_request_edges();

    meetings = '{default: 0};
    offset = 12;
    for (int stream = 0; stream < 4; stream++) begin
      aimed = 0;
      for (int attempt = 0; attempt < 12 && aimed < 3; attempt++) begin
        restart_try((stream + 3) % 4, stream, offset, 1 + attempt % 3, first_move, meeting);
        if (meeting) meetings[stream]++;
        if (meetings[stream] != 0) begin
          aimed++;
          offset += (aimed == 1) ? 1 : -2;
        end else begin
          offset -= (first_move > 2) ? 3 : int'(first_move);
        end
      end
      if (meetings[stream] == 0) fail($sformatf("no move of partition %0d started at the edge that applied a restart", stream));
      offset += 1;
    end
    $display("moves at the restart edge: %0d %0d %0d %0d", meetings[0], meetings[1], meetings[2], meetings[3]);

    // a write of the value already held
    config_write(2, niu_ref_pkg::apb_reg[2]);
    for (int p = 0; p < 4; p++) expect_promotions(p, 16'd0, "after a write of the limit already held");
    for (int c = 0; c < 4; c++) core_push(c, 2);
    wait_delivered(2000, "after a write of the limit already held");
    cycles(20);
    for (int p = 0; p < 4; p++)
      expect_promotions(p, niu_ref_pkg::promotions_of_escapes(p, core_escape_packets[p]), "with one move after a write of the limit already held");

    // A lone presetn sends no write, so the counts carry on and the
    // partitions keep their limit until the configuration is written again.
    limit = niu_ref_pkg::apb_reg[2];
    @(negedge pclk);
    presetn = 0;
    repeat (4) @(negedge pclk);
    presetn = 1;
    status_mask = 32'h4;
    niu_ref_pkg::reset_apb_copy();
    u_apb.expect_read(12'h008, niu_ref_pkg::apb_reg[2], 32'hFFFF_FFFF, "PROMO_LIMIT after a lone presetn");
    for (int p = 0; p < 4; p++) begin
      u_apb.expect_read(register_address(p, 2), limit, 32'hFFFF_FFFF, $sformatf("partition %0d PROMO_LIMIT copy after a lone presetn", p));
      expect_promotions(p, niu_ref_pkg::promotions_of_escapes(p, core_escape_packets[p]), "after a lone presetn");
    end
    for (int c = 0; c < 4; c++) core_push(c, 2);
    wait_delivered(2000, "after a lone presetn");
    cycles(20);
    for (int p = 0; p < 4; p++)
      expect_promotions(p, niu_ref_pkg::promotions_of_escapes(p, core_escape_packets[p]), "counting on after a lone presetn");
    config_write(0, 32'(niu_ref_pkg::tile_id));
    config_write(2, limit);
    for (int k = 0; k < 8; k++) begin
      config_write(16 + 2 * k, niu_ref_pkg::hash_mask[k][31:0]);
      config_write(17 + 2 * k, 32'(niu_ref_pkg::hash_mask[k][39:32]));
    end
    for (int p = 0; p < 4; p++) expect_promotions(p, 16'd0, "after the configuration is written again after a lone presetn");

    u_router0.hold_adaptive = 0;
    u_router1.hold_adaptive = 0;
    set_credit_delay(1, 6);
    final_checks(0);
  endtask

  task automatic wait_fences(int limit);
    int waited;
    waited = 0;
    while (core_fencing(0) || core_fencing(1) || core_fencing(2) || core_fencing(3)) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail("fence not answered");
        break;
      end
    end
  endtask

  // ledger_forward_gap_one: one store each from cores 0 and 1 (one bank) to
  // one word, the second 0 to 5 cycles behind the first on an idle unit, with
  // acknowledgments held so that every event is an increment
  task automatic ledger_forward_gap_one(logic [7:0] tile);
    u_mesh.pause = 1;
    for (int pair = 0; pair < 12; pair++) begin
      logic [7:0] second_tile;
      second_tile = tile | 8'(pair % 2);
      core_traffic(0, 0, 0, 0, 0, 1, tile);
      core_traffic(1, 0, 0, 0, 0, 1, second_tile);
      core_push(0, 0);
      cycles(pair / 2);
      core_push(1, 0);
      while (core_busy(0) || core_busy(1) || expected.num() != 0) cycles(1);
      cycles(20);
      for (int c = 0; c < 2; c++) begin
        u_apb.write(LEDGER_INDEX, {22'd0, 2'(c), c == 0 ? tile : second_tile});
        u_apb.expect_read(LEDGER_COUNT, 32'(niu_ref_pkg::ledger_count[c][c == 0 ? tile : second_tile]), 32'hFFFF,
                          $sformatf("LEDGER_COUNT of core %0d after stores %0d cycles apart", c, pair / 2));
      end
    end
    check_ledger_counts(tile, 2);
    u_mesh.pause = 0;
    drain(20000);
  endtask

  // fence_marker_at_pause_level: cores 0 and 1 share a bank and store at
  // their highest rate while acknowledgments return within a few cycles, so
  // increments and decrements together outrun the one pop a cycle and the
  // bank queue sits at its pause level. Both cores fence tiles meanwhile. The
  // queue level cannot be read from outside, so reaching it rests on the rate.
  task automatic fence_marker_at_pause_level(logic [7:0] tile);
    int answered [2];
    set_ack_delay(2, 8);
    set_credit_delay(0, 2);
    for (int c = 0; c < 2; c++) begin
      core_traffic(c, 2, 0, 0, 0, 2, tile);
      answered[c] = fence_count[c];
    end
    for (int round = 0; round < 24; round++) begin
      cycles(40);
      for (int c = 0; c < 2; c++)
        if (!core_fencing(c)) core_fence(c, 0, tile + 8'($urandom_range(0, 3)));
    end
    all_traffic(0, 0, 0, 0, 0, 0);
    wait_fences(3000);
    drain(20000);
    $display("fences answered at the pause level: %0d %0d", fence_count[0] - answered[0], fence_count[1] - answered[1]);
    for (int c = 0; c < 2; c++)
      if (fence_count[c] - answered[c] < 4)
        fail($sformatf("core %0d had %0d fences answered at the pause level", c, fence_count[c] - answered[c]));
    check_ledger_counts(tile, 4);
    u_apb.expect_read(TOP_STATUS, 32'h3, 32'h7, "TOP_STATUS after fences at the pause level");
    set_credit_delay(1, 6);
  endtask

  // fences under load, on an idle partition, and in succession
  task automatic run_fence();
    logic [7:0] hot_tile;
    hot_tile = 8'($urandom);
    setup_config(16);
    set_credit_delay(1, 6);
    set_ack_delay(40, 250);
    all_traffic(6, 40, 80, 5, 2, hot_tile);
    for (int round = 0; round < 30; round++) begin
      cycles(150);
      for (int c = 0; c < 4; c++)
        if (!core_fencing(c)) core_fence(c, (round + c) % 3 == 0, hot_tile + 8'($urandom_range(0, 3)));
    end

    // ledger contents with acknowledgments held back
    u_mesh.pause = 1;
    all_traffic(0, 0, 0, 0, 0, 0);
    cycles(400);
    check_ledger_counts(hot_tile, 4);
    u_mesh.pause = 0;
    wait_fences(5000);
    drain(20000);

    // the partition goes idle before the acknowledgment returns
    set_ack_delay(400, 500);
    core_traffic(2, 0, 0, 0, 0, 1, hot_tile);
    core_push(2, 0);
    core_push(2, 0);
    core_fence(2, 0, hot_tile);
    core_push(3, 0);
    core_fence(3, 1, 0);
    wait_fences(3000);

    // successive tile fences while acknowledgments stream in
    set_ack_delay(5, 60);
    core_traffic(1, 0, 0, 0, 0, 2, hot_tile);
    for (int round = 0; round < 4; round++) begin
      repeat (6) core_push(1, 0);
      for (int t = 0; t < 4; t++) begin
        core_fence(1, 0, hot_tile + 8'(t));
        wait_fences(3000);
      end
    end
    drain(20000);

    // fences between the beats of a store
    u_core0.fence_in_gap = 1;
    core_gap(0, 2);
    core_traffic(0, 0, 0, 0, 0, 2, hot_tile);
    for (int round = 0; round < 8; round++) begin
      core_push(0, 0);
      core_push(0, 0);
      core_fence(0, round % 2 == 0, hot_tile + 8'(round % 4));
      wait_fences(3000);
    end
    u_core0.fence_in_gap = 0;
    core_gap(0, 0);
    drain(20000);
    check_ledger_counts(hot_tile, 4);
    ledger_forward_gap_one(hot_tile & 8'hFE);
    fence_marker_at_pause_level(hot_tile);
    $display("fences answered: %0d %0d %0d %0d", fence_count[0], fence_count[1], fence_count[2], fence_count[3]);
    set_ack_delay(4, 40);
    final_checks();
  endtask

  // Stores of core 0 wait in its queue behind full channels with no credit,
  // while the next store stays open on the link with its beats 800 cycles
  // apart. Once credit returns, every queued store must leave before that
  // store's last beat, because a packet read from the queue is already whole.
  task automatic queued_behind_open_store();
    int waited;
    set_credit_hold(1);
    core_traffic(0, 0, 0, 0, 0, 0, 0);
    repeat (30) core_push(0, 0);
    waited = 0;
    while (core_busy(0) && waited < 3000) begin
      cycles(1);
      waited++;
    end
    cycles(100);
    u_apb.read(status_address(0, 0), value_seen);
    $display("store queue of partition 0 holds %0d flits behind full channels", value_seen[7:0]);
    if (value_seen[7:0] == 8'd0) fail("no store waits in the queue of partition 0");
    core_gap(0, 800);
    core_push(0, 0);
    cycles(20);
    set_credit_hold(0);
    waited = 0;
    while (expected.num() > 1 && waited < 1000) begin
      cycles(1);
      waited++;
    end
    if (expected.num() != 1 || !expected.exists(u_core0.last_tag))
      fail($sformatf("%0d packets still outstanding while the last store of core 0 is open on the link", expected.num() - 1));
    drain(5000);
    core_gap(0, 0);
  endtask

  // With every credit held, core 0 offers stores and replies until its
  // readies stay low. The queues must then hold 42 packets of each (126 of
  // 128 flits), because a ready stays high while a whole packet fits.
  task automatic queues_fill_up();
    logic [31:0] level;
    int stores;
    int replies;
    int stores_before;
    int replies_before;
    longint last_change;
    set_credit_hold(1);
    stores_before = u_core0.accepted[0];
    replies_before = u_core0.accepted[1];
    stores = stores_before;
    replies = replies_before;
    repeat (60) begin
      core_push(0, 0);
      core_push(0, 1);
    end
    last_change = cycle;
    while (cycle - last_change < 300) begin
      cycles(1);
      if (u_core0.accepted[0] + u_core0.accepted[1] != stores + replies) begin
        stores = u_core0.accepted[0];
        replies = u_core0.accepted[1];
        last_change = cycle;
      end
    end
    u_apb.read(status_address(0, 0), level);
    $display("with credits held, core 0 got %0d stores and %0d replies accepted, partition 0 queues %0d and %0d flits, ready %b",
             stores - stores_before, replies - replies_before, level[7:0], level[15:8], cl_ready[0]);
    if (level[7:0] !== 8'd126 || level[15:8] !== 8'd126)
      fail($sformatf("partition 0 QUEUE_LEVEL %06x with every credit held, expected 126 store and 126 reply flits", level[22:0]));
    if (cl_ready[0][1:0] !== 2'b00) fail($sformatf("core 0 ready %b with full queues", cl_ready[0]));
    set_credit_hold(0);
    drain(20000);
  endtask

  // Credit return to grant. Both ports are filled to their last flit with
  // credits held, acknowledgments wait, and the router returns one adaptive
  // credit on port 0. The credit is registered at the edge after the router
  // drives it, and the grant that it allows is loaded two edges before its
  // flit shows on the port.
  localparam int CREDIT_GRANT_LIMIT = 1;

  // Scarce credits returned out of order: under traffic of every class the
  // router holds its credits in bursts and returns them one at a time, on a
  // random VC among those due, with random gaps. The phases give both ports
  // the same treatment, then let one port work alone while the other is held
  // full, then give one port its credits at once while the other stays
  // scarce, so that the scarce port decides right after the other port has
  // taken a long packet. Each port's counters then sit near the packet sizes
  // with every kind of grant pending and credits of every kind arriving. The
  // router model checks every packet's head against the reserve rule.
  task automatic scarce_credits();
    bit scarce [2];
    set_credit_delay(0, 3);
    u_router0.shuffle_credits = 1;
    u_router1.shuffle_credits = 1;
    all_traffic(3, 300, 400, 10, 0, 0);
    for (int phase = 0; phase < 5; phase++) begin
      scarce[0] = phase != 1 && phase != 3;
      scarce[1] = phase != 2 && phase != 4;
      u_router0.credit_gap_max = scarce[0] ? 6 : 0;
      u_router1.credit_gap_max = scarce[1] ? 9 : 0;
      for (int round = 0; round < 20; round++) begin
        u_router0.hold = scarce[0] || phase == 1;
        u_router1.hold = scarce[1] || phase == 2;
        cycles($urandom_range(20, 120));
        u_router0.hold = phase == 1;
        u_router1.hold = phase == 2;
        cycles($urandom_range(60, 240));
      end
    end
    all_traffic(0, 0, 0, 0, 0, 0);
    set_credit_hold(0);
    u_router0.shuffle_credits = 0;
    u_router1.shuffle_credits = 0;
    u_router0.credit_gap_max = 0;
    u_router1.credit_gap_max = 0;
    set_credit_delay(1, 4);
    drain(20000);
    u_apb.expect_read(PORT_FREE, 32'h2020, 32'h3F3F, "PORT_FREE after scarce credits");
  endtask

  task automatic credit_to_grant();
    longint waited;
    longint registered;
    longint grant;
    set_credit_delay(1, 4);
    set_credit_hold(1);
    all_traffic(4, 150, 150, 0, 0, 0);
    waited = 0;
    while ((u_router0.free_count != 0 || u_router1.free_count != 0) && waited < 5000) begin
      cycles(1);
      waited++;
    end
    all_traffic(0, 0, 0, 0, 0, 0);
    if (u_router0.free_count != 0 || u_router1.free_count != 0) begin
      fail($sformatf("ports not full with credits held: free %0d %0d", u_router0.free_count, u_router1.free_count));
      set_credit_hold(0);
      drain(20000);
      return;
    end
    for (int c = 0; c < 4; c++) repeat (2) core_push(c, 2);
    cycles(200);
    if (expected.num() == 0) fail("no packet waits for the returned credit");

    // one adaptive credit on port 0
    u_router0.release_adaptive = 1;
    waited = 0;
    while (rt_flit_valid[0] !== 1'b1 && waited < 100) begin
      cycles(1);
      waited++;
      if (rt_flit_valid[1] === 1'b1) fail("a flit left port 1, which got no credit");
    end
    if (u_router0.released_cycle < 0 || rt_flit_valid[0] !== 1'b1) begin
      fail("no flit left port 0 after one returned credit");
    end else begin
      registered = u_router0.released_cycle + 1;
      grant = cycle - 2;
      $display("credit registered at edge %0d, grant at %0d, its flit on port 0 at %0d on VC %0d",
               registered, grant, cycle, rt_flit_vc[0]);
      if (rt_flit_vc[0] / 3 != 2 || rt_flit_tail[0] !== 1'b1)
        fail($sformatf("the packet that the credit let through is on VC %0d, not a one-flit acknowledgment", rt_flit_vc[0]));
      $display("FIGURE credit_grant_cycles %0d", grant - registered);
      if (grant - registered != CREDIT_GRANT_LIMIT)
        fail($sformatf("a credit registered at edge %0d is used by the grant at %0d, %0d edges later, expected %0d",
                       registered, grant, grant - registered, CREDIT_GRANT_LIMIT));
    end
    cycles(1);
    if (rt_flit_valid[0] === 1'b1) fail("port 0 sent a second flit on one returned credit");
    set_credit_hold(0);
    drain(20000);
  endtask

  // credit exhaustion, spaced credits and single-flit acknowledgments
  task automatic run_credit();
    logic [31:0] value;
    int escape [3];
    longint last_seen;
    setup_config(16);
    set_credit_delay(1, 4);

    // exhaustion
    set_credit_hold(1);
    all_traffic(4, 150, 150, 0, 0, 0);
    last_seen = cycle;
    while (cycle - last_seen < 200) begin
      cycles(1);
      if (rt_flit_valid[0] === 1'b1 || rt_flit_valid[1] === 1'b1) last_seen = cycle;
    end
    u_router0.escape_held(escape);
    $display("exhausted: port 0 free %0d shared %0d, port 1 free %0d", u_router0.free_count,
             niu_ref_pkg::shared_free(u_router0.free_count, escape), u_router1.free_count);
    if (niu_ref_pkg::shared_free(u_router0.free_count, escape) >= 3) fail("port 0 stopped with shared credit left");
    u_router1.escape_held(escape);
    if (niu_ref_pkg::shared_free(u_router1.free_count, escape) >= 3) fail("port 1 stopped with shared credit left");
    u_apb.expect_read(PORT_FREE, {18'd0, 6'(u_router1.free_count), 2'd0, 6'(u_router0.free_count)}, 32'h3F3F, "PORT_FREE at exhaustion");

    // credits return one every few cycles
    u_router0.credit_spacing = 4;
    u_router1.credit_spacing = 5;
    set_credit_hold(0);
    cycles(800);
    all_traffic(0, 0, 0, 0, 0, 0);
    u_router0.credit_spacing = 1;
    u_router1.credit_spacing = 1;
    drain(20000);
    u_apb.expect_read(PORT_FREE, 32'h2020, 32'h3F3F, "PORT_FREE after exhaustion");

    // single acknowledgments, one at a time with a varying spacing
    // (credit_stale_ack_regrant, with the pairs below)
    for (int i = 0; i < 48; i++) begin
      set_credit_delay(0, i % 4);
      core_push(i % 3 == 2 ? 1 : 0, 2);
      if (i % 5 == 4) core_push(2, 2);
      while (core_busy(0) || core_busy(1) || core_busy(2) || expected.num() != 0) cycles(1);
      cycles(i % 7);
    end
    set_credit_delay(1, 4);
    drain(5000);
    u_apb.expect_read(PORT_FREE, 32'h2020, 32'h3F3F, "PORT_FREE after single acknowledgments");

    // credit_stale_ack_regrant: two acknowledgments of one core, the second
    // 0 to 7 cycles behind the first, credits back at once
    set_credit_delay(0, 0);
    for (int offset = 0; offset < 8; offset++) begin
      longint flits_before;
      flits_before = port_flits[0] + port_flits[1];
      core_push(3, 2);
      cycles(offset);
      core_push(3, 2);
      while (core_busy(3) || expected.num() != 0) cycles(1);
      cycles(10);
      if (port_flits[0] + port_flits[1] - flits_before != 2)
        fail($sformatf("%0d flits for two acknowledgments %0d cycles apart", port_flits[0] + port_flits[1] - flits_before, offset));
      u_apb.expect_read(PORT_FREE, 32'h2020, 32'h3F3F, $sformatf("PORT_FREE after acknowledgments %0d cycles apart", offset));
    end
    set_credit_delay(1, 4);

    // an acknowledgment for a zero count sets the error bit and leaves the count at zero
    u_mesh.inject(8'h5A, 2'd3, niu_ref_pkg::epoch);
    cycles(40);
    if (!niu_ref_pkg::ledger_error) fail("reference model missed the stray acknowledgment");
    u_apb.expect_read(TOP_STATUS, 32'h7, 32'h7, "TOP_STATUS after a stray acknowledgment");
    u_apb.write(LEDGER_INDEX, {22'd0, 2'd3, 8'h5A});
    u_apb.expect_read(LEDGER_COUNT, 32'd0, 32'hFFFF, "LEDGER_COUNT after a stray acknowledgment");
    u_apb.write(TOP_STATUS, 32'h4);
    niu_ref_pkg::ledger_error = 0;
    u_apb.expect_read(TOP_STATUS, 32'h3, 32'h7, "TOP_STATUS after clearing the error");
    queued_behind_open_store();
    queues_fill_up();
    credit_to_grant();
    scarce_credits();
    final_checks();
  endtask

  // MBIST_STATUS through the TAP
  task automatic read_mbist_status(output logic [39:0] status);
    logic [63:0] captured;
    u_jtag.instruction(4'h9);
    u_jtag.shift_dr(40, 64'h0, captured);
    status = captured[39:0];
  endtask

  // No test may run after an rst_n that cut one, or that was asserted when the
  // start was written, and the packets that pass through the class queues in
  // the SRAMs must leave intact. We look a while after a whole March C- would
  // have ended (about 1,310 cycles from the release).
  localparam int MBIST_QUIET_CYCLES = 1500;

  task automatic mbist_after_rst_n(string what);
    logic [39:0] status;
    set_credit_delay(20, 60);
    all_traffic(3, 300, 300, 0, 0, 0);
    wait_run();
    niu_ref_pkg::replay();
    while (cycle < release_cycle + MBIST_QUIET_CYCLES) cycles(1);
    u_apb.expect_read(TOP_STATUS, 32'h03, 32'h1F, $sformatf("TOP_STATUS %0d cycles after %s", cycle - release_cycle, what));
    read_mbist_status(status);
    if (status !== 40'd0) fail($sformatf("MBIST_STATUS reads %010x after %s, expected 0000000000", status, what));
    all_traffic(0, 0, 0, 0, 0, 0);
    set_credit_delay(1, 6);
    drain(20000);
    u_apb.expect_read(TOP_STATUS, 32'h03, 32'h1F, $sformatf("TOP_STATUS after the traffic that follows %s", what));
  endtask

  // rst_n about 300 cycles into a March C-
  task automatic mbist_cut_by_rst_n();
    logic [63:0] captured;
    u_jtag.instruction(4'h8);
    u_jtag.shift_dr(2, 64'h1, captured);
    cycles(300);
    assert_rst_n(20);
    mbist_after_rst_n("an rst_n 300 cycles into the memory test");
  endtask

  // start written while rst_n is held
  task automatic mbist_start_in_rst_n(int lead, int low_cycles);
    logic [63:0] captured;
    longint asserted;
    longint updated;
    string what;
    u_jtag.instruction(4'h8);
    u_jtag.shift_dr_pause(2, 64'h1, captured);
    // The update acts at the third tck edge of update_dr, so rst_n falls at
    // the first, about two tck cycles before it.
    @(posedge tck);
    fork
      begin
        u_jtag.update_dr();
        updated = cycle;
      end
      begin
        @(posedge tck);
        cycles(lead);
        asserted = cycle + 1;
        assert_rst_n(low_cycles);
      end
    join
    what = $sformatf("a start written %0d cycles into rst_n, %0d cycles before its end", updated - asserted, release_cycle - updated);
    $display("memory test: %s", what);
    if (updated <= asserted || updated >= release_cycle) fail($sformatf("the start was not written while rst_n was held (%s)", what));
    mbist_after_rst_n(what);
  endtask

  // a start after the reset has ended runs to done, and the clear drops it
  task automatic mbist_start_after_rst_n();
    logic [63:0] captured;
    logic [39:0] status;
    int polls;
    u_jtag.instruction(4'h8);
    u_jtag.shift_dr(2, 64'h1, captured);
    polls = 0;
    do begin
      read_mbist_status(status);
      polls++;
      if (polls > 20) begin
        fail("memory test started after rst_n never finished");
        break;
      end
    end while (status[0] !== 1'b1);
    if (status[39:1] !== '0) fail($sformatf("memory test started after rst_n ends with status %010x", status));
    u_apb.expect_read(TOP_STATUS, 32'h0B, 32'h1F, "TOP_STATUS after a memory test started after rst_n");
    u_jtag.instruction(4'h8);
    u_jtag.shift_dr(2, 64'h2, captured);
    read_mbist_status(status);
    if (status !== '0) fail($sformatf("MBIST_STATUS reads %010x after the clear", status));
    u_apb.expect_read(TOP_STATUS, 32'h03, 32'h1F, "TOP_STATUS after the clear");
  endtask

  // trst_n 0 to 6 clk cycles after the Update-DR of a start, while the
  // request crosses to the engine. Either a whole test runs or none does.
  task automatic mbist_request_cut_by_trst_n();
    logic [63:0] captured;
    logic [39:0] status;
    logic [31:0] value;
    int ran;
    ran = 0;
    for (int offset = 0; offset <= 6; offset++) begin
      longint start;
      u_jtag.instruction(4'h8);
      u_jtag.shift_dr_pause(2, 64'h1, captured);
      u_jtag.update_dr();
      start = cycle;
      cycles(offset);
      trst_n = 0;
      @(negedge tck);
      @(negedge tck);
      trst_n = 1;
      u_jtag.reset_tap();
      while (cycle < start + MBIST_QUIET_CYCLES) cycles(1);
      u_apb.read(TOP_STATUS, value);
      read_mbist_status(status);
      if (value[4] !== 1'b0 || status[39:1] !== '0)
        fail($sformatf("memory test cut by trst_n %0d cycles after the update: TOP_STATUS %02x, MBIST_STATUS %010x",
                       offset, value[4:0], status));
      else if (value[3] !== status[0])
        fail($sformatf("TOP_STATUS %02x and MBIST_STATUS %010x disagree after trst_n %0d cycles after the update",
                       value[4:0], status, offset));
      if (value[3] === 1'b1) begin
        ran++;
        u_jtag.instruction(4'h8);
        u_jtag.shift_dr(2, 64'h2, captured);
        u_apb.expect_read(TOP_STATUS, 32'h03, 32'h1F, $sformatf("TOP_STATUS after the clear (trst_n %0d cycles after the update)", offset));
      end
    end
    $display("trst_n 0 to 6 cycles after the update of a start: %0d of 7 tests ran", ran);

    // traffic after rst_n
    assert_rst_n(20);
    mbist_after_rst_n("an rst_n that follows starts cut by trst_n");
  endtask

  // March C- through the TAP, after a power-up with the TAP clock stopped
  task automatic run_mbist();
    logic [31:0] value;
    logic [63:0] captured;
    int polls;
    setup_config(16);
    set_credit_delay(1, 6);
    all_traffic(6, 40, 40, 0, 0, 0);
    cycles(1500);
    all_traffic(0, 0, 0, 0, 0, 0);
    drain(20000);
    u_apb.expect_read(TOP_STATUS, 32'h3, 32'h1F, "TOP_STATUS with the TAP never reset");

    // TAP clock starts, then its reset ends
    tck_run = 1;
    repeat (3) @(negedge tck);
    trst_n = 1;
    u_jtag.reset_tap();
    u_jtag.shift_dr(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after Test-Logic-Reset reads %08x", captured[31:0]));
    u_jtag.instruction(4'hF);
    u_jtag.shift_dr(9, 64'h0A5, captured);
    if (captured[8:0] !== 9'h14A) fail($sformatf("BYPASS returns %03x for 0a5", captured[8:0]));
    u_jtag.instruction(4'h1);
    u_jtag.shift_dr(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE instruction reads %08x", captured[31:0]));

    // clear, start and poll
    u_jtag.instruction(4'h8);
    u_jtag.shift_dr(2, 64'h2, captured);
    u_jtag.shift_dr(2, 64'h1, captured);
    u_jtag.instruction(4'h9);
    polls = 0;
    do begin
      u_jtag.shift_dr(40, 64'h0, captured);
      polls++;
      if (polls > 400) begin
        fail("memory test never finished");
        break;
      end
    end while (captured[0] !== 1'b1);
    $display("memory test done after %0d polls at cycle %0d, status %010x", polls, cycle, captured[39:0]);
    if (captured[39:1] !== '0) fail($sformatf("memory test status %010x shows fails", captured[39:0]));
    u_apb.expect_read(TOP_STATUS, 32'h08, 32'h18, "TOP_STATUS after the memory test");
    for (int p = 0; p < 4; p++)
      u_apb.expect_read(status_address(p, 4), 32'd0, 32'h1FF, $sformatf("partition %0d MBIST_FAIL", p));

    // rst_n follows, then traffic again
    assert_rst_n(20);
    wait_run();
    niu_ref_pkg::replay();
    u_apb.expect_read(TOP_STATUS, 32'h03, 32'h1F, "TOP_STATUS after the rst_n that follows the memory test");
    for (int p = 0; p < 4; p++)
      u_apb.expect_read(status_address(p, 4), 32'd0, 32'h1FF, $sformatf("partition %0d MBIST_FAIL after rst_n", p));
    all_traffic(6, 40, 40, 0, 0, 0);
    cycles(800);
    all_traffic(0, 0, 0, 0, 0, 0);
    drain(20000);

    // rst_n against the memory test
    mbist_cut_by_rst_n();
    mbist_start_in_rst_n(0, 80);
    mbist_start_in_rst_n(0, 230);
    mbist_start_after_rst_n();
    mbist_request_cut_by_trst_n();
    final_checks();
  endtask

  // March C- with a stuck read bit in every SRAM: the SRAM models read +sram_stuck_bit=N and return bit N of every word as 1.
  // Every fail flag of the status must rise, in the TAP's MBIST_STATUS, in TOP_STATUS and in each partition's MBIST_FAIL, and the
  // clear command must drop them all again.
  task automatic run_mbist_fault();
    logic [63:0] captured;
    int polls;
    int stuck_bit;
    if (!$value$plusargs("sram_stuck_bit=%d", stuck_bit)) fail("the mbist_fault run needs +sram_stuck_bit");
    u_jtag.reset_tap();
    u_jtag.instruction(4'h8);
    u_jtag.shift_dr(2, 64'h1, captured);
    u_jtag.instruction(4'h9);
    polls = 0;
    do begin
      u_jtag.shift_dr(40, 64'h0, captured);
      polls++;
      if (polls > 400) begin
        fail("memory test with a stuck bit never finished");
        break;
      end
    end while (captured[0] !== 1'b1);
    $display("memory test with bit %0d stuck at 1 done after %0d polls at cycle %0d, status %010x", stuck_bit, polls, cycle,
             captured[39:0]);
    if (captured[39:0] !== 40'hFF_FFFF_FFFF)
      fail($sformatf("memory test status %010x with a stuck bit in every SRAM, expected ffffffffff", captured[39:0]));
    u_apb.expect_read(TOP_STATUS, 32'h18, 32'h18, "TOP_STATUS after the memory test with a stuck bit");
    for (int p = 0; p < 4; p++)
      u_apb.expect_read(status_address(p, 4), 32'h1FF, 32'h1FF, $sformatf("partition %0d MBIST_FAIL with a stuck bit", p));

    // clear only: done and every fail flag fall
    u_jtag.instruction(4'h8);
    u_jtag.shift_dr(2, 64'h2, captured);
    u_jtag.instruction(4'h9);
    polls = 0;
    do begin
      u_jtag.shift_dr(40, 64'h0, captured);
      polls++;
      if (polls > 20) begin
        fail($sformatf("memory test status %010x after the clear, expected 0000000000", captured[39:0]));
        break;
      end
    end while (captured[39:0] !== 40'h0);
    u_apb.expect_read(TOP_STATUS, 32'h00, 32'h18, "TOP_STATUS after the clear");
    for (int p = 0; p < 4; p++)
      u_apb.expect_read(status_address(p, 4), 32'd0, 32'h1FF, $sformatf("partition %0d MBIST_FAIL after the clear", p));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    debug_no_stop = $test$plusargs("debug");
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    tck_run = (test != "mbist");
    $display("run %s seed %0d clk %0.3f ns", test, seed, clk_period);
    power_up(test != "mbist");
    case (test)
      "workload": run_workload(0);
      "hot_tile": run_workload(1);
      "one_core": run_one_core();
      "idle": run_idle();
      "latency": run_latency();
      "reset": run_reset();
      "promotion": begin
        run_promotion();
        run_promotion_restart();
      end
      "saturation": run_saturation();
      "promotion_restart": run_promotion_restart();
      "fence": run_fence();
      "credit": run_credit();
      "mbist": run_mbist();
      "mbist_fault": run_mbist_fault();
      "reset_run_write": run_reset_run_write();
      default: fail($sformatf("unknown test %s", test));
    endcase
    $display("cycles %0d, packets %0d, flits %0d %0d", cycle, packets_done, port_flits[0], port_flits[1]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
