# the spliced lane as the ECO stage's checkpoint
set build $::env(BUILD_DIR)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $build/11_eco.def

# the released lane's core area, which the DEF does not carry
set file [open $build/core_area.txt]
lassign [read $file] x0 y0 x1 y1
close $file
[ord::get_db_block] setCoreArea [odb::Rect core $x0 $y0 $x1 $y1]
write_db $build/11_eco.odb
