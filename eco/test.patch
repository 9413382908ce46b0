--- a/tb/niu_ref_pkg.sv
+++ b/tb/niu_ref_pkg.sv
@@ -165,6 +165,40 @@
     return 0;
   endfunction
 
+  // PROMOTIONS counts the moves whose first edge d+1 comes after the edge w
+  // that applies the last PROMO_LIMIT write (or rst_n), and holds at 65,535.
+  localparam longint PROMOTIONS_MAX = 65535;
+
+  // A move's header reaches the router port four edges after d+1 when its
+  // escape request meets no other: request from d+2, grant, partition flit
+  // and port register. A packet that has already waited past a lowered limit
+  // drops its request at w+2, because the timer loads after w read the new
+  // limit, so its move starts at w+3. The bench takes w from such a packet's
+  // header and compares it with other moves' headers, so only their
+  // difference matters: d+1 - w = (header - its header) + 3.
+  localparam int MOVE_TO_PORT = 4;
+  localparam int LOWERED_LIMIT_MOVE = 3;
+
+  // escape packets of each partition when PROMO_LIMIT was last written
+  longint escape_at_restart [4] = '{default: 0};
+
+  function automatic bit move_counted(longint first_edge, longint write_edge);
+    return first_edge > write_edge;
+  endfunction
+
+  function automatic logic [15:0] promotions_reading(longint moves);
+    return (moves > PROMOTIONS_MAX) ? 16'hFFFF : 16'(moves);
+  endfunction
+
+  function automatic void restart_promotions(int part, longint escape_packets);
+    escape_at_restart[part] = escape_packets;
+  endfunction
+
+  // PROMOTIONS where every packet on an escape VC was moved there
+  function automatic logic [15:0] promotions_of_escapes(int part, longint escape_packets);
+    return promotions_reading(escape_packets - escape_at_restart[part]);
+  endfunction
+
   function automatic int core_total(int core);
     int total;
     total = 0;
--- a/tb/niu_tb.sv
+++ b/tb/niu_tb.sv
@@ -203,6 +203,8 @@
   int     watchdog_cycles = 60000;
 
   logic [31:0] value_seen;
+  longint write_start_cycle = 0;
+  longint write_end_cycle = 0;
 
   localparam logic [11:0] TOP_STATUS = 12'h200;
   localparam logic [11:0] LEDGER_INDEX = 12'h204;
@@ -311,7 +313,11 @@
 
   // configuration through APB, mirrored in the reference model
   task automatic config_write(int index, logic [31:0] value);
+    if (index == 2)
+      for (int p = 0; p < 4; p++) niu_ref_pkg::restart_promotions(p, core_escape_packets[p]);
+    write_start_cycle = cycle;
     u_apb.write(12'(4 * index), value);
+    write_end_cycle = cycle;
     niu_ref_pkg::apb_reg[index] = value;
     case (index)
       0: niu_ref_pkg::tile_id = value[7:0];
@@ -375,6 +381,7 @@
       core_port_flits[c][0] = 0;
       core_port_flits[c][1] = 0;
       core_escape_packets[c] = 0;
+      niu_ref_pkg::restart_promotions(c, 0);
     end
     cycles(low_cycles);
     rst_n = 1;
@@ -514,7 +521,7 @@
   endtask
 
   // state of an idle unit after traffic has drained
-  task automatic final_checks();
+  task automatic final_checks(bit gates = 1);
     all_traffic(0, 0, 0, 0, 0, 0);
     drain(20000);
     for (int c = 0; c < 4; c++)
@@ -533,7 +540,7 @@
     end
     if (u_router0.free_count != 32 || u_router1.free_count != 32)
       fail($sformatf("router buffers not empty at the end: %0d %0d", u_router0.free_count, u_router1.free_count));
-    quiet_gates(64);
+    if (gates) quiet_gates(64);
   endtask
 
   // Throughput over a window of the running load. Returns flits per cycle.
@@ -598,6 +605,7 @@
     if ($value$plusargs("test=%s", name)) begin
       if (name == "reset") watchdog_cycles = 200000;
       if (name == "saturation") watchdog_cycles = 400000;
+      if (name == "promotion") watchdog_cycles = 200000;
       if (name == "reset_run_write") watchdog_cycles = 200000;
     end
     void'($value$plusargs("watchdog=%d", watchdog_cycles));
@@ -1330,7 +1338,7 @@
     cycles(20);
     for (int p = 0; p < 4; p++) begin
       $display("partition %0d single-packet promotions %0d", p, core_escape_packets[p]);
-      u_apb.expect_read(status_address(p, 2), 32'(core_escape_packets[p]), 32'hFFFF,
+      u_apb.expect_read(status_address(p, 2), 32'(niu_ref_pkg::promotions_of_escapes(p, core_escape_packets[p])), 32'hFFFF,
                         $sformatf("partition %0d PROMOTIONS of single packets", p));
     end
   endtask
@@ -1487,6 +1495,22 @@
     cycles(20);
     for (int p = 0; p < 4; p++)
       u_apb.expect_read(status_address(p, 2), 32'hFFFF, 32'hFFFF, $sformatf("partition %0d PROMOTIONS after saturation", p));
+
+    // a write of the limit already held restarts the saturated count, which then counts again
+    config_write(2, niu_ref_pkg::apb_reg[2]);
+    for (int p = 0; p < 4; p++) expect_promotions(p, 16'd0, "after a restart at saturation");
+    for (int round = 0; round < 8; round++) begin
+      for (int c = 0; c < 4; c++) core_push(c, 2);
+      while (core_busy(0) || core_busy(1) || core_busy(2) || core_busy(3) || expected.num() != 0) cycles(1);
+      cycles(4);
+    end
+    cycles(20);
+    for (int p = 0; p < 4; p++) begin
+      if (core_escape_packets[p] - niu_ref_pkg::escape_at_restart[p] != 8)
+        fail($sformatf("partition %0d sent %0d of 8 acknowledgments on the escape VC after a restart at saturation", p,
+                       core_escape_packets[p] - niu_ref_pkg::escape_at_restart[p]));
+      expect_promotions(p, niu_ref_pkg::promotions_of_escapes(p, core_escape_packets[p]), "counting again after a restart at saturation");
+    end
     u_router0.hold_adaptive = 0;
     u_router1.hold_adaptive = 0;
     final_checks();
@@ -1496,6 +1520,7 @@
   task automatic run_promotion();
     logic [31:0] value;
     int promotions;
+    longint escape_before;
     setup_config(1);
     set_credit_delay(1, 6);
     single_promotions(60);
@@ -1505,11 +1530,14 @@
     // unevenly, so grants and drops meet in one cycle. Every packet must
     // arrive once, on the VC of its grant, no partition may count more
     // promotions than its packets on escape VCs, and the credits must balance.
+    // The write of limit 0 restarts the counts, so they are held to the
+    // escape packets that arrive after it.
     set_credit_delay(2, 12);
     all_traffic(4, 120, 100, 5, 0, 0);
     cycles(4000);
     set_credit_delay(0, 3);
     cycles(2000);
+    escape_before = vc_flits[0] / 3 + vc_flits[3] / 3 + vc_flits[6];
     config_write(2, 0);
     cycles(1500);
     all_traffic(0, 0, 0, 0, 0, 0);
@@ -1522,16 +1550,251 @@
     end
     report_vc_use();
     for (int p = 0; p < 4; p++) begin
+      longint escapes;
+      escapes = core_escape_packets[p] - niu_ref_pkg::escape_at_restart[p];
       u_apb.read(status_address(p, 2), value);
-      if (longint'(value[15:0]) > core_escape_packets[p])
-        fail($sformatf("partition %0d counts %0d promotions for %0d packets on escape VCs", p, value[15:0], core_escape_packets[p]));
+      if (longint'(value[15:0]) > escapes)
+        fail($sformatf("partition %0d counts %0d promotions for %0d packets on escape VCs since the write of limit 0", p, value[15:0], escapes));
     end
-    if (promotions == 0) fail("no promotion under contention at limit 1");
-    if (longint'(promotions) > vc_flits[0] / 3 + vc_flits[3] / 3 + vc_flits[6])
-      fail($sformatf("%0d promotions counted but only %0d packets on escape VCs", promotions, vc_flits[0] / 3 + vc_flits[3] / 3 + vc_flits[6]));
+    if (promotions == 0) fail("no promotion under contention after the write of limit 0");
+    if (longint'(promotions) > vc_flits[0] / 3 + vc_flits[3] / 3 + vc_flits[6] - escape_before)
+      fail($sformatf("%0d promotions counted but only %0d packets on escape VCs since the write of limit 0", promotions,
+                     vc_flits[0] / 3 + vc_flits[3] / 3 + vc_flits[6] - escape_before));
     final_checks();
   endtask
 
+  // PROMOTIONS of a partition through the status window and the register window
+  task automatic expect_promotions(int part, logic [15:0] wanted, string what);
+    u_apb.expect_read(status_address(part, 2), 32'(wanted), 32'hFFFF, $sformatf("partition %0d PROMOTIONS %s", part, what));
+    u_apb.expect_read(register_address(part, 'h22), 32'(wanted), 32'hFFFF,
+                      $sformatf("partition %0d PROMOTIONS in the register window %s", part, what));
+  endtask
+
+  function automatic longint core_last_accept(int c);
+    case (c)
+      0: return u_core0.last_accept_cycle;
+      1: return u_core1.last_accept_cycle;
+      2: return u_core2.last_accept_cycle;
+      default: return u_core3.last_accept_cycle;
+    endcase
+  endfunction
+
+  task automatic wait_delivered(int limit, string what);
+    int waited;
+    waited = 0;
+    while (core_busy(0) || core_busy(1) || core_busy(2) || core_busy(3) || expected.num() != 0) begin
+      cycles(1);
+      waited++;
+      if (waited > limit) begin
+        fail($sformatf("%0d packets still outstanding %s", expected.num(), what));
+        break;
+      end
+    end
+  endtask
+
+  // headers on escape VCs at the router ports while watched: edge and source partition
+  typedef struct {
+    longint head_edge;
+    int     part;
+  } escape_head_t;
+
+  escape_head_t escape_heads [$];
+  bit watch_escapes = 0;
+
+  always @(negedge clk) begin
+    if (watch_escapes)
+      for (int j = 0; j < 2; j++)
+        if (rt_flit_valid[j] === 1'b1 && rt_flit_head[j] === 1'b1 && rt_flit_vc[j] % 3 == 0)
+          escape_heads.push_back('{head_edge: cycle, part: int'(rt_flit_data[j][17:16])});
+  end
+
+  // Acknowledgments fill both ports on adaptive VCs while the routers keep
+  // those credits, until no shared credit is left. From then on every
+  // acknowledgment leaves by promotion, as one flit on its escape VC.
+  task automatic hold_shared_credit();
+    int escape [3];
+    u_router0.hold_adaptive = 1;
+    u_router1.hold_adaptive = 1;
+    repeat (16) for (int c = 0; c < 4; c++) core_push(c, 2);
+    wait_delivered(5000, "while the shared credit is used up");
+    cycles(10);
+    u_router0.escape_held(escape);
+    if (niu_ref_pkg::shared_free(u_router0.free_count, escape) >= 1)
+      fail($sformatf("port 0 keeps %0d flits of shared credit", niu_ref_pkg::shared_free(u_router0.free_count, escape)));
+    u_router1.escape_held(escape);
+    if (niu_ref_pkg::shared_free(u_router1.free_count, escape) >= 1)
+      fail($sformatf("port 1 keeps %0d flits of shared credit", niu_ref_pkg::shared_free(u_router1.free_count, escape)));
+  endtask
+
+  localparam int RESTART_OLD_LIMIT = 48;
+  localparam int RESTART_WRITE_CYCLE = 60;
+  localparam int RESTART_STREAM = 3;
+  localparam int RESTART_STREAM_GAP = 5;
+
+  // One restart under promoting traffic. PROMO_LIMIT is lowered from
+  // RESTART_OLD_LIMIT to new_limit while the stream partition's
+  // acknowledgments, five cycles apart, move on their own around the write.
+  // The observer partition's acknowledgment has waited past the new limit
+  // when the write is applied, so it moves at once and its header gives w.
+  // Every move is found from its header at the router port, and every
+  // partition must then count exactly the moves with d+1 after w. Moves that
+  // start at w+3 or later may wait for a port, but those are counted anyway,
+  // and no earlier move meets another request. Returns the first move of the
+  // stream against w (d+1 - w), and whether a move of the stream started at w.
+  task automatic restart_try(int observer, int stream, int offset, int new_limit, output longint first_move, output bit meeting);
+    longint write_edge;
+    longint observer_head;
+    longint accepted;
+    int heads [4];
+    int counted [4];
+    string moves;
+
+    // the old limit, and one move in every partition to restart from
+    config_write(2, RESTART_OLD_LIMIT);
+    for (int c = 0; c < 4; c++) core_push(c, 2);
+    wait_delivered(2000, "before a restart");
+    cycles(10);
+    for (int p = 0; p < 4; p++)
+      u_apb.expect_read(status_address(p, 2), 32'd1, 32'hFFFF, $sformatf("partition %0d PROMOTIONS with one move since a write", p));
+
+    // the stream, the observer and the write, timed from a pclk edge
+    escape_heads.delete();
+    watch_escapes = 1;
+    @(negedge pclk);
+    @(negedge clk);
+    fork
+      begin
+        cycles(offset);
+        repeat (RESTART_STREAM) begin
+          core_push(stream, 2);
+          cycles(RESTART_STREAM_GAP);
+        end
+      end
+      begin
+        cycles(RESTART_WRITE_CYCLE);
+        core_push(observer, 2);
+        config_write(2, new_limit);
+      end
+    join
+    wait_delivered(2000, "after a restart");
+    cycles(20);
+    watch_escapes = 0;
+
+    // w from the observer
+    heads = '{default: 0};
+    observer_head = -1;
+    foreach (escape_heads[i]) begin
+      heads[escape_heads[i].part]++;
+      if (escape_heads[i].part == observer) observer_head = escape_heads[i].head_edge;
+    end
+    for (int p = 0; p < 4; p++)
+      if (heads[p] != (p == observer ? 1 : (p == stream ? RESTART_STREAM : 0)))
+        fail($sformatf("partition %0d sent %0d acknowledgments on the escape VC around a restart", p, heads[p]));
+    write_edge = observer_head - niu_ref_pkg::MOVE_TO_PORT - niu_ref_pkg::LOWERED_LIMIT_MOVE;
+    accepted = core_last_accept(observer);
+    if (write_edge <= write_start_cycle || write_edge > write_end_cycle)
+      fail($sformatf("restart edge %0d from the observer lies outside the APB write, edges %0d to %0d", write_edge,
+                     write_start_cycle, write_end_cycle));
+    if (accepted + 3 + new_limit >= write_edge || accepted + 3 + RESTART_OLD_LIMIT <= write_edge + 4)
+      fail($sformatf("observer acknowledgment accepted at %0d cannot give the restart edge %0d", accepted, write_edge));
+
+    // the moves counted after w
+    counted = '{default: 0};
+    first_move = 0;
+    meeting = 0;
+    moves = "";
+    foreach (escape_heads[i]) begin
+      longint first_edge;
+      first_edge = escape_heads[i].head_edge - niu_ref_pkg::MOVE_TO_PORT;
+      if (niu_ref_pkg::move_counted(first_edge, write_edge)) counted[escape_heads[i].part]++;
+      if (escape_heads[i].part == stream) begin
+        if (moves == "") first_move = first_edge - write_edge;
+        if (first_edge == write_edge) meeting = 1;
+        moves = {moves, $sformatf(" %0d", first_edge - write_edge)};
+      end
+    end
+    $display("restart at edge %0d, limit %0d: observer %0d, stream %0d moves at d+1 - w%s, counted %0d %0d %0d %0d", write_edge,
+             new_limit, observer, stream, moves, counted[0], counted[1], counted[2], counted[3]);
+    for (int p = 0; p < 4; p++)
+      expect_promotions(p, niu_ref_pkg::promotions_reading(counted[p]), $sformatf("after a restart at edge %0d", write_edge));
+  endtask
+
+  // PROMOTIONS restarted by writes of PROMO_LIMIT, with adaptive credits held
+  // so that every acknowledgment is promoted. For each partition as the
+  // stream, the stream is moved against the write until one of its moves
+  // starts at w itself, and then one cycle either side.
+  task automatic run_promotion_restart();
+    int meetings [4];
+    int offset;
+    int aimed;
+    longint first_move;
+    bit meeting;
+    logic [31:0] limit;
+    setup_config(RESTART_OLD_LIMIT);
+    set_credit_delay(0, 1);
+    hold_shared_credit();
+
+    meetings = '{default: 0};
+    offset = 12;
+    for (int stream = 0; stream < 4; stream++) begin
+      aimed = 0;
+      for (int attempt = 0; attempt < 12 && aimed < 3; attempt++) begin
+        restart_try((stream + 3) % 4, stream, offset, 1 + attempt % 3, first_move, meeting);
+        if (meeting) meetings[stream]++;
+        if (meetings[stream] != 0) begin
+          aimed++;
+          offset += (aimed == 1) ? 1 : -2;
+        end else begin
+          offset -= (first_move > 2) ? 3 : int'(first_move);
+        end
+      end
+      if (meetings[stream] == 0) fail($sformatf("no move of partition %0d started at the edge that applied a restart", stream));
+      offset += 1;
+    end
+    $display("moves at the restart edge: %0d %0d %0d %0d", meetings[0], meetings[1], meetings[2], meetings[3]);
+
+    // a write of the value already held
+    config_write(2, niu_ref_pkg::apb_reg[2]);
+    for (int p = 0; p < 4; p++) expect_promotions(p, 16'd0, "after a write of the limit already held");
+    for (int c = 0; c < 4; c++) core_push(c, 2);
+    wait_delivered(2000, "after a write of the limit already held");
+    cycles(20);
+    for (int p = 0; p < 4; p++)
+      expect_promotions(p, niu_ref_pkg::promotions_of_escapes(p, core_escape_packets[p]), "with one move after a write of the limit already held");
+
+    // A lone presetn sends no write, so the counts carry on and the
+    // partitions keep their limit until the configuration is written again.
+    limit = niu_ref_pkg::apb_reg[2];
+    @(negedge pclk);
+    presetn = 0;
+    repeat (4) @(negedge pclk);
+    presetn = 1;
+    status_mask = 32'h4;
+    niu_ref_pkg::reset_apb_copy();
+    u_apb.expect_read(12'h008, niu_ref_pkg::apb_reg[2], 32'hFFFF_FFFF, "PROMO_LIMIT after a lone presetn");
+    for (int p = 0; p < 4; p++) begin
+      u_apb.expect_read(register_address(p, 2), limit, 32'hFFFF_FFFF, $sformatf("partition %0d PROMO_LIMIT copy after a lone presetn", p));
+      expect_promotions(p, niu_ref_pkg::promotions_of_escapes(p, core_escape_packets[p]), "after a lone presetn");
+    end
+    for (int c = 0; c < 4; c++) core_push(c, 2);
+    wait_delivered(2000, "after a lone presetn");
+    cycles(20);
+    for (int p = 0; p < 4; p++)
+      expect_promotions(p, niu_ref_pkg::promotions_of_escapes(p, core_escape_packets[p]), "counting on after a lone presetn");
+    config_write(0, 32'(niu_ref_pkg::tile_id));
+    config_write(2, limit);
+    for (int k = 0; k < 8; k++) begin
+      config_write(16 + 2 * k, niu_ref_pkg::hash_mask[k][31:0]);
+      config_write(17 + 2 * k, 32'(niu_ref_pkg::hash_mask[k][39:32]));
+    end
+    for (int p = 0; p < 4; p++) expect_promotions(p, 16'd0, "after the configuration is written again after a lone presetn");
+
+    u_router0.hold_adaptive = 0;
+    u_router1.hold_adaptive = 0;
+    set_credit_delay(1, 6);
+    final_checks(0);
+  endtask
+
   task automatic wait_fences(int limit);
     int waited;
     waited = 0;
@@ -1900,8 +2163,12 @@
       "idle": run_idle();
       "latency": run_latency();
       "reset": run_reset();
-      "promotion": run_promotion();
+      "promotion": begin
+        run_promotion();
+        run_promotion_restart();
+      end
       "saturation": run_saturation();
+      "promotion_restart": run_promotion_restart();
       "fence": run_fence();
       "credit": run_credit();
       "mbist": run_mbist();
