// Clock-domain side of the configuration bridge.
// A command from the APB block is held stable while its request is high. We
// carry it out once (a broadcast write, a fail-flag clear or a status read),
// raise the acknowledge with the read data held, and drop the acknowledge
// when the request falls. The read data keeps its value through rst_n: an
// acknowledge that rst_n clears can still be in the APB block's
// synchronizer, which then takes the data that this acknowledge carried.
// Every read loads it before raising its acknowledge, so no reset value is
// needed. The top's own copies of EPOCH and RUN live here.
module cfg_bridge
  import niu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // handshake from the APB block
  input  logic                    req,
  input  logic [1:0]              cmd_op,
  input  logic [9:0]              cmd_addr,
  input  logic [31:0]             cmd_data,
  output logic                    ack,
  output logic [31:0]             rdata,

  // broadcast to the partitions and the top
  output logic                    cfg_wr_valid,
  output logic [5:0]              cfg_wr_addr,
  output logic [31:0]             cfg_wr_data,
  output logic [5:0]              cfg_rd_addr,
  input  logic [NUM_PARTS*32-1:0] cfg_rd_data,

  output logic [EPOCH_BITS-1:0]   epoch,
  output logic                    run,

  // top status
  input  logic                    sweep_done,
  input  logic                    ledger_error,
  input  logic                    mbist_done,
  input  logic                    mbist_fail_any,
  input  logic [NUM_PARTS*16-1:0] core_total,
  input  logic [NUM_PORTS*6-1:0]  port_free,
  output logic                    error_clear,

  // ledger window
  output logic                    window_start,
  output logic [7:0]              window_tile,
  output logic [1:0]              window_core,
  input  logic                    window_done,
  input  logic [15:0]             window_count
);

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;

  // word addresses of the top registers (APB address / 4)
  localparam logic [9:0] WORD_TOP_STATUS = 10'h080;
  localparam logic [9:0] WORD_LEDGER_COUNT = 10'h082;
  localparam logic [9:0] WORD_CORE_TOTAL = 10'h084;
  localparam logic [9:0] WORD_PORT_FREE = 10'h088;

  // The partition answers two cycles after the address; one more cycle is
  // taken because its output crosses the top before we register it.
  localparam logic [1:0] PART_READ_WAIT = 2'd3;

  logic req_sync;

  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // A RUN write is broadcast only once EPOCH has been written since the reset
  // and the sweep is done. A RUN command still held from before a short
  // rst_n would otherwise open the links with the reset epoch; it is
  // acknowledged and dropped, and the APB block replays again once it sees
  // the reset.
  logic epoch_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_written <= 1'b0;
    end else if (cfg_wr_valid && cfg_wr_addr == CFG_EPOCH) begin
      epoch_written <= 1'b1;
    end
  end

  typedef enum logic [1:0] {
    BRIDGE_IDLE,
    BRIDGE_PART,
    BRIDGE_WINDOW,
    BRIDGE_ACKED
  } bridge_state_t;

  bridge_state_t state;
  logic [1:0]    wait_count;
  logic [1:0]    read_part;

  // top status read
  logic [31:0] top_read;

  always_comb begin
    top_read = 32'd0;
    if (cmd_addr == WORD_TOP_STATUS) begin
      top_read[4:0] = {mbist_fail_any, mbist_done, ledger_error, sweep_done, run};
    end
    for (int i = 0; i < NUM_PARTS; i++) begin
      if (cmd_addr == WORD_CORE_TOTAL + 10'(i)) begin
        top_read[15:0] = core_total[16*i +: 16];
      end
    end
    if (cmd_addr == WORD_PORT_FREE) begin
      top_read[5:0] = port_free[5:0];
      top_read[13:8] = port_free[11:6];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= BRIDGE_IDLE;
      ack <= 1'b0;
      wait_count <= 2'd0;
      read_part <= 2'd0;
      cfg_wr_valid <= 1'b0;
      cfg_wr_addr <= 6'd0;
      cfg_wr_data <= 32'd0;
      cfg_rd_addr <= 6'd0;
      error_clear <= 1'b0;
      window_start <= 1'b0;
      window_tile <= 8'd0;
      window_core <= 2'd0;
    end else begin
      cfg_wr_valid <= 1'b0;
      error_clear <= 1'b0;
      window_start <= 1'b0;
      case (state)
        BRIDGE_IDLE: begin
          if (req_sync) begin
            if (cmd_op == OP_WRITE) begin
              cfg_wr_valid <= cmd_addr != 10'(CFG_RUN) || (epoch_written && sweep_done);
              cfg_wr_addr <= cmd_addr[5:0];
              cfg_wr_data <= cmd_data;
              ack <= 1'b1;
              state <= BRIDGE_ACKED;
            end else if (cmd_op == OP_CLEAR) begin
              error_clear <= 1'b1;
              ack <= 1'b1;
              state <= BRIDGE_ACKED;
            end else if (cmd_op == OP_READ && cmd_addr[9:6] == 4'h1) begin
              cfg_rd_addr <= STS_QUEUE_LEVEL + {2'd0, cmd_addr[3:0]};
              read_part <= cmd_addr[5:4];
              wait_count <= PART_READ_WAIT;
              state <= BRIDGE_PART;
            end else if (cmd_op == OP_READ && cmd_addr[9:8] == 2'b01) begin
              cfg_rd_addr <= cmd_addr[5:0];
              read_part <= cmd_addr[7:6];
              wait_count <= PART_READ_WAIT;
              state <= BRIDGE_PART;
            end else if (cmd_op == OP_READ && cmd_addr == WORD_LEDGER_COUNT) begin
              window_start <= 1'b1;
              window_tile <= cmd_data[7:0];
              window_core <= cmd_data[9:8];
              state <= BRIDGE_WINDOW;
            end else begin
              rdata <= top_read;
              ack <= 1'b1;
              state <= BRIDGE_ACKED;
            end
          end
        end
        BRIDGE_PART: begin
          if (wait_count == 2'd1) begin
            rdata <= cfg_rd_data[32*read_part +: 32];
            ack <= 1'b1;
            state <= BRIDGE_ACKED;
          end
          wait_count <= wait_count - 2'd1;
        end
        BRIDGE_WINDOW: begin
          if (window_done) begin
            rdata <= {16'd0, window_count};
            ack <= 1'b1;
            state <= BRIDGE_ACKED;
          end
        end
        default: begin
          if (!req_sync) begin
            ack <= 1'b0;
            state <= BRIDGE_IDLE;
          end
        end
      endcase
    end
  end

  // the top's own copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= '0;
      run <= 1'b0;
    end else if (cfg_wr_valid) begin
      if (cfg_wr_addr == CFG_EPOCH) begin
        epoch <= cfg_wr_data[EPOCH_BITS-1:0];
      end
      if (cfg_wr_addr == CFG_RUN) begin
        run <= cfg_wr_data[0];
      end
    end
  end

endmodule
