include = "signoff/ed_lane_133.limits.toml"
design = "designs/ed_lane_133_eco.json"

[files]
synth = "build/ed_lane_eco/1_synth.v"
def = "build/ed_lane_eco/final.def"
gds = "build/ed_lane_eco/final.gds"

# Release 2.1 is a metal-only change of release 2.0's routed lane: every cell
# and fill cell stays where it was, and the change rewires spare cells on
# Metal1 to Metal4, so the upper layers and the clock tree stay as well.
[frozen]
start = "build/ed_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1"]

# The history flags and their read capture are spare flops of the ECO, named
# by their place (spare_17_sdfrbpq_1_0 the capture, spare_18_ the loss flag,
# spare_19_ the error flag), not as the RTL names them, so the check against
# the RTL finds them no partner by name. equiv proves them against the
# synthesis of the patched RTL, register by register.
[[retimed]]
registers = ["u_registers.history*", "u_registers.status_read"]
reason = "the ECO's spare flops hold these registers under the spare cells' names; equiv matches them against the synthesis of the patched RTL"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Port budgets that the top gives the lane, from the mean clock arrival at
# the lane's registers. The front end keeps the top's 5.4 ns plus 0.1 ns for
# the top's port buffer and wire.
[[timing.port]]
name = "rx_*"
input_ns = [0.0, 5.5]

[[timing.port]]
name = "sync"
output_ns = [0.0, 5.5]

[[timing.port]]
name = "slip"
output_ns = [0.0, 5.5]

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
vars = { sdc_mode = "func", grade = "133" }

[[mode]]
name = "mbist"
sdc = ["sdc/ed_lane.sdc"]
vars = { sdc_mode = "mbist", grade = "133" }

[[mode]]
name = "shift"
sdc = ["sdc/ed_lane.sdc"]
vars = { sdc_mode = "shift", grade = "133" }

# The kit has no -40 C view of the SRAM: its fast corner is timed with the
# view characterized at 1.32 V and -55 C.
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
