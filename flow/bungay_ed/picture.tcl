# Layout picture of a top DEF: PICTURE_DEF in, PICTURE_PNG out (openroad in batch mode
# with QT_QPA_PLATFORM=offscreen). The LEFs are those that the flow writes the DEF
# with, and the lane's abstract from LANE_LEF.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_lef $::env(LANE_LEF)
read_def $::env(PICTURE_DEF)

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2400}]
save_image -width $width $::env(PICTURE_PNG)
