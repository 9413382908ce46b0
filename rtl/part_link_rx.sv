// Core link receiver with class readies and the fence handshake
//
// Every accepted beat is registered here and handed to the packetizer. Each class keeps a flit credit for its queue, and a ready is
// raised only with credit for three flits. A header reaches the credit count two edges after it is accepted, so up to two one-flit
// acknowledgments may be missing from the count when the next is accepted, while a store or reply of three beats has always been
// counted before the next header of its class. Once a packet has started its ready stays high until the last beat. A fence waits until no store accepted before it is
// still in the partition (a store leaves with its tail flit on the flit bus), and is then passed to the ledger until it is answered.
module part_link_rx
  import niu_pkg::*;
(
  input  logic         clk,
  input  logic         link_data_clk,
  input  logic         rst_n,
  input  logic         link_open,

  // core link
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

  // ledger
  output logic         ldg_fence_valid,
  output logic         ldg_fence_all,
  output logic [7:0]   ldg_fence_tile,
  input  logic         ldg_fence_done,

  // accepted beat
  output logic         beat_valid,
  output logic [1:0]   beat_kind,
  output logic         beat_first,
  output logic         beat_last,
  output logic [255:0] beat_data,
  output logic [2:0]   packet_open,

  // queue credit and store departures
  input  logic [2:0]   flit_release,
  input  logic         store_tail_sent,
  output logic         fence_pending
);

  logic       kind_ready;
  logic       accept;
  logic       accept_last;
  logic       accept_first;
  logic [2:0] class_accept;
  logic [2:0] open_next;
  logic [2:0] credit_ok;
  logic       fence_accept;
  logic       fence_answered;
  logic       fence_pending_next;
  logic       store_header;
  logic       stores_clear;
  logic [6:0] stores_inside;
  logic [7:0] credit [3];

  // beat acceptance
  // The ready registers must see a beat on the edge it is accepted, so the handshake terms are decoded ahead of them.
  always_comb begin
    case (cl_kind)
      CLASS_STORE: kind_ready = cl_ready[0];
      CLASS_REPLY: kind_ready = cl_ready[1];
      CLASS_ACK: kind_ready = cl_ready[2];
      default: kind_ready = 1'b0;
    endcase
  end

  assign accept = cl_valid & kind_ready;
  assign accept_last = cl_last | (cl_kind == CLASS_ACK);

  always_comb begin
    case (cl_kind)
      CLASS_STORE: accept_first = ~packet_open[0];
      CLASS_REPLY: accept_first = ~packet_open[1];
      default: accept_first = ~packet_open[2];
    endcase
  end

  for (genvar c = 0; c < 3; c++) begin : g_open
    assign class_accept[c] = accept & (cl_kind == 2'(c));
    assign open_next[c] = class_accept[c] ? ~accept_last : packet_open[c];
  end

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_kind <= CLASS_STORE;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
      packet_open <= '0;
    end else begin
      beat_valid <= accept;
      packet_open <= open_next;
      if (cl_valid) begin
        beat_kind <= cl_kind;
        beat_first <= accept_first;
        beat_last <= accept_last;
      end
    end
  end

  always_ff @(posedge link_data_clk) begin
    beat_data <= cl_data;
  end

  // queue credit per class
  // Releases come late from the queue's admission decision, so they are registered and returned a cycle later, which only delays
  // a ready.
  logic [2:0] release_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_seen <= '0;
    end else begin
      release_seen <= flit_release;
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_credit
    localparam int PACKET = (c == 2) ? ACK_PACKET_FLITS : WIDE_PACKET_FLITS;
    localparam logic [7:0] CAPACITY = (c == 2) ? 8'(ACK_QUEUE_ENTRIES) : 8'(WIDE_QUEUE_FLITS);
    logic reserve;

    assign reserve = beat_valid & beat_first & (beat_kind == 2'(c));
    assign credit_ok[c] = credit[c] >= 8'd3;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[c] <= CAPACITY;
      end else begin
        case ({reserve, release_seen[c]})
          2'b10: credit[c] <= credit[c] - 8'(PACKET);
          2'b01: credit[c] <= credit[c] + 8'd1;
          2'b11: credit[c] <= credit[c] - 8'(PACKET - 1);
          default: credit[c] <= credit[c];
        endcase
      end
    end
  end

  // stores inside the partition
  assign store_header = beat_valid & beat_first & (beat_kind == CLASS_STORE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stores_inside <= '0;
    end else begin
      stores_inside <= stores_inside + {6'd0, store_header} - {6'd0, store_tail_sent};
    end
  end

  // fence
  assign fence_accept = cl_fence_valid & cl_fence_ready;
  assign fence_answered = ldg_fence_valid & ldg_fence_done;
  assign fence_pending_next = fence_accept | (fence_pending & ~fence_answered);
  assign stores_clear = (stores_inside == '0) & ~store_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_pending <= 1'b0;
      cl_fence_ready <= 1'b0;
      cl_fence_done <= 1'b0;
      ldg_fence_valid <= 1'b0;
      ldg_fence_all <= 1'b0;
      ldg_fence_tile <= '0;
    end else begin
      fence_pending <= fence_pending_next;
      cl_fence_ready <= link_open & ~fence_pending_next;
      cl_fence_done <= fence_answered;
      ldg_fence_valid <= fence_pending & ~fence_answered & (ldg_fence_valid | stores_clear);
      if (fence_accept) begin
        ldg_fence_all <= cl_fence_all;
        ldg_fence_tile <= cl_fence_tile;
      end
    end
  end

  // class readies
  // A store may not start while a fence is pending, but a store already started keeps its ready to the last beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cl_ready <= '0;
    end else begin
      cl_ready[0] <= open_next[0] | (link_open & credit_ok[0] & ~fence_pending & ~fence_accept);
      cl_ready[1] <= open_next[1] | (link_open & credit_ok[1]);
      cl_ready[2] <= open_next[2] | (link_open & credit_ok[2]);
    end
  end

endmodule
