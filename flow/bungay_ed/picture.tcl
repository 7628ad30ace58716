# Layout picture of a top DEF: PICTURE_DEF in, PICTURE_PNG out (openroad in batch mode
# with QT_QPA_PLATFORM=offscreen). The LEFs are those that the DEF was written with.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $::env(LANE_LEF)
read_def $::env(PICTURE_DEF)

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2400}]
save_image -width $width $::env(PICTURE_PNG)
