# Times scan capture flat at one corner: the top's and the lanes' final
# netlists and parasitics under sdc/capture.sdc. Prints "capture:" lines,
# writes reports under CAPTURE_REPORTS and exits 1 on a miss or on anything
# it cannot read.
#   CAPTURE_TOP, CAPTURE_LANE  build folders of the top and the lane
#                              (final.v, final_CORNER.spef)
#   CAPTURE_CORNER             slow (setup and hold) or fast (hold)
#   CAPTURE_LIBS               Liberty of that corner, cells and SRAM
#   CAPTURE_SDC                the capture constraints
#   CAPTURE_REPORTS            folder for this corner

set failures 0
proc fail {text} {
  incr ::failures
  puts "capture: $::corner FAIL $text"
}

proc finish {} {
  if {$::failures} {
    puts "capture: $::corner FAIL ($::failures)"
    exit 1
  }
  puts "capture: $::corner PASS"
  exit 0
}

proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }

set corner unknown
foreach name {CAPTURE_TOP CAPTURE_LANE CAPTURE_CORNER CAPTURE_LIBS CAPTURE_SDC CAPTURE_REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {$failures} { finish }
set corner $::env(CAPTURE_CORNER)
set reports $::env(CAPTURE_REPORTS)
file mkdir $reports

# Setup at the slow corner, hold at both. The slow parasitics carry the
# capacitance scaled up, the fast ones scaled down.
switch $corner {
  slow { set checks {setup hold} }
  fast { set checks {hold} }
  default {
    fail "unknown corner $corner"
    finish
  }
}

# inputs
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set top_netlist $::env(CAPTURE_TOP)/final.v
set lane_netlist $::env(CAPTURE_LANE)/final.v
set top_spef $::env(CAPTURE_TOP)/final_$corner.spef
set lane_spef $::env(CAPTURE_LANE)/final_$corner.spef
foreach file [concat $::env(CAPTURE_LIBS) $::env(CAPTURE_SDC) $top_netlist $lane_netlist $top_spef $lane_spef] {
  if {![file readable $file] || [file size $file] == 0} { fail "missing file $file" }
}
if {$failures} { finish }

foreach lib $::env(CAPTURE_LIBS) { read_liberty $lib }
read_verilog $lane_netlist
read_verilog $top_netlist
link_design bungay_ed

# every leaf instance must have a Liberty cell
set leaves [get_cells -hierarchical -filter "is_hierarchical == 0" *]
set unbound 0
foreach cell $leaves {
  if {[get_property $cell liberty_cell] eq ""} { incr unbound }
}
if {$unbound} { fail "$unbound instances without a Liberty cell" }
set lane_cells [llength [get_cells -quiet -filter "is_hierarchical == 1" $lanes]]
if {$lane_cells != [llength $lanes]} { fail "found $lane_cells of the [llength $lanes] lane instances" }
puts "capture: $corner netlist [llength $leaves] leaf instances, $lane_cells lanes"

# parasitics
read_spef $top_spef
foreach lane $lanes { read_spef -path $lane $lane_spef }

# Only drivers that load nothing may be left without parasitics: the two
# ignored register address bits and the open outputs of the spare cells.
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set unannotated {}
set reading 0
set file [open $reports/annotation.rpt]
while {[gets $file line] >= 0} {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line]} {
    set reading 1
  } elseif {$reading && [regexp {^\s+(\S+)$} $line -> name]} {
    lappend unannotated $name
  } elseif {[string trim $line] ne ""} {
    fail "annotation report: unparsed line: $line"
  }
}
close $file
if {!$reading} { fail "annotation report: no count of unannotated drivers" }
set loose 0
foreach name $unannotated {
  set port [get_ports -quiet $name]
  if {$port ne "" && [llength [get_fanout -from $port -endpoints_only -flat]] == 0} continue
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [llength [get_fanout -from $pin -endpoints_only -flat]] == 0} continue
  incr loose
}
if {$loose} { fail "$loose loaded drivers without parasitics (annotation.rpt)" }
puts "capture: $corner parasitics [expr {[llength $unannotated] - $loose}] unloaded drivers unannotated, $loose other drivers"

set ::clock_tree_built 1
read_sdc $::env(CAPTURE_SDC)
set_propagated_clock [all_clocks]

# The mode as the cells see it: every scan flop takes its functional input
# and is out of reset, and every clock gate is held open by its test enable.
set wanted {flop {SCE 0 RESET_B 1} gate {SCE 1}}
set held {flop.SCE 0 flop.RESET_B 0 gate.SCE 0}
set loose {}
foreach cell $leaves {
  set name [get_property [get_property $cell liberty_cell] name]
  if {[string match sg13g2_sdf* $name]} {
    set kind flop
  } elseif {[string match sg13g2_slgcp* $name]} {
    set kind gate
  } else {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    set port [get_name $pin]
    if {![dict exists $wanted $kind $port]} continue
    set value [sta::pin_sim_logic_value $pin]
    if {$value eq [dict get $wanted $kind $port]} {
      dict incr held $kind.$port
    } else {
      lappend loose "[get_full_name $pin]=$value"
    }
  }
}
puts [format "capture: %s held pins, SCE 0 at %d flops, RESET_B 1 at %d flops, SCE 1 at %d clock gates" \
  $corner [dict get $held flop.SCE] [dict get $held flop.RESET_B] [dict get $held gate.SCE]]
if {[llength $loose]} { fail "[llength $loose] pins not held as capture needs: [lrange $loose 0 4]" }
if {![dict get $held flop.SCE] || ![dict get $held gate.SCE]} { fail "no scan flop or no clock gate found" }

# Every input has a delay and every endpoint a clock, so check_setup has
# nothing to say.
check_setup -verbose > $reports/check_setup.rpt
set file [open $reports/check_setup.rpt]
set findings 0
while {[gets $file line] >= 0} {
  if {[string trim $line] eq ""} continue
  if {$findings < 5} { fail "check_setup: $line" }
  incr findings
}
close $file
if {$findings} { fail "check_setup: $findings lines (check_setup.rpt)" }
puts "capture: $corner check_setup clean"

# Endpoints by kind. The timer keeps the scan inputs' checks (SCD) with
# scan_en low, where the flops ignore them; they are shift's paths and are
# counted apart.
proc kind {pin} {
  if {[$pin is_top_level_port]} { return output }
  set cell [get_property [get_property [$pin instance] liberty_cell] name]
  set port [get_name $pin]
  if {[string match RM_IHPSG13* $cell]} { return sram }
  if {[string match sg13g2_slgcp* $cell] && $port eq "GATE"} { return gate }
  if {[string match sg13g2_sdf* $cell] && $port eq "D"} { return flop }
  if {[string match sg13g2_sdf* $cell] && $port eq "SCD"} { return scan }
  return "$cell/$port"
}

foreach check $checks {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set violating 0
  set kinds {}
  foreach end $ends {
    set slack [$end slack]
    if {$slack < 0} { incr violating }
    set kind [kind [$end pin]]
    dict lappend kinds $kind $slack
  }
  puts [format "capture: %s %s WNS %s ns TNS %s ns, %d endpoints, %d violating" $corner $check [ns $worst] [ns $total] [llength $ends] $violating]
  if {![llength $ends]} { fail "$check: no timed endpoint" }
  if {$worst < 0} { fail "$check: worst slack [ns $worst] ns, $violating endpoints violating" }
  foreach kind [lsort [dict keys $kinds]] {
    set slacks [dict get $kinds $kind]
    puts [format "capture: %s %s kind %s WNS %s ns, %d endpoints" $corner $check $kind [ns [tcl::mathfunc::min {*}$slacks]] [llength $slacks]]
    if {$kind ni {flop scan sram gate output}} { fail "$check: endpoints of an unexpected kind $kind" }
  }
  foreach kind {flop sram gate output} {
    if {![dict exists $kinds $kind]} { fail "$check: no endpoint of kind $kind" }
  }

  set ranked [lsort -real -index 0 [lmap end $ends { list [$end slack] $end }]]
  foreach item [lrange $ranked 0 4] {
    set end [lindex $item 1]
    set start [get_full_name [sta::get_property $end startpoint]]
    puts [format "capture: %s %s path %s ns %s -> %s" $corner $check [ns [lindex $item 0]] $start [get_full_name [$end pin]]]
  }
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 3 > $reports/$check.rpt
  report_checks -path_delay $side -group_path_count 100 -endpoint_path_count 1 -format end -digits 3 > $reports/${check}_ends.rpt

  # paths between the two clocks: setup from the last shift edge, no hold
  foreach {from to} {clk_reg clk_core clk_core clk_reg} {
    set crossing [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
      -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {$check eq "hold"} {
      if {[llength $crossing]} {
        fail "hold: [llength $crossing] paths from $from to $to are timed, which one clock a capture leaves out"
      } else {
        puts "capture: $corner hold $from -> $to not timed"
      }
      continue
    }
    if {![llength $crossing]} {
      fail "setup: no path from $from to $to"
      continue
    }
    set least [tcl::mathfunc::min {*}[lmap end $crossing { $end slack }]]
    puts [format "capture: %s setup %s -> %s WNS %s ns, %d endpoints" $corner $from $to [ns $least] [llength $crossing]]
  }
}

finish
