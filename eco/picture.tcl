# PNGs of the ECO lane: the whole lane and the register block's new cells, with
# the cells that the ECO added highlighted
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
set build $::env(BUILD_DIR)
read_def $build/final.def

set file [open $build/reports/eco_cells.txt]
set names {}
foreach line [split [read $file] \n] {
  if {$line ne ""} { lappend names [lindex [split $line " "] 0] }
}
close $file
if {![llength $names]} { error "picture: no ECO cells listed" }

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set xs {}
set ys {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "picture: no instance $name" }
  gui::highlight_inst [$inst getName] 0
  if {![string match u_registers.* $name]} continue
  set box [$inst getBBox]
  lappend xs [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
  lappend ys [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

# cells alone, with the wires, supplies and fill hidden, so that the new
# cells stand out
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal1" visible true

set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 1.0}]
set die [$block getDieArea]
save_image -resolution $resolution -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  $build/reports/eco.png
set margin 20
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
save_image -resolution 0.25 -area $area $build/reports/eco_zoom.png
puts "picture: [llength $names] ECO cells, $build/reports/eco.png and eco_zoom.png over $area"
