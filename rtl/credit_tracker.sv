// Credit counters and escape reservation of one router injection port.
// The counters take the registered pin credit and the grant registered in the
// previous cycle, so no decision path reaches them. Beside them we register
// the eligibility that each kind of grant would leave after the pending one,
// for each way in which the credit being registered at the pins can change
// the reserve, and the grant kind and the credit's way, both registered
// one-hot, pick one for the next decision. A credit registered at an edge
// thus counts in the decision that loads the next grant. Eligibility is
// registered only for the kinds that a decision can follow: after a grant of
// three flits the port waits two cycles, so nothing reads what such a kind
// would leave. Every register here takes a gated clock that runs only while
// a credit or a grant is on its way through them.
module credit_tracker
  import niu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,

  input  logic       credit_valid,
  input  logic [3:0] credit_vc,

  // Grant kind registered at the last edge, not yet in the counters: 0 none,
  // 1 and 2 an adaptive grant of 3 or 1 flits, 3 + c an escape grant of
  // class c.
  input  logic [5:0] grant_kind,

  // eligibility registered for each kind of the next grant, picked by the
  // arbiter with its own copies of the kind; zero for the kinds of a
  // three-flit grant, which no decision reads
  output logic [6*9-1:0] kind_ok_flat,
  output logic [5:0] free_count
);

  // counters
  logic [5:0] free_q;
  logic [5:0] escape_q [NUM_CLASSES];

  // gated clock of every register below
  logic       track_clk;

  // credit pin registers
  logic       credit_take;
  logic [3:0] credit_vc_q;

  // How the registered credit changes the reserve, one-hot: 0 none, 1 the
  // shared count, 2 + c the unused reserve of escape class c
  localparam int WAYS = 2 + NUM_CLASSES;

  logic [WAYS-1:0] credit_way;
  logic [WAYS-1:0] credit_way_next;

  // A credit that would lift the free count over the buffer size, or an escape
  // occupancy below zero, is dropped before the pin register, so a stray
  // credit cannot widen the reserve. Any real credit passes because its flit
  // was counted at least two cycles earlier.
  logic       pin_room;
  logic       pin_take;

  always_comb begin
    pin_room = (free_q != 6'(PORT_BUFFER_FLITS)) && !((free_q == 6'(PORT_BUFFER_FLITS - 1)) && credit_take);
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (credit_vc == 4'(3 * c)) begin
        if (escape_q[c] == 6'd0 || (escape_q[c] == 6'd1 && credit_take && credit_vc_q == 4'(3 * c))) begin
          pin_room = 1'b0;
        end
      end
    end
    pin_take = credit_valid && (credit_vc < 4'(NUM_VCS)) && pin_room;
  end

  always_ff @(posedge track_clk) begin
    if (!rst_n) begin
      credit_take <= 1'b0;
      credit_vc_q <= 4'd0;
      credit_way <= WAYS'(1);
    end else begin
      credit_take <= pin_take;
      credit_vc_q <= credit_vc;
      credit_way <= credit_way_next;
    end
  end

  // returned credit
  logic                   credit_is_escape;
  logic [NUM_CLASSES-1:0] credit_escape;
  logic [5:0]             free_now;
  logic [5:0]             escape_now [NUM_CLASSES];

  always_comb begin
    credit_is_escape = 1'b0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      credit_escape[c] = credit_take && (credit_vc_q == 4'(3 * c));
      if (credit_escape[c]) begin
        credit_is_escape = 1'b1;
      end
    end
    free_now = free_q + {5'd0, credit_take};
    for (int c = 0; c < NUM_CLASSES; c++) begin
      escape_now[c] = escape_q[c] - {5'd0, credit_escape[c]};
    end
  end

  // Shared free count S and, per escape VC, T[c] = U[c] + S are kept as
  // registers beside the counters, so eligibility is a compare of a register
  // with a small constant instead of a sum over the three reserves.
  logic [5:0] shared_q;
  logic [5:0] total_q [NUM_CLASSES];
  logic [1:0] unused_q [NUM_CLASSES];

  // credit effect on the reserve state
  logic                   shared_up;
  logic [NUM_CLASSES-1:0] unused_up;
  logic [NUM_CLASSES-1:0] total_up;

  always_comb begin
    shared_up = credit_take && !credit_is_escape;
    unused_up = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (credit_escape[c]) begin
        if (escape_q[c] > 6'(ESCAPE_RESERVE_FLITS)) begin
          shared_up = 1'b1;
        end else begin
          unused_up[c] = 1'b1;
        end
      end
    end
    for (int c = 0; c < NUM_CLASSES; c++) begin
      total_up[c] = shared_up || unused_up[c];
    end
  end

  // values after the credit
  logic [5:0] shared_now;
  logic [5:0] total_now [NUM_CLASSES];
  logic [1:0] unused_now [NUM_CLASSES];

  always_comb begin
    shared_now = shared_q + {5'd0, shared_up};
    for (int c = 0; c < NUM_CLASSES; c++) begin
      total_now[c] = total_q[c] + {5'd0, total_up[c]};
      unused_now[c] = unused_q[c] + {1'b0, unused_up[c]};
    end
  end

  // What an escape grant of class g takes from the shared count,
  // max(0, L - U[g]), does not depend on the decision and is worked out early.
  logic [1:0] escape_take [NUM_CLASSES];
  logic [1:0] unused_after [NUM_CLASSES];

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (c == 2) begin
        escape_take[c] = (unused_now[c] == 2'd0) ? 2'd1 : 2'd0;
        unused_after[c] = (unused_now[c] == 2'd0) ? 2'd0 : unused_now[c] - 2'd1;
      end else begin
        escape_take[c] = 2'd3 - unused_now[c];
        unused_after[c] = 2'd0;
      end
    end
  end

  localparam int KINDS = 3 + NUM_CLASSES;

  // kinds after which the port can grant in the next cycle: none, and a
  // grant of one flit (an adaptive acknowledgment or the escape class of one)
  function automatic logic kind_read(input int k);
    if (k == 0 || k == 2) begin
      return 1'b1;
    end
    if (k >= 3) begin
      return packet_flits(2'(k - 3)) == 1;
    end
    return 1'b0;
  endfunction

  // decoded grant
  logic                   grant_valid;
  logic                   grant_three;
  logic [NUM_CLASSES-1:0] grant_escape;
  logic                   grant_adaptive;

  always_comb begin
    grant_valid = !grant_kind[0];
    grant_adaptive = grant_kind[1] || grant_kind[2];
    grant_three = grant_kind[1] || grant_kind[3] || grant_kind[4];
    grant_escape = grant_kind[5:3];
  end

  // The registers change only in a cycle with a credit at the pins, a
  // registered credit or a pending grant, and the eligibility once more in
  // the cycle after one of the last two, when it takes the counters that
  // they changed. The gate also runs in reset and in the first cycle after
  // it, when the eligibility takes the reset counters.
  logic active;
  logic active_q;
  logic track_enable;

  always_comb begin
    active = credit_take || grant_valid;
    track_enable = !rst_n || credit_valid || active || active_q;
  end

  clock_gate u_track_gate (
    .clk         (clk),
    .enable      (track_enable),
    .test_enable (test_enable),
    .gated_clk   (track_clk)
  );

  always_ff @(posedge track_clk) begin
    if (!rst_n) begin
      active_q <= 1'b1;
    end else begin
      active_q <= active;
    end
  end

  // Eligibility after the pending grant and each kind of next grant, as a
  // compare of a registered count against a threshold. The threshold adds
  // the packet length, what the pending grant takes and what the next one
  // takes, and depends on the reserve registers alone, so the pending kind
  // only selects among finished compares.
  localparam int THRESHOLDS = 10;

  logic [THRESHOLDS-1:0] shared_ge;
  logic [THRESHOLDS-1:0] total_ge [NUM_CLASSES];

  // The same compares after the credit registered at the last edge, which
  // the counters take only at this edge: a one step shift.
  logic [THRESHOLDS-1:0] shared_now_ge;
  logic [THRESHOLDS-1:0] total_now_ge [NUM_CLASSES];

  always_comb begin
    for (int n = 0; n < THRESHOLDS; n++) begin
      shared_ge[n] = shared_q >= 6'(n);
      for (int c = 0; c < NUM_CLASSES; c++) begin
        total_ge[c][n] = total_q[c] >= 6'(n);
      end
    end
    shared_now_ge = shared_up ? {shared_ge[THRESHOLDS-2:0], 1'b1} : shared_ge;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      total_now_ge[c] = total_up[c] ? {total_ge[c][THRESHOLDS-2:0], 1'b1} : total_ge[c];
    end
  end

  // what an escape grant of class c takes from the shared count, by its
  // unused reserve, and the reserve it leaves
  function automatic logic [1:0] escape_cost(input int c, input logic [1:0] unused);
    if (c == 2) begin
      return (unused == 2'd0) ? 2'd1 : 2'd0;
    end
    return 2'd3 - unused;
  endfunction

  function automatic logic [1:0] escape_left(input int c, input logic [1:0] unused);
    if (c == 2) begin
      return (unused == 2'd0) ? 2'd0 : unused - 2'd1;
    end
    return 2'd0;
  endfunction

  function automatic logic [1:0] kind_cost(input int k, input logic [1:0] unused [NUM_CLASSES]);
    case (k)
      0: return 2'd0;
      1: return 2'd3;
      2: return 2'd1;
      default: return escape_cost(k - 3, unused[k - 3]);
    endcase
  endfunction

  // Eligibility for each way of the next credit, pending grant and next
  // kind. The pending grant takes its escape share with the credit of the
  // last edge counted, the next credit adds one flit to the shared count or
  // to one unused reserve, and the next grant then takes its share.
  logic [NUM_VCS-1:0] table_ok [WAYS][KINDS][KINDS];

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      for (int pending = 0; pending < KINDS; pending++) begin
        logic [1:0] pending_shared_less;
        logic [1:0] pending_total_less [NUM_CLASSES];
        logic [1:0] next_unused [NUM_CLASSES];
        logic       shared_more;
        logic       total_more [NUM_CLASSES];
        pending_shared_less = kind_cost(pending, unused_now);
        shared_more = way == 1;
        for (int c = 0; c < NUM_CLASSES; c++) begin
          next_unused[c] = (pending == 3 + c) ? escape_left(c, unused_now[c]) : unused_now[c];
          if (way == 2 + c) begin
            next_unused[c] = next_unused[c] + 2'd1;
          end
          total_more[c] = way == 1 || way == 2 + c;
          pending_total_less[c] = (pending == 3 + c) ? 2'(packet_flits(2'(c))) : pending_shared_less;
        end
        for (int k = 0; k < KINDS; k++) begin
          logic [1:0] shared_take;
          logic [1:0] total_take;
          logic [3:0] limit;
          shared_take = kind_cost(k, next_unused);
          for (int c = 0; c < NUM_CLASSES; c++) begin
            total_take = (k == 3 + c) ? 2'(packet_flits(2'(c))) : shared_take;
            limit = 4'(packet_flits(2'(c))) + {2'd0, pending_shared_less} + {2'd0, shared_take} - {3'd0, shared_more};
            for (int h = 1; h < NUM_CHANNELS; h++) begin
              table_ok[way][pending][k][3 * c + h] = shared_now_ge[limit];
            end
            limit = 4'(packet_flits(2'(c))) + {2'd0, pending_total_less[c]} + {2'd0, total_take} - {3'd0, total_more[c]};
            table_ok[way][pending][k][3 * c] = total_now_ge[c][limit];
          end
        end
      end
    end
  end

  logic [NUM_VCS-1:0] kind_ok [WAYS][KINDS];

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      for (int k = 0; k < KINDS; k++) begin
        kind_ok[way][k] = '0;
        for (int pending = 0; pending < KINDS; pending++) begin
          if (grant_kind[pending]) begin
            kind_ok[way][k] = kind_ok[way][k] | table_ok[way][pending][k];
          end
        end
      end
    end
  end

  for (genvar k = 0; k < KINDS; k++) begin : g_kind
    if (kind_read(k)) begin : g_read
      logic [NUM_VCS-1:0] ok_q [WAYS];

      always_ff @(posedge track_clk) begin
        if (!rst_n) begin
          for (int way = 0; way < WAYS; way++) begin
            ok_q[way] <= '1;
          end
        end else begin
          for (int way = 0; way < WAYS; way++) begin
            ok_q[way] <= kind_ok[way][k];
          end
        end
      end

      always_comb begin
        kind_ok_flat[NUM_VCS*k +: NUM_VCS] = '0;
        for (int way = 0; way < WAYS; way++) begin
          if (credit_way[way]) begin
            kind_ok_flat[NUM_VCS*k +: NUM_VCS] = kind_ok_flat[NUM_VCS*k +: NUM_VCS] | ok_q[way];
          end
        end
      end
    end else begin : g_unread
      assign kind_ok_flat[NUM_VCS*k +: NUM_VCS] = '0;
    end
  end

  logic [NUM_VCS-1:0] vc_ok;
  logic               pending_read;

  always_comb begin
    vc_ok = '0;
    pending_read = 1'b0;
    for (int k = 0; k < KINDS; k++) begin
      if (grant_kind[k]) begin
        vc_ok = vc_ok | kind_ok_flat[NUM_VCS*k +: NUM_VCS];
        pending_read = kind_read(k);
      end
    end
  end

  // next values, one candidate per decrement, so the decision only selects
  function automatic logic [5:0] less(input logic [5:0] value, input logic [1:0] amount);
    logic [5:0] candidate [4];
    for (int d = 0; d < 4; d++) begin
      candidate[d] = value - 6'(d);
    end
    return candidate[amount];
  endfunction

  logic [1:0] shared_less;
  logic [1:0] total_less [NUM_CLASSES];
  logic [1:0] grant_flits;

  always_comb begin
    grant_flits = grant_three ? 2'd3 : 2'd1;
    shared_less = 2'd0;
    if (grant_adaptive) begin
      shared_less = grant_flits;
    end
    for (int g = 0; g < NUM_CLASSES; g++) begin
      if (grant_escape[g]) begin
        shared_less = escape_take[g];
      end
    end
    for (int c = 0; c < NUM_CLASSES; c++) begin
      total_less[c] = shared_less;
      if (grant_escape[c]) begin
        total_less[c] = grant_flits;
      end
    end
  end

  // next values
  logic [5:0] free_next;
  logic [5:0] escape_next [NUM_CLASSES];
  logic [5:0] shared_next;
  logic [5:0] total_next [NUM_CLASSES];
  logic [1:0] unused_next [NUM_CLASSES];

  always_comb begin
    free_next = grant_valid ? less(free_now, grant_flits) : free_now;
    shared_next = less(shared_now, shared_less);
    for (int c = 0; c < NUM_CLASSES; c++) begin
      escape_next[c] = grant_escape[c] ? escape_now[c] + {4'd0, grant_flits} : escape_now[c];
      unused_next[c] = grant_escape[c] ? unused_after[c] : unused_now[c];
      total_next[c] = less(total_now[c], total_less[c]);
    end
  end

  // An escape credit refills its reserve first, judged on the count that
  // the counters hold when they take it.
  always_comb begin
    credit_way_next = '0;
    if (!pin_take) begin
      credit_way_next[0] = 1'b1;
    end else begin
      credit_way_next[1] = 1'b1;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (credit_vc == 4'(3 * c) && escape_next[c] <= 6'(ESCAPE_RESERVE_FLITS)) begin
          credit_way_next[1] = 1'b0;
          credit_way_next[2 + c] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge track_clk) begin
    if (!rst_n) begin
      free_q <= 6'(PORT_BUFFER_FLITS);
      shared_q <= 6'(PORT_BUFFER_FLITS - NUM_CLASSES * ESCAPE_RESERVE_FLITS);
      for (int c = 0; c < NUM_CLASSES; c++) begin
        escape_q[c] <= 6'd0;
        unused_q[c] <= 2'(ESCAPE_RESERVE_FLITS);
        total_q[c] <= 6'(PORT_BUFFER_FLITS - (NUM_CLASSES - 1) * ESCAPE_RESERVE_FLITS);
      end
    end else begin
      free_q <= free_next;
      shared_q <= shared_next;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        escape_q[c] <= escape_next[c];
        unused_q[c] <= unused_next[c];
        total_q[c] <= total_next[c];
      end
    end
  end

  assign free_count = free_q;

  // derived registers against their definition
  logic [1:0] unused_check [NUM_CLASSES];

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      unused_check[c] = (escape_q[c] >= 6'(ESCAPE_RESERVE_FLITS)) ? 2'd0 : 2'(ESCAPE_RESERVE_FLITS) - escape_q[c][1:0];
    end
  end

  // What we register for each way and kind must be the rule applied to the
  // counters after the pending grant, a credit of that way and that kind of
  // grant, and the decision must see the rule applied to the counters after
  // the pending grant and the registered credit.
  function automatic logic [NUM_VCS-1:0] rule(input int free, input int escape [NUM_CLASSES]);
    int unused [NUM_CLASSES];
    int shared;
    logic [NUM_VCS-1:0] ok;
    shared = free;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      unused[c] = (escape[c] >= ESCAPE_RESERVE_FLITS) ? 0 : ESCAPE_RESERVE_FLITS - escape[c];
      shared -= unused[c];
    end
    for (int c = 0; c < NUM_CLASSES; c++) begin
      for (int h = 0; h < NUM_CHANNELS; h++) begin
        ok[3 * c + h] = ((h == 0) ? unused[c] + shared : shared) >= packet_flits(2'(c));
      end
    end
    return ok;
  endfunction

  logic [NUM_VCS-1:0] ok_check;
  logic [NUM_VCS-1:0] kind_check [WAYS][KINDS];
  logic               way_real [WAYS];

  always_comb begin
    int free_after;
    int escape_after [NUM_CLASSES];
    int free_base;
    int escape_base [NUM_CLASSES];
    int escape_way [NUM_CLASSES];
    int escape_kind [NUM_CLASSES];

    // the decision: counters, registered credit, pending grant
    free_after = int'(free_q) + int'(credit_take);
    for (int c = 0; c < NUM_CLASSES; c++) begin
      escape_after[c] = int'(escape_q[c]) - int'(credit_escape[c]);
    end
    if (grant_valid) begin
      free_after -= int'(grant_flits);
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (grant_escape[c]) begin
          escape_after[c] += int'(grant_flits);
        end
      end
    end
    ok_check = rule(free_after, escape_after);

    // what is registered for the next decision
    free_base = int'(free_q) + int'(credit_take);
    for (int c = 0; c < NUM_CLASSES; c++) begin
      escape_base[c] = int'(escape_q[c]) - int'(credit_escape[c]);
    end
    if (grant_valid) begin
      free_base -= int'(grant_flits);
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (grant_escape[c]) begin
          escape_base[c] += int'(grant_flits);
        end
      end
    end
    for (int way = 0; way < WAYS; way++) begin
      escape_way = escape_base;
      way_real[way] = 1'b1;
      if (way >= 2) begin
        escape_way[way - 2] -= 1;
        way_real[way] = escape_base[way - 2] >= 1 && escape_base[way - 2] <= ESCAPE_RESERVE_FLITS;
      end
      for (int k = 0; k < KINDS; k++) begin
        escape_kind = escape_way;
        if (k >= 3) begin
          escape_kind[k - 3] += packet_flits(2'(k - 3));
        end
        kind_check[way][k] = rule(free_base + ((way == 0) ? 0 : 1) - ((k == 0) ? 0 : (k == 2 || k == 5) ? 1 : 3), escape_kind);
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

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        assert (unused_q[c] == unused_check[c]);
        assert (total_q[c] == shared_q + {4'd0, unused_q[c]});
        assert (escape_q[c] <= 6'(PORT_BUFFER_FLITS));
      end
      assert ({1'b0, free_q} == {1'b0, shared_q} + {5'd0, unused_q[0]} + {5'd0, unused_q[1]} + {5'd0, unused_q[2]});
      assert (free_q <= 6'(PORT_BUFFER_FLITS));
      assert ($onehot(credit_way));
      if (pending_read) begin
        assert (vc_ok == ok_check);
      end else begin
        assert (vc_ok == '0);
      end
      for (int way = 0; way < WAYS; way++) begin
        if (way_real[way]) begin
          for (int k = 0; k < KINDS; k++) begin
            if (kind_read(k)) begin
              assert (kind_ok[way][k] == kind_check[way][k]);
            end
          end
        end
      end
    end
  end

endmodule
