# Times the top with its four lanes flat, in one mode at one corner: every
# level's final netlist and extracted parasitics, the top's constraints, and
# the clock arrival at the port registers of each level. Prints "flat:" lines,
# writes reports under FLAT_REPORTS and exits 1 on a miss or on anything it
# cannot read.
#   FLAT_TOP, FLAT_LANE  sign-off folders of the top and the lane
#                        (layout/final.v, parasitics/CORNER.spef)
#   FLAT_MODE            func, mbist or shift
#   FLAT_CORNER          slow_1p08V_125C or fast_1p32V_m40C
#   FLAT_LIBS            Liberty of that corner, cells and SRAM
#   FLAT_SDC             the top's constraints
#   FLAT_REPORTS         folder for this mode and corner
#   FLAT_EDIT            optional Tcl applied to the netlist (a fault case)

set failures 0
proc fail {text} {
  incr ::failures
  puts "flat: FAIL $text"
}

proc finish {} {
  if {$::failures} {
    puts "flat: $::mode $::corner FAIL ($::failures)"
    exit 1
  }
  puts "flat: $::mode $::corner PASS"
  exit 0
}

proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }

# a name as a pattern that matches only itself
proc exact {name} { string map [list "\[" "\\\[" "\]" "\\\]"] $name }

foreach name {FLAT_TOP FLAT_LANE FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_SDC FLAT_REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat: FAIL $name is not set"
    exit 1
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
file mkdir $reports

# Setup at both corners, hold at both; the slow corner carries max RC and the
# fast one min RC in the sign-off extraction.
if {$corner ni {slow_1p08V_125C fast_1p32V_m40C}} {
  puts "flat: FAIL unknown corner $corner"
  exit 1
}

# inputs
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set top_netlist $::env(FLAT_TOP)/layout/final.v
set lane_netlist $::env(FLAT_LANE)/layout/final.v
set top_spef $::env(FLAT_TOP)/parasitics/$corner.spef
set lane_spef $::env(FLAT_LANE)/parasitics/$corner.spef
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_SDC) $top_netlist $lane_netlist $top_spef $lane_spef] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "missing file $file"
  }
}
if {$failures} { finish }

foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
read_verilog $lane_netlist
read_verilog $top_netlist
link_design bungay_ed

# every leaf instance must have a Liberty cell
set leaves [get_cells -hierarchical -filter "is_hierarchical == 0" *]
set unbound {}
foreach cell $leaves {
  if {[get_property $cell liberty_cell] eq ""} { lappend unbound [get_full_name $cell] }
}
if {[llength $unbound]} { fail "[llength $unbound] instances without a Liberty cell: [lrange $unbound 0 4]" }
set lane_cells [llength [get_cells -quiet -filter "is_hierarchical == 1" $lanes]]
if {$lane_cells != [llength $lanes]} { fail "found $lane_cells of the [llength $lanes] lane instances" }
puts "flat: $mode $corner netlist [llength $leaves] leaf instances, $lane_cells lanes"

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
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    set reading 1
    continue
  }
  if {$reading && [regexp {^\s+(\S+)$} $line -> name]} { lappend unannotated $name }
}
close $file
set loose {}
foreach name $unannotated {
  set port [get_ports -quiet $name]
  if {$port ne "" && [llength [get_fanout -from $port -endpoints_only -flat]] == 0} continue
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [llength [get_fanout -from $pin -endpoints_only -flat]] == 0} continue
  lappend loose $name
}
if {[llength $loose]} { fail "[llength $loose] drivers without parasitics: [lrange $loose 0 4]" }
puts "flat: $mode $corner parasitics [expr {[llength $unannotated] - [llength $loose]}] unloaded drivers unannotated, [llength $loose] other drivers"

# a fault case, applied once the parasitics are checked
if {[info exists ::env(FLAT_EDIT)] && $::env(FLAT_EDIT) ne ""} { source $::env(FLAT_EDIT) }

# constraints as sign-off reads them for this mode
set sdc_mode $mode
set SIGNOFF_MODE $mode
set SIGNOFF_CORNER $corner
set SIGNOFF_ROLE [expr {$corner eq "slow_1p08V_125C" ? "slow" : "fast"}]
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $SIGNOFF_ROLE
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# An input without an input delay, or an endpoint without a clocked path,
# passes only where a delay bound times it (the asynchronous inputs and
# their first synchronizer stage); anything else that check_setup finds fails.
proc bounded {side objects} {
  set ends [find_timing_paths $side $objects -path_delay max -group_path_count 1 -endpoint_path_count 1]
  expr {[llength $ends] && [[lindex $ends 0] is_path_delay]}
}

check_setup -verbose > $reports/check_setup.rpt
set file [open $reports/check_setup.rpt]
set heading ""
set bounded {}
while {[gets $file line] >= 0} {
  if {[regexp {^Warning: There (is|are) \d+ input ports? missing set_input_delay} $line]} {
    set heading inputs
  } elseif {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?} $line]} {
    set heading endpoints
  } elseif {$heading eq "inputs" && [regexp {^\s+(\S+)$} $line -> name]} {
    if {[bounded -from [get_ports $name]]} {
      lappend bounded $name
    } else {
      fail "check_setup: input $name has neither an input delay nor a bound"
    }
  } elseif {$heading eq "endpoints" && [regexp {^\s+(\S+)$} $line -> name]} {
    if {[bounded -to [get_pins [exact $name]]]} {
      lappend bounded $name
    } else {
      fail "check_setup: endpoint $name is not timed"
    }
  } elseif {[string trim $line] ne ""} {
    set heading ""
    fail "check_setup: $line (see check_setup.rpt)"
  }
}
close $file
puts "flat: $mode $corner check_setup clean, timed by a bound alone: [expr {[llength $bounded] ? $bounded : "none"}]"

# slack
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set violating 0
  foreach end $ends { if {[$end slack] < 0} { incr violating } }
  puts [format "flat: %s %s %s WNS %s ns TNS %s ns, %d endpoints, %d violating" $mode $corner $check [ns $worst] [ns $total] [llength $ends] $violating]
  if {![llength $ends]} { fail "$check: no timed endpoint" }
  if {$worst < 0} { fail "$check: worst slack [ns $worst] ns" }

  # worst paths, one an endpoint
  set ranked [lsort -real -index 0 [lmap end $ends { list [$end slack] $end }]]
  foreach item [lrange $ranked 0 4] {
    set end [lindex $item 1]
    set start [get_full_name [sta::get_property $end startpoint]]
    puts [format "flat: %s %s %s path %s ns %s -> %s" $mode $corner $check [ns [lindex $item 0]] $start [get_full_name [$end pin]]]
  }
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 3 > $reports/$check.rpt
  report_checks -path_delay $side -group_path_count 50 -endpoint_path_count 1 -format end -digits 3 > $reports/${check}_ends.rpt
}

# clock arrival at register clock pins
# The latency of a pin is midway between its earliest and latest arrival of
# the rising clock edge, as the port budgets take it.
proc latency {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set early ""
  set late ""
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name]} continue
      if {$name ne $clock} continue
      set time [$path arrival]
      if {$side eq "min"} {
        if {$early eq "" || $time < $early} { set early $time }
      } else {
        if {$late eq "" || $time > $late} { set late $time }
      }
    }
    $paths finish
  }
  if {$early eq "" || $late eq ""} { return "" }
  expr {($early + $late) / 2}
}

proc inside {name level} {
  expr {$level eq "top" || [string match $level/* $name]}
}

# registers of each clock, macros and clock gates aside
set registers {}
set register_cells {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set fall [all_registers -fall_clock $clock -edge_triggered -clock_pins]
  if {[llength $fall]} { fail "$name: [llength $fall] registers on the falling edge, which this check does not measure" }
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_property [$pin instance] liberty_cell] is_memory]} continue
    set time [latency $pin $name]
    if {$time eq ""} {
      fail "$name: no propagated arrival at [get_full_name $pin]"
      continue
    }
    dict set registers $name [get_full_name $pin] $time
    dict set register_cells [get_full_name [$pin instance]] $name
  }
  if {![dict exists $registers $name]} { fail "$name reaches no register" }
}

proc stats {times} {
  set count [llength $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  list $count $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# Port registers of a level. Inputs: registers whose setup check a path from
# a budgeted input reaches (an input delay, not a bound alone). Outputs:
# registers that start a path to a budgeted output. The top's ports are its
# own; a lane's are the pins of its instance.
proc budgeted {end} {
  expr {[$end check_role] in {setup "output setup"} && ![$end is_path_delay] \
    && [sta::get_property $end startpoint_clock] ne "NULL"}
}

proc port_registers {level} {
  set found {}
  if {$level eq "top"} {
    set inputs {}
    foreach port [all_inputs] {
      set pin [sta::get_port_pin $port]
      if {![sta::is_clock_src $pin] && [sta::pin_sim_logic_value $pin] ni {0 1}} { lappend inputs $port }
    }
    set outputs [all_outputs]
    set from [list -from]
    set to [list -to]
  } else {
    set pins [get_pins $level/*]
    set inputs {}
    set outputs {}
    foreach pin $pins {
      set direction [get_property $pin direction]
      if {$direction eq "input" && ![sta::is_clock $pin] && [sta::pin_sim_logic_value $pin] ni {0 1}} { lappend inputs $pin }
      if {$direction eq "output"} { lappend outputs $pin }
    }
    set from [list -through]
    set to [list -through]
  }
  if {[llength $inputs]} {
    foreach end [find_timing_paths {*}$from $inputs -path_delay max -group_path_count 10000000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint] {
      if {![budgeted $end] || [$end is_output_delay]} continue
      set pin [$end pin]
      set cell [get_full_name [$pin instance]]
      if {![inside $cell $level] || ![dict exists $::register_cells $cell]} continue
      dict set found $cell [get_name [$end target_clk]]
    }
  }
  foreach output $outputs {
    set ends [find_timing_paths $to $output -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends] || ![budgeted [lindex $ends 0]]} continue
    set clock [get_name [sta::get_property [lindex $ends 0] startpoint_clock]]
    foreach start [get_fanin -to $output -startpoints_only -flat] {
      set cell [get_full_name [$start instance]]
      if {[inside $cell $level] && [dict exists $::register_cells $cell]} { dict set found $cell $clock }
    }
  }
  return $found
}

proc clock_pin {cell clock} {
  foreach pin [get_pins -quiet $cell/*] {
    set name [get_full_name $pin]
    if {[dict exists $::registers $clock $name]} { return $name }
  }
  return ""
}

# Skew at port registers against the level's mean arrival: 3% of the period
# or 0.5 ns, whichever is larger, since both levels hold SRAMs (2% or 0.3 ns
# without).
set skew_file [open $reports/port_registers.rpt w]
foreach level [concat top $lanes] {
  set ports [port_registers $level]
  if {![dict size $ports]} {
    fail "$level: no port register found"
    continue
  }
  foreach clock [dict keys $registers] {
    set times {}
    dict for {pin time} [dict get $registers $clock] {
      if {[inside $pin $level]} { lappend times $time }
    }
    set members [dict keys [dict filter $ports value $clock]]
    if {![llength $members]} continue
    if {![llength $times]} {
      fail "$level $clock: port registers but no registers to take the mean of"
      continue
    }
    lassign [stats $times] count mean low high
    puts [format "flat: %s %s %s %s insertion mean %s min %s max %s ns over %d registers" \
      $mode $corner $level $clock [ns $mean] [ns $low] [ns $high] $count]

    # The top is held both to the mean of every register flat, which its
    # constraints count from when read flat, and to that of its own
    # registers, which they count from at its own sign-off.
    set references [list $level $mean]
    if {$level eq "top"} {
      set own {}
      dict for {pin time} [dict get $registers $clock] {
        if {![string match u_lane* $pin]} { lappend own $time }
      }
      if {[llength $own]} {
        lassign [stats $own] own_count own_mean
        puts [format "flat: %s %s top-own %s insertion mean %s ns over %d registers" $mode $corner $clock [ns $own_mean] $own_count]
        lappend references top-own $own_mean
      }
    }
    set period [get_property [get_clocks $clock] period]
    set limit [expr {max(0.03 * $period, 0.5)}]
    foreach {reference center} $references {
      set worst 0.0
      set worst_pin ""
      set over 0
      foreach cell $members {
        set pin [clock_pin $cell $clock]
        if {$pin eq ""} {
          fail "$level $clock: no clock arrival at port register $cell"
          continue
        }
        set time [dict get $registers $clock $pin]
        set gap [expr {abs($time - $center)}]
        puts $skew_file [format "%-8s %-9s %8.3f %8.3f  %s" $reference $clock [ns $time] [ns [expr {$time - $center}]] $pin]
        if {$gap > $limit * 1e-9} { incr over }
        if {$gap > $worst} {
          set worst $gap
          set worst_pin $pin
        }
      }
      puts [format "flat: %s %s %s %s port skew %s ns (at most %.3f) at %s, %d of %d port registers over" \
        $mode $corner $reference $clock [ns $worst] $limit $worst_pin $over [llength $members]]
      if {$over} { fail "$reference $clock: $over port registers more than $limit ns from the mean" }
    }
  }
}
close $skew_file

# The lanes' own trees: arrival at the lane registers less that at the first
# cell inside the lane's clock pin.
foreach lane $lanes {
  set base ""
  foreach pin [get_pins -quiet -of_objects [get_nets $lane/clk]] {
    if {[get_property [$pin instance] is_hierarchical] || ![inside [get_full_name $pin] $lane]} continue
    set base [latency $pin clk_core]
    break
  }
  if {$base eq ""} {
    fail "$lane: no clock arrival at its clk pin"
    continue
  }
  set times {}
  dict for {name time} [dict get $registers clk_core] {
    if {[inside $name $lane]} { lappend times [expr {$time - $base}] }
  }
  lassign [stats $times] count mean low high
  puts [format "flat: %s %s %s clk pin at %s ns, tree below it mean %s min %s max %s ns" \
    $mode $corner $lane [ns $base] [ns $mean] [ns $low] [ns $high]]
}

finish
