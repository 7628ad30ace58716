# the spliced lane as the ECO stage's checkpoint
set build $::env(BUILD_DIR)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $build/11_eco.def
write_db $build/11_eco.odb
