# L_LOSSES on the routed lane of release 1.0: the counter's cells from the
# synthesis of the patched RTL, the new read item ORed into the read data,
# scan on the nearest chain, placement in free sites beside the register
# block, and an incremental route. No start cell moves or goes, apart from
# fill where a new cell is placed.
set corners {slow fast}
set clock_tree_built 1
source flow/common/load.tcl
set_level_routing
source $::env(ECO_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set states [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return $states
}

proc net_states {} {
  set states {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set states [$net getName] [lsort $pins]
  }
  return $states
}

proc pin_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      dict set states "[$inst getName]/[[$iterm getMTerm] getName]" [$net getName]
    }
  }
  return $states
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name in the released lane" }
  return $inst
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: $inst_name/$pin has no net" }
  return [$iterm getNet]
}

# Bus bits in names are escaped, as in every name that the released lane has.
proc db_name {name} {
  return [string map {"\\\[" "\\\[" "\\\]" "\\\]" "\[" "\\\[" "\]" "\\\]"} $name]
}

proc new_net {name} {
  set name [db_name $name]
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
  return [odb::dbNet_create $block $name]
}

proc new_inst {master name} {
  set name [db_name $name]
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} { error "eco: instance $name exists already" }
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} { error "eco: no cell $master" }
  global new_cells
  set inst [odb::dbInst_create $block $cell $name]
  lappend new_cells $inst
  return $inst
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [[$inst getMaster] getName] has no pin $pin" }
  $iterm connect $net
}

# An input port's net after its input buffer, which every reader of the port
# in the released lane takes.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "eco: no port $name" }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
      }
    }
  }
  return $net
}

set start_cells [cell_states]
set start_nets [net_states]
set start_pins [pin_states]
global_route -start_incremental

# A released net feeds the new cells through a buffer placed beside its
# driver, so that the released net, which may be a port's path, takes one
# small load and no long wire, and the repair has no reason to touch it.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr count }
  }
  return $count
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# A net that has the kit's fanout limit of 8 loads already is tapped
# further up its buffer tree, where the signal is the same.
proc tap {net} {
  global taps
  while {[loads $net] >= 8} {
    set source [driver $net]
    if {$source eq "NULL" || ![string match sg13g2_buf_* [[$source getMaster] getName]]} {
      error "eco: [$net getName] has no room for a tap and no buffer ahead of it"
    }
    set net [[$source findITerm A] getNet]
  }
  set key [$net getName]
  if {![dict exists $taps $key]} {
    set index [dict size $taps]
    set buffer [new_inst sg13g2_buf_1 u_registers.eco_tap_buffer_$index]
    connect $buffer A $net
    set tapped [new_net u_registers.eco_tap_$index]
    connect $buffer X $tapped
    set source [driver $net]
    if {$source ne "NULL"} {
      lassign [$source getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    dict set taps $key $tapped
  }
  return [dict get $taps $key]
}

# The clock, reset and test mode come from the register block's own read-data
# gate and acknowledge flop, so the new gate hangs on the same tree branch.
set anchor_gate u_registers.u_rdata_gate.u_cell
set anchor_flop "u_registers.lreg_ack\$_DFF_PN0_"
set new_cells {}
set taps {}
set leaf_nets {}
dict for {net source} $eco_leaves {
  lassign $source kind name pin
  if {$kind eq "register"} {
    dict set leaf_nets $net [tap [pin_net $name $pin]]
  } elseif {$name eq "clk"} {
    dict set leaf_nets $net [pin_net $anchor_gate CLK]
  } elseif {$name eq "test_mode"} {
    dict set leaf_nets $net [tap [pin_net $anchor_gate SCE]]
  } elseif {$name eq "rst_n"} {
    dict set leaf_nets $net [tap [pin_net $anchor_flop RESET_B]]
  } else {
    dict set leaf_nets $net [tap [port_net $name]]
  }
}

# fill out; what the new cells leave free is filled again at the end
set fillers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $fill_cells} continue
  lassign [$inst getLocation] x y
  lappend fillers [list [$inst getName] $master $x $y [$inst getOrient]]
}
remove_fillers

# the counter, as synthesized
set synth_nets {}
proc synth_net {name} {
  global leaf_nets synth_nets
  if {[dict exists $leaf_nets $name]} { return [dict get $leaf_nets $name] }
  if {![dict exists $synth_nets $name]} {
    set eco_name [expr {[string match _* $name] ? "u_registers.eco_net[string trim $name _]" : $name}]
    dict set synth_nets $name [new_net $eco_name]
  }
  return [dict get $synth_nets $name]
}
foreach cell $eco_cells {
  lassign $cell name master pins
  if {[lsearch -exact $eco_registers $name] >= 0} {
    set master [dict get $scan_equivalents $master]
  } elseif {[string match _* $name]} {
    set name "u_registers.eco_cell[string trim $name _]"
  }
  set inst [new_inst $master $name]
  foreach {pin net} $pins { connect $inst $pin [synth_net $net] }
}
puts "eco: [llength $new_cells] cells of the counter"

# The delayed clear is the one new flop outside the new gate. On the gates'
# clock net it would clock about 0.43 ns ahead of the lane's mean arrival and
# be its worst port register; it takes the tree leaf of the acknowledge flop
# instead, as the released port registers beside it do, if that leaf has room
# under the fanout limit of 8.
set delayed [find_inst "u_registers.clear_delayed\$_DFF_PN0_"]
set leaf [pin_net $anchor_flop CLK]
set sinks 0
foreach iterm [$leaf getITerms] { if {[$iterm isInputSignal]} { incr sinks } }
if {$sinks >= 8} { error "eco: clock leaf [$leaf getName] has $sinks sinks, no room for the delayed clear" }
[$delayed findITerm CLK] disconnect
connect $delayed CLK $leaf
puts "eco: delayed clear clocked from [$leaf getName], [expr {$sinks + 1}] sinks"

# The read item: the released mux reads 0 at 0x060, so each read-data bit
# below 16 takes the count ORed in under a decode of an acknowledged read of
# 0x060 (lreg_req, not lreg_ack, not lreg_write, address 0000 0110 00xx).
proc read_cell {master name pins} {
  set inst [new_inst $master u_registers.eco_read_gate_$name]
  foreach {pin net} $pins { connect $inst $pin $net }
  return $inst
}
proc read_net {name} { return [new_net u_registers.eco_read_$name] }
set address {}
foreach bit {2 3 4 5 6 7 8 9 10 11} { dict set address $bit [tap [port_net "lreg_addr\[$bit\]"]] }
read_cell sg13g2_nor4_1 low_zero [list A [dict get $address 2] B [dict get $address 3] \
  C [dict get $address 4] D [dict get $address 7] Y [read_net low_zero]]
read_cell sg13g2_nor4_1 high_zero [list A [dict get $address 8] B [dict get $address 9] \
  C [dict get $address 10] D [dict get $address 11] Y [read_net high_zero]]
read_cell sg13g2_and4_1 address [list A [$block findNet u_registers.eco_read_low_zero] \
  B [$block findNet u_registers.eco_read_high_zero] C [dict get $address 5] D [dict get $address 6] \
  X [read_net address]]
read_cell sg13g2_nor2b_1 request [list A [tap [pin_net $anchor_flop Q]] B_N [tap [port_net lreg_req]] Y [read_net request]]
read_cell sg13g2_nor2b_1 access [list A [tap [port_net lreg_write]] B_N [$block findNet u_registers.eco_read_request] \
  Y [read_net access]]
foreach half {low high} {
  read_cell sg13g2_and2_1 select_$half [list A [$block findNet u_registers.eco_read_address] \
    B [$block findNet u_registers.eco_read_access] X [read_net select_$half]]
}
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [find_inst "u_registers.lreg_rdata\[$bit\]\$_DFF_PN0_"]
  set data [$flop findITerm D]
  set before [$data getNet]
  $data disconnect
  set count [$block findNet "u_registers.losses\[$bit\]"]
  if {$count eq "NULL"} { error "eco: no count bit $bit" }
  set half [expr {$bit < 8 ? "low" : "high"}]
  read_cell sg13g2_a21o_1 data_$bit [list A1 [$block findNet u_registers.eco_read_select_$half] A2 $count \
    B1 $before X [read_net data_$bit]]
  $data connect [$block findNet u_registers.eco_read_data_$bit]
}
puts "eco: [llength $new_cells] cells with the read item"

# Beside the register block's read data: each new cell but the taps starts at
# the mean of the cells that it connects to, over nets of a few pins, and the
# legalizer moves only new cells.
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {![string match "u_registers.lreg_rdata*" [$inst getName]]} continue
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
if {![llength $xs]} { error "eco: no read-data flops" }
set centre_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
set centre_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
puts "eco: read data at [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] um"
set movable {}
foreach inst $new_cells {
  if {[string match *eco_tap_buffer* [$inst getName]]} continue
  $inst setLocation $centre_x $centre_y
  $inst setPlacementStatus PLACED
  lappend movable $inst
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $movable {
    set xs [list $centre_x]
    set ys [list $centre_y]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 12} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
detailed_placement

# Scan: the new flops go into the chain of the scan flop nearest to them,
# ahead of it, in a nearest-neighbour order from that flop's scan source.
set new_flops {}
foreach name $eco_registers { lappend new_flops [find_inst $name] }
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set target ""
set best -1
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} continue
  set gap [distance [centre $inst] [list $centre_x $centre_y]]
  if {$best < 0 || $gap < $best} {
    set best $gap
    set target $inst
  }
}
set scan_data [$target findITerm SCD]
set scan_net [$scan_data getNet]
set scan_enable [tap [[$target findITerm SCE] getNet]]
set from [list $centre_x $centre_y]
foreach iterm [$scan_net getITerms] {
  if {[$iterm isOutputSignal]} { set from [centre [$iterm getInst]] }
}
set order {}
set left $new_flops
while {[llength $left]} {
  set next [lindex $left 0]
  foreach inst $left {
    if {[distance [centre $inst] $from] < [distance [centre $next] $from]} { set next $inst }
  }
  lappend order $next
  set left [lsearch -all -inline -not -exact $left $next]
  set from [centre $next]
}
$scan_data disconnect
set net $scan_net
foreach inst $order {
  connect $inst SCD $net
  connect $inst SCE $scan_enable
  set net [[$inst findITerm Q] getNet]
}
$scan_data connect $net
puts "eco: [llength $order] scan flops ahead of [$target getName], scan data from [$scan_net getName]"

# The gate's 16 flops take two clock buffers of eight, by rows, since the
# kit's fanout limit of 8 binds clocks too.
set gate [find_inst u_registers.u_losses_gate.u_cell]
set gated [[$gate findITerm GCLK] getNet]
$gated setSigType CLOCK
set gated_flops {}
foreach inst $new_flops {
  if {[[$inst findITerm CLK] getNet] eq $gated} { lappend gated_flops $inst }
}
if {[llength $gated_flops] != 16} { error "eco: [llength $gated_flops] flops behind the new gate, not 16" }
set by_row [lsort -command {apply {{a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {$ay == $by ? $ax - $bx : $ay - $by}
}}} $gated_flops]
foreach group [list [lrange $by_row 0 7] [lrange $by_row 8 end]] index {0 1} {
  set branch [new_net u_registers.eco_losses_clock_$index]
  $branch setSigType CLOCK
  set buffer [new_inst sg13g2_buf_4 u_registers.eco_losses_clock_buffer_$index]
  connect $buffer A $gated
  connect $buffer X $branch
  set xs {}
  set ys {}
  foreach inst $group {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $branch
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / 8.0)}] [expr {round([tcl::mathop::+ {*}$ys] / 8.0)}]
  $buffer setPlacementStatus PLACED
}

# Repair of the new paths alone: every start cell, released net and tap is
# kept as it is, so only new cells are sized and buffers go only on new nets.
# The setup margin lies under the released paths' 0.8 ns. The hold margin
# brings new paths up to the released paths' 0.10 ns at the fast corner, and
# the released paths that it also lists cannot be changed, which the repair
# reports as a warning.
set start_insts {}
foreach inst $locked { lappend start_insts [get_cells -quiet [$inst getName]] }
foreach inst $new_cells {
  if {[string match *eco_tap_buffer* [$inst getName]]} { lappend start_insts [get_cells -quiet [$inst getName]] }
}
set_dont_touch $start_insts
set start_signal_nets {}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend start_signal_nets $net
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.11
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} { lappend new_cells $inst }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
unset_dont_touch $start_insts
foreach net $start_signal_nets { $net setDoNotTouch 0 }
puts "eco: [llength $new_cells] cells after the repair"

# the start's fill back where no new cell lies, the rest filled anew
set boxes {}
foreach inst $new_cells { lappend boxes [$inst getBBox] }
set kept 0
foreach filler $fillers {
  lassign $filler name master x y orient
  set cell [$db findMaster $master]
  set x_max [expr {$x + [$cell getWidth]}]
  set y_max [expr {$y + [$cell getHeight]}]
  set clear 1
  foreach box $boxes {
    if {$x < [$box xMax] && $x_max > [$box xMin] && $y < [$box yMax] && $y_max > [$box yMin]} {
      set clear 0
      break
    }
  }
  if {!$clear} continue
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr kept
}
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement -verbose
puts "eco: [llength $fillers] fill cells in the start, $kept kept"

# Every released pin keeps its net, but for the read-data inputs that the
# read item takes and the scan input ahead of which the new flops go.
set rewired {}
dict for {pin net} [pin_states] {
  if {![dict exists $start_pins $pin] || [dict get $start_pins $pin] eq $net} continue
  lappend rewired $pin
}
set expected [expr {16 + 1}]
puts "eco: [llength $rewired] released pins on other nets ($expected expected)"
if {[llength $rewired] != $expected} { error "eco: released pins rewired: [lrange $rewired 0 19]" }

# the wires of every net whose pins changed or moved, routed again
set moved {}
dict for {name state} [cell_states] {
  if {![dict exists $start_cells $name]} continue
  if {[dict get $start_cells $name] ne $state} { dict set moved $name 1 }
}
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set name [$net getName]
  set redo [expr {![dict exists $start_nets $name]}]
  if {!$redo} {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [[$iterm getInst] getName]
      if {[dict exists $moved $inst]} { set redo 1 }
      lappend pins "$inst/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    if {[lsort $pins] ne [dict get $start_nets $name]} { set redo 1 }
  }
  if {!$redo} continue
  incr touched
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $moved] start cells moved, $touched nets routed again"
foreach name [dict keys $moved] { puts "eco: moved $name [dict get $start_cells $name] to [dict get [cell_states] $name]" }
if {[dict size $moved]} { error "eco: start cells moved: [lrange [dict keys $moved] 0 9]" }

global_route -end_incremental -congestion_report_file $build/reports/$stage.congestion.rpt
detailed_route -output_drc $build/reports/$stage.drc.rpt -verbose 1
check_antennas -report_file $build/reports/$stage.antenna.txt

set file [open $build/reports/eco_cells.txt w]
foreach inst $new_cells { puts $file "[$inst getName] [[$inst getMaster] getName]" }
close $file
set added [expr {[llength [$block getInsts]] - [dict size $start_cells]}]
puts "eco: [llength $new_cells] logic cells added, $added instances in all with fill"
save_stage
file copy -force $build/$stage.odb $build/final.odb
file copy -force $build/$stage.def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

set faults [routing_faults $build/reports/$stage.drc.rpt]
if {[llength $faults]} { error "eco: [join $faults {, }]" }
puts "eco: no router marker, antenna violation or wiring fault"

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_stage
