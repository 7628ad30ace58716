`timescale 1ns/1ps

// The testbench with its design, for the four-state runs of the top's port
// faults. It prints each clk_core cycle in which the crossing's core side
// takes a request while the memory test waits for the host with its
// synchronized enable high, which the run's own count of take-cycle trials
// must equal, and it fails a run in which a lane register request is high
// while that lane's enable is low.
module top_port_faults_probe;

  import ed_bench_pkg::*;

  bungay_ed_tb bench ();

  logic [3:0] lane_request;
  logic [3:0] lane_enable;

  assign lane_request = {bench.dut.u_lane3.lreg_req, bench.dut.u_lane2.lreg_req, bench.dut.u_lane1.lreg_req,
                         bench.dut.u_lane0.lreg_req};
  assign lane_enable = {bench.dut.u_lane3.enable, bench.dut.u_lane2.enable, bench.dut.u_lane1.enable,
                        bench.dut.u_lane0.enable};

  // sampled at the falling edge, after the design's edge has settled
  always @(negedge bench.clk_core) begin
    if (bench.dut.u_reg_bridge.take === 1'b1 && bench.dut.mbist_en_sync === 1'b1 && bench.dut.u_mbist.state == 1)
      $display("take probe: request taken in cycle %0d with the memory test waiting for the host", core_cycle);
    if (monitors_armed) begin
      for (int n = 0; n < 4; n++) begin
        if (lane_request[n] === 1'b1 && lane_enable[n] !== 1'b1)
          fail($sformatf("take probe: lane %0d register request with its enable at %b", n, lane_enable[n]));
      end
    end
  end

endmodule
