# The change on release 2.0's routed lane: spare cells rewired as
# eco/cells.tcl lists them, then the changed wiring routed alone on Metal1 to
# Metal4 while every other net is held as special wiring with its shapes. A
# net that only gains loads keeps its wires and gets a branch from its pin
# nearest the new loads; a new net, or one that loses a pin, is routed anew
# and must lie on those layers already. Writes the patched DEF, the routed
# DEF of the session, the list of changed nets and the list of used spares.
set corners {slow fast}
set clock_tree_built 1
source flow/common/load.tcl
source eco/cells.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The DEF keeps no core area, and its rows stop short of the north bank, so
# the released one goes with the stage for the import to restore.
set core [$block getCoreArea]
set file [open $build/core_area.txt w]
puts $file "[$core xMin] [$core yMin] [$core xMax] [$core yMax]"
close $file
set eco_layers {Metal1 Metal2 Metal3 Metal4}
set fanout_limit 8

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: $inst_name/$pin has no net" }
  return [$iterm getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# layers of a net's routed wire
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set layers {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      dict set layers [[$via getBottomLayer] getName] 1
      dict set layers [[$via getTopLayer] getName] 1
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  return [dict keys $layers]
}

# signal of the table: a new net, or the net on a pin of the released lane
set new_nets {}
proc signal_net {signal} {
  global new_nets
  if {[string match eco_* $signal]} {
    if {![dict exists $new_nets $signal]} {
      set name "u_registers.$signal"
      if {[[ord::get_db_block] findNet $name] ne "NULL"} { error "eco: net $name exists already" }
      dict set new_nets $signal [odb::dbNet_create [ord::get_db_block] $name]
    }
    return [dict get $new_nets $signal]
  }
  global spare_prefix
  if {[regexp "^${spare_prefix}\\d+_high_0\$" $signal]} {
    set net [[ord::get_db_block] findNet $signal]
    if {$net eq "NULL"} { error "eco: no tie net $signal" }
    return $net
  }
  if {![regexp {^(.+)/([A-Z0-9_]+)$} $signal -> inst pin]} { error "eco: signal $signal is neither new nor a pin" }
  return [pin_net $inst $pin]
}

set changed {}
set gained {}
set lost {}
proc rewire {inst pin net} {
  global changed gained lost
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [[$inst getMaster] getName] has no pin $pin" }
  # the spares and their tie nets are dont_touch, which holds off the
  # repair, not this change
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  set before [$iterm getNet]
  if {$before ne "NULL"} {
    $before setDoNotTouch 0
    dict set changed [$before getName] $before
    dict lappend lost [$before getName] $iterm
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed [$net getName] $net
  dict lappend gained [$net getName] $iterm
}

# the logic
set used {}
dict for {name pins} $eco_cells {
  set inst [find_inst $name]
  if {![string match "${spare_prefix}*" $name]} { error "eco: $name is not a spare cell" }
  foreach {pin signal} $pins { rewire $inst $pin [signal_net $signal] }
  dict set used $name $inst
}
dict for {name pins} $eco_moves {
  foreach {pin signal} $pins { rewire [find_inst $name] $pin [signal_net $signal] }
}
puts "eco: [dict size $used] spare cells, [dict size $new_nets] new nets"

# Reset and scan enable of each used flop come from the nearest buffered
# branch of the lane's own trees with room under the fanout limit and wires
# on the ECO's layers. Port nets are never taken.
proc branch_of {flop pin} {
  global eco_layers fanout_limit spare_prefix
  set here [centre $flop]
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${spare_prefix}*" [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [loads $net] >= $fanout_limit} continue
    set source [driver $net]
    if {$source eq "NULL" || ![string match sg13g2_buf_* [[$source getMaster] getName]]} continue
    set gap [distance $here [centre $inst]]
    if {$best ne "" && $gap >= [lindex $best 0]} continue
    if {[llength [lsearch -all -inline -not -regexp [wire_layers $net] {^Metal[1-4]$}]]} continue
    set best [list $gap $net]
  }
  if {$best eq ""} { error "eco: no branch of $pin for [$flop getName]" }
  return [lindex $best 1]
}

set flops {}
dict for {name inst} $used {
  if {[$inst findITerm RESET_B] ne "NULL"} { lappend flops $inst }
}
foreach flop $flops {
  set reset [branch_of $flop RESET_B]
  set enable [branch_of $flop SCE]
  rewire $flop RESET_B $reset
  rewire $flop SCE $enable
  puts "eco: [$flop getName] reset from [$reset getName] ([loads $reset] loads), scan enable from [$enable getName] ([loads $enable] loads)"
}

# Scan: each used flop goes ahead of the nearest scan flop whose scan data
# net lies on the ECO's layers, so that it joins that flop's chain.
foreach flop $flops {
  set here [centre $flop]
  set best ""
  foreach inst [$block getInsts] {
    if {[string match "${spare_prefix}*" [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SCD] getNet]
    if {$net eq "NULL" || [dict exists $changed [$net getName]] || [llength [$net getBTerms]]} continue
    set source [driver $net]
    if {$source eq "NULL" || ![string match sg13g2_sdf* [[$source getMaster] getName]]} continue
    set gap [distance $here [centre $inst]]
    if {$best ne "" && $gap >= [lindex $best 0]} continue
    if {[llength [lsearch -all -inline -not -regexp [wire_layers $net] {^Metal[1-4]$}]]} continue
    set best [list $gap $inst $net]
  }
  if {$best eq ""} { error "eco: no scan flop near [$flop getName]" }
  lassign $best gap next scan_net
  rewire $flop SCD $scan_net
  rewire $next SCD [[$flop findITerm Q] getNet]
  puts [format "eco: %s in the chain ahead of %s, %.1f um away, scan data from %s" [$flop getName] [$next getName] \
    [expr {$gap / double($dbu)}] [[driver $scan_net] getName]]
}

# A changed net that lies on the ECO's layers is routed anew. One with wires
# above them can only gain loads, and keeps its wires: a branch net of the
# session takes the new loads and the net's pin nearest them.
set branches {}
set rerouted {}
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  if {[loads $net] > $fanout_limit} { error "eco: changed net $name has [loads $net] loads" }
  set off [lsearch -all -inline -not -regexp [wire_layers $net] {^Metal[1-4]$}]
  if {![llength $off]} {
    dict set rerouted $name $net
    continue
  }
  if {[dict exists $lost $name]} { error "eco: changed net $name loses a pin and has wires on $off" }
  dict set branches $name $net
}

# list of used cells, every signal pin with its net
set file [open $build/used_spares.txt w]
puts $file "# generated by eco/ed_lane.tcl from eco/cells.tcl: used spare cells and the net on each signal pin"
dict for {name inst} $used {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set net [$iterm getNet]
    lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
  puts $file "$name [join $pins]"
}
close $file

# nets routed anew lose their wires, and the patched lane is written
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
write_def $build/eco_patched.def

# A net's wires as special wiring, but for shapes over the box given
proc hold_wires {net {clear {}}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} return
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[llength $clear]} {
      lassign $clear x0 y0 x1 y1
      if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} continue
    }
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}

# In the session a branched net is held as special wiring, but for its
# shapes over the pin that the branch starts from, so that the branch's own
# access to that pin meets none of them. The splice puts both back.
set file [open $build/changed_nets.txt w]
dict for {name net} $rerouted { puts $file "reroute $name" }
set index 0
dict for {name net} $branches {
  set new_pins [dict get $gained $name]
  set anchor ""
  set best ""
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $new_pins $iterm] >= 0} continue
    set gap 0
    foreach new_pin $new_pins { incr gap [distance [centre [$iterm getInst]] [centre [$new_pin getInst]]] }
    if {$best eq "" || $gap < $best} {
      set best $gap
      set anchor $iterm
    }
  }
  if {$anchor eq ""} { error "eco: $name has no pin of its own to branch from" }
  set box [$anchor getBBox]
  hold_wires $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set branch [odb::dbNet_create $block eco_branch_$index]
  foreach iterm [concat [list $anchor] $new_pins] {
    $iterm disconnect
    $iterm connect $branch
  }
  puts $file "branch $name eco_branch_$index"
  puts [format "eco: %s branches from %s/%s to %d new loads" $name [[$anchor getInst] getName] \
    [[$anchor getMTerm] getName] [llength $new_pins]]
  dict set rerouted eco_branch_$index $branch
  incr index
}
close $file
puts "eco: [dict size $changed] changed nets, [dict size $branches] of them with branches"

# Every other net becomes special wiring with its own shapes, so that the
# router neither routes nor moves it.
set held 0
foreach net [$block getNets] {
  if {[dict exists $rerouted [$net getName]] || [$net isSpecial]} continue
  hold_wires $net
  incr held
}
puts "eco: $held nets held as special wiring"

# the changed nets alone, on Metal1 to Metal4
set_routing_layers -signal Metal2-Metal4
global_route -allow_congestion
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal4 -output_drc $build/reports/eco_route.drc \
  -droute_end_iter 64
# antennas are mended by bridges on the same layers, since no diode can be
# added
if {[check_antennas]} {
  repair_antennas $antenna_cell -jumper_only
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal4 -output_drc $build/reports/eco_route.drc
}
# A branched net's shapes left beside the pin that the branch starts from can
# be too small on their own, a marker of the session alone: the splice joins
# them to the shapes over the pin again. Every other marker fails the stage.
set file [open $build/reports/eco_route.drc]
set markers [regexp -all -inline {violation type: [^\n]*\n\s*srcs:[^\n]*} [read $file]]
close $file
set session_only 0
set left {}
foreach marker $markers {
  regexp {violation type: ([^\n]*)\n\s*srcs:\s*(.*)$} $marker -> type sources
  set sources [string trim $sources]
  if {$type eq "Min Area" && [llength $sources] == 1 && [dict exists $branches [string range $sources 4 end]]} {
    incr session_only
  } else {
    lappend left "$type ($sources)"
  }
}
puts "eco: $session_only markers of the session alone, [llength $left] others"
set faults [routing_faults]
if {[llength $left]} { lappend faults "[llength $left] router markers: [lrange $left 0 4]" }

# the session's DEF carries the changed nets' wires alone
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach special [$net getSWires] { odb::dbSWire_destroy $special }
}
write_def $build/eco_routed.def
if {[llength $faults]} { error "eco: route of the changed nets: [join $faults {, }]" }
puts "eco: changed nets routed, no router marker, antenna violation or wiring fault"
