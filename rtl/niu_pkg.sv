package niu_pkg;

  // flits and classes
  localparam int FLIT_BITS = 256;
  localparam int NUM_CLASSES = 3;
  localparam int NUM_CHANNELS = 3;
  localparam int NUM_VCS = 9;
  localparam int NUM_PARTS = 4;
  localparam int NUM_PORTS = 2;

  localparam logic [1:0] CLASS_STORE = 2'd0;
  localparam logic [1:0] CLASS_REPLY = 2'd1;
  localparam logic [1:0] CLASS_ACK = 2'd2;

  // router buffer per injection port
  localparam int PORT_BUFFER_FLITS = 32;
  localparam int ESCAPE_RESERVE_FLITS = 3;

  // header flit fields
  localparam int HDR_DEST_LSB = 0;
  localparam int HDR_SRC_TILE_LSB = 8;
  localparam int HDR_SRC_CORE_LSB = 16;
  localparam int HDR_CLASS_LSB = 18;
  localparam int HDR_CHANNEL_LSB = 20;
  localparam int HDR_ROUTE_BIT = 22;
  localparam int HDR_EPOCH_LSB = 24;
  localparam int HDR_TARGET_CORE_LSB = 28;
  localparam int HDR_ADDR_LSB = 32;

  // header beat fields
  localparam int BEAT_ADDR_LSB = 0;
  localparam int BEAT_DEST_LSB = 40;
  localparam int BEAT_TARGET_CORE_LSB = 48;
  localparam int BEAT_EPOCH_LSB = 50;
  localparam int BEAT_PAYLOAD_LSB = 72;

  localparam int EPOCH_BITS = 4;
  // pclk cycles between two RUN writes of the replay
  localparam int EPOCH_HOLD_CYCLES = 512;

  // configuration register indices
  localparam logic [5:0] CFG_TILE_ID = 6'h00;
  localparam logic [5:0] CFG_LINK_ENABLE = 6'h01;
  localparam logic [5:0] CFG_PROMO_LIMIT = 6'h02;
  localparam logic [5:0] CFG_EPOCH = 6'h03;
  localparam logic [5:0] CFG_RUN = 6'h04;
  localparam logic [5:0] CFG_HASH_MASK_BASE = 6'h10;

  // partition status indices
  localparam logic [5:0] STS_QUEUE_LEVEL = 6'h20;
  localparam logic [5:0] STS_STAGE_LEVEL = 6'h21;
  localparam logic [5:0] STS_PROMOTIONS = 6'h22;
  localparam logic [5:0] STS_PORT_FLITS = 6'h23;
  localparam logic [5:0] STS_MBIST_FAIL = 6'h24;

  // partition sizes
  localparam int STAGE_DEPTH_MIN = 3;
  localparam int STAGE_DEPTH_MAX = 5;
  // Acknowledgments are single flits, so their channels fill slot by slot while the router withholds grants.
  localparam int ACK_STAGE_DEPTH = 5;
  localparam int WIDE_PACKET_FLITS = 3;
  localparam int ACK_PACKET_FLITS = 1;
  localparam int WIDE_QUEUE_FLITS = 128;
  localparam int ACK_QUEUE_ENTRIES = 64;
  localparam int ACK_ENTRY_BITS = 64;

  // configuration reset values
  localparam logic [3:0] LINK_ENABLE_RESET = 4'hF;
  localparam logic [7:0] PROMO_LIMIT_RESET = 8'd16;

  function automatic int packet_flits(input logic [1:0] class_id);
    return (class_id == CLASS_ACK) ? 1 : 3;
  endfunction

endpackage
