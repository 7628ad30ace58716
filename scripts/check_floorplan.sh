#!/bin/sh
# usage: scripts/check_floorplan.sh LEVEL [LAYOUT]   (default: the placed layout of the level)
set -e
level=$1
layout=${2:-${BUILD:-build}/$level/5_place.odb}
[ -f "$layout" ] || { echo "check_floorplan: FAIL no layout $layout"; exit 1; }
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
export TECH_LEF=${TECH_LEF:-$kit/sg13g2_stdcell/lef/sg13g2_tech.lef}
export CELL_LEF=${CELL_LEF:-$kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef}
export SRAM_LEF=${SRAM_LEF:-$kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef}
CHECK_LEVEL=$level CHECK_DB=$layout ${LAYPNR:-laypnr} -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl
