// APB register block on pclk with the APB side of the configuration bridge.
// Configuration registers are read from their APB copies, and a write also
// crosses to clk as a held command under a request and acknowledge. Status
// reads wait for the crossing. After each clk-domain reset the block replays
// every configuration register and writes RUN once the ledger sweep is done.
// EPOCH, its used flag and the RUN spacing counter are kept through a lone
// presetn; they return to their reset values only when presetn and the clk
// domain's reset are seen together, as at power-up.
module apb_regs
  import niu_pkg::*;
(
  input  logic                  pclk,
  input  logic                  presetn,
  input  logic                  test_enable,

  input  logic [11:0]           apb_paddr,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  // handshake to the clk side
  output logic                  req,
  output logic [1:0]            cmd_op,
  output logic [9:0]            cmd_addr,
  output logic [31:0]           cmd_data,
  input  logic                  ack,
  input  logic [31:0]           rdata,

  // clk-domain levels: out of reset (twice), RUN, ledger sweep done
  input  logic                  clk_rst_n,
  input  logic                  clk_running,
  input  logic                  clk_run,
  input  logic                  clk_sweep_done
);

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;
  localparam int REPLAY_STEPS = 21;
  localparam logic [9:0] RUN_GAP = 10'(EPOCH_HOLD_CYCLES);

  // crossing controls: the clk domain's levels through a synchronizer with no
  // reset of its own, so that from the first edge after a lone presetn the
  // block reads the acknowledge, the clk domain's reset, RUN and the sweep as
  // the clk domain holds them
  logic ack_sync;
  logic clk_up;
  logic run_seen;
  logic sweep_seen;

  sync_2ff #(.WIDTH(4)) u_level_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     ({ack, clk_rst_n, clk_run, clk_sweep_done}),
    .q     ({ack_sync, clk_up, run_seen, sweep_seen})
  );

  // The clk domain's reset seen without a reset of our own, so that it tells
  // a power-up from a lone presetn
  logic clk_up_kept;

  sync_2ff #(.WIDTH(1)) u_power_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (clk_running),
    .q     (clk_up_kept)
  );

  // configuration copies, clocked only on a write or in reset
  logic        copy_write;
  logic        copy_clk;
  logic [4:0]  copy_index;
  logic [7:0]  tile_id;
  logic [3:0]  link_enable;
  logic [7:0]  promo_limit;
  logic [31:0] mask_low [8];
  logic [7:0]  mask_high [8];

  clock_gate u_copy_gate (
    .clk         (pclk),
    .enable      (copy_write || !presetn),
    .test_enable (test_enable),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!presetn) begin
      tile_id <= 8'd0;
      link_enable <= 4'hF;
      promo_limit <= 8'd16;
      for (int k = 0; k < 8; k++) begin
        mask_low[k] <= 32'd0;
        mask_high[k] <= 8'd0;
      end
    end else if (copy_write) begin
      case (copy_index)
        5'(CFG_TILE_ID): tile_id <= apb_pwdata[7:0];
        5'(CFG_LINK_ENABLE): link_enable <= apb_pwdata[3:0];
        5'(CFG_PROMO_LIMIT): promo_limit <= apb_pwdata[7:0];
        default: begin
          for (int k = 0; k < 8; k++) begin
            if (copy_index == 5'(CFG_HASH_MASK_BASE) + 5'(2 * k)) begin
              mask_low[k] <= apb_pwdata;
            end
            if (copy_index == 5'(CFG_HASH_MASK_BASE) + 5'(2 * k + 1)) begin
              mask_high[k] <= apb_pwdata[7:0];
            end
          end
        end
      endcase
    end
  end

  function automatic logic [31:0] copy_read(
    input logic [4:0]  index,
    input logic [7:0]  tile,
    input logic [3:0]  links,
    input logic [7:0]  limit,
    input logic [3:0]  epoch_value,
    input logic        run_value,
    input logic [31:0] low [8],
    input logic [7:0]  high [8]
  );
    logic [31:0] value;
    value = 32'd0;
    case (index)
      5'(CFG_TILE_ID): value[7:0] = tile;
      5'(CFG_LINK_ENABLE): value[3:0] = links;
      5'(CFG_PROMO_LIMIT): value[7:0] = limit;
      5'(CFG_EPOCH): value[3:0] = epoch_value;
      5'(CFG_RUN): value[0] = run_value;
      default: begin
        for (int k = 0; k < 8; k++) begin
          if (index == 5'(CFG_HASH_MASK_BASE) + 5'(2 * k)) begin
            value = low[k];
          end
          if (index == 5'(CFG_HASH_MASK_BASE) + 5'(2 * k + 1)) begin
            value[7:0] = high[k];
          end
        end
      end
    endcase
    return value;
  endfunction

  // Epoch and RUN follow the clk-domain reset. RUN reads the clk-domain value,
  // so it stays right after a reset of the APB side alone.
  logic       clk_up_before;
  logic       run_copy;

  // kept through a lone presetn
  logic       kept_up_before;
  logic [3:0] epoch;
  logic       epoch_used;
  logic [9:0] run_gap;
  logic       run_issue;

  // replay
  logic       replay_active;
  logic [4:0] replay_step;
  logic [4:0] replay_index;
  logic       replay_last;

  always_comb begin
    replay_last = replay_step == 5'(REPLAY_STEPS - 1);
    if (replay_step < 5'd4) begin
      replay_index = replay_step;
    end else if (replay_last) begin
      replay_index = 5'(CFG_RUN);
    end else begin
      replay_index = 5'(CFG_HASH_MASK_BASE) + replay_step - 5'd4;
    end
  end

  // APB access decode
  typedef enum logic [1:0] {
    APB_IDLE,
    APB_CROSS,
    APB_RESP
  } apb_state_t;

  apb_state_t  state;
  logic        access;
  logic [9:0]  word;
  logic        in_config;
  logic        config_writable;
  logic        part_status;
  logic        part_register;
  logic        top_status;
  logic        top_read;
  logic        listed;
  logic [9:0]  ledger_index;

  always_comb begin
    access = apb_psel && apb_penable && state == APB_IDLE;
    word = apb_paddr[11:2];
    in_config = word[9:5] == 5'd0;
    config_writable = in_config && (word[4:0] <= 5'(CFG_PROMO_LIMIT) || word[4:0] >= 5'(CFG_HASH_MASK_BASE));
    part_status = word[9:6] == 4'h1 && word[3:0] <= 4'd4;
    part_register = word[9:8] == 2'b01;
    top_status = word == 10'h080;
    top_read = top_status || word == 10'h082 || (word >= 10'h084 && word <= 10'h088) || part_status || part_register;
    listed = apb_paddr[1:0] == 2'd0 && (in_config || top_read || word == 10'h081);
    copy_write = access && apb_pwrite && config_writable && apb_paddr[1:0] == 2'd0;
    copy_index = word[4:0];
  end

  // A pending replay goes ahead of a new APB command; a command already
  // crossing finishes first. A replay command still crossing when the clk
  // domain's reset is seen is stale: its acknowledge must not count as a
  // step of the replay that starts again.
  logic       apb_wants;
  logic [1:0] apb_op;
  logic       owner_apb;
  logic       replay_current;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      state <= APB_IDLE;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
      apb_wants <= 1'b0;
      apb_op <= OP_READ;
      ledger_index <= 10'd0;
      req <= 1'b0;
      cmd_op <= OP_READ;
      cmd_addr <= 10'd0;
      cmd_data <= 32'd0;
      owner_apb <= 1'b0;
      replay_current <= 1'b0;
      clk_up_before <= 1'b0;
      run_copy <= 1'b0;
      replay_active <= 1'b0;
      replay_step <= 5'd0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;

      // access
      case (state)
        APB_IDLE: begin
          if (access) begin
            apb_prdata <= 32'd0;
            if (!listed) begin
              apb_pslverr <= 1'b1;
              apb_pready <= 1'b1;
              state <= APB_RESP;
            end else if (apb_pwrite && config_writable) begin
              apb_wants <= 1'b1;
              apb_op <= OP_WRITE;
              state <= APB_CROSS;
            end else if (apb_pwrite && top_status && apb_pwdata[2]) begin
              apb_wants <= 1'b1;
              apb_op <= OP_CLEAR;
              state <= APB_CROSS;
            end else if (apb_pwrite && word == 10'h081) begin
              ledger_index <= apb_pwdata[9:0];
              apb_pready <= 1'b1;
              state <= APB_RESP;
            end else if (!apb_pwrite && in_config) begin
              apb_prdata <= copy_read(word[4:0], tile_id, link_enable, promo_limit, epoch, run_seen, mask_low, mask_high);
              apb_pready <= 1'b1;
              state <= APB_RESP;
            end else if (!apb_pwrite && word == 10'h081) begin
              apb_prdata <= {22'd0, ledger_index};
              apb_pready <= 1'b1;
              state <= APB_RESP;
            end else if (!apb_pwrite && top_read) begin
              apb_wants <= 1'b1;
              apb_op <= OP_READ;
              state <= APB_CROSS;
            end else begin
              apb_pready <= 1'b1;
              state <= APB_RESP;
            end
          end
        end
        APB_CROSS: begin
        end
        default: begin
          state <= APB_IDLE;
        end
      endcase

      // crossing: issue when the handshake is idle, finish on the acknowledge
      if (!req && !ack_sync) begin
        if (replay_active && (!replay_last || (sweep_seen && run_gap == RUN_GAP))) begin
          req <= 1'b1;
          owner_apb <= 1'b0;
          replay_current <= 1'b1;
          cmd_op <= OP_WRITE;
          cmd_addr <= {5'd0, replay_index};
          cmd_data <= replay_last ? 32'd1 : copy_read(replay_index, tile_id, link_enable, promo_limit, epoch, run_copy, mask_low, mask_high);
        end else if (apb_wants) begin
          req <= 1'b1;
          owner_apb <= 1'b1;
          apb_wants <= 1'b0;
          cmd_op <= apb_op;
          cmd_addr <= word;
          cmd_data <= (word == 10'h082) ? {22'd0, ledger_index} : apb_pwdata;
        end
      end else if (req && ack_sync) begin
        req <= 1'b0;
        if (owner_apb) begin
          apb_prdata <= (apb_op == OP_READ) ? rdata : 32'd0;
          apb_pready <= 1'b1;
          state <= APB_RESP;
        end else if (replay_active && replay_current) begin
          replay_step <= replay_step + 5'd1;
          if (replay_last) begin
            replay_active <= 1'b0;
            run_copy <= 1'b1;
          end
        end
      end

      // clk-domain reset: replay after it
      clk_up_before <= clk_up;
      if (!clk_up) begin
        replay_current <= 1'b0;
        run_copy <= 1'b0;
        replay_active <= 1'b0;
        replay_step <= 5'd0;
      end else if (!run_seen && !run_copy && !replay_active) begin
        replay_active <= 1'b1;
        replay_step <= 5'd0;
      end
    end
  end

  // The epoch advances when a clk-domain reset starts, but only if a RUN write
  // has gone out since the last advance, because only then can a store have
  // carried it. RUN writes are at least RUN_GAP pclk cycles apart, so an
  // epoch value returns no sooner than 15 gaps after the reset that ended
  // its use.
  assign run_issue = presetn && !req && !ack_sync && replay_active && replay_last && sweep_seen && run_gap == RUN_GAP;

  always_ff @(posedge pclk) begin
    if (!presetn && !clk_up_kept) begin
      kept_up_before <= 1'b0;
      epoch <= 4'd0;
      epoch_used <= 1'b0;
      run_gap <= RUN_GAP;
    end else begin
      kept_up_before <= clk_up_kept;
      if (kept_up_before && !clk_up_kept && epoch_used) begin
        epoch <= epoch + 4'd1;
        epoch_used <= 1'b0;
      end
      if (run_issue) begin
        epoch_used <= 1'b1;
        run_gap <= 10'd0;
      end else if (run_gap != RUN_GAP) begin
        run_gap <= run_gap + 10'd1;
      end
    end
  end

endmodule
