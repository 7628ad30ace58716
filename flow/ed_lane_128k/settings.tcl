# Release 3.0's lane with 1024x64 pattern banks: its settings, with the
# banks, the outline and the clock tree as below.
source flow/ed_lane/settings.tcl
set base_level ed_lane

# constraints: release 3.0's lane at 120 MHz, the only grade of this
# configuration
set level_sdc sdc/ed_lane.sdc

# floorplan
# Rows stand beside the banks, a side halo away, and take logic that is not on
# the read path. The outline is solved, release 3.0's fixed outline is not
# this configuration's: the lane's width within 2.4:1 to 2.6:1 for the top
# that brings the top's strip nearest its utilization.
set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set bank_side_halo 7.56
unset fixed_outline
set outline_ratio_band {2.4 2.6}

# The 128k top's scan netlist, synthesized with its lanes as black boxes
# (run r32, 9,740 cells), for the top's strip.
dict set top_plan scan_area 277863

# Placement adds spare cells and their ties before the floorplan check reads a
# level: in run r30 the lane's scan netlist of 257,238 um2 was placed at
# 260,395 um2 and the top's 276,476 um2 at 280,024 um2. The solver plans both
# levels with these shares, so that the check reads the lane at 50% and the
# top nearest 54%.
set placement_allowance 1.012
dict set top_plan placement_allowance 1.013

# Clock tree: both banks are clocked ahead of their capture registers by this
# lead (ns). The read takes 7.27 to 7.44 ns from the clock at the slow corner,
# which with OCV, setup uncertainty and the capture flop's setup is more than
# the period; the capture registers' paths into the rotator have the time.
set bank_clock_lead 0.6
set bank_capture_gates {u_bank_even.u_macro u_pattern.u_even_capture_gate.u_cell
  u_bank_odd.u_macro u_pattern.u_odd_capture_gate.u_cell}
set bank_skew_cell sg13g2_buf_2
set bank_skew_limit 12
