# Release 3.0's lane floorplan (pins, front-end and capture registers), with
# rows beside the 1024x64 banks and an outline solved for the top's strip.
source flow/ed_lane/floorplan.tcl

# Lane height at a die width. The free area is the core less each bank with
# its halos, so the rows beside the banks count, and the datapath band takes
# the rows that the planned area at the utilization still needs. The die then
# reaches up to the top's next row over the lane's halo, less the 0.42 um
# track grid, so that the top keeps no sliver of rows over its lanes: with
# one, the top's strip lost up to a point of utilization.
proc lane_with_side_rows {die_width planned_area bank_width bank_height} {
  global row_height port_band_rows bank_halo bank_side_halo utilization core_inset top_plan
  set core_width [expr {$die_width - 2 * $core_inset}]
  set core_lly $row_height
  set blocked [expr {2 * ($bank_width + 2 * $bank_side_halo) * ($bank_height + 2 * $bank_halo)}]

  set bank_even_y [expr {$core_lly + $port_band_rows * $row_height + $bank_halo}]
  set first_datapath_row [expr {int(ceil(($bank_even_y + $bank_height + $bank_halo - $core_lly) / $row_height))}]
  set odd_band [expr {$bank_height + 2 * $bank_halo}]
  set datapath_rows [expr {int(ceil((($planned_area / $utilization + $blocked) / $core_width - $odd_band) / $row_height))
    - $first_datapath_row}]
  set bank_odd_y [expr {$core_lly + ($first_datapath_row + $datapath_rows) * $row_height + $bank_halo}]
  set core_ury [expr {$bank_odd_y + $bank_height + $bank_halo}]
  set below [expr {[dict get $top_plan port_band_rows] * $row_height}]
  set lane_band [snap_up [expr {$below + $core_ury + $row_height + [dict get $top_plan lane_halo]}] $row_height]
  set die_height [expr {floor(($lane_band - $below - [dict get $top_plan lane_halo]) / 0.42 + 1e-9) * 0.42}]
  set free [expr {$core_width * ($core_ury - $core_lly) - $blocked}]
  dict create die_height $die_height core_ury $core_ury datapath_rows $datapath_rows \
    bank_even_y $bank_even_y bank_odd_y $bank_odd_y utilization [expr {$planned_area / $free}]
}

# The width on the site grid, from the banks' least width up, whose top lies
# within the ratio band and brings the top's strip nearest its utilization;
# of equals, the one nearest the block's ratio. The top's plan carries the
# log bank's own size, not the lane's pattern bank.
proc level_outline {} {
  global row_height site_width growth min_side_gap core_inset outline_ratio outline_ratio_band top_plan
  global placement_allowance die_width bank_even_y bank_odd_y planned_area

  set planned_area [expr {[netlist_scan_area] * $placement_allowance * $growth}]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bank_master [[bank u_bank_even] getMaster]
  set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
  set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
  set top_area [expr {[dict get $top_plan scan_area] * [dict get $top_plan growth]}]
  set top_target [dict get $top_plan utilization]
  set top_allowance [dict get $top_plan placement_allowance]
  lassign $outline_ratio_band low high

  set sites [expr {int(ceil(($bank_width + 2 * $min_side_gap) / $site_width))}]
  set best ""
  set tried 0
  while {$sites <= 4000} {
    set width [expr {$sites * $site_width}]
    set lane [lane_with_side_rows $width $planned_area $bank_width $bank_height]
    set top [top_outline $width [dict get $lane die_height] [dict get $top_plan log_bank_width] \
      [dict get $top_plan log_bank_height] $top_area]
    set ratio [expr {[dict get $top die_width] / [dict get $top die_height]}]
    if {$ratio > $high} break
    incr sites
    if {$ratio < $low} continue
    incr tried
    set key [list [expr {abs([dict get $top utilization] * $top_allowance - $top_target)}] [expr {abs($ratio - $outline_ratio)}]]
    if {$best eq "" || [lindex $key 0] < [lindex $best 0 0] - 1e-9
        || (abs([lindex $key 0] - [lindex $best 0 0]) <= 1e-9 && [lindex $key 1] < [lindex $best 0 1])} {
      set best [list $key $width $ratio $lane $top]
    }
  }
  if {$best eq ""} { error "floorplan: no lane width gives a top within $low:1 to $high:1" }
  lassign $best key die_width ratio lane top
  puts [format "floorplan: lane %.2f x %.2f um at %.1f%% for a top of %.2f x %.2f um (%.3f:1), strip %.2f um at %.1f%%,\
    %d widths within %g:1 to %g:1, planned cell area as placed %.0f um2, top %.0f um2" \
    $die_width [dict get $lane die_height] [expr {100 * [dict get $lane utilization]}] \
    [dict get $top die_width] [dict get $top die_height] $ratio [dict get $top strip_height] \
    [expr {100 * [dict get $top utilization] * $top_allowance}] $tried $low $high $planned_area \
    [expr {$top_area * $top_allowance}]]

  set bank_even_y [dict get $lane bank_even_y]
  set bank_odd_y [dict get $lane bank_odd_y]
  set core [list $core_inset $row_height [expr {$die_width - $core_inset}] [dict get $lane core_ury]]
  return [list [list 0 0 $die_width [dict get $lane die_height]] $core]
}

proc level_macros {} {
  global die_width bank_even_y bank_odd_y bank_halo bank_side_halo

  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set even [bank u_bank_even]
  set odd [bank u_bank_odd]
  set bank_width [expr {[[$even getMaster] getWidth] / double($dbu)}]
  set bank_x [expr {round(($die_width - $bank_width) / 2 * 200) / 200.0}]

  # bank E mirrored about its width, so its pins face north
  place_macro -macro_name [$even getName] -location [list $bank_x $bank_even_y] -orientation MX
  # bank O as drawn, pins facing south
  place_macro -macro_name [$odd getName] -location [list $bank_x $bank_odd_y] -orientation R0

  # Rows stop at the halos, beside the banks as above and below them. Hard
  # blockages over each bank and its halos keep the placer's new buffers out.
  cut_rows -halo_width_x $bank_side_halo -halo_width_y $bank_halo
  set block [ord::get_db_block]
  foreach bank [list $even $odd] {
    set box [$bank getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - round($bank_side_halo * $dbu)}] \
      [expr {[$box yMin] - round($bank_halo * $dbu)}] [expr {[$box xMax] + round($bank_side_halo * $dbu)}] \
      [expr {[$box yMax] + round($bank_halo * $dbu)}]
  }
}
