`timescale 1ns/1ps
// Expected packets, outstanding stores and the failure count
package scoreboard_pkg;

  typedef struct {
    int          class_id;
    int          core;
    logic [255:0] header;
    logic [255:0] data1;
    logic [255:0] data2;
    longint      accept_cycle;
  } packet_t;

  longint cycle = 0;
  bit     checking = 0;
  bit     link_reset = 0;
  int     errors = 0;
  int     error_limit = 20;
  bit     debug_no_stop = 0;

  packet_t expected [int unsigned];

  // stores accepted and not yet acknowledged, per core, tag to tile
  logic [7:0] unacked [4][int unsigned];

  // stores in the scope of the pending fence, per core
  int unsigned fence_scope [4][$];
  int fence_count [4] = '{default: 0};

  // throughput and usage counters, per port
  longint port_flits [2] = '{default: 0};
  longint vc_flits [9] = '{default: 0};
  longint core_port_flits [4][2] = '{default: '{default: 0}};
  longint core_escape_packets [4] = '{default: 0};
  longint packets_done = 0;

  // acknowledgments waiting in the mesh
  typedef struct {
    longint      due;
    logic [7:0]  tile;
    logic [1:0]  core;
    logic [3:0]  epoch;
    int unsigned tag;
  } ack_t;

  ack_t mesh_acks [$];
  int   ack_delay_min = 4;
  int   ack_delay_max = 40;
  int   last_latency = 0;

  // Epoch of the store and reply headers since the last rst_n, and when the
  // last use of each value ended (negative: not used since power-up)
  bit         epoch_live = 0;
  logic [3:0] epoch_live_value = 0;
  real        epoch_ended_ns [16];
  int         epoch_reuses = 0;
  real        epoch_reuse_min_ns = 0.0;

  // Clock-gate probe of the bench's own cell model: the gates count
  // themselves at time 0, and while gates_quiet is set every probe_strobe
  // change samples each enable.
  bit     gates_quiet = 0;
  int     probe_strobe = 0;
  int     gate_probes = 0;
  longint gate_samples = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL @%0d %s", cycle, message);
    if (errors >= error_limit && !debug_no_stop) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endfunction

  function automatic void add_packet(int unsigned tag, packet_t packet);
    if (expected.exists(tag)) fail($sformatf("bench reused tag %08x", tag));
    expected[tag] = packet;
    if (packet.class_id == 0) unacked[packet.core][tag] = packet.header[7:0];
  endfunction

  function automatic void schedule_ack(logic [7:0] tile, logic [1:0] core, logic [3:0] epoch, int unsigned tag);
    ack_t ack;
    ack.due = cycle + $urandom_range(ack_delay_min, ack_delay_max);
    ack.tile = tile;
    ack.core = core;
    ack.epoch = epoch;
    ack.tag = tag;
    mesh_acks.push_back(ack);
  endfunction

  function automatic void store_acknowledged(int core, int unsigned tag);
    if (unacked[core].exists(tag)) unacked[core].delete(tag);
  endfunction

  // Every store of the core, and of the tile unless the fence covers all,
  // that is still unacknowledged when the fence is accepted.
  function automatic void fence_accepted(int core, bit all, logic [7:0] tile);
    fence_scope[core].delete();
    foreach (unacked[core][tag])
      if (all || unacked[core][tag] == tile) fence_scope[core].push_back(tag);
  endfunction

  function automatic void fence_answered(int core);
    foreach (fence_scope[core][i])
      if (unacked[core].exists(fence_scope[core][i]))
        fail($sformatf("core %0d fence answered before store %08x was acknowledged", core, fence_scope[core][i]));
    fence_scope[core].delete();
    fence_count[core]++;
  endfunction

  // rst_n drops every packet inside the unit and every store in flight
  function automatic void drop_all();
    expected.delete();
    for (int c = 0; c < 4; c++) begin
      unacked[c].delete();
      fence_scope[c].delete();
    end
  endfunction

  function automatic void epoch_power_up();
    foreach (epoch_ended_ns[v]) epoch_ended_ns[v] = -1.0;
    epoch_live = 0;
  endfunction

  function automatic void epoch_rst_n();
    if (epoch_live) epoch_ended_ns[epoch_live_value] = $realtime;
    epoch_live = 0;
  endfunction

  // A value may come back only 15 RUN spacings after the rst_n that ended its last use.
  function automatic void epoch_header(logic [3:0] value);
    real gap;
    if (epoch_live) begin
      if (value != epoch_live_value) fail($sformatf("headers of epochs %0d and %0d between two resets", epoch_live_value, value));
      return;
    end
    epoch_live = 1;
    epoch_live_value = value;
    if (epoch_ended_ns[value] < 0.0) return;
    gap = $realtime - epoch_ended_ns[value];
    if (epoch_reuses == 0 || gap < epoch_reuse_min_ns) epoch_reuse_min_ns = gap;
    epoch_reuses++;
    if (gap < niu_ref_pkg::EPOCH_REUSE_NS)
      fail($sformatf("epoch %0d carried again %0.1f ns after the rst_n that ended its last use, at least %0.1f ns required",
                     value, gap, niu_ref_pkg::EPOCH_REUSE_NS));
  endfunction

  function automatic int outstanding_stores(int core);
    return unacked[core].num();
  endfunction

endpackage
