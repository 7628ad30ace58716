`timescale 1ns/1ps

module mbist_netlist_tb;

`include "top_harness.svh"

  // the specification's BIST time from the rise of mbist_en to mbist_done
  // (43 us, about 5,150 cycles), and the march's own length, which no run can beat
  localparam real BIST_TIME = 43000.0;
  localparam int BIST_CYCLES = 5150;
  localparam int MARCH_OPERATIONS = 5120;
  localparam int RUNNING_READ_CYCLES = 1000;
  localparam int FALL_CYCLES = 4;

  logic [9:0] expected_fails = '0;
  bit waiting_done = 0;

  // MBIST_STATUS bits 25:16: lane banks E and O of lanes 0 to 3, then log banks 0 and 1
  function automatic int status_bit(string bank);
    string names [10] = '{"u_lane0.u_bank_even", "u_lane0.u_bank_odd", "u_lane1.u_bank_even",
                          "u_lane1.u_bank_odd", "u_lane2.u_bank_even", "u_lane2.u_bank_odd",
                          "u_lane3.u_bank_even", "u_lane3.u_bank_odd", "u_log_bank0", "u_log_bank1"};
    foreach (names[index])
      if (names[index] == bank)
        return index;
    return -1;
  endfunction

  // mbist_fail is low while mbist_done is low, and neither is ever unknown
  always @(posedge clk_core) begin
    if (waiting_done) begin
      if ($isunknown({mbist_done, mbist_fail}))
        fail($sformatf("mbist_done %b, mbist_fail %b", mbist_done, mbist_fail));
      else if (mbist_fail && !mbist_done)
        fail("mbist_fail high before mbist_done");
    end
  end

  initial begin
    string bank;
    int cycles;
    realtime rise;
    realtime took;

    // the SRAM whose fail bit this run expects; the model takes its fault from +sram_fault
    if ($value$plusargs("expect_sram_fault=%s", bank)) begin
      if (status_bit(bank) < 0)
        $fatal(1, "mbist: unknown SRAM %s", bank);
      expected_fails[status_bit(bank)] = 1'b1;
    end

    reset_both();
    wait_core_ready();
    read_expect(ID, '1, ID_VALUE);
    read_expect(MBIST_STATUS, '1, 32'h0);

    // mbist_en is asynchronous: raised away from both clocks' edges
    @(posedge clk_core);
    #3.0;
    mbist_en = 1;
    rise = $realtime;
    waiting_done = 1;
    cycles = 0;
    fork
      begin
        repeat (RUNNING_READ_CYCLES) @(posedge clk_core);
        read_expect(MBIST_STATUS, 32'h0000_0007, 32'h0000_0001);
      end
      begin
        while (mbist_done !== 1'b1 && cycles < BIST_CYCLES + 200) begin
          @(posedge clk_core);
          #0.5;
          cycles++;
        end
        took = $realtime - rise - 0.5;
      end
    join
    $display("FIGURE mbist_cycles %0d", cycles);
    $display("FIGURE mbist_time_ns %0.1f", took);
    if (mbist_done !== 1'b1)
      fail($sformatf("no mbist_done within %0d cycles", cycles));
    else if (took > BIST_TIME || cycles < MARCH_OPERATIONS)
      fail($sformatf("mbist_done after %0d cycles (%0.1f ns), expected %0d cycles to %0.0f ns",
                     cycles, took, MARCH_OPERATIONS, BIST_TIME));
    waiting_done = 0;

    if (mbist_fail !== |expected_fails)
      fail($sformatf("mbist_fail %b, expected %b", mbist_fail, |expected_fails));
    read_expect(MBIST_STATUS, 32'h03FF_0007, {6'b0, expected_fails, 13'b0, |expected_fails, 2'b10});

    // done and fail fall within four cycles of mbist_en, the fail bits stay
    @(posedge clk_core);
    #3.0;
    mbist_en = 0;
    repeat (FALL_CYCLES) @(posedge clk_core);
    #0.1;
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail($sformatf("%0d cycles after mbist_en fell: mbist_done %b, mbist_fail %b", FALL_CYCLES, mbist_done, mbist_fail));
    read_expect(MBIST_STATUS, 32'h03FF_0007, {6'b0, expected_fails, 13'b0, |expected_fails, 2'b00});

    if (failures != 0)
      $error("MBIST FAIL: %0d checks failed", failures);
    else
      $display("MBIST PASS: mbist_done %0d cycles (%0.1f ns) after mbist_en, mbist_fail %b, fail bits %b",
               cycles, took, |expected_fails, expected_fails);
    $finish;
  end

endmodule
