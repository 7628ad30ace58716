`timescale 1ns/1ps

// The testbench with its design, whose activity over a run's power window
// goes to a VCD file for the power analysis, and whose SRAM pins are counted
// over that window and over each comparing lane's read measurement.
//   +power_from_ns=T +power_to_ns=T  the window, as the run printed it
//   +power_vcd=FILE                  write the design's activity in the window
module power_probe;

  bungay_ed_tb bench ();

  string vcd_file;
  real from_ns;
  real to_ns;
  bit window_given;
  logic window_open = 1'b0;

  initial begin
    window_given = $value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns);
    if ($value$plusargs("power_vcd=%s", vcd_file) && !window_given) $fatal(1, "power: FAIL a VCD file without a window");
    if (window_given) begin
      if (to_ns <= from_ns) $fatal(1, "power: FAIL window from %0.1f to %0.1f ns", from_ns, to_ns);
      if (vcd_file != "") $dumpfile(vcd_file);
      #(from_ns);
      if (vcd_file != "") $dumpvars(0, bench.dut);
      window_open = 1'b1;
      #(to_ns - from_ns);
      window_open = 1'b0;
      if (vcd_file != "") begin
        $dumpoff;
        $dumpflush;
      end
      $display("power: window %0.1f ns to %0.1f ns, %0.1f cycles", from_ns, to_ns, (to_ns - from_ns) / bench.core_period);
    end
  end

  // the ten SRAMs over the window
  power_sram_count #(.NAME("u_lane0.u_bank_even")) u_lane0_even (
    .window_open(window_open),
    .sample(bench.clk_core),
    .clock(bench.dut.u_lane0.\u_bank_even.u_macro .A_CLK),
    .memory_enable(bench.dut.u_lane0.\u_bank_even.u_macro .A_MEN),
    .read_enable(bench.dut.u_lane0.\u_bank_even.u_macro .A_REN),
    .write_enable(bench.dut.u_lane0.\u_bank_even.u_macro .A_WEN)
  );

  power_sram_count #(.NAME("u_lane0.u_bank_odd")) u_lane0_odd (
    .window_open(window_open),
    .sample(bench.clk_core),
    .clock(bench.dut.u_lane0.\u_bank_odd.u_macro .A_CLK),
    .memory_enable(bench.dut.u_lane0.\u_bank_odd.u_macro .A_MEN),
    .read_enable(bench.dut.u_lane0.\u_bank_odd.u_macro .A_REN),
    .write_enable(bench.dut.u_lane0.\u_bank_odd.u_macro .A_WEN)
  );

  power_sram_count #(.NAME("u_lane1.u_bank_even")) u_lane1_even (
    .window_open(window_open),
    .sample(bench.clk_core),
    .clock(bench.dut.u_lane1.\u_bank_even.u_macro .A_CLK),
    .memory_enable(bench.dut.u_lane1.\u_bank_even.u_macro .A_MEN),
    .read_enable(bench.dut.u_lane1.\u_bank_even.u_macro .A_REN),
    .write_enable(bench.dut.u_lane1.\u_bank_even.u_macro .A_WEN)
  );

  power_sram_count #(.NAME("u_lane1.u_bank_odd")) u_lane1_odd (
    .window_open(window_open),
    .sample(bench.clk_core),
    .clock(bench.dut.u_lane1.\u_bank_odd.u_macro .A_CLK),
    .memory_enable(bench.dut.u_lane1.\u_bank_odd.u_macro .A_MEN),
    .read_enable(bench.dut.u_lane1.\u_bank_odd.u_macro .A_REN),
    .write_enable(bench.dut.u_lane1.\u_bank_odd.u_macro .A_WEN)
  );

  power_sram_count #(.NAME("u_lane2.u_bank_even")) u_lane2_even (
    .window_open(window_open),
    .sample(bench.clk_core),
    .clock(bench.dut.u_lane2.\u_bank_even.u_macro .A_CLK),
    .memory_enable(bench.dut.u_lane2.\u_bank_even.u_macro .A_MEN),
    .read_enable(bench.dut.u_lane2.\u_bank_even.u_macro .A_REN),
    .write_enable(bench.dut.u_lane2.\u_bank_even.u_macro .A_WEN)
  );

  power_sram_count #(.NAME("u_lane2.u_bank_odd")) u_lane2_odd (
    .window_open(window_open),
    .sample(bench.clk_core),
    .clock(bench.dut.u_lane2.\u_bank_odd.u_macro .A_CLK),
    .memory_enable(bench.dut.u_lane2.\u_bank_odd.u_macro .A_MEN),
    .read_enable(bench.dut.u_lane2.\u_bank_odd.u_macro .A_REN),
    .write_enable(bench.dut.u_lane2.\u_bank_odd.u_macro .A_WEN)
  );

  power_sram_count #(.NAME("u_lane3.u_bank_even")) u_lane3_even (
    .window_open(window_open),
    .sample(bench.clk_core),
    .clock(bench.dut.u_lane3.\u_bank_even.u_macro .A_CLK),
    .memory_enable(bench.dut.u_lane3.\u_bank_even.u_macro .A_MEN),
    .read_enable(bench.dut.u_lane3.\u_bank_even.u_macro .A_REN),
    .write_enable(bench.dut.u_lane3.\u_bank_even.u_macro .A_WEN)
  );

  power_sram_count #(.NAME("u_lane3.u_bank_odd")) u_lane3_odd (
    .window_open(window_open),
    .sample(bench.clk_core),
    .clock(bench.dut.u_lane3.\u_bank_odd.u_macro .A_CLK),
    .memory_enable(bench.dut.u_lane3.\u_bank_odd.u_macro .A_MEN),
    .read_enable(bench.dut.u_lane3.\u_bank_odd.u_macro .A_REN),
    .write_enable(bench.dut.u_lane3.\u_bank_odd.u_macro .A_WEN)
  );

  power_sram_count #(.NAME("u_log_bank0")) u_log_bank0 (
    .window_open(window_open),
    .sample(bench.clk_core),
    .clock(bench.dut.\u_log_bank0.u_macro .A_CLK),
    .memory_enable(bench.dut.\u_log_bank0.u_macro .A_MEN),
    .read_enable(bench.dut.\u_log_bank0.u_macro .A_REN),
    .write_enable(bench.dut.\u_log_bank0.u_macro .A_WEN)
  );

  power_sram_count #(.NAME("u_log_bank1")) u_log_bank1 (
    .window_open(window_open),
    .sample(bench.clk_core),
    .clock(bench.dut.\u_log_bank1.u_macro .A_CLK),
    .memory_enable(bench.dut.\u_log_bank1.u_macro .A_MEN),
    .read_enable(bench.dut.\u_log_bank1.u_macro .A_REN),
    .write_enable(bench.dut.\u_log_bank1.u_macro .A_WEN)
  );

  // pattern reads of each lane over the testbench's own read measurement
  power_read_count #(.LANE(0)) u_reads0 (
    .sample(bench.clk_core),
    .clk(bench.dut.u_lane0.clk),
    .rx_valid(bench.dut.u_lane0.rx_valid),
    .lreg_req(bench.dut.u_lane0.lreg_req),
    .lreg_write(bench.dut.u_lane0.lreg_write),
    .lreg_addr(bench.dut.u_lane0.lreg_addr),
    .lreg_wdata(bench.dut.u_lane0.lreg_wdata),
    .lreg_ack(bench.dut.u_lane0.lreg_ack),
    .lreg_rdata(bench.dut.u_lane0.lreg_rdata),
    .even_enable(bench.dut.u_lane0.\u_bank_even.u_macro .A_MEN),
    .odd_enable(bench.dut.u_lane0.\u_bank_odd.u_macro .A_MEN)
  );

  power_read_count #(.LANE(1)) u_reads1 (
    .sample(bench.clk_core),
    .clk(bench.dut.u_lane1.clk),
    .rx_valid(bench.dut.u_lane1.rx_valid),
    .lreg_req(bench.dut.u_lane1.lreg_req),
    .lreg_write(bench.dut.u_lane1.lreg_write),
    .lreg_addr(bench.dut.u_lane1.lreg_addr),
    .lreg_wdata(bench.dut.u_lane1.lreg_wdata),
    .lreg_ack(bench.dut.u_lane1.lreg_ack),
    .lreg_rdata(bench.dut.u_lane1.lreg_rdata),
    .even_enable(bench.dut.u_lane1.\u_bank_even.u_macro .A_MEN),
    .odd_enable(bench.dut.u_lane1.\u_bank_odd.u_macro .A_MEN)
  );

  power_read_count #(.LANE(2)) u_reads2 (
    .sample(bench.clk_core),
    .clk(bench.dut.u_lane2.clk),
    .rx_valid(bench.dut.u_lane2.rx_valid),
    .lreg_req(bench.dut.u_lane2.lreg_req),
    .lreg_write(bench.dut.u_lane2.lreg_write),
    .lreg_addr(bench.dut.u_lane2.lreg_addr),
    .lreg_wdata(bench.dut.u_lane2.lreg_wdata),
    .lreg_ack(bench.dut.u_lane2.lreg_ack),
    .lreg_rdata(bench.dut.u_lane2.lreg_rdata),
    .even_enable(bench.dut.u_lane2.\u_bank_even.u_macro .A_MEN),
    .odd_enable(bench.dut.u_lane2.\u_bank_odd.u_macro .A_MEN)
  );

  power_read_count #(.LANE(3)) u_reads3 (
    .sample(bench.clk_core),
    .clk(bench.dut.u_lane3.clk),
    .rx_valid(bench.dut.u_lane3.rx_valid),
    .lreg_req(bench.dut.u_lane3.lreg_req),
    .lreg_write(bench.dut.u_lane3.lreg_write),
    .lreg_addr(bench.dut.u_lane3.lreg_addr),
    .lreg_wdata(bench.dut.u_lane3.lreg_wdata),
    .lreg_ack(bench.dut.u_lane3.lreg_ack),
    .lreg_rdata(bench.dut.u_lane3.lreg_rdata),
    .even_enable(bench.dut.u_lane3.\u_bank_even.u_macro .A_MEN),
    .odd_enable(bench.dut.u_lane3.\u_bank_odd.u_macro .A_MEN)
  );

endmodule
