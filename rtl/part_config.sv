// Configuration copies and status reads
//
// Broadcast writes are captured on the ungated clock and applied to the copies one cycle later, which keeps the root gate open for that
// cycle. A status read is a registered address, a select, and a registered result, so the data follows the address by two cycles.
module part_config
  import niu_pkg::*;
(
  input  logic             clk,
  input  logic             root_clk,
  input  logic             rst_n,

  input  logic             cfg_wr_valid,
  input  logic [5:0]       cfg_wr_addr,
  input  logic [31:0]      cfg_wr_data,
  input  logic [5:0]       cfg_rd_addr,
  output logic [31:0]      cfg_rd_data,
  input  logic [1:0]       part_id,

  // copies
  output logic [1:0]       core_id,
  output logic [7:0]       tile_id,
  output logic [3:0]       epoch,
  output logic [7:0][39:0] hash_mask,
  output logic [7:0]       promo_threshold,
  output logic             link_open,
  output logic             busy,

  // status
  input  logic [7:0]       store_queue_level,
  input  logic [7:0]       reply_queue_level,
  input  logic [6:0]       ack_queue_level,
  input  logic [26:0]      stage_level,
  input  logic [2:0]       promoted,
  input  logic [15:0]      port0_flits,
  input  logic [15:0]      port1_flits,
  input  logic [8:0]       mbist_fail
);

  logic        write_valid;
  logic [5:0]  write_addr;
  logic [31:0] write_data;
  logic [5:0]  read_addr;
  logic [31:0] read_value;
  logic [3:0]  link_enable;
  logic [7:0]  promo_limit;
  logic        run;
  logic [7:0]  promotions_low [3];
  logic [7:0]  promotions_high_byte [3];
  logic [2:0]  promotions_carry;
  logic [7:0]  promotions_low_seen [3];
  logic [9:0]  promotions_low_sum;
  logic [9:0]  promotions_high_sum;
  logic [11:0] promotions_high;
  logic [15:0] promotions;

  // capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= cfg_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_wr_valid) begin
      write_addr <= cfg_wr_addr;
      write_data <= cfg_wr_data;
    end
    core_id <= part_id;
  end

  // A write is applied, and a promotion reaches the status count, on the gated clock, so both hold the root gate open meanwhile.
  logic [3:0] promotions_settling;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      promotions_settling <= '0;
    end else begin
      promotions_settling <= {promotions_settling[2:0], promoted != '0};
    end
  end

  assign busy = write_valid | (promotions_settling != '0);

  // copies
  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      tile_id <= '0;
      link_enable <= LINK_ENABLE_RESET;
      promo_limit <= PROMO_LIMIT_RESET;
      promo_threshold <= PROMO_LIMIT_RESET - 8'd1;
      epoch <= '0;
      run <= 1'b0;
      hash_mask <= '0;
    end else if (write_valid) begin
      case (write_addr)
        CFG_TILE_ID: tile_id <= write_data[7:0];
        CFG_LINK_ENABLE: link_enable <= write_data[3:0];
        CFG_PROMO_LIMIT: begin
          promo_limit <= write_data[7:0];
          promo_threshold <= (write_data[7:0] == 8'd0) ? 8'd0 : write_data[7:0] - 8'd1;
        end
        CFG_EPOCH: epoch <= write_data[3:0];
        CFG_RUN: run <= write_data[0];
        default: begin
          for (int k = 0; k < 8; k++) begin
            if (write_addr == CFG_HASH_MASK_BASE + 6'(2 * k)) begin
              hash_mask[k][31:0] <= write_data;
            end
            if (write_addr == CFG_HASH_MASK_BASE + 6'(2 * k + 1)) begin
              hash_mask[k][39:32] <= write_data[7:0];
            end
          end
        end
      endcase
    end
  end

  assign link_open = run & link_enable[core_id];

  // promotions since reset or since the last PROMO_LIMIT write, saturating
  // Each class counts its own moves, at most one every other cycle, in two bytes with a registered carry between them, and a copy of
  // the low byte one cycle late pairs with the high byte to give a consistent value. The three counts are added bytewise over two
  // register stages, so the status lags the moves by four cycles. The sum saturates exactly when a single count would have.
  // A PROMO_LIMIT write clears every stage at the edge that applies the new limit, so the cut is by edge. The moves of the next two
  // edges were still decided under the old limit and are counted.
  logic promotions_restart;

  assign promotions_restart = write_valid & (write_addr == CFG_PROMO_LIMIT);

  for (genvar c = 0; c < 3; c++) begin : g_promotions
    logic saturated;

    assign saturated = (promotions_low[c] == 8'hFF) & (promotions_high_byte[c] == 8'hFF);

    always_ff @(posedge root_clk) begin
      if (!rst_n || promotions_restart) begin
        promotions_low[c] <= '0;
        promotions_high_byte[c] <= '0;
        promotions_carry[c] <= 1'b0;
        promotions_low_seen[c] <= '0;
      end else begin
        promotions_carry[c] <= 1'b0;
        if (promoted[c] && !saturated) begin
          promotions_low[c] <= promotions_low[c] + 8'd1;
          promotions_carry[c] <= promotions_low[c] == 8'hFF;
        end
        if (promotions_carry[c]) begin
          promotions_high_byte[c] <= promotions_high_byte[c] + 8'd1;
        end
        promotions_low_seen[c] <= promotions_low[c];
      end
    end
  end

  assign promotions_high = {2'd0, promotions_high_sum} + {10'd0, promotions_low_sum[9:8]};

  always_ff @(posedge root_clk) begin
    if (!rst_n || promotions_restart) begin
      promotions_low_sum <= '0;
      promotions_high_sum <= '0;
      promotions <= '0;
    end else begin
      promotions_low_sum <= 10'(promotions_low_seen[0]) + 10'(promotions_low_seen[1]) + 10'(promotions_low_seen[2]);
      promotions_high_sum <= 10'(promotions_high_byte[0]) + 10'(promotions_high_byte[1]) + 10'(promotions_high_byte[2]);
      promotions <= (promotions_high[11:8] != 4'd0) ? 16'hFFFF : {promotions_high[7:0], promotions_low_sum[7:0]};
    end
  end

  // status read
  always_comb begin
    read_value = '0;
    case (read_addr)
      CFG_TILE_ID: read_value[7:0] = tile_id;
      CFG_LINK_ENABLE: read_value[3:0] = link_enable;
      CFG_PROMO_LIMIT: read_value[7:0] = promo_limit;
      CFG_EPOCH: read_value[3:0] = epoch;
      CFG_RUN: read_value[0] = run;
      STS_QUEUE_LEVEL: read_value[22:0] = {ack_queue_level, reply_queue_level, store_queue_level};
      STS_STAGE_LEVEL: read_value[26:0] = stage_level;
      STS_PROMOTIONS: read_value[15:0] = promotions;
      STS_PORT_FLITS: read_value = {port1_flits, port0_flits};
      STS_MBIST_FAIL: read_value[8:0] = mbist_fail;
      default: begin
        for (int k = 0; k < 8; k++) begin
          if (read_addr == CFG_HASH_MASK_BASE + 6'(2 * k)) begin
            read_value = hash_mask[k][31:0];
          end
          if (read_addr == CFG_HASH_MASK_BASE + 6'(2 * k + 1)) begin
            read_value[7:0] = hash_mask[k][39:32];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_addr <= '0;
      cfg_rd_data <= '0;
    end else begin
      read_addr <= cfg_rd_addr;
      cfg_rd_data <= read_value;
    end
  end

endmodule
