include = "signoff/bungay_ed_128k.limits.toml"
design = "designs/bungay_ed_128k.json"

[files]
synth = "build/bungay_ed_128k/1_synth.v"
def = "build/bungay_ed_128k/final.def"
gds = "build/bungay_ed_128k/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/bungay_ed.sdc"]
vars = { sdc_mode = "func", grade = "120" }

[[mode]]
name = "mbist"
sdc = ["sdc/bungay_ed.sdc"]
vars = { sdc_mode = "mbist", grade = "120" }

[[mode]]
name = "shift"
sdc = ["sdc/bungay_ed.sdc"]
vars = { sdc_mode = "shift", grade = "120" }

# The kit has no -40 C view of the SRAMs: their fast corner is timed with the
# views characterized at 1.32 V and -55 C. The lanes' pattern banks are
# 1024x64, inside the hardened lane.
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# the hardened lane, one view a corner, each written in a session of its own
[[macro]]
name = "ed_lane_128k"
lef = "build/ed_lane_128k/views/ed_lane_128k.lef"
gds = "build/ed_lane_128k/final.gds"
lib = { slow = "build/ed_lane_128k/views/ed_lane_128k_slow.lib", typical = "build/ed_lane_128k/views/ed_lane_128k_typ.lib", fast = "build/ed_lane_128k/views/ed_lane_128k_fast.lib" }
report = "build/signoff/ed_lane_128k/report.json"

# Ports that the specification's budgets leave to the implementation: the drivers of
# clocks, resets and test pins, the scan and BIST ports at a quarter of the period (10
# ns in shift), and the functional ports in shift with their functional budgets.
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "mbist_en"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "mbist_*"
output_pct = [0.0, 25.0]
load_ff = 10

[[timing.port]]
name = "lane*"
modes = ["shift"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "trigger*"
modes = ["shift"]
output_ns = [0.0, 3.3]
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Full load is the workload's window in which all four lanes hunt while the register
# port reads the log, and each lane counts with its own sign-off run's power over that
# window. The grid's feeds are six TopMetal2 taps a rail on the ring, three on each long
# edge, as the power stage places them (pdn: tap lines of its log).
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"
sources.VDD = [["TopMetal2", 646.88, 16.58], ["TopMetal2", 1940.64, 16.58], ["TopMetal2", 3234.40, 16.58],
               ["TopMetal2", 646.88, 1567.24], ["TopMetal2", 1940.64, 1567.24], ["TopMetal2", 3234.40, 1567.24]]
sources.VSS = [["TopMetal2", 646.88, 32.58], ["TopMetal2", 1940.64, 32.58], ["TopMetal2", 3234.40, 32.58],
               ["TopMetal2", 646.88, 1551.24], ["TopMetal2", 1940.64, 1551.24], ["TopMetal2", 3234.40, 1551.24]]

# clock and reset crossings of the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.cross_req", "u_reg_bridge.core_ack", "u_reg_bridge.core_busy", "u_reg_bridge.core_ready"]
reason = "the register port's request and acknowledge levels, the core's busy flag and its ready flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.cross_addr", "u_reg_port.cross_wdata", "u_reg_port.cross_write", "u_reg_port.cross_outside"]
reason = "request holding registers, stable while the request level is high, which the core reads only once the synchronized request qualifies them"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.core_rdata"]
reason = "read-data holding register, stable while the acknowledge level is high, which the register side captures only once the synchronized acknowledge qualifies it"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
reason = "register-port reset, asserted asynchronously and released through its synchronizer"

# The register port takes byte addresses of 32-bit registers, and the interface
# ignores address bits 1 and 0.
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "byte address of 32-bit registers, whose two lowest bits the interface ignores"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "ed_lane_128k/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the top's own flops after the floorplan, and its chains are stitched after the first placement with a segment of the top's flops ahead of each lane chain; a lane reads scan_in only in shift, so the functional comparison holds the lanes' scan_in pins at 0"

# The kit's extra DRC rules had not finished after two hours on release 3.0's
# top of 5.2 mm2 (run r06), so this top of 6.1 mm2 runs the main rules alone,
# as release 3.0's does. The lane runs both sets.
[decks]
extra_rules = false
