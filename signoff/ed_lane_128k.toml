include = "signoff/ed_lane_128k.limits.toml"
design = "designs/ed_lane_128k.json"

[files]
synth = "build/ed_lane_128k/1_synth.v"
def = "build/ed_lane_128k/final.def"
gds = "build/ed_lane_128k/final.gds"

# Port budgets that the top gives the lane, from the mean clock arrival at
# the lane's registers. The front end keeps the top's 5.4 ns plus 0.1 ns for
# the top's port buffer and wire in, and 0.3 ns out.
[[timing.port]]
name = "rx_*"
input_ns = [0.0, 5.5]

[[timing.port]]
name = "sync"
output_ns = [0.0, 5.7]

[[timing.port]]
name = "slip"
output_ns = [0.0, 5.7]

# scan ports: scan_in from the last flop of a top segment, scan_out straight to
# the top's scan pins
[[timing.port]]
name = "scan_*"
input_pct = [0, 30]
output_pct = [0, 30]

# the north interface to the top's bus master, event FIFO and BIST controller
[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[mode]]
name = "func"
sdc = ["sdc/ed_lane.sdc"]
vars = { sdc_mode = "func", grade = "120" }

[[mode]]
name = "mbist"
sdc = ["sdc/ed_lane.sdc"]
vars = { sdc_mode = "mbist", grade = "120" }

[[mode]]
name = "shift"
sdc = ["sdc/ed_lane.sdc"]
vars = { sdc_mode = "shift", grade = "120" }

# The kit has no -40 C view of the SRAM: its fast corner is timed with the
# view characterized at 1.32 V and -55 C.
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# the top's log banks, which the lane's bench runs with the top's RTL
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan, and the chains are stitched after the first placement"

# The lane register bus carries byte addresses of 32-bit registers, and the
# specification ignores the two lowest address bits.
[[allow]]
what = "unread_input"
names = ["lreg_addr[0]", "lreg_addr[1]"]
reason = "byte address of 32-bit registers; bits 1:0 are ignored by the specification"

# Full load is the workload's window in which all four lanes hunt while the register
# port reads the log; outside it the lanes load patterns or stand still.
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"
