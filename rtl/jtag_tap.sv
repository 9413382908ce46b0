// IEEE 1149.1 TAP with a 4-bit instruction register, IDCODE, BYPASS and the
// two memory-test registers. An update of MBIST_CTRL raises a request to the
// memory test engine, held until the engine acknowledges. The request and tdo
// are masked by the synchronized tck reset, so a TAP that has never been reset
// cannot start a test. The command that crosses with the request is a copy
// that only the next request loads and no reset clears, because trst_n can
// cut a request that the engine is still sampling.
module jtag_tap (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // memory test handshake and status
  output logic        mbist_req,
  output logic        mbist_start,
  output logic        mbist_clear,
  input  logic        mbist_ack,
  input  logic        mbist_done,
  input  logic [37:0] mbist_fail,
  input  logic        mbist_fail_any
);

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [31:0] IDCODE_VALUE = 32'h0DE1A001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // engine levels into tck
  logic ack_sync;
  logic done_sync;

  sync_2ff #(.WIDTH(2)) u_engine_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     ({mbist_ack, mbist_done}),
    .q     ({ack_sync, done_sync})
  );

  // instruction and data registers
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [39:0] dr_shift;
  logic        request;
  logic [1:0]  command;
  logic [1:0]  command_held;

  always_ff @(posedge tck) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
      ir <= IR_IDCODE;
      ir_shift <= 4'd0;
      dr_shift <= 40'd0;
      request <= 1'b0;
      command <= 2'd0;
    end else begin
      state <= state_next;

      // instruction
      if (state == TEST_LOGIC_RESET) begin
        ir <= IR_IDCODE;
      end
      if (state == CAPTURE_IR) begin
        ir_shift <= 4'b0001;
      end
      if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end
      if (state == UPDATE_IR) begin
        ir <= ir_shift;
      end

      // data
      if (state == CAPTURE_DR) begin
        case (ir)
          IR_IDCODE: dr_shift <= {8'd0, IDCODE_VALUE};
          IR_MBIST_CTRL: dr_shift <= {38'd0, command};
          IR_MBIST_STATUS: dr_shift <= {mbist_fail, mbist_fail_any, done_sync};
          default: dr_shift <= 40'd0;
        endcase
      end
      if (state == SHIFT_DR) begin
        case (ir)
          IR_IDCODE: dr_shift <= {8'd0, tdi, dr_shift[31:1]};
          IR_MBIST_CTRL: dr_shift <= {38'd0, tdi, dr_shift[1]};
          IR_MBIST_STATUS: dr_shift <= {tdi, dr_shift[39:1]};
          default: dr_shift <= {39'd0, tdi};
        endcase
      end

      // memory test request, held until the engine acknowledges
      if (state == UPDATE_DR && ir == IR_MBIST_CTRL && (|dr_shift[1:0]) && !request && !ack_sync) begin
        request <= 1'b1;
        command <= dr_shift[1:0];
      end else if (request && ack_sync) begin
        request <= 1'b0;
      end
    end
  end

  always_ff @(posedge tck) begin
    if (state == UPDATE_DR && ir == IR_MBIST_CTRL && (|dr_shift[1:0]) && !request && !ack_sync && rst_n) begin
      command_held <= dr_shift[1:0];
    end
  end

  // TDO changes on the falling edge
  logic tdo_q;

  always_ff @(negedge tck) begin
    if (!rst_n) begin
      tdo_q <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo_q <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_q <= dr_shift[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q && rst_n;
  assign mbist_req = request && rst_n;
  assign mbist_start = command_held[0];
  assign mbist_clear = command_held[1];

endmodule
