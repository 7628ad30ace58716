# PNGs of the ECO lane: the whole lane and the corner of the used spares,
# with the used cells and the changed nets highlighted over the cells
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
set build $::env(BUILD_DIR)
read_def $build/final.def
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set file [open $build/used_spares.txt]
set cells {}
foreach line [split [read $file] \n] {
  if {$line ne "" && ![string match #* $line]} { lappend cells [lindex [split $line " "] 0] }
}
close $file
set file [open $build/changed_nets.txt]
set nets {}
foreach line [split [read $file] \n] {
  set fields [split [string trim $line] " "]
  if {[llength $fields] >= 2} { lappend nets [lindex $fields 1] }
}
close $file
if {![llength $cells] || ![llength $nets]} { error "picture: no used cells or changed nets listed" }

set xs {}
set ys {}
foreach name $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "picture: no instance $name" }
  gui::highlight_inst $name 0
  set box [$inst getBBox]
  lappend xs [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
  lappend ys [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "picture: no net $name" }
  if {[string match spare_* $name]} continue
  gui::highlight_net [$net getName] 1
}

# the cells and the highlights alone, wires, supplies and fill hidden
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
save_image -resolution 0.4 -area $area $build/reports/eco_zoom.png
puts "picture: [llength $cells] used spares, [llength $nets] changed nets, $build/reports/eco.png and eco_zoom.png over $area"
