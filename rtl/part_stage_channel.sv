// Staging channel: a shift queue of whole packets in flops, with room accounting and the injection request
//
// The head flit sits in slot 0 and the flit behind it in slot 1. A pop is registered before it shifts the slots, so the shift happens
// one cycle after the grant or move that asked for it, and a reader takes the first flit of a packet from slot 0 and every later flit
// from slot 1. Room is allocated for a whole packet when it is admitted and returned for the whole packet when its header shifts out,
// because the rest of a granted or moved packet leaves in the next cycles, one flit a cycle. The request is raised for a header in
// slot 0 (or one written into an empty channel) whose packet is already inside the partition, that is, not still open on the core link.
module part_stage_channel #(
  parameter int DEPTH = 4,
  parameter int DATA_BITS = 256,
  parameter int PACKET_FLITS = 3
) (
  input  logic                 clk,
  input  logic                 slot_clk,
  input  logic                 rst_n,

  // admission and writes
  input  logic                 reserve,
  input  logic                 unreserve,
  input  logic                 write_commit,
  input  logic [DATA_BITS-1:0] write_data,
  input  logic                 write_head,
  input  logic                 write_open,
  input  logic                 link_packet_open,

  // departures
  input  logic                 pop,
  input  logic                 hold_request,

  output logic                 room,
  output logic [2:0]           level,
  output logic [DATA_BITS-1:0] head_data,
  output logic [DATA_BITS-1:0] next_data,
  output logic                 request,
  output logic                 busy,
  output logic                 slot_enable
);

  // A packet must fit the channel, and the counts are three bits wide.
  initial begin : depth_check
    assert (DEPTH >= PACKET_FLITS && DEPTH <= 7);
  end

  localparam logic [2:0] PACKET = 3'(PACKET_FLITS);
  localparam logic [2:0] ROOM_LIMIT = 3'(DEPTH - PACKET_FLITS);
  localparam int SLICE_BITS = 32;
  localparam int SLICES = (DATA_BITS + SLICE_BITS - 1) / SLICE_BITS;

  logic [DEPTH-1:0][DATA_BITS-1:0] slot_data;
  logic [DEPTH-1:0]                slot_first;
  logic [2:0]                      count;
  logic [2:0]                      allocated;
  logic                            open_packet;
  logic                            later_header;
  logic                            head_ready;
  logic                            write_ready;

  // registered pop
  // One copy per 32-bit slice of the slots and one for the counts and flags, so that no copy drives more than a slice.
  logic [SLICES:0] pop_copy;
  logic            popped;
  logic            header_popped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_copy <= '0;
    end else begin
      pop_copy <= {(SLICES + 1){pop}};
    end
  end

  assign popped = pop_copy[SLICES];

  // Slot 0 still holds the flit of a registered pop, so its flag tells a header from a later flit.
  assign header_popped = popped & slot_first[0];

  // counts
  // The write port loads the slot past the last flit in every clocked cycle, where nothing reads it until a commit counts it, so
  // only the count and the clock gate wait for the commit. The commit and the reservations come late from the channel choice and the
  // grant, so they only select among counts formed ahead.
  logic [2:0] count_kept;
  logic [2:0] count_added;
  logic [2:0] allocated_kept;

  assign count_kept = popped ? count - 3'd1 : count;
  assign count_added = popped ? count : count + 3'd1;
  assign allocated_kept = header_popped ? allocated - PACKET : allocated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      allocated <= '0;
    end else begin
      count <= write_commit ? count_added : count_kept;
      if (reserve) begin
        allocated <= allocated_kept + PACKET;
      end else if (unreserve) begin
        allocated <= allocated_kept - PACKET;
      end else begin
        allocated <= allocated_kept;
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

  // A claim and its give-back never meet in one cycle. Room comes back for a whole packet when its header shifts out, so the
  // accounting rests on three things that these checks watch: only a header carries the first flag, the later flits of a granted or
  // moved packet leave in the next cycles, and a commit never finds the channel full.
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(reserve && unreserve));
      assert (!(header_popped && allocated < PACKET));
      assert (!(unreserve && allocated_kept < PACKET));
      assert (!(popped && count == '0));
      assert (!(write_commit && !popped && count == 3'(DEPTH)));
      assert (allocated <= 3'(DEPTH) && count <= 3'(DEPTH));
    end
  end

  assign room = allocated <= ROOM_LIMIT;
  assign level = count;
  assign busy = (allocated != '0) | (count != '0);
  assign slot_enable = write_commit | popped;

  // slots
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic write_here;
    logic write_here_after_pop;
    logic later_flit;

    assign write_here = count == 3'(i);
    assign write_here_after_pop = count == 3'(i + 1);
    assign later_flit = (i < DEPTH - 1) && (3'(i + 1) < count);

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      localparam int LOW = s * SLICE_BITS;
      localparam int WIDTH = (DATA_BITS - LOW < SLICE_BITS) ? DATA_BITS - LOW : SLICE_BITS;
      logic load_write;
      logic load_shift;

      assign load_write = pop_copy[s] ? write_here_after_pop : write_here;
      assign load_shift = pop_copy[s] & later_flit;

      always_ff @(posedge slot_clk) begin
        if (load_write) begin
          slot_data[i][LOW +: WIDTH] <= write_data[LOW +: WIDTH];
        end else if (load_shift) begin
          slot_data[i][LOW +: WIDTH] <= slot_data[(i + 1) % DEPTH][LOW +: WIDTH];
        end
      end
    end

    if (PACKET_FLITS > 1) begin : g_flags
      always_ff @(posedge slot_clk) begin
        if (popped ? write_here_after_pop : write_here) begin
          slot_first[i] <= write_head;
        end else if (popped & later_flit) begin
          slot_first[i] <= slot_first[(i + 1) % DEPTH];
        end
      end
    end else begin : g_single
      assign slot_first[i] = 1'b1;
    end
  end

  assign head_data = slot_data[0];
  assign next_data = slot_data[1];

  // open packet
  // Only the youngest packet of the class can still be open on the link, so a later header in the channel means the head packet is whole.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_packet <= 1'b0;
    end else begin
      open_packet <= link_packet_open & (open_packet | (write_commit & write_head & write_open));
    end
  end

  always_comb begin
    later_header = 1'b0;
    for (int i = 1; i < DEPTH; i++) begin
      if (3'(i) < count) begin
        later_header = later_header | slot_first[i];
      end
    end
  end

  // request
  // The header of a popped packet stays in slot 0 for the cycle of its registered pop, so that cycle raises no request either.
  assign head_ready = (count != '0) & slot_first[0] & (~(open_packet & link_packet_open) | later_header);
  assign write_ready = (count == '0) & write_commit & write_head & ~write_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= ~hold_request & ~pop & ~popped & (head_ready | write_ready);
    end
  end

endmodule
