// Network injection partition for one core
//
// Beats from the core link pass a registered receiver and a two-stage packetizer, then either wait in their class queue or go
// straight into a staging channel. Each class stages packets in an escape and two adaptive channels, and requests a grant for each
// staged head packet. The top's grant selects the head flit onto the partition's flit bus. Clocks are gated at the partition root,
// per class and per channel.
module niu_part
  import niu_pkg::*;
#(
  parameter int STAGE_DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [1:0]   part_id,

  input  logic         cl_valid,
  input  logic [1:0]   cl_kind,
  input  logic         cl_last,
  input  logic [255:0] cl_data,
  output logic [2:0]   cl_ready,
  input  logic         cl_fence_valid,
  input  logic         cl_fence_all,
  input  logic [7:0]   cl_fence_tile,
  output logic         cl_fence_ready,
  output logic         cl_fence_done,

  output logic [8:0]   inj_req,
  input  logic         inj_grant_valid,
  input  logic [3:0]   inj_grant_chan,
  input  logic         inj_grant_port,
  output logic         inj_flit_valid,
  output logic [3:0]   inj_flit_vc,
  output logic         inj_flit_head,
  output logic         inj_flit_tail,
  output logic [255:0] inj_flit_data,

  output logic         ldg_fence_valid,
  output logic         ldg_fence_all,
  output logic [7:0]   ldg_fence_tile,
  input  logic         ldg_fence_done,

  input  logic         cfg_wr_valid,
  input  logic [5:0]   cfg_wr_addr,
  input  logic [31:0]  cfg_wr_data,
  input  logic [5:0]   cfg_rd_addr,
  output logic [31:0]  cfg_rd_data,

  input  logic         mbist_active,
  input  logic         mbist_write,
  input  logic         mbist_read,
  input  logic [6:0]   mbist_addr,
  input  logic         mbist_data,
  input  logic         mbist_clear,
  output logic [8:0]   mbist_fail
);

  // A three-flit packet must fit an adaptive channel, or stores and replies would only ever use the escape channel.
  initial begin : depth_check
    assert (STAGE_DEPTH >= STAGE_DEPTH_MIN && STAGE_DEPTH <= STAGE_DEPTH_MAX);
  end

  // clocks
  logic       root_clk;
  logic [2:0] class_clk;
  logic [8:0] channel_clk;
  logic [2:0] read_data_clk;
  logic       link_data_clk;
  logic       root_enable;
  logic [2:0] class_enable;
  logic [8:0] channel_enable;
  logic [2:0] read_data_enable;

  // configuration
  logic [1:0]       core_id;
  logic [7:0]       tile_id;
  logic [3:0]       epoch;
  logic [7:0][39:0] hash_mask;
  logic [7:0]       promo_threshold;
  logic             link_open;
  logic             config_busy;

  // link and packetizer
  logic         beat_valid;
  logic [1:0]   beat_kind;
  logic         beat_first;
  logic         beat_last;
  logic [255:0] beat_data;
  logic [2:0]   packet_open;
  logic         fence_pending;
  logic [2:0]   flit_valid;
  logic         flit_head;
  logic         flit_tail;
  logic [255:0] flit_data;
  logic         packetizer_busy;

  // classes
  logic [2:0]        flit_release;
  logic [2:0]        promoted;
  logic [2:0][7:0]   queue_level;
  logic [8:0][2:0]   stage_level;
  logic [8:0]        request;
  logic [8:0]        send_pop;
  logic [8:0]        grant_hit;
  logic [1:0][2:0][255:0] wide_head_data;
  logic [1:0][2:0][255:0] wide_next_data;
  logic [2:0][63:0]  ack_head_data;
  logic [2:0][63:0]  ack_next_data;

  // injection
  logic        store_tail_sent;
  logic [15:0] port0_flits;
  logic [15:0] port1_flits;
  logic        injector_busy;

  // memory test inputs
  logic       test_active;
  logic       test_write;
  logic       test_read;
  logic [6:0] test_addr;
  logic       test_data;
  logic       test_clear;

  // Scan chains are stitched after placement, so the scan pins are left open here. Acknowledgments are one flit, so nothing reads
  // their slot 1.
  logic unused_test;

  assign unused_test = ^{test_mode, scan_in, ack_next_data};
  assign scan_out = '0;

  // local resets
  // The reset input is registered once here, in one copy per unit, so each copy drives only its own unit. The configuration replay
  // starts several pclk cycles after reset ends, so the extra cycle of reset loses no write.
  localparam int RESET_CLOCKING = 0;
  localparam int RESET_CONFIG = 1;
  localparam int RESET_LINK = 2;
  localparam int RESET_PACKETIZER = 3;
  localparam int RESET_CLASS = 4;
  localparam int RESET_INJECTOR = 19;
  localparam int RESET_TEST = 20;

  // Each class takes five copies: its queue, its promotion and each of its channels.
  logic [20:0] unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= {21{rst_n}};
  end

  // clock gates
  assign root_enable = beat_valid | packetizer_busy | (class_enable != '0) | injector_busy | fence_pending | config_busy;

  part_clocking u_clocking (
    .clk(clk),
    .rst_n(unit_rst_n[RESET_CLOCKING]),
    .scan_en(scan_en),
    .root_enable(root_enable),
    .class_enable(class_enable),
    .channel_enable(channel_enable),
    .read_data_enable(read_data_enable),
    .link_data_enable(cl_valid),
    .root_clk(root_clk),
    .class_clk(class_clk),
    .channel_clk(channel_clk),
    .read_data_clk(read_data_clk),
    .link_data_clk(link_data_clk)
  );

  // configuration and status
  part_config u_config (
    .clk(clk),
    .root_clk(root_clk),
    .rst_n(unit_rst_n[RESET_CONFIG]),
    .cfg_wr_valid(cfg_wr_valid),
    .cfg_wr_addr(cfg_wr_addr),
    .cfg_wr_data(cfg_wr_data),
    .cfg_rd_addr(cfg_rd_addr),
    .cfg_rd_data(cfg_rd_data),
    .part_id(part_id),
    .core_id(core_id),
    .tile_id(tile_id),
    .epoch(epoch),
    .hash_mask(hash_mask),
    .promo_threshold(promo_threshold),
    .link_open(link_open),
    .busy(config_busy),
    .store_queue_level(queue_level[0]),
    .reply_queue_level(queue_level[1]),
    .ack_queue_level(queue_level[2][6:0]),
    .stage_level(stage_level),
    .promoted(promoted),
    .port0_flits(port0_flits),
    .port1_flits(port1_flits),
    .mbist_fail(mbist_fail)
  );

  // link receiver
  part_link_rx u_link_rx (
    .clk(clk),
    .link_data_clk(link_data_clk),
    .rst_n(unit_rst_n[RESET_LINK]),
    .link_open(link_open),
    .cl_valid(cl_valid),
    .cl_kind(cl_kind),
    .cl_last(cl_last),
    .cl_data(cl_data),
    .cl_ready(cl_ready),
    .cl_fence_valid(cl_fence_valid),
    .cl_fence_all(cl_fence_all),
    .cl_fence_tile(cl_fence_tile),
    .cl_fence_ready(cl_fence_ready),
    .cl_fence_done(cl_fence_done),
    .ldg_fence_valid(ldg_fence_valid),
    .ldg_fence_all(ldg_fence_all),
    .ldg_fence_tile(ldg_fence_tile),
    .ldg_fence_done(ldg_fence_done),
    .beat_valid(beat_valid),
    .beat_kind(beat_kind),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_data(beat_data),
    .packet_open(packet_open),
    .flit_release(flit_release),
    .store_tail_sent(store_tail_sent),
    .fence_pending(fence_pending)
  );

  // packetizer
  part_packetizer u_packetizer (
    .clk(root_clk),
    .rst_n(unit_rst_n[RESET_PACKETIZER]),
    .tile_id(tile_id),
    .part_id(core_id),
    .epoch(epoch),
    .hash_mask(hash_mask),
    .beat_valid(beat_valid),
    .beat_kind(beat_kind),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_data(beat_data),
    .flit_valid(flit_valid),
    .flit_head(flit_head),
    .flit_tail(flit_tail),
    .flit_data(flit_data),
    .busy(packetizer_busy)
  );

  // memory test inputs, ungated
  always_ff @(posedge clk) begin
    if (!unit_rst_n[RESET_TEST]) begin
      test_active <= 1'b0;
      test_write <= 1'b0;
      test_read <= 1'b0;
      test_addr <= '0;
      test_data <= 1'b0;
      test_clear <= 1'b0;
    end else begin
      test_active <= mbist_active;
      test_write <= mbist_write;
      test_read <= mbist_read;
      test_addr <= mbist_addr;
      test_data <= mbist_data;
      test_clear <= mbist_clear;
    end
  end

  // stores and replies
  for (genvar c = 0; c < 2; c++) begin : g_wide
    part_class_stage #(
      .STAGE_DEPTH(STAGE_DEPTH),
      .PACKET_FLITS(WIDE_PACKET_FLITS),
      .DATA_BITS(FLIT_BITS),
      .ADDR_BITS(7)
    ) u_class (
      .clk(class_clk[c]),
      .channel_clk(channel_clk[3 * c +: 3]),
      .read_data_clk(read_data_clk[c]),
      .sram_clk(clk),
      .rst_n(unit_rst_n[RESET_CLASS + 5 * c +: 5]),
      .scan_en(scan_en),
      .promo_threshold(promo_threshold),
      .in_valid(flit_valid[c]),
      .in_head(flit_head),
      .in_tail(flit_tail),
      .in_data(flit_data),
      .link_packet_open(packet_open[c]),
      .send_pop(send_pop[3 * c +: 3]),
      .grant_hit(grant_hit[3 * c +: 3]),
      .request(request[3 * c +: 3]),
      .head_data(wide_head_data[c]),
      .next_data(wide_next_data[c]),
      .flit_release(flit_release[c]),
      .promoted(promoted[c]),
      .queue_level(queue_level[c]),
      .stage_level(stage_level[3 * c +: 3]),
      .class_enable(class_enable[c]),
      .channel_enable(channel_enable[3 * c +: 3]),
      .read_data_enable(read_data_enable[c]),
      .mbist_active(test_active),
      .mbist_write(test_write),
      .mbist_read(test_read),
      .mbist_addr(test_addr),
      .mbist_data(test_data),
      .mbist_clear(test_clear),
      .mbist_fail(mbist_fail[4 * c +: 4])
    );
  end

  // acknowledgments, 64-bit entries
  part_class_stage #(
    .STAGE_DEPTH(ACK_STAGE_DEPTH),
    .PACKET_FLITS(ACK_PACKET_FLITS),
    .DATA_BITS(ACK_ENTRY_BITS),
    .ADDR_BITS(6)
  ) u_ack_class (
    .clk(class_clk[2]),
    .channel_clk(channel_clk[8:6]),
    .read_data_clk(read_data_clk[2]),
    .sram_clk(clk),
    .rst_n(unit_rst_n[RESET_CLASS + 10 +: 5]),
    .scan_en(scan_en),
    .promo_threshold(promo_threshold),
    .in_valid(flit_valid[CLASS_ACK]),
    .in_head(flit_head),
    .in_tail(flit_tail),
    .in_data(flit_data[ACK_ENTRY_BITS-1:0]),
    .link_packet_open(packet_open[2]),
    .send_pop(send_pop[8:6]),
    .grant_hit(grant_hit[8:6]),
    .request(request[8:6]),
    .head_data(ack_head_data),
    .next_data(ack_next_data),
    .flit_release(flit_release[2]),
    .promoted(promoted[2]),
    .queue_level(queue_level[2]),
    .stage_level(stage_level[8:6]),
    .class_enable(class_enable[2]),
    .channel_enable(channel_enable[8:6]),
    .read_data_enable(read_data_enable[2]),
    .mbist_active(test_active),
    .mbist_write(test_write),
    .mbist_read(test_read),
    .mbist_addr(test_addr),
    .mbist_data(test_data),
    .mbist_clear(test_clear),
    .mbist_fail(mbist_fail[8])
  );

  assign inj_req = request;

  // injection
  part_injector u_injector (
    .clk(root_clk),
    .rst_n(unit_rst_n[RESET_INJECTOR]),
    .inj_grant_valid(inj_grant_valid),
    .inj_grant_chan(inj_grant_chan),
    .inj_grant_port(inj_grant_port),
    .wide_head_data(wide_head_data),
    .wide_next_data(wide_next_data),
    .ack_head_data(ack_head_data),
    .send_pop(send_pop),
    .grant_hit(grant_hit),
    .inj_flit_valid(inj_flit_valid),
    .inj_flit_vc(inj_flit_vc),
    .inj_flit_head(inj_flit_head),
    .inj_flit_tail(inj_flit_tail),
    .inj_flit_data(inj_flit_data),
    .store_tail_sent(store_tail_sent),
    .port0_flits(port0_flits),
    .port1_flits(port1_flits),
    .busy(injector_busy)
  );

endmodule
