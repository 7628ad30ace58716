`timescale 1ns/1ps

// One SRAM's clock edges and enables over the power window. The pins settle
// between clock edges in a simulation without delays, so each edge takes the
// values seen at the core clock's falling edge before it.
module power_sram_count #(
  parameter string NAME = ""
) (
  input logic window_open,
  input logic sample,
  input logic clock,
  input logic memory_enable,
  input logic read_enable,
  input logic write_enable
);

  logic enable_before;
  logic read_before;
  logic write_before;
  int edges = 0;
  int enables = 0;
  int reads = 0;
  int writes = 0;
  int unknown = 0;
  int not_low = 0;

  always @(negedge sample) begin
    enable_before = memory_enable;
    read_before = read_enable;
    write_before = write_enable;
  end

  always @(posedge clock) begin
    if (window_open) begin
      edges++;
      if (enable_before === 1'b1) begin
        enables++;
        if (read_before === 1'b1) reads++;
        if (write_before === 1'b1) writes++;
      end else if (enable_before !== 1'b0) begin
        unknown++;
      end
    end
  end

  // A_MEN high or unknown at any time in the window, with or without a clock
  always @(memory_enable or window_open) begin
    if (window_open && memory_enable !== 1'b0) not_low++;
  end

  always @(negedge window_open) begin
    $display("power: sram %s clock_edges %0d enables %0d reads %0d writes %0d unknown %0d not_low %0d",
             NAME, edges, enables, reads, writes, unknown, not_low);
  end

endmodule
