`timescale 1ns/1ps
// Acknowledgment events from the mesh, one a cycle at most
module mesh_model (
  input  logic       clk,
  output logic       ack_valid,
  output logic [7:0] ack_tile,
  output logic [1:0] ack_core,
  output logic [3:0] ack_epoch
);

  import scoreboard_pkg::*;

  // set by the test: every event held, or those of one core
  bit pause = 0;
  bit hold_core [4] = '{default: 0};
  ack_t extra [$];

  longint delivered = 0;

  // an event that no store asked for, sent ahead of the mesh's own
  function automatic void inject(logic [7:0] tile, logic [1:0] core, logic [3:0] epoch);
    ack_t ack;
    ack.due = cycle;
    ack.tile = tile;
    ack.core = core;
    ack.epoch = epoch;
    ack.tag = 0;
    extra.push_back(ack);
  endfunction

  function automatic bit idle();
    return mesh_acks.size() == 0 && extra.size() == 0;
  endfunction

  function automatic void deliver(ack_t ack);
    ack_valid <= 1;
    ack_tile <= ack.tile;
    ack_core <= ack.core;
    ack_epoch <= ack.epoch;
    delivered++;
    if (!link_reset && ack.epoch == niu_ref_pkg::epoch) begin
      void'(niu_ref_pkg::ledger_ack(ack.core, ack.tile));
      store_acknowledged(ack.core, ack.tag);
    end
  endfunction

  initial begin
    ack_valid = 0;
    ack_tile = 0;
    ack_core = 0;
    ack_epoch = 0;
  end

  always @(negedge clk) begin
    int pick;
    ack_valid <= 0;
    if ($urandom_range(1) == 1) begin
      ack_tile <= 8'($urandom);
      ack_core <= 2'($urandom);
      ack_epoch <= 4'($urandom);
    end
    if (extra.size() > 0) begin
      deliver(extra.pop_front());
    end else if (!pause) begin
      pick = -1;
      foreach (mesh_acks[i]) begin
        if (mesh_acks[i].due <= cycle && !hold_core[mesh_acks[i].core]) begin
          pick = i;
          break;
        end
      end
      if (pick >= 0) begin
        deliver(mesh_acks[pick]);
        mesh_acks.delete(pick);
      end
    end
  end

endmodule
