`timescale 1ns/1ps

// The 1024x64 SRAM's functional model with a stuck-at-1 cell in one instance,
// which replaces the kit's model in the memory BIST fault runs of the
// long-pattern configuration. The kit's behavioral core holds the array.
// +sram_fault=PATH picks the instance whose path holds PATH followed by a dot
// (for example u_lane2.u_bank_odd), +sram_fault_word=N the word (700 unless
// given, above release 3.0's 511).
module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  A_CLK,
  input  A_MEN,
  input  A_WEN,
  input  A_REN,
  input  [9:0] A_ADDR,
  input  [63:0] A_DIN,
  input  A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input  A_BIST_CLK,
  input  A_BIST_EN,
  input  A_BIST_MEN,
  input  A_BIST_WEN,
  input  A_BIST_REN,
  input  [9:0] A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  localparam int FAULT_BIT = 5;

  bit faulty = 0;
  logic [9:0] fault_word = 10'd700;
  logic [63:0] stuck;

  initial begin
    string path;
    string target;
    int word;
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault_word=%d", word)) fault_word = 10'(word);
    if ($value$plusargs("sram_fault=%s", target)) begin
      target = {target, "."};
      for (int start = 0; start + target.len() <= path.len(); start++) begin
        if (path.substr(start, start + target.len() - 1) == target) faulty = 1;
      end
      if (faulty) $display("sram fault: %s word %0d bit %0d stuck at 1", path, fault_word, FAULT_BIT);
    end
  end

  // every write into the faulty cell stores 1
  assign stuck = faulty ? 64'd1 << FAULT_BIT : 64'd0;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(64),
    .P_ADDR_WIDTH(10)
  ) core (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DLY(A_DLY),
    .A_DIN(A_DIN | (A_ADDR == fault_word ? stuck : 64'd0)),
    .A_DOUT(A_DOUT),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN | (A_BIST_ADDR == fault_word ? stuck : 64'd0)),
    .A_BIST_BM(A_BIST_BM)
  );

endmodule
