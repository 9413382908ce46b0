`timescale 1ns/1ps
// One partition alone under the harshest traffic and grant timing that the interface allows, to see how full staging gets
module stress_tb #(
  parameter int STAGE_DEPTH = 5
);

  import niu_pkg::*;

  // run settings
  longint traffic_cycles = 300000;
  longint drain_limit = 50000;
  longint seed = 1;
  int     errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("STRESS FAIL @%0d %s", cycle, message);
    if (errors >= 20) begin
      $display("STRESS FAIL too many errors, stopping");
      $finish;
    end
  endfunction

  // Own generator, so that a seed gives the same run in either simulator.
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int below(int limit);
    return int'(draw() % 32'(limit));
  endfunction

  function automatic bit chance(int per_mille);
    return below(1000) < per_mille;
  endfunction

  function automatic logic [255:0] random_flit();
    return {draw(), draw(), draw(), draw(), draw(), draw(), draw(), draw()};
  endfunction

  // clock and cycle count
  logic   clk = 0;
  longint cycle = 0;

  initial forever #0.5 clk = ~clk;

  always @(posedge clk) cycle++;

  // unit ports
  logic         rst_n = 0;
  logic         cl_valid = 0;
  logic [1:0]   cl_kind = 0;
  logic         cl_last = 0;
  logic [255:0] cl_data = '0;
  logic [2:0]   cl_ready;
  logic         cl_fence_valid = 0;
  logic         cl_fence_all = 0;
  logic [7:0]   cl_fence_tile = 0;
  logic         cl_fence_ready;
  logic         cl_fence_done;
  logic [8:0]   inj_req;
  logic         inj_grant_valid = 0;
  logic [3:0]   inj_grant_chan = 0;
  logic         inj_grant_port = 0;
  logic         inj_flit_valid;
  logic [3:0]   inj_flit_vc;
  logic         inj_flit_head;
  logic         inj_flit_tail;
  logic [255:0] inj_flit_data;
  logic         ldg_fence_valid;
  logic         ldg_fence_all;
  logic [7:0]   ldg_fence_tile;
  logic         ldg_fence_done = 0;
  logic         cfg_wr_valid = 0;
  logic [5:0]   cfg_wr_addr = 0;
  logic [31:0]  cfg_wr_data = 0;
  logic [5:0]   cfg_rd_addr = 0;
  logic [31:0]  cfg_rd_data;
  logic [7:0]   scan_out;
  logic [8:0]   mbist_fail;

  localparam logic [1:0] PART_ID = 2'd2;

  niu_part #(
    .STAGE_DEPTH(STAGE_DEPTH)
  ) u_part (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .part_id(PART_ID),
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

  // packets inside the unit, by tag
  typedef struct {
    int           class_id;
    logic [255:0] data1;
    logic [255:0] data2;
  } packet_t;

  packet_t     in_flight [int unsigned];
  int unsigned next_tag = 1;
  longint      accepted [3] = '{default: 0};
  longint      delivered [3] = '{default: 0};

  function automatic int flits_of(int class_id);
    return (class_id == 2) ? 1 : 3;
  endfunction

  // phases: each draws the settings of the link and of the grants for a while
  bit      draining = 0;
  longint  phase_end = 0;
  int      phases = 0;
  int      class_weight [3];
  int      packet_gap_mode;
  int      beat_gap_mode;
  int      grant_mode;
  int      grant_per_mille;
  logic [8:0] grant_allowed;
  bit      grant_in_order;
  int      withhold_left = 0;

  // grant modes
  localparam int GRANT_HOLD = 0;
  localparam int GRANT_EARLIEST = 1;
  localparam int GRANT_RANDOM = 2;
  localparam int GRANT_ESCAPE_ONLY = 3;
  localparam int GRANT_SUBSET = 4;
  localparam int GRANT_BURSTS = 5;

  function automatic void new_phase();
    phases++;
    phase_end = cycle + 200 + below(6000);
    for (int c = 0; c < 3; c++) class_weight[c] = chance(250) ? 0 : 1 + below(10);
    if (class_weight[0] + class_weight[1] + class_weight[2] == 0) class_weight[below(3)] = 1;
    packet_gap_mode = below(4);
    beat_gap_mode = below(4);
    grant_mode = below(6);
    grant_per_mille = 20 + below(900);
    grant_allowed = 9'(draw());
    grant_in_order = chance(500);
  endfunction

  // configuration writes
  longint config_next = 0;
  int     promo_writes = 0;
  int     promo_limits [10] = '{0, 1, 2, 3, 4, 6, 16, 40, 100, 255};

  task automatic config_write(logic [5:0] address, logic [31:0] value);
    @(negedge clk);
    cfg_wr_valid <= 1'b1;
    cfg_wr_addr <= address;
    cfg_wr_data <= value;
    @(negedge clk);
    cfg_wr_valid <= 1'b0;
    cfg_wr_addr <= 6'(draw());
    cfg_wr_data <= draw();
    repeat (3) @(negedge clk);
  endtask

  // core link
  bit          link_active = 0;
  bit          link_started = 0;
  int          link_class = 0;
  int          link_beat = 0;
  int          link_gap = 0;
  int          link_wait = 0;
  int          link_give_way = 0;
  int unsigned link_tag = 0;
  logic [2:0][255:0] link_beats;
  longint      beat_stalls = 0;
  longint      longest_stall = 0;

  function automatic int pick_class();
    int total;
    int pick;
    total = class_weight[0] + class_weight[1] + class_weight[2];
    pick = below(total);
    for (int c = 0; c < 3; c++) begin
      if (pick < class_weight[c]) return c;
      pick -= class_weight[c];
    end
    return 2;
  endfunction

  function automatic int beat_gap();
    case (beat_gap_mode)
      0: return 0;
      1: return chance(300) ? 1 + below(3) : 0;
      2: return below(40);
      default: return chance(100) ? 20 + below(200) : 0;
    endcase
  endfunction

  function automatic int packet_gap();
    case (packet_gap_mode)
      0: return 0;
      1: return below(3);
      2: return chance(50) ? below(300) : 0;
      default: return below(25);
    endcase
  endfunction

  function automatic void new_packet();
    link_class = pick_class();
    link_tag = next_tag++;
    for (int i = 0; i < 3; i++) link_beats[i] = random_flit();
    if (link_class == 2) link_beats[0][31:0] = link_tag;
    else link_beats[0][103:72] = link_tag;
    link_active = 1;
    link_started = 0;
    link_beat = 0;
    link_wait = 0;
    link_give_way = below(8);
  endfunction

  task automatic drive_link();
    bit offer;
    offer = 0;

    if (link_started && cl_ready[link_class] !== 1'b1) fail($sformatf("ready of class %0d fell inside a packet", link_class));

    if (link_active && link_gap > 0) begin
      link_gap--;
    end else if (link_active) begin
      offer = 1;
    end else if (draining || cycle >= phase_end - 1) begin
      // no new packet while draining, and a new phase starts on a packet boundary
    end else if (link_gap > 0) begin
      link_gap--;
    end else begin
      new_packet();
      offer = 1;
    end

    cl_valid <= offer;
    if (offer) begin
      cl_kind <= 2'(link_class);
      cl_last <= link_beat == flits_of(link_class) - 1;
      cl_data <= link_beats[link_beat];
    end else begin
      cl_kind <= 2'(draw());
      cl_last <= draw() % 2;
      cl_data <= random_flit();
    end

    // transfer at the coming edge
    if (offer && cl_ready[link_class] === 1'b1) begin
      if (link_beat == 0) begin
        packet_t packet;
        packet.class_id = link_class;
        packet.data1 = link_beats[1];
        packet.data2 = link_beats[2];
        in_flight[link_tag] = packet;
        accepted[link_class]++;
        link_started = 1;
      end
      link_beat++;
      if (link_beat == flits_of(link_class)) begin
        link_active = 0;
        link_started = 0;
        link_gap = packet_gap();
      end else begin
        link_gap = beat_gap();
        if (link_gap > 0) beat_stalls++;
        if (link_gap > longest_stall) longest_stall = link_gap;
      end
    end else if (offer && !link_started) begin
      // A first beat that waits may be taken back and another class offered.
      link_wait++;
      if (link_wait > link_give_way) begin
        link_active = 0;
        next_tag--;
      end
    end
  endtask

  // fences, answered by the ledger after a while
  int     fence_state = 0;
  int     fence_delay = 0;
  longint fences = 0;

  task automatic drive_fence();
    cl_fence_valid <= 1'b0;
    ldg_fence_done <= 1'b0;
    case (fence_state)
      0: if (!draining && chance(2)) begin
        cl_fence_valid <= 1'b1;
        cl_fence_all <= draw() % 2;
        cl_fence_tile <= 8'(draw());
        if (cl_fence_ready === 1'b1) fence_state = 1;
      end
      1: if (ldg_fence_valid === 1'b1) begin
        fence_delay = below(60);
        fence_state = 2;
      end
      2: if (fence_delay > 0) begin
        fence_delay--;
      end else begin
        ldg_fence_done <= 1'b1;
        fence_state = 3;
      end
      default: if (cl_fence_done === 1'b1) begin
        fences++;
        fence_state = 0;
      end
    endcase
  endtask

  // grants
  // A decision made in cycle n from the inj_req of edge n is the grant register that the top loads at edge n+1, so it is driven one
  // negative edge later. A VC is never granted within two edges of its own grant, and the partition gets no grant for two edges after
  // a three-flit grant.
  logic       decided_valid = 0;
  logic [3:0] decided_vc = 0;
  logic       decided_port = 0;
  bit         decided_fresh = 0;
  longint     last_grant [9] = '{default: -10};
  longint     stream_free = 0;
  longint     grants [9] = '{default: 0};
  longint     race_grants = 0;
  longint     earliest_grants = 0;
  logic [8:0] request_seen = '0;
  longint     request_age [9] = '{default: 0};
  longint     longest_wait = 0;

  localparam int VC_ORDER [9] = '{6, 7, 8, 3, 4, 5, 0, 1, 2};

  function automatic bit grant_wanted(bit any_eligible);
    if (draining) return any_eligible;
    case (grant_mode)
      GRANT_HOLD: return 0;
      GRANT_RANDOM: return chance(grant_per_mille);
      GRANT_BURSTS: begin
        if (withhold_left > 0) begin
          withhold_left--;
          return 0;
        end
        if (any_eligible && chance(30)) withhold_left = below(800);
        return 1;
      end
      GRANT_EARLIEST, GRANT_ESCAPE_ONLY, GRANT_SUBSET: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic logic [8:0] grant_mask();
    if (draining) return '1;
    case (grant_mode)
      GRANT_ESCAPE_ONLY: return 9'b001_001_001;
      GRANT_SUBSET: return grant_allowed;
      default: return '1;
    endcase
  endfunction

  function automatic void decide(longint edge_number);
    logic [8:0] eligible;
    int         count;
    int         pick;
    eligible = '0;
    if (edge_number >= stream_free) begin
      for (int v = 0; v < 9; v++) begin
        eligible[v] = inj_req[v] === 1'b1 && last_grant[v] != edge_number - 1 && last_grant[v] != edge_number - 2;
      end
    end
    eligible &= grant_mask();
    decided_valid = 0;
    decided_vc = 4'(draw());
    decided_port = draw() % 2;
    if (!grant_wanted(eligible != '0) || eligible == '0) return;
    count = $countones(eligible);
    pick = below(count);
    for (int k = 0; k < 9; k++) begin
      int v;
      v = grant_in_order ? VC_ORDER[k] : k;
      if (!eligible[v]) continue;
      if (grant_in_order || pick == 0) begin
        decided_valid = 1;
        decided_vc = 4'(v);
        decided_fresh = !request_seen[v];
        return;
      end
      pick--;
    end
  endfunction

  // flit bus check, flits expected by edge
  int  expected_vc [longint];
  int  expected_index [longint];
  int unsigned stream_tag;
  bit  stream_known;

  task automatic grant_now();
    inj_grant_valid <= decided_valid;
    inj_grant_chan <= decided_vc;
    inj_grant_port <= decided_port;
    if (!decided_valid) return;
    begin
      int v;
      int length;
      v = int'(decided_vc);
      length = (v >= 6) ? 1 : 3;
      for (int i = 0; i < length; i++) begin
        if (expected_vc.exists(cycle + 1 + i)) fail($sformatf("bench granted VC %0d over a flit already due", v));
        expected_vc[cycle + 1 + i] = v;
        expected_index[cycle + 1 + i] = i;
      end
      grants[v]++;
      if (decided_fresh) earliest_grants++;
      if ((v % 3) != 0 && inj_req[v] !== 1'b1) race_grants++;
      last_grant[v] = cycle;
      if (length == 3) stream_free = cycle + 3;
    end
  endtask

  task automatic check_flit();
    if (!expected_vc.exists(cycle)) begin
      if (inj_flit_valid !== 1'b0) fail($sformatf("flit with no grant, VC %0d", inj_flit_vc));
      return;
    end
    begin
      int v;
      int index;
      int length;
      v = expected_vc[cycle];
      index = expected_index[cycle];
      length = (v >= 6) ? 1 : 3;
      expected_vc.delete(cycle);
      expected_index.delete(cycle);
      if (inj_flit_valid !== 1'b1 || inj_flit_vc !== 4'(v) || inj_flit_head !== (index == 0) || inj_flit_tail !== (index == length - 1)) begin
        fail($sformatf("flit %0d of VC %0d: valid %b vc %0d head %b tail %b", index, v, inj_flit_valid, inj_flit_vc, inj_flit_head,
                       inj_flit_tail));
        stream_known = 0;
        return;
      end
      if (index == 0) begin
        int unsigned tag;
        tag = (v >= 6) ? inj_flit_data[63:32] : inj_flit_data[103:72];
        stream_known = in_flight.exists(tag);
        stream_tag = tag;
        if (!stream_known) begin
          fail($sformatf("VC %0d sent header of tag %0d, which is not inside", v, tag));
        end else if (in_flight[tag].class_id != v / 3 || inj_flit_data[19:18] !== 2'(v / 3)) begin
          fail($sformatf("tag %0d of class %0d left on VC %0d", tag, in_flight[tag].class_id, v));
        end else if (inj_flit_data[21:20] !== 2'(v % 3) || inj_flit_data[22] !== ((v % 3) != 0)) begin
          fail($sformatf("tag %0d on VC %0d carries channel %0d route %b", tag, v, inj_flit_data[21:20], inj_flit_data[22]));
        end
      end else if (stream_known) begin
        logic [255:0] want;
        want = (index == 1) ? in_flight[stream_tag].data1 : in_flight[stream_tag].data2;
        if (inj_flit_data !== want) fail($sformatf("data flit %0d of tag %0d differs", index, stream_tag));
      end
      if (index == length - 1 && stream_known) begin
        int class_id;
        class_id = in_flight[stream_tag].class_id;
        delivered[class_id]++;
        in_flight.delete(stream_tag);
        stream_known = 0;
      end
    end
  endtask

  // main loop, on the falling edge: outputs seen here were loaded on the last rising edge, and inputs driven here are taken on
  // the next one
  bit run_open = 0;
  longint promotions = -1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", traffic_cycles));
    random_state ^= 64'(seed) * 64'hBF58_476D_1CE4_E5B9;
    if (random_state == '0) random_state = 64'd1;
    repeat (8) void'(draw());
    new_phase();

    repeat (20) @(negedge clk);
    rst_n <= 1'b1;
    repeat (4) @(negedge clk);
    config_write(CFG_TILE_ID, 32'h35);
    config_write(CFG_PROMO_LIMIT, 32'(promo_limits[below(10)]));
    config_write(CFG_RUN, 32'd1);
    run_open = 1;
    config_next = cycle + below(4000);

    while (cycle < traffic_cycles) begin
      @(negedge clk);
      if (cycle >= phase_end && !link_active) new_phase();
      if (cycle >= config_next && !cfg_wr_valid) begin
        cfg_wr_valid <= 1'b1;
        cfg_wr_addr <= CFG_PROMO_LIMIT;
        cfg_wr_data <= 32'(promo_limits[below(10)]);
        promo_writes++;
        config_next = cycle + 2 + below(8000);
      end else begin
        cfg_wr_valid <= 1'b0;
      end
    end

    draining = 1;
    cfg_wr_valid <= 1'b0;
    while ((in_flight.num() != 0 || link_active || fence_state != 0) && cycle < traffic_cycles + drain_limit) @(negedge clk);
    repeat (10) @(negedge clk);
    if (in_flight.num() != 0) fail($sformatf("%0d packets never left", in_flight.num()));
    if (inj_req !== '0) fail($sformatf("requests %b still up after the drain", inj_req));

    cfg_rd_addr <= STS_PROMOTIONS;
    repeat (3) @(negedge clk);
    promotions = cfg_rd_data[15:0];

    $display("STRESS seed %0d cycles %0d phases %0d promo_writes %0d fences %0d", seed, cycle, phases, promo_writes, fences);
    $display("STRESS accepted %0d %0d %0d delivered %0d %0d %0d promotions %0d", accepted[0], accepted[1], accepted[2],
             delivered[0], delivered[1], delivered[2], promotions);
    $display("STRESS grants %0d %0d %0d %0d %0d %0d %0d %0d %0d earliest %0d race %0d longest_wait %0d", grants[0], grants[1],
             grants[2], grants[3], grants[4], grants[5], grants[6], grants[7], grants[8], earliest_grants, race_grants, longest_wait);
    $display("STRESS beat_stalls %0d longest_stall %0d", beat_stalls, longest_stall);
    if (errors == 0) $display("STRESS PASS");
    else $display("STRESS FAIL %0d errors", errors);
    $finish;
  end

  always @(negedge clk) begin
    if (rst_n && run_open) begin
      check_flit();
      grant_now();
      decide(cycle + 1);
      request_seen = inj_req;
      for (int v = 0; v < 9; v++) begin
        request_age[v] = (inj_req[v] === 1'b1) ? request_age[v] + 1 : 0;
        if (request_age[v] > longest_wait) longest_wait = request_age[v];
      end
      drive_link();
      drive_fence();
    end
  end

endmodule
