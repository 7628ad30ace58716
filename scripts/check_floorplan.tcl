# Holds a placed or final level to its floorplan and scan targets: utilization with
# channels and margins left out, the outline's ratio, keep-outs around macros, pin
# sides, macro orientation, channel widths, routing layers, scan chains and their
# balance, and at the top the released pins. Prints one line an item and exits 1 on
# any failure or on a figure it cannot read.
#   CHECK_LEVEL  ed_lane, bungay_ed, ed_lane_128k or bungay_ed_128k
#   CHECK_DB     the layout (.odb or .def): a checkpoint up to global placement, whose
#                cells grow by the level's planned growth, or the final one
#   CHECK_EDIT   optional Tcl applied to the layout first (the faults of a test case)
#   CHECK_SPARES_USED  optional list of an ECO's used spares (first word of each line),
#                whose flops belong on the chains; every other spare flop stays off them

set level $::env(CHECK_LEVEL)
set failures 0

proc result {ok item text} {
  if {!$ok} { incr ::failures }
  puts [format "check_floorplan: %s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
}

# targets of each level, from the specification
# The long-pattern levels have an outline of their own: their pins keep release
# 3.0's order along each edge, and their die areas, the log banks' corners, the
# taps and the lane's grid layers are checked as well.
set targets {
  ed_lane   {kind lane utilization_pct {49 51} top_layer TopMetal1 chains 4}
  bungay_ed {kind top utilization_pct {53 55} ratio {2.4 2.6} top_layer TopMetal2 chains 20 lane_chains 4
             register_chains {19} balance_pct 10 max_channel_um 30 pin_table scripts/bungay_ed_pins.txt}
  ed_lane_128k   {kind lane utilization_pct {49 51} top_layer TopMetal1 chains 4 max_die_area_um2 1210000
                  grid_layers {Metal5 TopMetal1}}
  bungay_ed_128k {kind top utilization_pct {53 55} ratio {2.4 2.6} top_layer TopMetal2 chains 20 lane_chains 4
                  register_chains {19} balance_pct 10 max_channel_um 30 max_die_area_um2 6460000
                  pin_order scripts/bungay_ed_pins.txt taps 3}
}
if {![dict exists $targets $level]} { error "check_floorplan: unknown level $level" }
set target [dict get $targets $level]
set kind [dict get $target kind]

# views and layout
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEF) { read_lef $lef }
set ::env(BUILD_DIR) [file dirname $::env(CHECK_DB)]
source flow/$level/settings.tcl
if {[file extension $::env(CHECK_DB)] eq ".def"} {
  read_def $::env(CHECK_DB)
} else {
  read_db $::env(CHECK_DB)
}
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} { source $::env(CHECK_EDIT) }
if {![info exists lane_master]} { set lane_master "" }
set used_spares {}
if {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""} {
  set file [open $::env(CHECK_SPARES_USED)]
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    dict set used_spares [lindex [split [string trim $line] " "] 0] 1
  }
  close $file
  if {![dict size $used_spares]} { error "check_floorplan: no used spares in $::env(CHECK_SPARES_USED)" }
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} { expr {double($value) / $::dbu} }

proc overlap_area {a b} {
  set dx [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set dy [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}

proc box_list {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst } elseif {[[$inst getMaster] isCore]} { lappend cells $inst }
}

# utilization
# Before the clock tree a checkpoint holds the scan netlist, which the level's settings
# grow by the growth measured from scan netlist to routed layout.
set checkpoint [file rootname [file tail $::env(CHECK_DB)]]
if {$checkpoint in {12_final final}} {
  set planned 1.0
} elseif {$checkpoint in {3_scan 4_pdn 5_place}} {
  set planned $growth
} else {
  error "check_floorplan: no planned growth for the checkpoint $checkpoint"
}
lassign [dict get $target utilization_pct] low high
if {[catch {utilization_figures} figures]} {
  result 0 utilization $figures
} else {
  set percent [expr {[dict get $figures percent] * $planned}]
  result [expr {$percent >= $low && $percent <= $high}] utilization \
    [format "%.1f%% of %.0f um2 free core area, %.0f um2 of cells at %s times %.3f (target %g to %g%%)" \
      $percent [dict get $figures free_area] [dict get $figures cell_area] $checkpoint $planned $low $high]
}

# outline
if {[dict exists $target ratio]} {
  lassign [dict get $target ratio] low high
  set ratio [expr {double([$die dx]) / [$die dy]}]
  result [expr {$ratio >= $low && $ratio <= $high}] ratio \
    [format "die %.2f x %.2f um, %.3f:1 (target %g to %g)" [um [$die dx]] [um [$die dy]] $ratio $low $high]
}
if {[dict exists $target max_die_area_um2]} {
  set area [expr {[um [$die dx]] * [um [$die dy]]}]
  result [expr {$area < [dict get $target max_die_area_um2]}] die_area \
    [format "%.0f um2 (goal under %d)" $area [dict get $target max_die_area_um2]]
}

# keep-outs
# No cell in a hard blockage, and only buffers, delay cells and inverters in a soft one,
# where the routed layout also has fill and antenna diodes.
set intruders {}
foreach blockage [$block getBlockages] {
  set box [box_list [$blockage getBBox]]
  foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[$blockage isSoft] && [regexp {^sg13g2_(buf_|inv_|dlygate|fill_|decap_|antennanp)} $name]} continue
    if {[overlap_area $box [box_list [$inst getBBox]]] > 0} { lappend intruders [$inst getName] }
  }
}
foreach inst $cells {
  foreach macro $macros {
    if {[overlap_area [box_list [$macro getBBox]] [box_list [$inst getBBox]]] > 0} { lappend intruders [$inst getName] }
  }
}
result [expr {![llength $intruders]}] keep_outs \
  "[llength $intruders] cells in a macro, halo or channel[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"

# macro orientation and placement
set wrong {}
foreach inst $macros {
  set want ""
  foreach {pattern orient} $macro_orientations {
    if {[string match $pattern [$inst getName]]} { set want $orient; break }
  }
  if {$want eq ""} { lappend wrong "[$inst getName] (no rule)"; continue }
  if {[$inst getOrient] ne $want} { lappend wrong "[$inst getName] [$inst getOrient] (want $want)" }
  if {![$inst isFixed]} { lappend wrong "[$inst getName] not fixed" }
  if {[overlap_area [box_list [$inst getBBox]] [box_list $core]] < double([[$inst getBBox] dx]) * [[$inst getBBox] dy]} {
    lappend wrong "[$inst getName] outside the core"
  }
}
result [expr {![llength $wrong] && [llength $macros]}] macros "[llength $macros] macros[expr {[llength $wrong] ? ": [join $wrong {, }]" : ""}]"

# pin sides
# The front end on the south edge, everything else on the north edge. At the top a
# front-end pin must also lie within its lane's width.
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} { lappend misplaced "$name unplaced"; continue }
  set box [[lindex $pins 0] getBBox]
  set side [expr {[$box yMin] <= [$die yMin] ? "south" : ([$box yMax] >= [$die yMax] ? "north" : "east or west")}]
  if {$kind eq "lane"} {
    set want [expr {[regexp {^(rx_data|rx_valid|sync|slip)} $name] ? "south" : "north"}]
  } else {
    set want [expr {[regexp {^lane(\d+)_} $name -> index] ? "south" : "north"}]
    if {$want eq "south"} {
      set lane [$block findInst u_lane$index]
      if {$lane eq "NULL" || [$box xCenter] < [[$lane getBBox] xMin] || [$box xCenter] > [[$lane getBBox] xMax]} {
        lappend misplaced "$name not under u_lane$index"
      }
    }
  }
  if {$side ne $want} { lappend misplaced "$name on $side (want $want)" }
}
result [expr {![llength $misplaced]}] pin_sides \
  "[llength $misplaced] pins misplaced[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"

# lanes in a row and their channels
if {$kind eq "top"} {
  set lanes {}
  foreach index {0 1 2 3} {
    set lane [$block findInst u_lane$index]
    if {$lane ne "NULL"} { lappend lanes $lane }
  }
  set problems {}
  if {[llength $lanes] != 4} { lappend problems "[llength $lanes] lanes" }
  set widths {}
  set lane_bottom [expr {[$core yMin] + round($port_band_rows * $row_height * $dbu)}]
  for {set index 0} {$index < [llength $lanes]} {incr index} {
    set box [[lindex $lanes $index] getBBox]
    if {[$box yMin] != $lane_bottom} { lappend problems "u_lane$index not on the port band at the core's south edge" }
    if {$index > 0} {
      set west [[lindex $lanes [expr {$index - 1}]] getBBox]
      set width [um [expr {[$box xMin] - [$west xMax]}]]
      lappend widths [format %.2f $width]
      if {$width <= 0 || $width > [dict get $target max_channel_um]} { lappend problems "channel $index is $width um" }
    }
  }
  result [expr {![llength $problems]}] channels "widths $widths um (at most [dict get $target max_channel_um])[expr {[llength $problems] ? ": [join $problems {, }]" : ""}]"
}

# routing layers
# The flow's highest signal layer is the level's, and no pin is above it. Routed wires
# are held to the same layer by sign-off's routing check.
set top_layer [dict get $target top_layer]
set flow_top [lindex [split $signal_layers -] end]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend above [$bterm getName] }
    }
  }
}
result [expr {$flow_top eq $top_layer && ![llength $above]}] routing_layers \
  "flow routes signals up to $flow_top (want $top_layer), [llength $above] pins above it"

# scan chains
# Each chain runs from scan_in[k] through buffers and scan flops to scan_out[k], its
# flops on one clock, and a synchronizer's first stage is always followed by its own
# second stage. Every scan flop of the level is on exactly one chain. At the top,
# chain 4n+k runs through a segment of the top's clk_core flops into lane n's
# scan_in[k], and the lane's scan_out[k] goes straight to scan_out[4n+k]. The lane's
# part of its length is the lane chain's, traced in the lane's netlist beside its
# views. clk_reg keeps its own chains, and every clk_core chain stays within the
# balance band around their mean.
proc through_buffers {net} {
  set reached {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || $net in $seen} continue
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master eq "sg13g2_antennanp"} continue
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend reached $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend reached $bterm }
    }
  }
  return $reached
}

# the clock port behind a clock net, through buffers, inverters and gates
proc clock_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach pin {A CLK} {
        set input [[$iterm getInst] findITerm $pin]
        if {$input ne "NULL"} { set next [$input getNet]; break }
      }
    }
    set net $next
  }
  return ""
}

# lengths of a netlist's chains 0 to count-1: SCD to Q of each scan flop, and A to X
# or Y of each buffer and inverter, from scan_in[k] to scan_out[k]
proc netlist_chains {netlist count} {
  set file [open $netlist]
  set statements [split [read $file] ";"]
  close $file
  set next {}
  foreach statement $statements {
    if {![regexp {^\s*sg13g2_(sdf|buf_|dlygate|inv_)\w*\s+\S+\s*\((.*)\)\s*$} $statement -> kind body]} continue
    set flop [expr {$kind eq "sdf"}]
    set from [expr {$flop ? "SCD" : "A"}]
    set to [expr {$flop ? "Q" : ($kind eq "inv_" ? "Y" : "X")}]
    if {![regexp "\\.$from\\s*\\(\\s*(\\S+)\\s*\\)" $body -> input]} continue
    if {![regexp "\\.$to\\s*\\(\\s*(\\S+)\\s*\\)" $body -> output]} continue
    dict lappend next $input [list $flop $output]
  }
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set net "scan_in\[$chain\]"
    set length 0
    while {$net ne "scan_out\[$chain\]"} {
      set steps {}
      set pending [list $net]
      set seen {}
      while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {$net eq "scan_out\[$chain\]"} { lappend steps [list 0 $net] }
        if {![dict exists $next $net]} continue
        foreach step [dict get $next $net] {
          if {[lindex $step 0]} { lappend steps $step } else { lappend pending [lindex $step 1] }
        }
      }
      if {[llength $steps] != 1 || $length > 100000} {
        error "chain $chain of $netlist has [llength $steps] successors after $length flops"
      }
      lassign [lindex $steps 0] flop net
      incr length $flop
    }
    lappend lengths $length
  }
  return $lengths
}

set chain_problems {}
set lane_lengths {}
if {[dict exists $target lane_chains]} {
  set lane_netlist [file join [file dirname $lane_views] final.v]
  if {![file exists $lane_netlist]} {
    lappend chain_problems "no lane netlist $lane_netlist"
  } elseif {[catch {netlist_chains $lane_netlist [dict get $target lane_chains]} lane_lengths]} {
    lappend chain_problems "lane netlist: $lane_lengths"
    set lane_lengths {}
  }
}
set register_chains [expr {[dict exists $target register_chains] ? [dict get $target register_chains] : {}}]

set on_chain {}
set on_lane {}
set chain_lengths {}
set core_lengths {}
for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} { lappend chain_problems "no scan_in\[$chain\]"; continue }
  set net [$scan_in getNet]
  set length 0
  set clocks {}
  set lanes {}
  set second ""
  set ended 0
  while {$length < 100000} {
    set reached [through_buffers $net]
    set data {}
    set into {}
    set out {}
    foreach item $reached {
      if {[string match *dbBTerm* $item]} {
        if {[string match scan_out* [$item getName]]} { lappend out [$item getName] }
        continue
      }
      set pin [[$item getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend data $item
      } elseif {[[[$item getInst] getMaster] getName] eq $lane_master && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        lappend into [list [$item getInst] $bit]
      }
    }
    if {[llength $out]} {
      if {$out ne [list "scan_out\[$chain\]"] || [llength $data] || [llength $into]} { lappend chain_problems "chain $chain ends at $out" }
      set ended 1
      break
    }
    if {[llength $data] + [llength $into] != 1} { lappend chain_problems "chain $chain branches or stops after $length flops"; break }
    if {$second ne "" && (![llength $data] || [[[lindex $data 0] getInst] getName] ne $second)} {
      lappend chain_problems "chain $chain: a first stage is not followed by $second"
    }
    set second ""

    # through a lane's chain
    if {[llength $into]} {
      lassign [lindex $into 0] lane bit
      set key "[$lane getName]/scan_in\[$bit\]"
      if {[dict exists $on_lane $key]} { lappend chain_problems "chain $chain enters $key again"; break }
      dict set on_lane $key $chain
      lappend lanes [list [$lane getName] $bit]
      if {$bit >= [llength $lane_lengths]} { lappend chain_problems "chain $chain: no length for $key"; break }
      incr length [lindex $lane_lengths $bit]
      set clock [clock_of [[$lane findITerm clk] getNet]]
      if {$clock ni $clocks} { lappend clocks $clock }
      set net [[$lane findITerm "scan_out\[$bit\]"] getNet]
      continue
    }

    set inst [[lindex $data 0] getInst]
    if {[dict exists $on_chain [$inst getName]]} { lappend chain_problems "chain $chain loops at [$inst getName]"; break }
    if {[llength $lanes]} { lappend chain_problems "chain $chain has [$inst getName] after its lane" }
    dict set on_chain [$inst getName] $chain
    set clock [clock_of [[$inst findITerm CLK] getNet]]
    if {$clock ni $clocks} { lappend clocks $clock }
    if {[regexp {^(.*)\.stage1(.*)$} [$inst getName] -> prefix suffix]} { set second "$prefix.stage2$suffix" }
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  if {$second ne ""} { lappend chain_problems "chain $chain ends on a synchronizer's first stage" }
  if {!$ended} { lappend chain_problems "chain $chain does not reach scan_out\[$chain\]" }
  if {!$length} { lappend chain_problems "chain $chain is empty" }
  if {[dict exists $target lane_chains]} {
    set lane_chain_count [dict get $target lane_chains]
    set want_lanes {}
    if {$chain < 4 * $lane_chain_count} {
      set want_lanes [list [list "u_lane[expr {$chain / $lane_chain_count}]" [expr {$chain % $lane_chain_count}]]]
    }
    if {$lanes ne $want_lanes} { lappend chain_problems "chain $chain runs through lane chains {$lanes}, not {$want_lanes}" }
    set clock [expr {$chain in $register_chains ? "clk_reg" : "clk_core"}]
    if {$clocks ne [list $clock]} { lappend chain_problems "chain $chain is clocked by {$clocks}, not $clock alone" }
    if {$clock eq "clk_core"} { lappend core_lengths $length }
  } elseif {[llength $clocks] > 1} {
    lappend chain_problems "chain $chain mixes clocks $clocks"
  }
  lappend chain_lengths "$chain:$length"
}
set off_chain 0
foreach inst $cells {
  if {[string match spare_* [$inst getName]]} {
    set used [dict exists $used_spares [$inst getName]]
    set scan [string match sg13g2_sdf* [[$inst getMaster] getName]]
    if {!$used && [dict exists $on_chain [$inst getName]]} { lappend chain_problems "spare [$inst getName] is on a chain" }
    if {$used && $scan && ![dict exists $on_chain [$inst getName]]} {
      lappend chain_problems "used spare [$inst getName] is on no chain"
    }
    continue
  }
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} { incr off_chain }
  if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} { lappend chain_problems "[$inst getName] is no scan flop" }
}
if {$off_chain} { lappend chain_problems "$off_chain scan flops on no chain" }
result [expr {![llength $chain_problems]}] scan_chains \
  "lengths $chain_lengths[expr {[llength $chain_problems] ? ": [join [lrange $chain_problems 0 5] {; }]" : ""}]"

# clk_core chains within the band around their mean; the longest sets the shift
# cycles of a full load
if {[dict exists $target balance_pct]} {
  set band [dict get $target balance_pct]
  if {[llength $core_lengths] != [dict get $target chains] - [llength $register_chains]} {
    result 0 scan_balance "[llength $core_lengths] clk_core chains traced, want [expr {[dict get $target chains] - [llength $register_chains]}]"
  } else {
    set total 0
    foreach length $core_lengths { incr total $length }
    set mean [expr {double($total) / [llength $core_lengths]}]
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    set longest [tcl::mathfunc::max {*}$core_lengths]
    set spread [expr {100.0 * max($longest - $mean, $mean - $shortest) / $mean}]
    result [expr {$spread <= $band}] scan_balance \
      [format "%d clk_core chains of %d to %d flops, mean %.1f, at most %.1f%% from it (target %g%%), full load %d shift cycles" \
        [llength $core_lengths] $shortest $longest $mean $spread $band $longest]
  }
}

# pins against the released table
# The chip takes the layout without change, so every top-level pin keeps the net,
# direction, layer and shape of the table written from the released layout. The
# database holds a pin's shapes on the die, and its DEF gives each shape's centre as
# the placement point, with orientation N. A DEF's FIXED pin reads in as FIRM.
if {[dict exists $target pin_table]} {
  set table_file [dict get $target pin_table]
  set table {}
  set units ""
  set unread 0
  if {![catch {open $table_file} handle]} {
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^#.* DEF units of (\d+) a micron} $line -> units]} continue
      if {[string match "#*" $line] || [string trim $line] eq ""} continue
      if {[llength $line] != 12} { incr unread; continue }
      dict lappend table [lindex $line 0] [lrange $line 1 end]
    }
    close $handle
  }
  set have {}
  foreach bterm [$block getBTerms] {
    set net [expr {[$bterm getNet] eq "NULL" ? "-" : [[$bterm getNet] getName]}]
    foreach bpin [$bterm getBPins] {
      set status [string map {FIRM FIXED LOCKED FIXED SUGGESTED PLACED} [$bpin getPlacementStatus]]
      foreach box [$bpin getBoxes] {
        dict lappend have [$bterm getName] [list $net [$bterm getIoType] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] N $status]
      }
    }
  }
  set differ {}
  foreach name [lsort -unique [concat [dict keys $table] [dict keys $have]]] {
    set table_shapes [expr {[dict exists $table $name] ? [lsort [dict get $table $name]] : "none"}]
    set layout_shapes [expr {[dict exists $have $name] ? [lsort [dict get $have $name]] : "none"}]
    if {$table_shapes eq $layout_shapes} continue
    lappend differ $name
    if {[llength $differ] <= 10} { puts "check_floorplan: pin $name: table {$table_shapes}, layout {$layout_shapes}" }
  }
  set dbu_per_micron [[ord::get_db_tech] getDbUnitsPerMicron]
  if {![dict size $table] || $unread || $units ne $dbu_per_micron} {
    result 0 pin_table "$table_file: [dict size $table] pins, $unread lines unread, units '$units' (the layout's $dbu_per_micron)"
  } else {
    result [expr {![llength $differ]}] pin_table \
      "[llength $differ] of [dict size $table] pins differ from $table_file[expr {[llength $differ] ? ": [join [lrange $differ 0 9]]" : ""}]"
  }
}

# pin order against the released table
# An outline of its own moves every pin, but each edge keeps release 3.0's pins in
# release 3.0's order from west to east, on the same layer.
if {[dict exists $target pin_order]} {
  set table_file [dict get $target pin_order]
  set table_edges {south {} north {}}
  set table_layers {}
  set unread 0
  set top_y ""
  set rows {}
  if {![catch {open $table_file} handle]} {
    foreach line [split [read $handle] "\n"] {
      if {[string match "#*" $line] || [string trim $line] eq ""} continue
      if {[llength $line] != 12} { incr unread; continue }
      lassign $line name net direction layer x0 y0 x1 y1
      if {$direction eq "INOUT"} continue
      lappend rows [list $name $layer $x0 $y0 $y1]
      if {$top_y eq "" || $y1 > $top_y} { set top_y $y1 }
    }
    close $handle
  }
  foreach row [lsort -integer -index 2 $rows] {
    lassign $row name layer x0 y0 y1
    dict lappend table_edges [expr {$y0 == 0 ? "south" : ($y1 == $top_y ? "north" : "side")}] $name
    dict set table_layers $name $layer
  }
  set layout_edges {south {} north {}}
  set layout_rows {}
  set wrong_layer {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} continue
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set edge [expr {[$box yMin] <= [$die yMin] ? "south" : ([$box yMax] >= [$die yMax] ? "north" : "side")}]
    lappend layout_rows [list [$bterm getName] $edge [$box xMin]]
    set name [$bterm getName]
    if {[dict exists $table_layers $name] && [[$box getTechLayer] getName] ne [dict get $table_layers $name]} {
      lappend wrong_layer $name
    }
  }
  foreach row [lsort -integer -index 2 $layout_rows] { dict lappend layout_edges [lindex $row 1] [lindex $row 0] }
  set problems {}
  if {![llength $rows] || $unread} { lappend problems "$table_file: [llength $rows] pins, $unread lines unread" }
  foreach edge {south north side} {
    set want [expr {[dict exists $table_edges $edge] ? [dict get $table_edges $edge] : {}}]
    set have [expr {[dict exists $layout_edges $edge] ? [dict get $layout_edges $edge] : {}}]
    if {$want eq $have} continue
    set index 0
    while {[lindex $want $index] eq [lindex $have $index]} { incr index }
    lappend problems "$edge edge differs at its pin [expr {$index + 1}] from the west: [lindex $have $index], want [lindex $want $index]"
  }
  if {[llength $wrong_layer]} { lappend problems "[llength $wrong_layer] pins on another layer: [lrange $wrong_layer 0 4]" }
  result [expr {![llength $problems]}] pin_order \
    "[llength [dict get $layout_edges south]] south and [llength [dict get $layout_edges north]] north pins against $table_file[expr {[llength $problems] ? ": [join $problems {; }]" : ""}]"
}

# log banks in the strip's north corners, over the outer lanes, flush with the core
if {$kind eq "top" && [dict exists $target pin_order]} {
  set problems {}
  foreach {bank lane} {u_log_bank0 u_lane0 u_log_bank1 u_lane3} {
    set bank_inst ""
    foreach inst $macros {
      if {[string match "$bank.*" [$inst getName]] || [$inst getName] eq $bank} { set bank_inst $inst }
    }
    set lane_inst [$block findInst $lane]
    if {$bank_inst eq "" || $lane_inst eq "NULL"} { lappend problems "no $bank or $lane"; continue }
    set box [$bank_inst getBBox]
    set lane_box [$lane_inst getBBox]
    if {[$box yMax] != [$core yMax]} { lappend problems "$bank not at the core's north edge" }
    if {[$box xMin] < [$lane_box xMin] || [$box xMax] > [$lane_box xMax]} { lappend problems "$bank not over $lane" }
  }
  result [expr {![llength $problems]}] log_banks \
    "in the north-west and north-east corners[expr {[llength $problems] ? ": [join $problems {, }]" : ""}]"
}

# supply taps: TopMetal2 pins of each rail, so many on the south half and on the north half
if {[dict exists $target taps]} {
  set problems {}
  set want [dict get $target taps]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach net_name {VDD VSS} {
    set counts {south 0 north 0}
    foreach bterm [$block getBTerms] {
      if {[$bterm getNet] eq "NULL" || [[$bterm getNet] getName] ne $net_name} continue
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
          dict incr counts [expr {[$box yMax] < $middle ? "south" : "north"}]
        }
      }
    }
    if {[dict get $counts south] != $want || [dict get $counts north] != $want} {
      lappend problems "$net_name has [dict get $counts south] south and [dict get $counts north] north"
    }
  }
  result [expr {![llength $problems]}] taps \
    "$want TopMetal2 taps a rail on each long edge[expr {[llength $problems] ? ": [join $problems {, }]" : ""}]"
}

# the lane's grid: Metal1 rails, straps on the named layers, nothing higher
if {[dict exists $target grid_layers]} {
  set layers {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  set want [concat Metal1 [dict get $target grid_layers]]
  set have [lsort [dict keys $layers]]
  result [expr {$have eq [lsort $want]}] grid_layers "supply straps on [join $have {, }] (want [join [lsort $want] {, }])"
}

if {$failures} {
  puts "check_floorplan: $level FAIL ($failures items)"
  exit 1
}
puts "check_floorplan: $level PASS"
