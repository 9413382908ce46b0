// Memory test engine: March C- over 128 addresses, broadcast to every SRAM.
// The TAP's command (start, clear) is held stable while its request is high.
// We run it once, raise the acknowledge when it is finished and drop it when
// the request falls. rst_n ends a test, and a request that is already high
// when rst_n ends is acknowledged without acting on it, because the TAP keeps
// the request of a test that rst_n cut, or that was written during rst_n.
module mbist_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  // handshake from the TAP
  input  logic       req,
  input  logic       cmd_start,
  input  logic       cmd_clear,
  output logic       ack,
  output logic       done,

  // broadcast
  output logic       mbist_active,
  output logic       mbist_write,
  output logic       mbist_read,
  output logic [6:0] mbist_addr,
  output logic       mbist_data,
  output logic       mbist_clear
);

  // March C-: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  localparam int LAST_ELEMENT = 5;
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  logic req_sync;

  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  typedef enum logic [1:0] {
    TEST_IDLE,
    TEST_RUN,
    TEST_DRAIN,
    TEST_ACKED
  } test_state_t;

  test_state_t state;
  logic [1:0]  settle;
  logic        armed;
  logic [2:0]  element;
  logic [6:0]  address;
  logic        second;
  logic [2:0]  drain;

  // operation of this cycle
  logic element_down;
  logic element_pair;
  logic op_read;
  logic op_value;
  logic last_address;

  always_comb begin
    element_down = element == 3'd3 || element == 3'd4;
    element_pair = element != 3'd0 && element != 3'(LAST_ELEMENT);
    op_read = element != 3'd0 && !second;
    case (element)
      3'd0: op_value = 1'b0;
      3'd1: op_value = second;
      3'd2: op_value = !second;
      3'd3: op_value = second;
      3'd4: op_value = !second;
      default: op_value = 1'b0;
    endcase
    last_address = element_down ? address == 7'd0 : address == 7'd127;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= TEST_IDLE;
      settle <= 2'd0;
      armed <= 1'b0;
      ack <= 1'b0;
      done <= 1'b0;
      element <= 3'd0;
      address <= 7'd0;
      second <= 1'b0;
      drain <= 3'd0;
      mbist_active <= 1'b0;
      mbist_write <= 1'b0;
      mbist_read <= 1'b0;
      mbist_addr <= 7'd0;
      mbist_data <= 1'b0;
      mbist_clear <= 1'b0;
    end else begin
      mbist_clear <= 1'b0;
      mbist_write <= 1'b0;
      mbist_read <= 1'b0;

      // The request synchronizer reads the TAP two edges after the reset
      // ends. A request is taken only once it has been seen low after that.
      settle <= {settle[0], 1'b1};
      if (settle[1] && !req_sync) begin
        armed <= 1'b1;
      end

      case (state)
        TEST_IDLE: begin
          if (req_sync && !armed) begin
            ack <= 1'b1;
            state <= TEST_ACKED;
          end else if (req_sync) begin
            if (cmd_clear) begin
              mbist_clear <= 1'b1;
              done <= 1'b0;
            end
            if (cmd_start) begin
              done <= 1'b0;
              element <= 3'd0;
              address <= 7'd0;
              second <= 1'b0;
              mbist_active <= 1'b1;
              state <= TEST_RUN;
            end else begin
              ack <= 1'b1;
              state <= TEST_ACKED;
            end
          end
        end
        TEST_RUN: begin
          mbist_write <= !op_read;
          mbist_read <= op_read;
          mbist_addr <= address;
          mbist_data <= op_value;
          if (element_pair && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (last_address) begin
              if (element == 3'(LAST_ELEMENT)) begin
                drain <= DRAIN_CYCLES;
                state <= TEST_DRAIN;
              end else begin
                element <= element + 3'd1;
                address <= (element == 3'd2 || element == 3'd3) ? 7'd127 : 7'd0;
              end
            end else begin
              address <= element_down ? address - 7'd1 : address + 7'd1;
            end
          end
        end
        TEST_DRAIN: begin
          drain <= drain - 3'd1;
          if (drain == 3'd1) begin
            mbist_active <= 1'b0;
            done <= 1'b1;
            ack <= 1'b1;
            state <= TEST_ACKED;
          end
        end
        default: begin
          if (!req_sync) begin
            ack <= 1'b0;
            state <= TEST_IDLE;
          end
        end
      endcase
    end
  end

  // The command must have settled before the request synchronizer shows the
  // request, and hold while it does.
  logic       checks_armed = 1'b0;
  logic [1:0] cmd_before [2];

  always_ff @(posedge clk) begin
    cmd_before[0] <= {cmd_clear, cmd_start};
    cmd_before[1] <= cmd_before[0];
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed && req_sync) begin
      assert ({cmd_clear, cmd_start} == cmd_before[0] && cmd_before[0] == cmd_before[1]);
    end
  end

endmodule
