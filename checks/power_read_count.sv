`timescale 1ns/1ps

// Pattern reads of one lane while the testbench measures its reads per
// compared word: from the lane's acknowledge of a counter clear to the
// testbench's first read of L_READS after words were compared, with the
// stream stopped at both ends. Reads
// are the edges at which a bank's A_MEN is high, and compared words those at
// which rx_valid is high.
module power_read_count #(
  parameter int LANE = 0
) (
  input logic sample,
  input logic clk,
  input logic rx_valid,
  input logic lreg_req,
  input logic lreg_write,
  input logic [11:0] lreg_addr,
  input logic [31:0] lreg_wdata,
  input logic lreg_ack,
  input logic [31:0] lreg_rdata,
  input logic even_enable,
  input logic odd_enable
);

  localparam logic [11:0] L_CONTROL = 12'h000;
  localparam logic [11:0] L_LENGTH = 12'h008;
  localparam logic [11:0] L_READS = 12'h058;
  localparam logic [11:0] L_CYCLES = 12'h05C;
  localparam int CONTROL_CLEAR = 2;

  logic valid_before;
  logic even_before;
  logic odd_before;
  int length = 0;
  bit measuring = 0;
  bit answer_reads = 0;
  bit answer_cycles = 0;
  int words;
  int even_reads;
  int odd_reads;
  int unknown;
  logic [31:0] counted_reads;

  // register bus and pins as they stand in the middle of each cycle
  always @(negedge sample) begin
    valid_before = rx_valid;
    even_before = even_enable;
    odd_before = odd_enable;
    if (lreg_ack === 1'b1 && lreg_write === 1'b1 && lreg_addr == L_LENGTH) length = int'(lreg_wdata[16:0]);
    if (lreg_ack === 1'b1 && lreg_write === 1'b1 && lreg_addr == L_CONTROL && lreg_wdata[CONTROL_CLEAR]) begin
      measuring = 1;
      words = 0;
      even_reads = 0;
      odd_reads = 0;
      unknown = 0;
    end
    if (measuring && words > 0 && lreg_req === 1'b1 && lreg_write === 1'b0 && lreg_addr == L_READS) begin
      measuring = 0;
      answer_reads = 1;
    end
    if (answer_reads && lreg_ack === 1'b1 && lreg_addr == L_READS) begin
      counted_reads = lreg_rdata;
      answer_reads = 0;
      answer_cycles = 1;
    end
    if (answer_cycles && lreg_ack === 1'b1 && lreg_addr == L_CYCLES) begin
      answer_cycles = 0;
      $display("power: reads lane %0d length %0d words %0d even %0d odd %0d unknown %0d per_word %.4f l_reads %0d l_cycles %0d",
               LANE, length, words, even_reads, odd_reads, unknown,
               real'(even_reads + odd_reads) / real'(words == 0 ? 1 : words), counted_reads, lreg_rdata);
    end
  end

  always @(posedge clk) begin
    if (measuring) begin
      if (valid_before === 1'b1) words++;
      if (even_before === 1'b1) even_reads++;
      if (odd_before === 1'b1) odd_reads++;
      if (even_before !== 1'b0 && even_before !== 1'b1) unknown++;
      if (odd_before !== 1'b0 && odd_before !== 1'b1) unknown++;
    end
  end

endmodule
