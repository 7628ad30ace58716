module ed_sram_1024x64 (
  input  logic clk,
  input  logic rst_n,
  input  logic mem_enable,
  input  logic write_enable,
  input  logic read_enable,
  input  logic [9:0] address,
  input  logic [63:0] write_data,
  input  logic [63:0] bit_mask,
  output logic [63:0] read_data,
  input  logic bist_enable,
  input  logic bist_mem_enable,
  input  logic bist_write_enable,
  input  logic bist_read_enable,
  input  logic [9:0] bist_address,
  input  logic [63:0] bist_write_data,
  input  logic [63:0] bist_bit_mask
);

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(mem_enable),
    .A_WEN(write_enable),
    .A_REN(read_enable),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM(bit_mask),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(bist_mem_enable),
    .A_BIST_WEN(bist_write_enable),
    .A_BIST_REN(bist_read_enable),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN(bist_write_data),
    .A_BIST_BM(bist_bit_mask)
  );

  // Assertions judge only once the reset has acted, since the state before it
  // is the simulator's start state. The flag's start value holds only in
  // simulation, and synthesis removes the flag, which only assertions read.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  // the macro allows no access in the cycle before, of and after an A_BIST_EN change
  bist_switch_idle : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !((bist_enable != $past(bist_enable))
      && (mem_enable || bist_mem_enable || $past(mem_enable) || $past(bist_mem_enable))));

  bist_switch_after : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(($past(bist_enable) != $past(bist_enable, 2)) && (mem_enable || bist_mem_enable)));

endmodule
