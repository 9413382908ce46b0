`timescale 1ns/1ps
// Reads and writes of one SRAM inside the power window, printed at the end of the run
module sram_access_count #(
  parameter string KIND = ""
) (
  input logic wclk,
  input logic rclk,
  input logic wen,
  input logic ren
);

  real    from_ns = 0.0;
  longint reads = 0;
  longint writes = 0;

  initial void'($value$plusargs("power_from_ns=%f", from_ns));

  always @(posedge wclk) if (wen === 1'b1 && $realtime >= from_ns) writes++;
  always @(posedge rclk) if (ren === 1'b1 && $realtime >= from_ns) reads++;

  final $display("SRAM %m %s reads %0d writes %0d", KIND, reads, writes);

endmodule

bind fakeregfile_128x64 sram_access_count #(.KIND("128x64")) access_count (.wclk(wclk), .rclk(rclk), .wen(wen_in), .ren(ren_in));
bind fakeregfile_64x64 sram_access_count #(.KIND("64x64")) access_count (.wclk(wclk), .rclk(rclk), .wen(wen_in), .ren(ren_in));
