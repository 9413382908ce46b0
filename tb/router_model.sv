`timescale 1ns/1ps
// Router side of one injection port: flit checks, buffer and credit return
module router_model #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         flit_valid,
  input  logic [3:0]   flit_vc,
  input  logic         flit_head,
  input  logic         flit_tail,
  input  logic [255:0] flit_data,
  output logic         credit_valid,
  output logic [3:0]   credit_vc
);

  import scoreboard_pkg::*;

  typedef struct {
    longint due;
    int     vc;
  } credit_t;

  // credit return settings, written by the test
  int credit_delay_min = 1;
  int credit_delay_max = 6;
  int credit_spacing = 1;
  bit hold = 0;
  bit hold_adaptive = 0;

  // credits taken in random order among those due, and a random extra gap
  // of up to credit_gap_max cycles after each
  bit shuffle_credits = 0;
  int credit_gap_max = 0;
  int credit_gap = 0;
  int due_credits [$];

  // one adaptive credit returned while the rest are held
  bit     release_adaptive = 0;
  longint released_cycle = -1;

  int        free_count = niu_ref_pkg::PORT_FLITS;
  int        held [9] = '{default: 0};
  credit_t   credits [$];
  longint    last_credit_cycle = 0;
  int        next_credit;

  bit        in_packet = 0;
  int        packet_vc = 0;
  int        packet_length = 0;
  int        flit_index = 0;
  longint    last_flit_cycle = 0;
  packet_t   packet = '{default: 0};
  bit        packet_known = 0;

  function automatic void reset_state();
    free_count = niu_ref_pkg::PORT_FLITS;
    for (int v = 0; v < 9; v++) held[v] = 0;
    credits.delete();
    in_packet = 0;
  endfunction

  function automatic bit drained();
    return free_count == niu_ref_pkg::PORT_FLITS && !in_packet;
  endfunction

  function automatic void escape_held(output int escape [3]);
    for (int c = 0; c < 3; c++) escape[c] = held[3 * c];
  endfunction

  function automatic void compare(string what, logic [255:0] seen, logic [255:0] wanted);
    if (seen !== wanted)
      fail($sformatf("port %0d %s differs: seen %h wanted %h (xor %h)", PORT, what, seen, wanted, seen ^ wanted));
  endfunction

  function automatic void take_head();
    int class_id;
    int unsigned tag;
    int escape [3];

    if (flit_vc > 8) begin
      fail($sformatf("port %0d flit on VC %0d", PORT, flit_vc));
      return;
    end
    if (flit_head !== 1'b1) fail($sformatf("port %0d packet starts without a head flag", PORT));
    packet_vc = flit_vc;
    class_id = flit_vc / 3;
    packet_length = niu_ref_pkg::packet_length(class_id);
    flit_index = 0;
    in_packet = 1;

    // reservation as the specification states it, on the router's own counts
    escape_held(escape);
    if (!niu_ref_pkg::grant_allowed(free_count, escape, flit_vc))
      fail($sformatf("port %0d packet on VC %0d without reserved credit (free %0d, escape held %0d %0d %0d)",
                     PORT, flit_vc, free_count, escape[0], escape[1], escape[2]));

    if (flit_data[19:18] != class_id[1:0])
      fail($sformatf("port %0d header class %0d on VC %0d", PORT, flit_data[19:18], flit_vc));
    tag = (flit_data[19:18] == 2'd2) ? flit_data[63:32] : flit_data[103:72];
    packet_known = expected.exists(tag);
    if (!packet_known) begin
      fail($sformatf("port %0d packet with tag %08x was not expected (duplicate, stale or corrupt) header %h", PORT, tag, flit_data));
      return;
    end
    packet = expected[tag];
    expected.delete(tag);
    if (class_id < 2) epoch_header(flit_data[27:24]);
    if (flit_vc % 3 == 0) core_escape_packets[packet.core]++;
    last_latency = int'(cycle - packet.accept_cycle);
    compare($sformatf("header of tag %08x on VC %0d", tag, flit_vc), flit_data,
            niu_ref_pkg::with_channel(packet.header, flit_vc % 3));
    if (packet.class_id != class_id)
      fail($sformatf("port %0d tag %08x of class %0d arrived on VC %0d", PORT, tag, packet.class_id, flit_vc));
  endfunction

  function automatic void take_flit();
    int escape [3];
    if (!in_packet) begin
      take_head();
      if (!in_packet) return;
    end else begin
      if (flit_head !== 1'b0) fail($sformatf("port %0d head flag inside a packet", PORT));
      if (flit_vc != packet_vc) fail($sformatf("port %0d VC changed inside a packet (%0d to %0d)", PORT, packet_vc, flit_vc));
      if (packet_known) compare($sformatf("data flit %0d", flit_index), flit_data, flit_index == 1 ? packet.data1 : packet.data2);
    end
    if (flit_tail !== (flit_index == packet_length - 1))
      fail($sformatf("port %0d tail flag %b on flit %0d of %0d", PORT, flit_tail, flit_index, packet_length));

    // buffer
    if (free_count < 1) fail($sformatf("port %0d flit with no free buffer", PORT));
    free_count--;
    held[packet_vc]++;
    escape_held(escape);
    if (niu_ref_pkg::shared_free(free_count, escape) < 0)
      fail($sformatf("port %0d escape reserves no longer hold a packet (free %0d)", PORT, free_count));
    credits.push_back('{due: cycle + $urandom_range(credit_delay_min, credit_delay_max), vc: packet_vc});

    port_flits[PORT]++;
    vc_flits[packet_vc]++;
    if (packet_known) core_port_flits[packet.core][PORT]++;
    last_flit_cycle = cycle;

    flit_index++;
    if (flit_index == packet_length) begin
      in_packet = 0;
      if (packet_known) begin
        packets_done++;
        if (packet.class_id == 0) begin
          niu_ref_pkg::ledger_store(packet.core, packet.header[7:0]);
          schedule_ack(packet.header[7:0], packet.core[1:0], packet.header[27:24], packet.header[103:72]);
        end
      end
    end
  endfunction

  initial begin
    credit_valid = 0;
    credit_vc = 0;
    reset_state();
  end

  always @(negedge clk) begin
    if (!checking || link_reset) begin
      reset_state();
      credit_valid <= 0;
    end else begin

      // flits, judged before this cycle's credit is returned
      if (flit_valid === 1'b1) begin
        take_flit();
      end else begin
        if (flit_valid !== 1'b0) fail($sformatf("port %0d flit valid is %b", PORT, flit_valid));
        if (in_packet) begin
          fail($sformatf("port %0d packet flits not in consecutive cycles", PORT));
          in_packet = 0;
        end
      end

      // at most one credit a cycle, the escape VCs' alone while adaptive credits are held
      credit_valid <= 0;
      next_credit = -1;
      if (!hold && cycle >= last_credit_cycle + credit_spacing + credit_gap) begin
        if (shuffle_credits) begin
          due_credits.delete();
          foreach (credits[i]) begin
            if (credits[i].due <= cycle && (!hold_adaptive || credits[i].vc % 3 == 0)) due_credits.push_back(i);
          end
          if (due_credits.size() > 0) next_credit = due_credits[$urandom_range(due_credits.size() - 1)];
        end else begin
          foreach (credits[i]) begin
            if (credits[i].due <= cycle && (!hold_adaptive || credits[i].vc % 3 == 0)) begin
              next_credit = i;
              break;
            end
            if (!hold_adaptive) break;
          end
        end
      end
      if (hold && release_adaptive) begin
        foreach (credits[i]) begin
          if (credits[i].vc % 3 != 0) begin
            next_credit = i;
            break;
          end
        end
        if (next_credit >= 0) begin
          release_adaptive = 0;
          released_cycle = cycle;
        end
      end
      if (next_credit >= 0) begin
        credit_t credit;
        credit = credits[next_credit];
        credits.delete(next_credit);
        credit_valid <= 1;
        credit_vc <= 4'(credit.vc);
        free_count++;
        held[credit.vc]--;
        last_credit_cycle = cycle;
        credit_gap = (credit_gap_max > 0) ? $urandom_range(credit_gap_max) : 0;
      end else if ($urandom_range(1) == 1) begin
        credit_vc <= 4'($urandom);
      end
    end
  end

endmodule
