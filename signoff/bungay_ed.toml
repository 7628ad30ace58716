include = "signoff/bungay_ed.limits.toml"
design = "designs/bungay_ed.json"

[files]
synth = "build/bungay_ed/1_synth.v"
def = "build/bungay_ed/final.def"
gds = "build/bungay_ed/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/bungay_ed.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "mbist"
sdc = ["sdc/bungay_ed.sdc"]
vars = { sdc_mode = "mbist" }

[[mode]]
name = "shift"
sdc = ["sdc/bungay_ed.sdc"]
vars = { sdc_mode = "shift" }

# The kit has no -40 C view of the SRAM: its fast corner is timed with the
# view characterized at 1.32 V and -55 C.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# the hardened lane, one view a corner, each written in a session of its own
[[macro]]
name = "ed_lane"
lef = "build/ed_lane/views/ed_lane.lef"
gds = "build/ed_lane/final.gds"
lib = { slow = "build/ed_lane/views/ed_lane_slow.lib", typical = "build/ed_lane/views/ed_lane_typ.lib", fast = "build/ed_lane/views/ed_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the top's own flops after the floorplan, and its chains are stitched after the first placement"
