`timescale 1ns/1ps
// JTAG controller driving the TAP
module jtag_driver (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  import scoreboard_pkg::*;

  initial begin
    tms = 1;
    tdi = 0;
  end

  task automatic step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic move(input bit tms_value);
    logic unused;
    step(tms_value, 0, unused);
  endtask

  // Test-Logic-Reset, then Run-Test/Idle
  task automatic reset_tap();
    repeat (5) move(1);
    move(0);
  endtask

  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    move(1);
    move(1);
    move(0);
    move(0);
    for (int i = 0; i < 4; i++) step(i == 3, code[i], captured[i]);
    move(1);
    move(0);
  endtask

  task automatic shift_dr(input int bits, input logic [63:0] value, output logic [63:0] captured);
    captured = '0;
    move(1);
    move(0);
    move(0);
    for (int i = 0; i < bits; i++) step(i == bits - 1, value[i], captured[i]);
    move(1);
    move(0);
  endtask

  // shift a data register and wait in Pause-DR, so that the update can be
  // placed later at a chosen time
  task automatic shift_dr_pause(input int bits, input logic [63:0] value, output logic [63:0] captured);
    captured = '0;
    move(1);
    move(0);
    move(0);
    for (int i = 0; i < bits; i++) step(i == bits - 1, value[i], captured[i]);
    move(0);
  endtask

  // from Pause-DR through Update-DR to Run-Test/Idle; returns at the tck edge
  // that acts on the update
  task automatic update_dr();
    move(1);
    move(1);
    move(0);
  endtask

  task automatic instruction(input logic [3:0] code);
    logic [3:0] captured;
    shift_ir(code, captured);
    if (captured[1:0] !== 2'b01) fail($sformatf("TAP instruction capture reads %b, expected xx01", captured));
  endtask

endmodule
