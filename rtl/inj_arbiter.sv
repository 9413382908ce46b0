// Injection arbiter for the two router ports.
// Every cycle it checks the 36 channel requests against the credit state of
// both ports and grants at most one whole packet per port, to two different
// partitions, round robin over the partitions. Inside a partition the classes
// go acknowledgment, reply, store, and the escape channel before the adaptive
// ones. A granted channel is masked for the two decisions after its grant,
// because its registered request still shows the packet that was granted.
// The requests only meet a mask worked out from registers, so they pass the
// pick and the round robin into the grant registers, and the credit counters
// take each port's grant kind, registered one-hot, one cycle later.
module inj_arbiter
  import niu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  input  logic [NUM_PARTS*NUM_VCS-1:0]  inj_req,
  input  logic [NUM_PARTS-1:0]          store_pause,

  input  logic [NUM_PORTS-1:0]          credit_valid,
  input  logic [NUM_PORTS*4-1:0]        credit_vc,

  output logic [NUM_PARTS-1:0]          grant_valid,
  output logic [NUM_PARTS*4-1:0]        grant_vc,
  output logic [NUM_PARTS-1:0]          grant_port,

  output logic [NUM_PORTS*6-1:0]        free_count
);

  // channel order inside a partition, first wins
  localparam int VC_ORDER [NUM_VCS] = '{6, 7, 8, 3, 4, 5, 0, 1, 2};

  // grant kinds: 0 none, 1 and 2 adaptive of 3 or 1 flits, 3 + c escape of
  // class c
  localparam int KINDS = 3 + NUM_CLASSES;

  function automatic int kind_of(input int vc);
    if (vc % NUM_CHANNELS == 0) begin
      return 3 + vc / NUM_CHANNELS;
    end
    return (vc / NUM_CHANNELS == 2) ? 2 : 1;
  endfunction

  // loop state
  logic [NUM_VCS-1:0]   mask_older [NUM_PARTS];
  logic [NUM_VCS-1:0]   mask_recent [NUM_PARTS];
  logic [1:0]           part_wait [NUM_PARTS];
  logic [1:0]           port_wait [NUM_PORTS];
  logic [NUM_PARTS-1:0] pointer;

  logic [NUM_PARTS-1:0] grant_valid_q;
  logic [3:0]           grant_vc_q [NUM_PARTS];
  logic [NUM_PARTS-1:0] grant_port_q;

  // credit state per port, with the grant of the last edge still pending
  logic [KINDS*NUM_VCS-1:0] kind_ok [NUM_PORTS];
  logic [NUM_PORTS-1:0] port_grant;
  logic [KINDS-1:0]     port_kind [NUM_PORTS];
  logic [KINDS-1:0]     port_kind_q [NUM_PORTS];
  logic [KINDS-1:0]     port_kind_copy_q [NUM_PORTS][NUM_PARTS];

  for (genvar j = 0; j < NUM_PORTS; j++) begin : g_credit
    credit_tracker u_credit (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_enable  (test_enable),
      .credit_valid (credit_valid[j]),
      .credit_vc    (credit_vc[4*j +: 4]),
      .grant_kind   (port_kind_q[j]),
      .kind_ok_flat (kind_ok[j]),
      .free_count   (free_count[6*j +: 6])
    );
  end

  // What each port may grant of each partition, from registers only. The
  // pending grant kind picks the eligibility through a copy of its register
  // per partition, for fanout.
  logic [NUM_VCS-1:0] allow [NUM_PARTS];
  logic [NUM_VCS-1:0] vc_ok [NUM_PORTS][NUM_PARTS];
  logic [NUM_VCS-1:0] eligible [NUM_PORTS][NUM_PARTS];

  always_comb begin
    for (int p = 0; p < NUM_PARTS; p++) begin
      allow[p] = ~mask_recent[p] & ~mask_older[p];
      if (store_pause[p]) begin
        allow[p][2:0] = 3'b000;
      end
      if (part_wait[p] != 2'd0) begin
        allow[p] = '0;
      end
      for (int j = 0; j < NUM_PORTS; j++) begin
        vc_ok[j][p] = '0;
        for (int k = 0; k < KINDS; k++) begin
          if (port_kind_copy_q[j][p][k]) begin
            vc_ok[j][p] = vc_ok[j][p] | kind_ok[j][NUM_VCS*k +: NUM_VCS];
          end
        end
        eligible[j][p] = (port_wait[j] == 2'd0) ? allow[p] & vc_ok[j][p] : '0;
      end
    end
  end

  // candidates per port and partition, with the pick and its length
  logic [NUM_VCS-1:0]   candidate [NUM_PORTS][NUM_PARTS];
  logic [NUM_PARTS-1:0] any [NUM_PORTS];
  logic [NUM_PARTS-1:0] long_pick [NUM_PORTS];
  logic [NUM_VCS-1:0]   pick [NUM_PORTS][NUM_PARTS];
  logic [3:0]           pick_vc [NUM_PORTS][NUM_PARTS];
  logic [KINDS-1:0]     pick_kind [NUM_PORTS][NUM_PARTS];

  always_comb begin
    for (int j = 0; j < NUM_PORTS; j++) begin
      for (int p = 0; p < NUM_PARTS; p++) begin
        candidate[j][p] = inj_req[NUM_VCS*p +: NUM_VCS] & eligible[j][p];
        any[j][p] = |candidate[j][p];
        long_pick[j][p] = ~|candidate[j][p][8:6];
        pick[j][p] = '0;
        pick_vc[j][p] = 4'd0;
        pick_kind[j][p] = '0;
        for (int k = NUM_VCS - 1; k >= 0; k--) begin
          if (candidate[j][p][VC_ORDER[k]]) begin
            pick[j][p] = NUM_VCS'(1) << VC_ORDER[k];
            pick_vc[j][p] = 4'(VC_ORDER[k]);
            pick_kind[j][p] = KINDS'(1) << kind_of(VC_ORDER[k]);
          end
        end
      end
    end
  end

  // Round robin over partitions from a one-hot pointer. ahead[p][q] says
  // that q comes before p in this cycle's order and depends on the pointer
  // alone. Port 1 skips the partition of port 0, and its choice for each
  // possible port 0 winner is made in parallel.
  logic [NUM_PARTS-1:0] ahead [NUM_PARTS];

  always_comb begin
    for (int p = 0; p < NUM_PARTS; p++) begin
      ahead[p] = '0;
      for (int s = 0; s < NUM_PARTS; s++) begin
        if (pointer[s]) begin
          for (int d = 0; d < (p - s + NUM_PARTS) % NUM_PARTS; d++) begin
            ahead[p][(s + d) % NUM_PARTS] = 1'b1;
          end
        end
      end
    end
  end

  function automatic logic [NUM_PARTS-1:0] first(input logic [NUM_PARTS-1:0] request,
                                                 input logic [NUM_PARTS-1:0] order [NUM_PARTS]);
    logic [NUM_PARTS-1:0] choice;
    for (int p = 0; p < NUM_PARTS; p++) begin
      choice[p] = request[p] && !(|(request & order[p]));
    end
    return choice;
  endfunction

  logic [NUM_PARTS-1:0] win [NUM_PORTS];
  logic [NUM_PARTS-1:0] win_other [NUM_PARTS];
  logic [NUM_PARTS-1:0] win_alone;

  always_comb begin
    win[0] = first(any[0], ahead);
    win_alone = first(any[1], ahead);
    for (int e = 0; e < NUM_PARTS; e++) begin
      win_other[e] = first(any[1] & ~(NUM_PARTS'(1) << e), ahead);
    end
    win[1] = (|win[0]) ? '0 : win_alone;
    for (int e = 0; e < NUM_PARTS; e++) begin
      if (win[0][e]) begin
        win[1] = win[1] | win_other[e];
      end
    end
  end

  // Grant and kind per port. Whether port 1 grants is known from the
  // candidates and port 0's winner, without waiting for port 1's own choice.
  logic [NUM_PORTS-1:0] port_long;
  logic [NUM_PARTS-1:0] other_any;

  always_comb begin
    for (int e = 0; e < NUM_PARTS; e++) begin
      other_any[e] = |(any[1] & ~(NUM_PARTS'(1) << e));
    end
    port_grant[0] = |any[0];
    port_grant[1] = !port_grant[0] && (|any[1]);
    for (int e = 0; e < NUM_PARTS; e++) begin
      if (win[0][e] && other_any[e]) begin
        port_grant[1] = 1'b1;
      end
    end
    for (int j = 0; j < NUM_PORTS; j++) begin
      port_long[j] = |(win[j] & long_pick[j]);
      port_kind[j] = {{(KINDS - 1){1'b0}}, !port_grant[j]};
      for (int p = 0; p < NUM_PARTS; p++) begin
        if (win[j][p]) begin
          port_kind[j] = port_kind[j] | pick_kind[j][p];
        end
      end
    end
  end

  // next grant registers
  logic [NUM_PARTS-1:0] next_valid;
  logic [3:0]           next_vc [NUM_PARTS];
  logic [NUM_VCS-1:0]   next_mask [NUM_PARTS];
  logic [NUM_PARTS-1:0] next_port;
  logic [NUM_PARTS-1:0] next_long;

  always_comb begin
    for (int p = 0; p < NUM_PARTS; p++) begin
      next_valid[p] = win[0][p] || win[1][p];
      next_port[p] = win[1][p];
      next_vc[p] = win[1][p] ? pick_vc[1][p] : pick_vc[0][p];
      next_mask[p] = win[1][p] ? pick[1][p] : (win[0][p] ? pick[0][p] : '0);
      next_long[p] = win[1][p] ? long_pick[1][p] : long_pick[0][p];
    end
  end

  // next pointer: one past the last partition granted
  logic [NUM_PARTS-1:0] next_pointer;

  always_comb begin
    if (port_grant[1]) begin
      next_pointer = {win[1][NUM_PARTS-2:0], win[1][NUM_PARTS-1]};
    end else if (port_grant[0]) begin
      next_pointer = {win[0][NUM_PARTS-2:0], win[0][NUM_PARTS-1]};
    end else begin
      next_pointer = pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid_q <= '0;
      grant_port_q <= '0;
      pointer <= NUM_PARTS'(1);
      for (int p = 0; p < NUM_PARTS; p++) begin
        grant_vc_q[p] <= 4'd0;
        mask_recent[p] <= '0;
        mask_older[p] <= '0;
        part_wait[p] <= 2'd0;
      end
      for (int j = 0; j < NUM_PORTS; j++) begin
        port_wait[j] <= 2'd0;
        port_kind_q[j] <= KINDS'(1);
        for (int p = 0; p < NUM_PARTS; p++) begin
          port_kind_copy_q[j][p] <= KINDS'(1);
        end
      end
    end else begin
      grant_valid_q <= next_valid;
      grant_port_q <= next_port;
      pointer <= next_pointer;
      for (int p = 0; p < NUM_PARTS; p++) begin
        grant_vc_q[p] <= next_vc[p];
        mask_recent[p] <= next_mask[p];
        mask_older[p] <= mask_recent[p];
        if (next_valid[p]) begin
          part_wait[p] <= next_long[p] ? 2'd2 : 2'd0;
        end else if (part_wait[p] != 2'd0) begin
          part_wait[p] <= part_wait[p] - 2'd1;
        end
      end
      for (int j = 0; j < NUM_PORTS; j++) begin
        port_kind_q[j] <= port_kind[j];
        for (int p = 0; p < NUM_PARTS; p++) begin
          port_kind_copy_q[j][p] <= port_kind[j];
        end
        if (port_grant[j]) begin
          port_wait[j] <= port_long[j] ? 2'd2 : 2'd0;
        end else if (port_wait[j] != 2'd0) begin
          port_wait[j] <= port_wait[j] - 2'd1;
        end
      end
    end
  end

  // The checks start once a reset has been seen, because a random start state
  // breaks them before reset has acted. The start value is for simulation only.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Each port's registered kind must be the kind of the grant registered for
  // it, and a port grants when and only when it has a winner.
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      for (int j = 0; j < NUM_PORTS; j++) begin
        logic [KINDS-1:0] expected;
        expected = KINDS'(1);
        for (int p = 0; p < NUM_PARTS; p++) begin
          if (grant_valid_q[p] && grant_port_q[p] == 1'(j)) begin
            expected = KINDS'(1) << kind_of(int'(grant_vc_q[p]));
          end
        end
        assert (port_kind_q[j] == expected);
        for (int p = 0; p < NUM_PARTS; p++) begin
          assert (port_kind_copy_q[j][p] == port_kind_q[j]);
        end
        assert (port_grant[j] == (|win[j]));
        assert ($onehot(port_kind[j]));
        // The trackers register no eligibility for the kinds of a
        // three-flit grant: the port waits while such a grant is pending.
        if (port_kind_q[j][1] || port_kind_q[j][3] || port_kind_q[j][4]) begin
          assert (port_wait[j] == 2'd2);
        end
      end
    end
  end

  always_comb begin
    grant_valid = grant_valid_q;
    grant_port = grant_port_q;
    for (int p = 0; p < NUM_PARTS; p++) begin
      grant_vc[4*p +: 4] = grant_vc_q[p];
    end
  end

endmodule
