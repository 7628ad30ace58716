`timescale 1ns/1ps

module reset_x_tb;

`include "top_harness.svh"

  localparam int TAIL_CYCLES = 200;

  bit watching = 0;
  int unknown_seen = 0;

  // control outputs of the top and of each lane
  function automatic logic [39:0] lane_controls(input logic disabled, input logic sync, input logic slip,
                                                input logic trigger, input logic event_valid,
                                                input logic lreg_ack, input logic [31:0] lreg_rdata,
                                                input logic [1:0] mbist_fail);
    return {disabled, sync, slip, trigger, event_valid, lreg_ack, lreg_rdata, mbist_fail};
  endfunction

  function automatic string unknown_names();
    string names = "";
    if ($isunknown(reg_ack))
      names = {names, " reg_ack"};
    if ($isunknown(reg_rdata))
      names = {names, " reg_rdata"};
    if ($isunknown({lane0_sync, lane1_sync, lane2_sync, lane3_sync}))
      names = {names, " laneN_sync"};
    if ($isunknown({lane0_slip, lane1_slip, lane2_slip, lane3_slip}))
      names = {names, " laneN_slip"};
    if ($isunknown(trigger))
      names = {names, " trigger"};
    if ($isunknown(mbist_done))
      names = {names, " mbist_done"};
    if ($isunknown(mbist_fail))
      names = {names, " mbist_fail"};
    if ($isunknown(lane_controls(dut.u_lane0.disabled, dut.u_lane0.sync, dut.u_lane0.slip, dut.u_lane0.trigger,
                                 dut.u_lane0.event_valid, dut.u_lane0.lreg_ack, dut.u_lane0.lreg_rdata,
                                 dut.u_lane0.mbist_fail)))
      names = {names, " u_lane0"};
    if ($isunknown(lane_controls(dut.u_lane1.disabled, dut.u_lane1.sync, dut.u_lane1.slip, dut.u_lane1.trigger,
                                 dut.u_lane1.event_valid, dut.u_lane1.lreg_ack, dut.u_lane1.lreg_rdata,
                                 dut.u_lane1.mbist_fail)))
      names = {names, " u_lane1"};
    if ($isunknown(lane_controls(dut.u_lane2.disabled, dut.u_lane2.sync, dut.u_lane2.slip, dut.u_lane2.trigger,
                                 dut.u_lane2.event_valid, dut.u_lane2.lreg_ack, dut.u_lane2.lreg_rdata,
                                 dut.u_lane2.mbist_fail)))
      names = {names, " u_lane2"};
    if ($isunknown(lane_controls(dut.u_lane3.disabled, dut.u_lane3.sync, dut.u_lane3.slip, dut.u_lane3.trigger,
                                 dut.u_lane3.event_valid, dut.u_lane3.lreg_ack, dut.u_lane3.lreg_rdata,
                                 dut.u_lane3.mbist_fail)))
      names = {names, " u_lane3"};
    return names;
  endfunction

  // every control output is sampled at both edges of both clocks once the resets have ended
  always @(clk_core or clk_reg) begin
    string names;
    if (watching) begin
      names = unknown_names();
      if (names != "") begin
        if (unknown_seen < 5)
          $display("%t unknown after reset:%s", $realtime, names);
        unknown_seen++;
      end
    end
  end

`ifndef RESET_AT_ZERO
  // Each reset clears its control registers as soon as it is asserted, so
  // the outputs are known before the first clock edge after 1 ns (clk_core
  // rises at 4.1 ns and half a period: 8.27 ns at 120 MHz, 7.85 ns at 133),
  // 0.2 ns ahead of it.
  initial begin
    string names;
    #(4.1 + CORE_PERIOD / 2 - 0.2);
    names = unknown_names();
    if (names != "")
      fail($sformatf("unknown before any clock edge in reset:%s", names));
    else
      $display("%t every control output known in reset before the first clock edge", $realtime);
  end
`endif

  initial begin
    reset_both();
    watching = 1;
    $display("%t resets released, watching the control outputs", $realtime);

    wait_core_ready();
    write_register(CONTROL, 32'h0);
    read_expect(ID, '1, ID_VALUE);
    write_register(CONTROL, 32'hF);
    read_expect(LANE_STATUS, '1, 32'h0);
    for (int lane = 0; lane < 4; lane++)
      read_expect(LANE_WINDOW * (lane + 1) + L_STATUS, '1, 32'h1);
    read_expect(LANE_WINDOW * 4 + L_SEARCH, '1, 32'h0008_1004);
    read_expect(MBIST_STATUS, '1, 32'h0);
    read_expect(LOG_STATUS, 32'hFFFF_F7FF, 32'h0);
    write_register(CONTROL, 32'h0);
    read_expect(LANE_STATUS, 32'hFF, 32'h0F);
    repeat (TAIL_CYCLES) @(posedge clk_core);

    if (unknown_seen != 0)
      fail($sformatf("%0d samples with an unknown control output", unknown_seen));
    if (failures != 0)
      $error("RESET X FAIL: %0d checks failed", failures);
    else
      $display("RESET X PASS: no control output unknown from the end of reset to %t", $realtime);
    $finish;
  end

endmodule
