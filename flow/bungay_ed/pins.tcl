# Top pins. Each front-end port sits on the south edge straight under the lane pin that
# it feeds or is fed by (laneN_X to pin X of u_laneN). Every other port sits on the
# north edge between the log banks, in the order of the logic behind it, with clk_core
# in the middle of the die.

set tech_layer [[ord::get_db_tech] findLayer $pin_layer]
set track_grid [$block findTrackGrid $tech_layer]
lassign [$track_grid getGridPatternX 0] track_origin track_count track_step
set track_origin [to_um $track_origin]
set track_step [to_um $track_step]

proc on_track {x} {
  expr {$::track_origin + round(($x - $::track_origin) / $::track_step) * $::track_step}
}

proc put_pin {name x edge} {
  set y [expr {$edge eq "south" ? 0.0 : $::die_height}]
  place_pin -pin_name $name -layer $::pin_layer -location [list [on_track $x] $y] \
    -pin_size [list $::pin_width $::pin_length] -force_to_die_boundary
}

set placed_ports {}

# front end, south edge
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^lane(\d+)_(.+)$} $name -> index lane_pin]} continue
  set lane [$block findInst u_lane$index]
  if {$lane eq "NULL" || [[$lane getMaster] findMTerm $lane_pin] eq "NULL"} {
    error "pins: $name has no pin $lane_pin on u_lane$index"
  }
  lassign [pin_center $lane $lane_pin] x y
  put_pin $name $x south
  lappend placed_ports $name
}

# north edge, west to east
proc bits {name high low} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc lane_scan {index} {
  set names {}
  for {set bit [expr {4 * $index}]} {$bit < 4 * $index + 4} {incr bit} {
    lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  return $names
}

set west_of_clock [concat \
  [lane_scan 0] [lane_scan 1] \
  {trigger[0] trigger[1]} \
  {test_mode scan_en mbist_en mbist_done mbist_fail} \
  {scan_in[16] scan_out[16] scan_in[17] scan_out[17] scan_in[18] scan_out[18]} \
  [bits reg_rdata 31 0] {reg_ack rst_core_n}]
set east_of_clock [concat \
  {clk_reg rst_reg_n scan_in[19] scan_out[19] reg_req reg_write} \
  [bits reg_addr 31 0] [bits reg_wdata 31 0] \
  {trigger[2] trigger[3]} \
  [lane_scan 2] [lane_scan 3]]

set west_bank [[lindex $log_banks 0] getBBox]
set east_bank [[lindex $log_banks 1] getBBox]
set north_west [expr {[to_um [$west_bank xMax]] + $bank_halo}]
set north_east [expr {[to_um [$east_bank xMin]] - $bank_halo}]
set middle [expr {$die_width / 2}]

put_pin clk_core $middle north
lappend placed_ports clk_core

set step [expr {($middle - $north_west) / [llength $west_of_clock]}]
set x [expr {$middle - $step}]
foreach name [lreverse $west_of_clock] {
  put_pin $name $x north
  lappend placed_ports $name
  set x [expr {$x - $step}]
}

set step [expr {($north_east - $middle) / [llength $east_of_clock]}]
set x [expr {$middle + $step}]
foreach name $east_of_clock {
  put_pin $name $x north
  lappend placed_ports $name
  set x [expr {$x + $step}]
}

# every port is placed exactly once
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [lsearch -all -exact $placed_ports $name]] != 1} {
    error "pins: $name placed [llength [lsearch -all -exact $placed_ports $name]] times"
  }
}
