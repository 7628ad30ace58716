{
  "top": "ed_lane_128k",
  "files": [
    "rtl/ed_pkg.sv",
    "rtl/ed_sync.sv",
    "rtl/ed_clock_gate.sv",
    "rtl/ed_sram_512x64.sv",
    "rtl/ed_sram_1024x64.sv",
    "rtl/ed_lane_port.sv",
    "rtl/ed_lane_registers.sv",
    "rtl/ed_lane_pointer.sv",
    "rtl/ed_lane_pattern.sv",
    "rtl/ed_lane_rotator.sv",
    "rtl/ed_lane_popcount.sv",
    "rtl/ed_lane_compare.sv",
    "rtl/ed_lane_match.sv",
    "rtl/ed_lane_search.sv",
    "rtl/ed_lane_control.sv",
    "rtl/ed_lane_bist.sv",
    "rtl/ed_lane_128k.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bungay_ed_tb",
    "files": [
      "rtl/ed_timestamp.sv",
      "rtl/ed_reg_port.sv",
      "rtl/ed_reg_bridge.sv",
      "rtl/ed_reg_file.sv",
      "rtl/ed_bus_master.sv",
      "rtl/ed_gate_control.sv",
      "rtl/ed_snapshot.sv",
      "rtl/ed_loader.sv",
      "rtl/ed_event_fifo.sv",
      "rtl/ed_event_log.sv",
      "rtl/ed_mbist.sv",
      "rtl/bungay_ed_128k.sv",
      "model/ed_model_pkg.sv",
      "tb/ed_bench_pkg.sv",
      "tb/ed_scoreboard_pkg.sv",
      "tb/ed_tests_pkg.sv",
      "tb/ed_frontend_bfm.sv",
      "tb/ed_register_bfm.sv",
      "tb/ed_trigger_monitor.sv",
      "tb/ed_test_pin_bfm.sv",
      "tb/bungay_ed_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/false_hit_512.hex"
    ],
    "seconds": 12,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=throughput +seed=2",
      "+test=power_all_disabled +seed=3",
      "+test=power_one_lane +seed=4",
      "+test=compare_lengths +seed=5",
      "+test=disable,losses,history +seed=6",
      "+test=log +seed=7",
      "+test=search +seed=8",
      "+test=mbist +seed=9",
      "+test=reset_core +seed=10 +verilator+rand+reset+2",
      "+test=reset_reg +seed=11 +verilator+rand+reset+2",
      "+test=reset_both +seed=12 +verilator+rand+reset+2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/ed_model_pkg.sv",
  "macros": [
    {
      "name": "RM_IHPSG13_1P_512x64_c2_bm_bist",
      "model": "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    },
    {
      "name": "RM_IHPSG13_1P_1024x64_c2_bm_bist",
      "model": "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
    }
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/ed_lane.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
