// Four-state reset test of a gate-level netlist: one reset alone, from X or from a running state
`timescale 1ns / 1ps

module reset_tb;

  // every port of the level, inputs idle; written from the netlist
  `include "reset_ports.svh"

  localparam real CLK_PERIOD = 0.952;
  localparam real PCLK_PERIOD = 5.0;
  localparam real TCK_PERIOD = 20.0;
  localparam int RST_CYCLES = 16;
  localparam int PRESET_CYCLES = 4;
  localparam int TRST_CYCLES = 4;
  localparam int REPORTED = 10;

  string reset_name;
  int    unknown_samples;
  int    samples;

  always #(CLK_PERIOD / 2) clk = ~clk;
`ifdef RESET_LEVEL_TOP
  always #(PCLK_PERIOD / 2) pclk = ~pclk;
  always #(TCK_PERIOD / 2) tck = ~tck;
`endif

  `DUT_MODULE dut (.*);

  int unknown_count [string];
  int checked [string];
  string last_value [string];

  // samples before the lone reset (0) and from it on (1), in the running cases
  int phase;
  int phase_samples [2];
  int phase_unknown [2];

  task automatic sample(string name, int width, bit unknown, string value);
    samples++;
    phase_samples[phase]++;
    checked[name] = width;
    last_value[name] = value;
    if (unknown) begin
      unknown_samples++;
      phase_unknown[phase]++;
      unknown_count[name]++;
      if (unknown_samples <= REPORTED) begin
        $display("UNKNOWN %s = %s at %0t ps", name, value, $time);
      end
    end
  endtask

  `define CONTROL(signal) sample(`"signal`", $bits(signal), $isunknown(signal), $sformatf("%b", signal));

  // control outputs of each domain
  task automatic check_clk_domain();
`ifdef RESET_LEVEL_TOP
    `CONTROL(cl0_ready) `CONTROL(cl1_ready) `CONTROL(cl2_ready) `CONTROL(cl3_ready)
    `CONTROL(cl0_fence_ready) `CONTROL(cl1_fence_ready) `CONTROL(cl2_fence_ready) `CONTROL(cl3_fence_ready)
    `CONTROL(cl0_fence_done) `CONTROL(cl1_fence_done) `CONTROL(cl2_fence_done) `CONTROL(cl3_fence_done)
    `CONTROL(rt0_flit_valid) `CONTROL(rt1_flit_valid)
`else
    `CONTROL(cl_ready) `CONTROL(cl_fence_ready) `CONTROL(cl_fence_done)
    `CONTROL(inj_req) `CONTROL(inj_flit_valid) `CONTROL(ldg_fence_valid) `CONTROL(mbist_fail)
`endif
  endtask

`ifdef RESET_LEVEL_TOP
  task automatic check_pclk_domain();
    `CONTROL(apb_pready) `CONTROL(apb_pslverr)
  endtask

  task automatic check_tck_domain();
    `CONTROL(tdo)
  endtask
`endif

  // data outputs, reported but allowed to stay unknown
  function automatic string data_state();
    string text;
`ifdef RESET_LEVEL_TOP
    text = $sformatf("rt0_flit_vc/head/tail/data %s, rt1_flit_vc/head/tail/data %s, apb_prdata %s",
                     $isunknown({rt0_flit_vc, rt0_flit_head, rt0_flit_tail, rt0_flit_data}) ? "X" : "known",
                     $isunknown({rt1_flit_vc, rt1_flit_head, rt1_flit_tail, rt1_flit_data}) ? "X" : "known",
                     $isunknown(apb_prdata) ? "X" : "known");
`else
    text = $sformatf("inj_flit_vc/head/tail/data %s, ldg_fence_all/tile %s, cfg_rd_data %s",
                     $isunknown({inj_flit_vc, inj_flit_head, inj_flit_tail, inj_flit_data}) ? "X" : "known",
                     $isunknown({ldg_fence_all, ldg_fence_tile}) ? "X" : "known",
                     $isunknown(cfg_rd_data) ? "X" : "known");
`endif
    return text;
  endfunction

  // Each check loop covers the same span after the release, unless told
  // otherwise
  localparam real SETTLE_NS = 2000.0;
  localparam real RUN_SPACING_NS = 512 * PCLK_PERIOD;
  localparam real LATE_PRESETN_NS = 1000.0;

  task automatic watch_clk_domain(input real span = SETTLE_NS);
    repeat (int'(span / CLK_PERIOD)) begin
      @(negedge clk);
      check_clk_domain();
    end
  endtask

`ifdef RESET_LEVEL_TOP
  task automatic watch_pclk_domain(input real span = SETTLE_NS);
    repeat (int'(span / PCLK_PERIOD)) begin
      @(negedge pclk);
      check_pclk_domain();
    end
  endtask

  task automatic watch_tck_domain(input real span = SETTLE_NS);
    repeat (int'(span / TCK_PERIOD)) begin
      @(posedge tck);
      check_tck_domain();
    end
  endtask
`endif

  // Each reset is held for its required cycles and released between edges
  task automatic pulse_rst_n();
    rst_n = 1'b0;
    repeat (RST_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4) rst_n = 1'b1;
  endtask

`ifdef RESET_LEVEL_TOP
  task automatic pulse_presetn();
    presetn = 1'b0;
    repeat (PRESET_CYCLES) @(posedge pclk);
    #(PCLK_PERIOD / 4) presetn = 1'b1;
  endtask

  task automatic pulse_trst_n();
    trst_n = 1'b0;
    repeat (TRST_CYCLES) @(posedge tck);
    #(TCK_PERIOD / 4) trst_n = 1'b1;
  endtask
`endif

  // Lone resets from a running state: power-up with every reset together,
  // traffic in every domain, then one reset alone while the others run on.

  localparam real POWER_UP_NS = 100.0;
  localparam real TRAFFIC_NS = 2000.0;
  localparam int APB_WAIT = 4000;
  localparam int RUN_WAIT_CLK = int'(APB_WAIT * PCLK_PERIOD / CLK_PERIOD);
  localparam int MIN_BEATS = 20;
  localparam int MIN_FLITS = 20;
  localparam int MIN_APB = 4;
  localparam logic [31:0] IDCODE = 32'h0DE1A001;
  localparam logic [7:0] PART_TILE_ID = 8'h5A;
`ifdef RESET_LEVEL_TOP
  localparam int LINKS = 4;
`else
  localparam int LINKS = 1;
`endif

  bit     no_power_up;
  bit     sampling;
  bit     traffic_on;
  bit     link_reset;
  longint clk_cycle;
  int     checks_failed;

  always @(posedge clk) clk_cycle++;

  always @(negedge clk) if (sampling) check_clk_domain();
`ifdef RESET_LEVEL_TOP
  always @(negedge pclk) if (sampling) check_pclk_domain();
  always @(posedge tck) if (sampling) check_tck_domain();
`endif

  function automatic void check(string name, bit ok, string detail);
    $display("CHECK %s: %s, %s at %0t ps", name, ok ? "ok" : "FAILED", detail, $time);
    if (!ok) begin
      checks_failed++;
    end
  endfunction

  // core links
  int beats [LINKS];
  int packets [LINKS];
  int beat_index [LINKS];
  bit ready_seen [LINKS];
  int early_beats [LINKS];
  int flits;

  function automatic logic [2:0] link_ready(int link);
`ifdef RESET_LEVEL_TOP
    case (link)
      0: return cl0_ready;
      1: return cl1_ready;
      2: return cl2_ready;
      default: return cl3_ready;
    endcase
`else
    return cl_ready;
`endif
  endfunction

  function automatic logic link_valid(int link);
`ifdef RESET_LEVEL_TOP
    case (link)
      0: return cl0_valid;
      1: return cl1_valid;
      2: return cl2_valid;
      default: return cl3_valid;
    endcase
`else
    return cl_valid;
`endif
  endfunction

  task automatic drive_link(int link, logic valid, logic [1:0] kind, logic last, logic [255:0] data);
`ifdef RESET_LEVEL_TOP
    case (link)
      0: begin cl0_valid = valid; cl0_kind = kind; cl0_last = last; cl0_data = data; end
      1: begin cl1_valid = valid; cl1_kind = kind; cl1_last = last; cl1_data = data; end
      2: begin cl2_valid = valid; cl2_kind = kind; cl2_last = last; cl2_data = data; end
      default: begin cl3_valid = valid; cl3_kind = kind; cl3_last = last; cl3_data = data; end
    endcase
`else
    cl_valid = valid;
    cl_kind = kind;
    cl_last = last;
    cl_data = data;
`endif
  endtask

  // Packets go acknowledgment (one beat), reply, store (three beats) in turn.
  // The ready seen at a falling edge is the one the next rising edge takes, and
  // a link reset drops the packet in progress, to be offered again whole.
  always @(negedge clk) begin
    for (int link = 0; link < LINKS; link++) begin
      logic [1:0] kind;
      logic [2:0] ready;
      int length;
      kind = 2'(2 - packets[link] % 3);
      length = (kind == 2'd2) ? 1 : 3;
      ready = link_ready(link);
      if (!traffic_on || link_reset) begin
        beat_index[link] = 0;
        drive_link(link, 1'b0, 2'd0, 1'b0, '0);
      end else begin
        if (ready === 3'b111) begin
          ready_seen[link] = 1;
        end
        drive_link(link, 1'b1, kind, beat_index[link] == length - 1,
                   {8{4'(link), 20'(packets[link]), 8'(beat_index[link])}});
        if (ready[kind] === 1'b1) begin
          if (!ready_seen[link]) begin
            early_beats[link]++;
          end
          beats[link]++;
          beat_index[link]++;
          if (beat_index[link] == length) begin
            beat_index[link] = 0;
            packets[link]++;
          end
        end
      end
    end
  end

`ifdef RESET_LEVEL_TOP
  // router side: every flit's credit comes back two cycles later
  localparam int CREDIT_DELAY = 2;
  logic [3:0] credit_vc [2][64];
  longint     credit_due [2][64];
  int         credit_head [2];
  int         credit_tail [2];

  function automatic logic port_valid(int port);
    return port == 0 ? rt0_flit_valid : rt1_flit_valid;
  endfunction

  function automatic logic [3:0] port_vc(int port);
    return port == 0 ? rt0_flit_vc : rt1_flit_vc;
  endfunction

  task automatic drive_credit(int port, logic valid, logic [3:0] vc);
    if (port == 0) begin
      rt0_credit_valid = valid;
      rt0_credit_vc = vc;
    end else begin
      rt1_credit_valid = valid;
      rt1_credit_vc = vc;
    end
  endtask

  always @(negedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (!traffic_on || link_reset) begin
        credit_head[port] = 0;
        credit_tail[port] = 0;
        drive_credit(port, 1'b0, 4'd0);
      end else begin
        if (port_valid(port) === 1'b1) begin
          flits++;
          credit_vc[port][credit_tail[port] % 64] = port_vc(port);
          credit_due[port][credit_tail[port] % 64] = clk_cycle + CREDIT_DELAY;
          credit_tail[port]++;
        end
        if (credit_head[port] != credit_tail[port] && credit_due[port][credit_head[port] % 64] <= clk_cycle) begin
          drive_credit(port, 1'b1, credit_vc[port][credit_head[port] % 64]);
          credit_head[port]++;
        end else begin
          drive_credit(port, 1'b0, 4'd0);
        end
      end
    end
  end
`else
  // The bench grants as the top does: one cycle after the request, and no
  // earlier than the fourth cycle after the last grant, when the partition's
  // stream and registered requests have moved on.
  localparam int VC_ORDER [9] = '{6, 7, 8, 3, 4, 5, 0, 1, 2};
  int grant_wait;
  int grant_next = -1;
  bit grant_port;

  always @(negedge clk) begin
    inj_grant_valid = 1'b0;
    if (!traffic_on || link_reset) begin
      grant_wait = 0;
      grant_next = -1;
    end else begin
      if (inj_flit_valid === 1'b1) begin
        flits++;
      end
      if (grant_wait > 0) begin
        grant_wait--;
      end else if (grant_next >= 0) begin
        inj_grant_valid = 1'b1;
        inj_grant_chan = 4'(grant_next);
        inj_grant_port = grant_port;
        grant_port = !grant_port;
        grant_next = -1;
        grant_wait = 2;
      end else begin
        foreach (VC_ORDER[i]) begin
          if (grant_next < 0 && inj_req[VC_ORDER[i]] === 1'b1) begin
            grant_next = VC_ORDER[i];
          end
        end
      end
    end
  end

  // configuration writes and reads as the top's bridge makes them
  task automatic config_write(logic [5:0] address, logic [31:0] value);
    @(negedge clk);
    cfg_wr_valid = 1'b1;
    cfg_wr_addr = address;
    cfg_wr_data = value;
    @(negedge clk);
    cfg_wr_valid = 1'b0;
  endtask

  task automatic config_read(logic [5:0] address, output logic [31:0] value);
    @(negedge clk);
    cfg_rd_addr = address;
    repeat (3) @(negedge clk);
    value = cfg_rd_data;
  endtask

  // The replay after rst_n, RUN last. At the top it starts several pclk
  // cycles after the reset ends, and the partition's own reset register
  // would drop a write in the first cycle.
  localparam int REPLAY_DELAY = int'(4 * PCLK_PERIOD / CLK_PERIOD);

  task automatic replay();
    repeat (REPLAY_DELAY) @(negedge clk);
    config_write(6'h00, {24'd0, PART_TILE_ID});
    config_write(6'h01, 32'hF);
    config_write(6'h02, 32'd16);
    config_write(6'h03, 32'd0);
    for (int index = 6'h10; index < 6'h20; index++) begin
      config_write(6'(index), 32'd0);
    end
    config_write(6'h04, 32'd1);
  endtask
`endif

  // fewest beats taken on a link since the counts given
  function automatic int fewest_beats(int since [LINKS] = '{default: 0});
    int least;
    least = beats[0] - since[0];
    foreach (beats[link]) begin
      if (beats[link] - since[link] < least) begin
        least = beats[link] - since[link];
      end
    end
    return least;
  endfunction

  // every link shows all three readies high within the bound
  task automatic wait_readies(output bit ok, output int waited);
    waited = 0;
    forever begin
      ok = 1;
      foreach (ready_seen[link]) begin
        ok &= ready_seen[link];
      end
      if (ok || waited >= RUN_WAIT_CLK) begin
        break;
      end
      @(negedge clk);
      waited++;
    end
  endtask

`ifdef RESET_LEVEL_TOP
  // APB requester; pready seen at a falling edge ends the access at the next rising one
  int          apb_good;
  int          apb_bad;
  bit          apb_loop_on;
  bit          apb_loop_idle = 1;
  logic [7:0]  tile_value = 8'd0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output bit done,
                            input int wait_cycles = APB_WAIT);
    int waited;
    @(negedge pclk);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = wdata;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    done = 0;
    waited = 0;
    while (!done && waited < wait_cycles) begin
      @(negedge pclk);
      if (apb_pready === 1'b1) begin
        done = 1;
      end else begin
        waited++;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // One access, counted good or bad. A read is compared under the mask; a
  // zero mask asks only for known data.
  task automatic apb_check(input bit write, input logic [11:0] address, input logic [31:0] value,
                           input logic [31:0] mask, input string what, output logic [31:0] rdata, output bit ok);
    logic error;
    bit done;
    apb_access(write, address, value, rdata, error, done);
    ok = done && error === 1'b0 && (write || (!$isunknown(rdata) && (rdata & mask) === (value & mask)));
    if (ok) begin
      apb_good++;
    end else begin
      apb_bad++;
      $display("APB %s %s at %03x: %s, read %h, pslverr %b, expected %h under %h at %0t ps",
               write ? "write" : "read", what, address, done ? "done" : "no pready", rdata, error, value, mask, $time);
    end
  endtask

  // Registers of the pclk domain are compared, those read across to clk only
  // for known data, because a read cut by rst_n is redone on reset values.
  task automatic apb_loop();
    logic [31:0] value;
    bit ok;
    int step;
    step = 0;
    forever begin
      if (!apb_loop_on) begin
        apb_loop_idle = 1;
        @(negedge pclk);
      end else begin
        apb_loop_idle = 0;
        case (step % 6)
          0: begin
            tile_value++;
            apb_check(1, 12'h000, {24'd0, tile_value}, '0, "TILE_ID", value, ok);
          end
          1: apb_check(0, 12'h000, {24'd0, tile_value}, 32'hFF, "TILE_ID", value, ok);
          2: apb_check(0, 12'h400 + 12'h100 * 12'((step / 6) % 4), 32'd0, 32'd0, "partition TILE_ID", value, ok);
          3: apb_check(1, 12'h204, 32'(step % 1024), '0, "LEDGER_INDEX", value, ok);
          4: apb_check(0, 12'h204, 32'((step - 1) % 1024), 32'h3FF, "LEDGER_INDEX", value, ok);
          default: apb_check(0, 12'h200, 32'd0, 32'd0, "TOP_STATUS", value, ok);
        endcase
        step++;
      end
    end
  endtask

  task automatic stop_apb_loop();
    apb_loop_on = 0;
    wait (apb_loop_idle);
  endtask

  // TAP: tms and tdi change at the falling edge, tdo is taken at the rising one
  int tap_good;
  int tap_bad;
  bit tap_loop_on;
  bit tap_loop_idle = 1;

  task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // IDCODE scan from Test-Logic-Reset or Run-Test/Idle, back to Run-Test/Idle.
  // Right after trst_n the TAP stays in Test-Logic-Reset until its
  // synchronizer releases, so the scan then starts with three idle steps.
  task automatic tap_idcode(output logic [31:0] value, input int idle = 1);
    logic out;
    repeat (idle) tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0, out);
      value[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  // instruction scan from Run-Test/Idle, back to Run-Test/Idle
  task automatic tap_instruction(input logic [3:0] code, output logic [3:0] captured);
    logic out;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], out);
      captured[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic tap_count(string what, bit ok, logic [31:0] value);
    if (ok) begin
      tap_good++;
    end else begin
      tap_bad++;
      $display("TAP %s reads %h at %0t ps", what, value, $time);
    end
  endtask

  task automatic tap_loop();
    logic [31:0] value;
    logic [3:0] captured;
    forever begin
      if (!tap_loop_on) begin
        tap_loop_idle = 1;
        @(negedge tck);
      end else begin
        tap_loop_idle = 0;
        tap_idcode(value);
        tap_count("IDCODE", value === IDCODE, value);
        tap_instruction(4'h1, captured);
        tap_count("instruction capture", captured[1:0] === 2'b01, {28'd0, captured});
      end
    end
  endtask

  task automatic stop_tap_loop();
    tap_loop_on = 0;
    wait (tap_loop_idle);
  endtask
`endif

  // all resets of the level together, held past every minimum
  task automatic power_up();
    rst_n = 1'b0;
`ifdef RESET_LEVEL_TOP
    presetn = 1'b0;
    trst_n = 1'b0;
    #(POWER_UP_NS);
    @(posedge pclk);
    #(PCLK_PERIOD / 4) presetn = 1'b1;
    @(posedge tck);
    #(TCK_PERIOD / 4) trst_n = 1'b1;
`else
    repeat (RST_CYCLES) @(posedge clk);
`endif
    @(posedge clk);
    #(CLK_PERIOD / 4) rst_n = 1'b1;
  endtask

  // Returns early on the first failed wait; the checks not reached are then
  // missing from the log, which fails the run.
  task automatic run_from_running(string lone);
    bit ok;
    int waited;
    int beats_at [LINKS];
    int flits_at;
    int beats_back;
    int flits_back;
    bit ok_ready;
    string detail;
`ifdef RESET_LEVEL_TOP
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] epoch;
    bit ok_read;
    int apb_good_at;
    int tap_good_at;
`else
    logic [31:0] value;
`endif

    // power-up and the first RUN
    if (no_power_up) begin
      #(POWER_UP_NS);
    end else begin
      power_up();
    end
    sampling = 1;
    traffic_on = 1;
`ifndef RESET_LEVEL_TOP
    replay();
`endif
    wait_readies(ok, waited);
    detail = $sformatf("%s after %0d clk cycles", ok ? "readies of every link high" : "readies not high on every link",
                       waited);
`ifdef RESET_LEVEL_TOP
    if (ok) begin
      apb_check(0, 12'h200, 32'h3, 32'h3, "TOP_STATUS", status, ok_read);
      ok &= ok_read;
      apb_check(0, 12'h010, 32'h1, 32'h1, "RUN", value, ok_read);
      ok &= ok_read;
      apb_check(0, 12'h00C, 32'd0, 32'd0, "EPOCH", epoch, ok_read);
      ok &= ok_read;
      detail = {detail, $sformatf(", TOP_STATUS %h, RUN %0d, EPOCH %0d", status, value[0], epoch[3:0])};
    end
`endif
    check("run after power-up", ok, detail);
    if (!ok) return;

    // traffic in every domain
`ifdef RESET_LEVEL_TOP
    fork
      apb_loop();
      tap_loop();
    join_none
    apb_loop_on = 1;
    tap_loop_on = 1;
`endif
    #(TRAFFIC_NS);
    ok = fewest_beats() >= MIN_BEATS && flits >= MIN_FLITS;
    detail = $sformatf("fewest beats on a link %0d, flits %0d", fewest_beats(), flits);
`ifdef RESET_LEVEL_TOP
    ok &= apb_good >= MIN_APB && apb_bad == 0 && tap_good >= 2 && tap_bad == 0;
    detail = {detail, $sformatf(", APB accesses %0d good %0d bad, TAP scans %0d good %0d bad",
                                apb_good, apb_bad, tap_good, tap_bad)};
`endif
    check("traffic before the reset", ok, detail);
    if (!ok) return;

    // the lone reset
    phase = 1;
    beats_at = beats;
    flits_at = flits;
`ifdef RESET_LEVEL_TOP
    apb_good_at = apb_good;
    tap_good_at = tap_good;
`endif
    case (lone)
      "rst_n": begin
        link_reset = 1;
        foreach (ready_seen[link]) begin
          ready_seen[link] = 0;
          early_beats[link] = 0;
        end
        pulse_rst_n();
        link_reset = 0;
        beats_at = beats;
        flits_at = flits;
        // a beat on every link, and at the top an acknowledgment event of the
        // coming epoch, which must be discarded
`ifdef RESET_LEVEL_TOP
        @(negedge clk);
        ack_valid = 1'b1;
        ack_tile = 8'd0;
        ack_core = 2'd0;
        ack_epoch = epoch[3:0] + 4'd1;
`else
        fork
          replay();
        join_none
`endif
        @(posedge clk);
        ok = 1;
        for (int link = 0; link < LINKS; link++) begin
          ok &= link_valid(link) === 1'b1 && link_ready(link) === 3'b000;
        end
        detail = "a beat offered on every link at the first clk edge, every ready low";
`ifdef RESET_LEVEL_TOP
        @(negedge clk);
        ack_valid = 1'b0;
        detail = {detail, $sformatf(", an acknowledgment event of epoch %0d", ack_epoch)};
`endif
        wait_readies(ok_ready, waited);
        ok &= ok_ready && early_beats.sum() == 0;
        detail = {detail, $sformatf(", %0d beats taken before every ready rose, %0d clk cycles later",
                                    early_beats.sum(), waited)};
`ifdef RESET_LEVEL_TOP
        detail = {detail, $sformatf(", %0d APB accesses done meanwhile", apb_good - apb_good_at)};
`endif
`ifndef RESET_LEVEL_TOP
        wait fork;
        config_read(6'h00, value);
        ok &= value[7:0] === PART_TILE_ID;
        detail = {detail, $sformatf(", TILE_ID reads %h after the replay", value[7:0])};
`endif
        check("first access after the reset", ok, detail);
        if (!ok) return;
        beats_at = beats;
        flits_at = flits;
        #(SETTLE_NS);
        beats_back = fewest_beats(beats_at);
        flits_back = flits - flits_at;
        ok = beats_back >= MIN_BEATS && flits_back >= MIN_FLITS;
        detail = $sformatf("fewest beats on a link %0d, flits %0d", beats_back, flits_back);
`ifdef RESET_LEVEL_TOP
        // replay and sweep done, no ledger error, epoch advanced by one
        stop_apb_loop();
        apb_check(0, 12'h200, 32'h3, 32'h7, "TOP_STATUS", status, ok_read);
        ok &= ok_read;
        apb_check(0, 12'h010, 32'h1, 32'h1, "RUN", value, ok_read);
        ok &= ok_read;
        apb_check(0, 12'h00C, {28'd0, ack_epoch}, 32'hF, "EPOCH", epoch, ok_read);
        ok &= ok_read;
        detail = {detail, $sformatf(", TOP_STATUS %h, RUN %0d, EPOCH %0d", status, value[0], epoch[3:0])};
`endif
        check("own domain after the reset", ok, detail);
        if (!ok) return;
      end
`ifdef RESET_LEVEL_TOP
      "presetn": begin
        stop_apb_loop();
        pulse_presetn();
        apb_check(0, 12'h400, {24'd0, tile_value}, 32'hFF, "partition 0 TILE_ID", value, ok);
        check("first access after the reset", ok,
              $sformatf("read of partition 0 TILE_ID set up at the first pclk edge reads %h, written %h", value[7:0], tile_value));
        if (!ok) return;
        apb_check(0, 12'h000, 32'd0, 32'hFF, "TILE_ID reset value", value, ok);
        detail = $sformatf("TILE_ID %h", value[7:0]);
        apb_check(0, 12'h010, 32'h1, 32'h1, "RUN", value, ok_read);
        ok &= ok_read;
        detail = {detail, $sformatf(", RUN %0d", value[0])};
        apb_check(0, 12'h200, 32'h3, 32'h3, "TOP_STATUS", status, ok_read);
        ok &= ok_read;
        apb_check(0, 12'h00C, 32'd0, 32'd0, "EPOCH", epoch, ok_read);
        ok &= ok_read;
        tile_value = 8'd0;
        apb_good_at = apb_good;
        apb_loop_on = 1;
        #(SETTLE_NS);
        ok &= apb_good - apb_good_at >= MIN_APB && apb_bad == 0;
        check("own domain after the reset", ok,
              {detail, $sformatf(", TOP_STATUS %h, EPOCH %0d, then %0d good and %0d bad APB accesses",
                                 status, epoch[3:0], apb_good - apb_good_at, apb_bad)});
        if (!ok) return;
      end
      "trst_n": begin
        stop_tap_loop();
        pulse_trst_n();
        tap_idcode(value, 3);
        ok = value === IDCODE;
        check("first access after the reset", ok,
              $sformatf("IDCODE scan with tms from the first tck edge reads %h", value));
        if (!ok) return;
        tap_good_at = tap_good;
        tap_loop_on = 1;
        #(SETTLE_NS);
        ok = tap_good - tap_good_at >= 2 && tap_bad == 0;
        check("own domain after the reset", ok,
              $sformatf("%0d good and %0d bad TAP scans", tap_good - tap_good_at, tap_bad));
        if (!ok) return;
      end
`endif
      default: $fatal(1, "no running case for %s", lone);
    endcase

`ifdef RESET_LEVEL_TOP
    // the domains that were not reset, from the assertion on
    beats_back = fewest_beats(beats_at);
    flits_back = flits - flits_at;
    ok = apb_bad == 0 && tap_bad == 0;
    detail = $sformatf("%0d bad APB accesses, %0d bad TAP scans", apb_bad, tap_bad);
    if (lone != "rst_n") begin
      ok &= beats_back >= MIN_BEATS && flits_back >= MIN_FLITS;
      detail = {detail, $sformatf(", fewest beats on a link %0d, flits %0d", beats_back, flits_back)};
    end
    if (lone != "presetn") begin
      ok &= apb_good - apb_good_at >= MIN_APB;
      detail = {detail, $sformatf(", good APB accesses %0d", apb_good - apb_good_at)};
    end
    if (lone != "trst_n") begin
      ok &= tap_good - tap_good_at >= 2;
      detail = {detail, $sformatf(", good TAP scans %0d", tap_good - tap_good_at)};
    end
    check("other domains across the reset", ok, detail);
`endif
  endtask

  // With +report_state, what the outputs and registers show once the resets
  // are released, for runs from a random start: when every link's class
  // readies first read 111 (the replay's RUN write), stray flits and
  // apb_pready without an access, then the readies and six APB reads at the
  // end. The run is not judged on it.
  localparam real REPORT_NS = 8000.0;
  localparam int REPORT_APB_WAIT = 600;

  bit  report_wanted;
  bit  report_on;
  real report_start_ns;
  real open_ns = -1.0;
  int  stray_flits;
  int  idle_pready;

  task automatic start_report();
    report_start_ns = $realtime;
    report_on = report_wanted;
  endtask

`ifdef RESET_LEVEL_TOP
  // A synchronizer whose two stages do not both start at 1 holds its domain
  // in reset for an edge or two by itself. Seen from a random start, before
  // the first reset pin falls. The probe names netlist instances, so only
  // the report runs compile it.
`ifdef RESET_REPORT
  wire pclk_sync_n = dut.\u_pclk_reset.u_test_select .Y;
  wire clk_sync_n = dut.\u_clk_reset.u_test_select .Y;
`else
  wire pclk_sync_n = 1'b1;
  wire clk_sync_n = 1'b1;
`endif
  bit  pins_idle = 1;
  bit  pclk_own_reset;
  bit  clk_own_reset;

  always @(negedge pclk) if (pins_idle && pclk_sync_n === 1'b0) pclk_own_reset = 1;
  always @(negedge clk) if (pins_idle && clk_sync_n === 1'b0) clk_own_reset = 1;

  always @(negedge clk) begin
    if (report_on) begin
      if (open_ns < 0 && {cl0_ready, cl1_ready, cl2_ready, cl3_ready} === 12'hFFF) begin
        open_ns = $realtime - report_start_ns;
      end
      if (rt0_flit_valid !== 1'b0 || rt1_flit_valid !== 1'b0) begin
        stray_flits++;
      end
    end
  end

  always @(negedge pclk) begin
    if (report_on && apb_psel !== 1'b1 && apb_pready !== 1'b0) begin
      idle_pready++;
    end
  end

  function automatic string report_read(bit done, logic [31:0] value, int width);
    return done ? $sformatf("%0h", value & ((64'd1 << width) - 1)) : "none";
  endfunction

  // RUN, EPOCH, TOP_STATUS, TILE_ID, PROMO_LIMIT and partition 0's copy of it
  localparam logic [11:0] REPORT_ADDRESSES [6] = '{12'h010, 12'h00C, 12'h200, 12'h000, 12'h008, 12'h408};
  localparam int REPORT_WIDTHS [6] = '{1, 4, 3, 8, 8, 8};

  task automatic report_state();
    logic [31:0] value;
    logic error;
    bit done;
    string text;
    if (!report_wanted) return;
    if ($realtime < report_start_ns + REPORT_NS) begin
      #(report_start_ns + REPORT_NS - $realtime);
    end
    @(negedge clk);
    $display("REPORT own_reset=%b%b ready=%b,%b,%b,%b fence=%b%b%b%b open_ns=%0d stray_flits=%0d idle_pready=%0d",
             pclk_own_reset, clk_own_reset, cl0_ready, cl1_ready, cl2_ready, cl3_ready,
             cl0_fence_ready, cl1_fence_ready, cl2_fence_ready, cl3_fence_ready,
             open_ns < 0 ? -1 : int'(open_ns), stray_flits, idle_pready);
    report_on = 0;
    text = "REPORT registers";
    foreach (REPORT_ADDRESSES[i]) begin
      apb_access(0, REPORT_ADDRESSES[i], 32'd0, value, error, done, REPORT_APB_WAIT);
      text = {text, " ", report_read(done, value, REPORT_WIDTHS[i])};
    end
    $display("%s", text);
  endtask
`else
  task automatic report_state();
  endtask
`endif

  initial begin
    report_wanted = $test$plusargs("report_state");
    if (!$value$plusargs("reset=%s", reset_name)) begin
      $fatal(1, "no +reset= given");
    end
    unknown_samples = 0;
    samples = 0;
    no_power_up = $test$plusargs("no_power_up");

    // clocks run on unknown state first
    #(4 * TCK_PERIOD);
`ifdef RESET_LEVEL_TOP
    pins_idle = 0;
`endif

    case (reset_name)
      "running-rst_n": run_from_running("rst_n");
`ifdef RESET_LEVEL_TOP
      "running-presetn": run_from_running("presetn");
      "running-trst_n": run_from_running("trst_n");
`endif
      "rst_n": begin
        pulse_rst_n();
        start_report();
        watch_clk_domain();
      end
`ifdef RESET_LEVEL_TOP
      "presetn": begin
        pulse_presetn();
        start_report();
        watch_pclk_domain();
      end
      "trst_n": begin
        pulse_trst_n();
        watch_tck_domain();
      end
      // power-up as the integration rules give it: rst_n and presetn at once
      "power-up": begin
        fork
          pulse_rst_n();
          pulse_presetn();
        join
        start_report();
        fork
          watch_clk_domain();
          watch_pclk_domain();
        join
      end
      // the same with presetn held 1 us past rst_n, which is still a power-up
      "power-up-late": begin
        fork
          pulse_rst_n();
          begin
            presetn = 1'b0;
            #(LATE_PRESETN_NS);
            @(posedge pclk);
            #(PCLK_PERIOD / 4) presetn = 1'b1;
          end
        join
        start_report();
        fork
          watch_clk_domain();
          watch_pclk_domain();
        join
      end
      // The three resets one after another, never two at once. The watch
      // runs a RUN spacing longer, so that a replay's RUN write that waits
      // on the spacing counter is seen.
      "sequence": begin
        pulse_trst_n();
        pulse_presetn();
        pulse_rst_n();
        start_report();
        fork
          watch_clk_domain(SETTLE_NS + RUN_SPACING_NS);
          watch_pclk_domain(SETTLE_NS + RUN_SPACING_NS);
          watch_tck_domain(SETTLE_NS + RUN_SPACING_NS);
        join
      end
`endif
      // no reset at all: the check must fail on the unknown state
      "none": begin
        start_report();
        watch_clk_domain();
      end
      default: $fatal(1, "unknown reset %s", reset_name);
    endcase
    report_state();

    foreach (checked[name]) begin
      $display("OUTPUT %s: %0d bits, %s, last %s", name, checked[name],
               unknown_count.exists(name) ? $sformatf("UNKNOWN in %0d samples", unknown_count[name]) : "known",
               last_value[name]);
    end
    $display("DATA %s", data_state());
    if (sampling) begin
      $display("PHASE before the lone reset: %0d samples, %0d unknown", phase_samples[0], phase_unknown[0]);
      $display("PHASE from the lone reset on: %0d samples, %0d unknown", phase_samples[1], phase_unknown[1]);
      $display("SPAN %0d ns simulated", $time);
    end
    $display("reset sim: %s, %0d samples, %0d unknown", reset_name, samples, unknown_samples);
    if (unknown_samples != 0) begin
      $error("control outputs unknown after %s", reset_name);
    end
    if (checks_failed != 0) begin
      $error("%0d checks failed in %s", checks_failed, reset_name);
    end
    $finish;
  end

endmodule
