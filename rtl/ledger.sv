// Ledger of outstanding stores per destination tile and source core.
// Store headers leaving a port count up, acknowledgments of the current epoch
// count down, and fences are answered from it: a core-wide fence when the
// core's total is zero, a tile-scoped fence when a marker that queued behind
// every earlier event reads zero. Per-core totals rise at the store grant and
// fall only for a nonzero entry, so they never read below the true count.
module ledger
  import niu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  // store headers in the port registers
  input  logic [NUM_PORTS-1:0]   store_valid,
  input  logic [NUM_PORTS*8-1:0] store_tile,
  input  logic [NUM_PORTS*2-1:0] store_core,

  // acknowledgment pins
  input  logic                   ack_valid,
  input  logic [7:0]             ack_tile,
  input  logic [1:0]             ack_core,
  input  logic [EPOCH_BITS-1:0]  ack_epoch,

  input  logic [EPOCH_BITS-1:0]  epoch,
  input  logic                   run,

  // store grants and their pause
  input  logic [NUM_PARTS-1:0]   grant_store,
  output logic [NUM_PARTS-1:0]   store_pause,

  // fences
  input  logic [NUM_PARTS-1:0]   fence_valid,
  input  logic [NUM_PARTS-1:0]   fence_all,
  input  logic [NUM_PARTS*8-1:0] fence_tile,
  output logic [NUM_PARTS-1:0]   fence_done,

  // register window
  input  logic                   window_start,
  input  logic [7:0]             window_tile,
  input  logic [1:0]             window_core,
  output logic                   window_done,
  output logic [15:0]            window_count,

  input  logic                   error_clear,
  output logic                   error,
  output logic                   sweep_done,
  output logic [NUM_PARTS*16-1:0] core_total,

  // memory test
  input  logic                   mbist_active,
  input  logic                   mbist_write,
  input  logic                   mbist_read,
  input  logic [6:0]             mbist_addr,
  input  logic                   mbist_data,
  input  logic                   mbist_clear,
  output logic [1:0]             mbist_fail
);

  // Store grants pause at this queue level. Below it the queue still has room
  // for the increments already granted, a decrement every cycle and a query.
  localparam logic [4:0] PAUSE_LEVEL = 5'd8;
  localparam logic [15:0] TOTAL_LIMIT = 16'hFFFB;

  // Acknowledgment pin registers. The epoch, RUN and the bank are decoded
  // ahead of the register, so each bank queue sees a flop and not the
  // bridge's epoch copy. An event is discarded until the replay has written
  // RUN, which it does only after the sweep, and when it carries another
  // epoch.
  logic [1:0]            ack_take;
  logic [7:0]            ack_tile_q;
  logic                  ack_core_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_take <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        ack_take[b] <= ack_valid && run && (ack_epoch == epoch) && ack_core[1] == 1'(b);
      end
    end
    ack_tile_q <= ack_tile;
    ack_core_q <= ack_core[0];
  end

  // fence inputs, registered
  logic [NUM_PARTS-1:0] fence_valid_q;
  logic [NUM_PARTS-1:0] fence_all_q;
  logic [7:0]           fence_tile_q [NUM_PARTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_valid_q <= '0;
    end else begin
      fence_valid_q <= fence_valid;
    end
    fence_all_q <= fence_all;
    for (int p = 0; p < NUM_PARTS; p++) begin
      fence_tile_q[p] <= fence_tile[8*p +: 8];
    end
  end

  // fence state per core
  typedef enum logic [2:0] {
    FENCE_IDLE,
    FENCE_ALL,
    FENCE_MARK,
    FENCE_FLIGHT,
    FENCE_HOLD
  } fence_state_t;

  fence_state_t fence_state [NUM_PARTS];

  // banks
  logic [4:0]  level [2];
  logic [1:0]  bank_sweep_done;
  logic [1:0]  result_valid;
  logic [1:0]  result_fence;
  logic [1:0]  result_core;
  logic [15:0] result_count [2];
  logic [1:0]  dec_applied;
  logic [1:0]  dec_applied_core;
  logic [1:0]  dec_error;
  logic [1:0]  query_valid;
  logic [1:0]  query_fence;
  logic [7:0]  query_tile [2];
  logic [1:0]  query_core;
  logic [1:0]  bank_inc_valid [2];
  logic [1:0]  bank_inc_core [2];

  // window request waiting for its query slot, then for its result
  logic window_waiting;
  logic window_queued;
  logic window_bank;

  assign window_bank = window_core[1];

  // query slot per bank: a waiting marker, alternating between the two cores,
  // else the window read
  logic [1:0] marker_turn;
  logic [1:0] marker_take [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic even_wants;
      logic odd_wants;
      even_wants = fence_state[2*b] == FENCE_MARK;
      odd_wants = fence_state[2*b+1] == FENCE_MARK;
      marker_take[b] = 2'b00;
      query_valid[b] = 1'b0;
      query_fence[b] = 1'b1;
      query_core[b] = 1'b0;
      query_tile[b] = fence_tile_q[2*b];
      if (level[b] < PAUSE_LEVEL && bank_sweep_done[b]) begin
        if (odd_wants && (marker_turn[b] || !even_wants)) begin
          marker_take[b] = 2'b10;
          query_valid[b] = 1'b1;
          query_core[b] = 1'b1;
          query_tile[b] = fence_tile_q[2*b+1];
        end else if (even_wants) begin
          marker_take[b] = 2'b01;
          query_valid[b] = 1'b1;
        end else if (window_waiting && window_bank == 1'(b)) begin
          query_valid[b] = 1'b1;
          query_fence[b] = 1'b0;
          query_core[b] = window_core[0];
          query_tile[b] = window_tile;
        end
      end
    end
  end

  // Increments to the bank of their core, slot by port, registered once
  // more beside the port registers so that each bank queue starts from its
  // own flops. The extra cycle is safe for fences: a store's header is in the
  // port register before its tail has left the partition, and the marker of
  // a later fence is taken at least two cycles after the partition raises
  // it, so the increment reaches the queue first or in the same group.
  logic [7:0] inc_tile_q [NUM_PORTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        bank_inc_valid[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int j = 0; j < NUM_PORTS; j++) begin
          bank_inc_valid[b][j] <= store_valid[j] && store_core[2*j+1] == 1'(b);
        end
      end
    end
    for (int j = 0; j < NUM_PORTS; j++) begin
      inc_tile_q[j] <= store_tile[8*j +: 8];
      for (int b = 0; b < 2; b++) begin
        bank_inc_core[b][j] <= store_core[2*j];
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    ledger_bank u_bank (
      .clk              (clk),
      .rst_n            (rst_n),
      .test_enable      (test_enable),
      .inc_valid        (bank_inc_valid[b]),
      .inc_tile         ({inc_tile_q[1], inc_tile_q[0]}),
      .inc_core         (bank_inc_core[b]),
      .dec_valid        (ack_take[b]),
      .dec_tile         (ack_tile_q),
      .dec_core         (ack_core_q),
      .query_valid      (query_valid[b]),
      .query_fence      (query_fence[b]),
      .query_tile       (query_tile[b]),
      .query_core       (query_core[b]),
      .level            (level[b]),
      .sweep_done       (bank_sweep_done[b]),
      .result_valid     (result_valid[b]),
      .result_fence     (result_fence[b]),
      .result_core      (result_core[b]),
      .result_count     (result_count[b]),
      .dec_applied      (dec_applied[b]),
      .dec_applied_core (dec_applied_core[b]),
      .dec_error        (dec_error[b]),
      .mbist_active     (mbist_active),
      .mbist_write      (mbist_write),
      .mbist_read       (mbist_read),
      .mbist_addr       (mbist_addr),
      .mbist_data       (mbist_data),
      .mbist_clear      (mbist_clear),
      .mbist_fail       (mbist_fail[b])
    );
  end

  // Both banks swept, registered so that a single flop crosses to pclk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_done <= 1'b0;
    end else begin
      sweep_done <= &bank_sweep_done;
    end
  end

  // per-core totals
  logic [15:0] total [NUM_PARTS];
  logic [NUM_PARTS-1:0] total_down;

  always_comb begin
    for (int p = 0; p < NUM_PARTS; p++) begin
      total_down[p] = dec_applied[p/2] && dec_applied_core[p/2] == 1'(p % 2);
      core_total[16*p +: 16] = total[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < NUM_PARTS; p++) begin
        total[p] <= 16'd0;
      end
      store_pause <= '0;
    end else begin
      for (int p = 0; p < NUM_PARTS; p++) begin
        total[p] <= total[p] + {15'd0, grant_store[p]} - {15'd0, total_down[p]};
        store_pause[p] <= (level[p/2] >= PAUSE_LEVEL) || (total[p] >= TOTAL_LIMIT);
      end
    end
  end

  // fences
  logic [NUM_PARTS-1:0] marker_sent;
  logic [NUM_PARTS-1:0] marker_back;
  logic [NUM_PARTS-1:0] marker_zero;

  always_comb begin
    for (int p = 0; p < NUM_PARTS; p++) begin
      marker_sent[p] = marker_take[p/2][p%2];
      marker_back[p] = result_valid[p/2] && result_fence[p/2] && result_core[p/2] == 1'(p % 2);
      marker_zero[p] = result_count[p/2] == 16'd0;
    end
  end

  // A fence that was answered is not taken again until its valid has been
  // seen low, because the partition drops it a few cycles after the pulse.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_done <= '0;
      marker_turn <= 2'b00;
      for (int p = 0; p < NUM_PARTS; p++) begin
        fence_state[p] <= FENCE_IDLE;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (|marker_take[b]) begin
          marker_turn[b] <= marker_take[b][0];
        end
      end
      for (int p = 0; p < NUM_PARTS; p++) begin
        fence_done[p] <= 1'b0;
        case (fence_state[p])
          FENCE_IDLE: begin
            if (fence_valid_q[p]) begin
              fence_state[p] <= fence_all_q[p] ? FENCE_ALL : FENCE_MARK;
            end
          end
          FENCE_ALL: begin
            if (total[p] == 16'd0) begin
              fence_done[p] <= 1'b1;
              fence_state[p] <= FENCE_HOLD;
            end
          end
          FENCE_MARK: begin
            if (marker_sent[p]) begin
              fence_state[p] <= FENCE_FLIGHT;
            end
          end
          FENCE_FLIGHT: begin
            if (marker_back[p] && marker_zero[p]) begin
              fence_done[p] <= 1'b1;
              fence_state[p] <= FENCE_HOLD;
            end else if (marker_back[p]) begin
              fence_state[p] <= FENCE_MARK;
            end
          end
          default: begin
            if (!fence_valid_q[p]) begin
              fence_state[p] <= FENCE_IDLE;
            end
          end
        endcase
      end
    end
  end

  // window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_waiting <= 1'b0;
      window_queued <= 1'b0;
      window_done <= 1'b0;
      window_count <= 16'd0;
    end else begin
      window_done <= 1'b0;
      if (window_start) begin
        window_waiting <= 1'b1;
      end else if (window_waiting && query_valid[window_bank] && !query_fence[window_bank]) begin
        window_waiting <= 1'b0;
        window_queued <= 1'b1;
      end
      if (window_queued && result_valid[window_bank] && !result_fence[window_bank]) begin
        window_queued <= 1'b0;
        window_done <= 1'b1;
        window_count <= result_count[window_bank];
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

  // A marker must queue behind the increment of every store of its core, so
  // no header of that core may still be in a port register when it is taken.
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      for (int p = 0; p < NUM_PARTS; p++) begin
        for (int j = 0; j < NUM_PORTS; j++) begin
          assert (!(marker_sent[p] && store_valid[j] && store_core[2*j +: 2] == 2'(p)));
        end
      end
    end
  end

  // sticky error: an acknowledgment for a zero count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else if (|dec_error) begin
      error <= 1'b1;
    end else if (error_clear) begin
      error <= 1'b0;
    end
  end

endmodule
