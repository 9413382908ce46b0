`timescale 1ns/1ps
// Reference model of the injection unit as seen at its ports
package niu_ref_pkg;

  localparam int PACKET_FLITS_LONG = 3;
  localparam int PORT_FLITS = 32;
  localparam int ESCAPE_RESERVE = 3;
  localparam int SWEEP_CYCLES = 128;
  localparam int EPOCH_HOLD = 512;
  localparam real PCLK_NS = 5.0;
  localparam real EPOCH_REUSE_NS = 15.0 * EPOCH_HOLD * PCLK_NS;

  // configuration copies in the clk domain, as used by the partitions
  logic [7:0]  tile_id = 0;
  logic [39:0] hash_mask [8] = '{default: 0};
  logic [3:0]  epoch = 0;

  // configuration as held by the APB block
  logic [31:0] apb_reg [32] = '{default: 0};

  // EPOCH in the APB block, and whether a RUN write has gone out since it advanced
  logic [3:0]  apb_epoch = 0;
  bit          epoch_used = 0;

  // ledger: current-epoch stores sent and not yet acknowledged
  int ledger_count [4][256] = '{default: '{default: 0}};
  bit ledger_error = 0;

  function automatic int packet_length(int class_id);
    return (class_id == 2) ? 1 : PACKET_FLITS_LONG;
  endfunction

  function automatic logic [31:0] apb_reset_value(int index);
    case (index)
      1: return 32'hF;
      2: return 32'd16;
      default: return 32'd0;
    endcase
  endfunction

  // presetn alone: EPOCH is kept
  function automatic void reset_apb_copy();
    for (int i = 0; i < 32; i++) apb_reg[i] = apb_reset_value(i);
    apb_reg[3] = {28'd0, apb_epoch};
  endfunction

  // presetn and rst_n together
  function automatic void power_up_epoch();
    apb_epoch = 0;
    epoch_used = 0;
    apb_reg[3] = 0;
  endfunction

  function automatic void epoch_at_rst_n();
    if (epoch_used) apb_epoch++;
    epoch_used = 0;
    apb_reg[3] = {28'd0, apb_epoch};
  endfunction

  function automatic void run_written();
    epoch_used = 1;
  endfunction

  // copy the APB values into the clk domain, as the replay does
  function automatic void replay();
    tile_id = apb_reg[0][7:0];
    epoch = apb_epoch;
    for (int k = 0; k < 8; k++) hash_mask[k] = {apb_reg[17 + 2 * k][7:0], apb_reg[16 + 2 * k]};
  endfunction

  function automatic void clear_ledger();
    for (int c = 0; c < 4; c++)
      for (int t = 0; t < 256; t++)
        ledger_count[c][t] = 0;
  endfunction

  // address hash
  function automatic logic [7:0] hash_tile(logic [39:0] address);
    logic [7:0] tile;
    for (int k = 0; k < 8; k++) tile[k] = ^(address & hash_mask[k]);
    return tile;
  endfunction

  // An address that hashes to the given tile. Bits [39:32] of the masks
  // form a unit upper triangular matrix (mask k holds bit 32+k and may hold
  // higher ones), so the high address bits are solved from bit 39 down.
  function automatic logic [39:0] address_for_tile(logic [7:0] tile, logic [31:0] low);
    logic [39:0] address;
    address = {8'h00, low};
    for (int k = 7; k >= 0; k--) address[32 + k] = tile[k] ^ (^(address & hash_mask[k] & ~(40'd1 << (32 + k))));
    return address;
  endfunction

  // Header flit with channel and route kind left at 0. The router model
  // fills them from the VC that carried the packet.
  function automatic logic [255:0] header_flit(int class_id, int core, logic [255:0] beat);
    logic [255:0] flit;
    flit = '0;
    flit[15:8] = tile_id;
    flit[17:16] = core[1:0];
    flit[19:18] = class_id[1:0];
    case (class_id)
      0: begin
        flit[7:0] = hash_tile(beat[39:0]);
        flit[27:24] = epoch;
        flit[71:32] = beat[39:0];
        flit[255:72] = beat[255:72];
      end
      1: begin
        flit[7:0] = beat[47:40];
        flit[27:24] = epoch;
        flit[71:32] = beat[39:0];
        flit[255:72] = beat[255:72];
      end
      default: begin
        flit[7:0] = beat[47:40];
        flit[27:24] = beat[53:50];
        flit[29:28] = beat[49:48];
        flit[63:32] = beat[31:0];
      end
    endcase
    return flit;
  endfunction

  function automatic logic [255:0] with_channel(logic [255:0] flit, int channel);
    logic [255:0] result;
    result = flit;
    result[21:20] = channel[1:0];
    result[22] = (channel != 0);
    return result;
  endfunction

  // Credit reservation on one port: free count and flits held per escape VC.
  function automatic int shared_free(int free, int escape_held [3]);
    int shared;
    shared = free;
    for (int c = 0; c < 3; c++) shared -= (escape_held[c] < ESCAPE_RESERVE) ? ESCAPE_RESERVE - escape_held[c] : 0;
    return shared;
  endfunction

  function automatic bit grant_allowed(int free, int escape_held [3], int vc);
    int class_id;
    int length;
    int shared;
    int unused;
    class_id = vc / 3;
    length = packet_length(class_id);
    shared = shared_free(free, escape_held);
    if (vc % 3 != 0) return shared >= length;
    unused = (escape_held[class_id] < ESCAPE_RESERVE) ? ESCAPE_RESERVE - escape_held[class_id] : 0;
    return unused + shared >= length;
  endfunction

  // Ledger updates. Returns 1 when the count was already zero.
  function automatic void ledger_store(int core, int tile);
    ledger_count[core][tile]++;
  endfunction

  function automatic bit ledger_ack(int core, int tile);
    if (ledger_count[core][tile] == 0) begin
      ledger_error = 1;
      return 1;
    end
    ledger_count[core][tile]--;
    return 0;
  endfunction

  // PROMOTIONS counts the moves whose first edge d+1 comes after the edge w
  // that applies the last PROMO_LIMIT write (or rst_n), and holds at 65,535.
  localparam longint PROMOTIONS_MAX = 65535;

  // A packet accepted at edge a with back-to-back beats is staged at a+3.
  // With no shared credit its request is dropped at d = a+3+PROMO_LIMIT
  // (limit 0 acts as 1) unless the move before it or the escape room holds
  // it back. A later move waits for the one before it to end and, for a
  // three-flit packet, for the escape room that the header before it gives
  // back when it shifts out. The escape request rises at d+1 when the escape
  // channel is empty at d, and otherwise one edge after the last flit ahead
  // of the packet shifts out. A request that meets no other has its grant
  // loaded at the next edge and its header at the router port at the third.
  localparam int ACCEPT_TO_STAGE = 3;
  localparam int REQUEST_TO_PORT = 3;

  function automatic void move_edges(int class_id, int limit, longint accepts [$], ref longint drops [$],
                                     ref longint requests [$]);
    int length;
    longint drop;
    longint last_out;
    length = packet_length(class_id);
    drops.delete();
    requests.delete();
    foreach (accepts[i]) begin
      drop = accepts[i] + ACCEPT_TO_STAGE + (limit > 1 ? limit : 1);
      last_out = 0;
      if (i > 0) begin
        longint grant;
        grant = requests[i - 1] + 1;
        if (drop < drops[i - 1] + length + 1) drop = drops[i - 1] + length + 1;
        if (length > 1 && drop < grant + 3) drop = grant + 3;
        last_out = grant + 1 + length;
      end
      drops.push_back(drop);
      requests.push_back(last_out <= drop ? drop + 1 : last_out + 1);
    end
  endfunction

  // The restart's moves all enter an empty escape channel, so each header
  // reaches the router port three edges after d+1. A packet that has already
  // waited past a lowered limit drops its request at w+2, because the timer
  // loads after w read the new limit, so its move starts at w+3. The bench
  // takes w from such a packet's header and compares it with other moves'
  // headers: d+1 - w = (header - its header) + 3.
  localparam int MOVE_TO_PORT = REQUEST_TO_PORT;
  localparam int LOWERED_LIMIT_MOVE = 3;

  // escape packets of each partition when PROMO_LIMIT was last written
  longint escape_at_restart [4] = '{default: 0};

  function automatic bit move_counted(longint first_edge, longint write_edge);
    return first_edge > write_edge;
  endfunction

  function automatic logic [15:0] promotions_reading(longint moves);
    return (moves > PROMOTIONS_MAX) ? 16'hFFFF : 16'(moves);
  endfunction

  function automatic void restart_promotions(int part, longint escape_packets);
    escape_at_restart[part] = escape_packets;
  endfunction

  // PROMOTIONS where every packet on an escape VC was moved there
  function automatic logic [15:0] promotions_of_escapes(int part, longint escape_packets);
    return promotions_reading(escape_packets - escape_at_restart[part]);
  endfunction

  function automatic int core_total(int core);
    int total;
    total = 0;
    for (int t = 0; t < 256; t++) total += ledger_count[core][t];
    return total;
  endfunction

endpackage
