# Power of one testbench run broken down by level, unit and part, from the
# same netlists, parasitics, constraints and activity as checks/power.tcl.
# Three ways to run it:
#   sta: the breakdown of one run (BREAKDOWN_OUT), checked when written
#   tclsh with BREAKDOWN_CHECK=FILE: the check of a written breakdown alone
#   the layout tool with BREAKDOWN_DB=FILE.odb: the placed top's estimated
#     parasitics (BREAKDOWN_SPEF_OUT) and netlist (BREAKDOWN_NETLIST_OUT)
# Settings of the sta run:
#   BREAKDOWN_RUN                  name of the run
#   BREAKDOWN_LIBS                 Liberty of the typical corner, cells and SRAM
#   BREAKDOWN_TOP_NETLIST, BREAKDOWN_LANE_NETLIST, BREAKDOWN_TOP_SPEF, BREAKDOWN_LANE_SPEF
#   BREAKDOWN_SDC                  the top's constraints, read in mode func
#   BREAKDOWN_VCD, BREAKDOWN_SCOPE activity of the run and the design's scope in it
#   BREAKDOWN_LOG                  the simulation's log, which gives the window
#   BREAKDOWN_OUT                  the report

set levels {top u_lane0 u_lane1 u_lane2 u_lane3}
set lanes [lrange $levels 1 end]
set parts {tree_own tree_shared gates gated_tree ungated gated comb sram leakage}
set counts {cells flops gated_flops}
set max_error_pct 0.5
set min_annotated_pct 95.0
set sram_cell RM_IHPSG13_1P_512x64_c2_bm_bist
set gate_pattern sg13g2_slgcp_*

set failures 0
proc fail {text} {
  incr ::failures
  puts "breakdown: FAIL $::run: $text"
}

proc finish {} {
  if {$::failures} {
    puts "breakdown: $::run FAIL ($::failures)"
    exit 1
  }
  puts "breakdown: $::run PASS"
  exit 0
}

# decimal numbers only: Tcl would take NaN and Inf as doubles
proc number {text what} {
  if {![regexp {^[-+]?([0-9]+\.?[0-9]*|\.[0-9]+)([eE][-+]?[0-9]+)?$} $text]} {
    fail "cannot parse '$text' as $what"
    return 0.0
  }
  return $text
}

# within 0.5% of the larger of the two, or within the rounding of a row's
# ten parts, each printed to 1 nW, for rows near zero
proc agree {value total what} {
  set scale [expr {max(abs($value), abs($total))}]
  if {$scale < 1e-6 || abs($value - $total) <= 5e-6} return
  set error_pct [expr {100.0 * abs($value - $total) / $scale}]
  if {$error_pct > $::max_error_pct} {
    fail [format "%s: %.6f mW against %.6f mW, %.2f%% off (at most %.1f%%)" $what $value $total $error_pct $::max_error_pct]
  }
  return $error_pct
}

# The check of a written breakdown: every level's table with every part,
# numbers that parse, each row's parts adding up to its total, each table's
# total row adding up its units, the levels' table agreeing with the tables,
# and the levels' sum within 0.5% of the tool's total power.
proc check_report {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "missing report $path"
    return
  }
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle

  set columns [concat unit $::parts total $::counts]
  set rows [dict create]
  set section ""
  set tool ""
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} {
      set section ""
      continue
    }
    set key [lindex $words 0]
    if {$key eq "level" && [llength $words] == 2} {
      set section [lindex $words 1]
      if {[info exists header($section)]} { fail "level $section twice" }
      continue
    }
    if {$key eq "levels" && [llength $words] == 1} {
      set section levels
      continue
    }
    if {$key eq "tool"} {
      if {![regexp {^tool total_mw (\S+) sram_mw (\S+) standard_cell_mw (\S+)$} $line -> total sram cells]} {
        fail "cannot parse '$line'"
        continue
      }
      set tool [number $total "the tool's total"]
      continue
    }
    if {$section eq ""} continue
    if {$key eq "unit" || $key eq "level"} {
      set header($section) $words
      foreach column [lrange [expr {$section eq "levels" ? [concat level $::parts total] : $columns}] 1 end] {
        if {$column ni $words} { fail "$section: no column $column" }
      }
      continue
    }
    if {![info exists header($section)]} {
      fail "$section: row '$key' before the header"
      continue
    }
    if {[llength $words] != [llength $header($section)]} {
      fail "$section: row $key has [llength $words] fields, [llength $header($section)] in the header"
      continue
    }
    if {[dict exists $rows $section $key]} { fail "$section: row $key twice" }
    foreach column [lrange $header($section) 1 end] value [lrange $words 1 end] {
      dict set rows $section $key $column [number $value "$column of $key in $section"]
    }
  }

  foreach level [concat $::levels levels] {
    if {![info exists header($level)]} { fail "no table of $level" }
  }
  if {$tool eq ""} { fail "no line of the tool's total" }
  if {$::failures} return

  foreach level $::levels {
    if {![dict exists $rows $level]} {
      fail "$level: no rows"
      continue
    }
    set table [dict get $rows $level]
    if {![dict exists $table total]} {
      fail "$level: no total row"
      continue
    }
    set units [lsearch -all -inline -not -exact [dict keys $table] total]
    if {![llength $units]} { fail "$level: no unit" }
    foreach unit [concat $units total] {
      set sum 0.0
      foreach part $::parts { set sum [expr {$sum + [dict get $table $unit $part]}] }
      agree $sum [dict get $table $unit total] "$level $unit: parts against its total"
    }
    foreach column [concat $::parts total] {
      set sum 0.0
      foreach unit $units { set sum [expr {$sum + [dict get $table $unit $column]}] }
      agree $sum [dict get $table total $column] "$level: units' $column against the total row"
      if {![dict exists $rows levels $level]} {
        fail "levels: no row $level"
        break
      }
      agree [dict get $rows levels $level $column] [dict get $table total $column] "levels: $level $column against its table"
    }
  }
  if {$::failures} return
  set sum 0.0
  foreach level $::levels { set sum [expr {$sum + [dict get $rows levels $level total]}] }
  set error_pct [agree $sum $tool "the levels' sum against the tool's total"]
  if {$error_pct ne ""} {
    puts [format "breakdown: %s sum %.4f mW, tool %.4f mW, %.3f%% off (at most %.1f%%)" $::run $sum $tool $error_pct $::max_error_pct]
  }
}

if {[info exists ::env(BREAKDOWN_CHECK)]} {
  set run [file tail [file rootname $::env(BREAKDOWN_CHECK)]]
  if {$run eq "breakdown"} { set run [file tail [file dirname $::env(BREAKDOWN_CHECK)]] }
  check_report $::env(BREAKDOWN_CHECK)
  finish
}

# estimated parasitics of a placed top, in the layout tool
if {[info exists ::env(BREAKDOWN_DB)]} {
  set run estimate
  foreach name {BREAKDOWN_LIBS BREAKDOWN_SPEF_OUT BREAKDOWN_NETLIST_OUT PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
      finish
    }
  }
  if {![file readable $::env(BREAKDOWN_DB)]} {
    fail "missing file $::env(BREAKDOWN_DB)"
    finish
  }
  # Liberty first: it sets the units in which the parasitics are written
  foreach lib $::env(BREAKDOWN_LIBS) { read_liberty $lib }
  read_db $::env(BREAKDOWN_DB)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(BREAKDOWN_SPEF_OUT)
  # the netlist without fill, as the flow writes its own for simulation
  set spacers {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "CORE_SPACER"} { lappend spacers [$master getName] }
    }
  }
  write_verilog -remove_cells $spacers $::env(BREAKDOWN_NETLIST_OUT)
  foreach file [list $::env(BREAKDOWN_SPEF_OUT) $::env(BREAKDOWN_NETLIST_OUT)] {
    if {![file exists $file] || [file size $file] == 0} { fail "nothing written to $file" }
  }
  finish
}

foreach name {BREAKDOWN_RUN BREAKDOWN_LIBS BREAKDOWN_TOP_NETLIST BREAKDOWN_LANE_NETLIST BREAKDOWN_TOP_SPEF
    BREAKDOWN_LANE_SPEF BREAKDOWN_SDC BREAKDOWN_VCD BREAKDOWN_SCOPE BREAKDOWN_LOG BREAKDOWN_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "breakdown: FAIL $name is not set"
    exit 1
  }
}
set run $::env(BREAKDOWN_RUN)
set out_path $::env(BREAKDOWN_OUT)
file mkdir [file dirname $out_path]
file delete -force $out_path
set reports [file rootname $out_path]

set inputs [concat $::env(BREAKDOWN_LIBS) $::env(BREAKDOWN_TOP_NETLIST) $::env(BREAKDOWN_LANE_NETLIST) \
  $::env(BREAKDOWN_TOP_SPEF) $::env(BREAKDOWN_LANE_SPEF) $::env(BREAKDOWN_SDC) $::env(BREAKDOWN_VCD) $::env(BREAKDOWN_LOG)]
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} { fail "missing file $file" }
}
if {$failures} finish

# The window as the simulation printed it, and the activity file ending at
# its end, as the power run cuts it: a file cut short would be read as a
# shorter window with less activity.
set window ""
set handle [open $::env(BREAKDOWN_LOG)]
while {[gets $handle line] >= 0} {
  regexp {^power: window (\S+) ns to (\S+) ns, (\S+) cycles$} $line -> from_ns to_ns cycles
}
close $handle
if {![info exists to_ns]} {
  fail "no power window in $::env(BREAKDOWN_LOG)"
  finish
}
set window "window $from_ns ns to $to_ns ns, $cycles cycles"
set handle [open $::env(BREAKDOWN_VCD)]
set head [read $handle 4096]
seek $handle [expr {max(0, [file size $::env(BREAKDOWN_VCD)] - 4096)}]
set tail [read $handle]
close $handle
if {![regexp {\$timescale\s+(\d+)\s*(ps|ns)\s+\$end} $head -> scale unit]} {
  fail "no timescale in $::env(BREAKDOWN_VCD)"
  finish
}
set last [lindex [regexp -all -inline -line {^#(\d+)$} $tail] end]
set end_ns [expr {$last eq "" ? -1.0 : $last * $scale * ($unit eq "ps" ? 1e-3 : 1.0)}]
if {abs($end_ns - $to_ns) > 1e-3} {
  fail "activity ends at $end_ns ns, the window at $to_ns ns ($::env(BREAKDOWN_VCD))"
  finish
}

foreach lib $::env(BREAKDOWN_LIBS) { read_liberty $lib }
read_verilog $::env(BREAKDOWN_LANE_NETLIST)
read_verilog $::env(BREAKDOWN_TOP_NETLIST)
link_design bungay_ed

set leaves [get_cells -hierarchical -filter "is_hierarchical == 0" *]
foreach lane $lanes {
  if {[get_cells -quiet $lane] eq ""} { fail "no lane instance $lane" }
}
set unbound [lmap cell $leaves { expr {[$cell liberty_cell] eq "NULL" ? [get_full_name $cell] : [continue]} }]
if {[llength $unbound]} {
  fail "[llength $unbound] instances without a Liberty cell: [lrange $unbound 0 4]"
  finish
}

# Parasitics of both levels. Every driver that loads a pin must have them;
# the spare cells' open outputs need none.
read_spef $::env(BREAKDOWN_TOP_SPEF)
foreach lane $lanes { read_spef -path $lane $::env(BREAKDOWN_LANE_SPEF) }
report_parasitic_annotation -report_unannotated > $reports.parasitics.rpt
set handle [open $reports.parasitics.rpt]
set unannotated {}
while {[gets $handle line] >= 0} {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq "" || [llength [get_fanout -from $pin -endpoints_only -flat]]} { lappend unannotated $name }
}
close $handle
if {[llength $unannotated]} {
  fail "[llength $unannotated] drivers without parasitics ($reports.parasitics.rpt): [lrange $unannotated 0 4]"
  finish
}
set sdc_mode func
set ::env(SIGNOFF_MODE) func
read_sdc $::env(BREAKDOWN_SDC)
set_propagated_clock [all_clocks]

if {[catch {read_vcd -scope $::env(BREAKDOWN_SCOPE) $::env(BREAKDOWN_VCD)} message]} {
  fail "activity file $::env(BREAKDOWN_VCD) not read: $message"
  finish
}
report_activity_annotation > $reports.annotation.rpt
set pins 0
set annotated 0
set handle [open $reports.annotation.rpt]
while {[gets $handle line] >= 0} {
  if {[regexp {^(\S+)\s+(\d+)$} $line -> origin count]} {
    incr pins $count
    if {$origin eq "vcd"} { incr annotated $count }
  }
}
close $handle
set annotated_pct [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
puts [format "breakdown: %s activity for %.2f%% of %d pins" $run $annotated_pct $pins]
if {$annotated_pct < $min_annotated_pct} {
  fail [format "activity for %.2f%% of pins, at least %.1f%% required" $annotated_pct $min_annotated_pct]
  finish
}

# the tool's total
set scene [sta::cmd_scene]
report_power -digits 6 > $reports.power.rpt
set groups {total sequential combinational clock macro pad}
set values [sta::design_power $scene]
if {[llength $values] != 4 * [llength $groups]} {
  fail "design power gave [llength $values] values"
  finish
}
set tool_w [lindex $values 3]
set tool_macro_w [lindex $values [expr {4 * [lsearch $groups macro] + 3}]]
if {$tool_w <= 0.0} {
  fail "no power"
  finish
}

# Each leaf instance: its level, its name inside the level, and its kind.
foreach cell $leaves {
  set name [get_full_name $cell]
  set level top
  if {[regexp {^(u_lane\d+)/(.*)$} $name -> prefix inner] && $prefix in $lanes} {
    set level $prefix
    set name $inner
  }
  set level_of($cell) $level
  set name_of($cell) $name
  set ref [[$cell liberty_cell] name]
  if {$ref eq $sram_cell} {
    set kind($cell) sram
  } elseif {[string match $gate_pattern $ref]} {
    set kind($cell) gate
  } else {
    set kind($cell) logic
  }
}
foreach cell [all_registers -cells] {
  if {$kind($cell) eq "logic"} { set kind($cell) flop }
}

# The unit of a cell from its name: the instance of the level's RTL that
# holds it, with a generate scope (gen_master[0].u_master) kept whole, in a
# flat netlist (u_loader.state) or a hierarchical one (u_loader/state). Cells
# that the tools added carry no such name.
proc named_unit {cell} {
  set name $::name_of($cell)
  if {[string match spare_* $name]} { return spare }
  set path [split [string map {/ .} $name] .]
  if {[llength $path] < 2} { return "" }
  if {[string match gen_* [lindex $path 0]] && [llength $path] > 2} { return [join [lrange $path 0 1] .] }
  return [lindex $path 0]
}

proc output_pins {cell} {
  set result {}
  set pins [$cell pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[sta::pin_direction $pin] in {output bidirect}} { lappend result $pin }
  }
  $pins finish
  return $result
}

proc input_pins {cell} {
  set result {}
  set pins [$cell pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[sta::pin_direction $pin] eq "input"} { lappend result $pin }
  }
  $pins finish
  return $result
}

# leaf pins and top ports that a driver's net loads, and the driver of a load
proc loads {driver} {
  set result {}
  set pins [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {$pin eq $driver || [$pin is_hierarchical]} continue
    if {[$pin is_top_level_port] ? ![$pin is_driver] : [$pin is_load]} { lappend result $pin }
  }
  $pins finish
  return $result
}

proc driver {load} {
  set pins [$load connected_pin_iterator]
  set result ""
  while {[$pins has_next]} {
    set pin [$pins next]
    if {$pin ne $load && ![$pin is_hierarchical] && [$pin is_driver]} { set result $pin }
  }
  $pins finish
  return $result
}

# Clock trees, walked from each clock source down to the sinks: register
# and SRAM clock pins, clock gates, and pins of another level. A cell on the
# way whose outputs are all clocks is a tree cell; it records the sinks below
# it by unit and the clock gate of its own level above it, if any. A gate
# starts a gated subtree of its unit, and a pin of another level counts once
# a net, for the unit of the gate above it, and starts that level's own walk.
# Cells without an output (antenna diodes) are no sinks.
proc walk {driver level gate} {
  set gate_unit [expr {$gate eq "" ? "" : [named_unit $gate]}]
  set sinks [dict create]
  set other [dict create]
  foreach pin [loads $driver] {
    if {[$pin is_top_level_port]} {
      dict incr sinks ports
      continue
    }
    set cell [$pin instance]
    if {$::level_of($cell) ne $level} {
      if {![dict exists $other $::level_of($cell)]} {
        dict set other $::level_of($cell) 1
        dict incr sinks [expr {$gate_unit ne "" ? $gate_unit : $::level_of($cell)}]
        lappend ::roots [list $driver $::level_of($cell)]
      }
      continue
    }
    switch $::kind($cell) {
      gate {
        dict incr sinks [named_unit $cell]
        set ::gate_above($cell) $gate
        if {[[$pin liberty_port] name] ne "CLK" || [info exists ::gate_walked($cell)]} continue
        set ::gate_walked($cell) 1
        foreach output [output_pins $cell] { walk $output $level $cell }
      }
      flop - sram {
        dict incr sinks [named_unit $cell]
        set ::gate_above($cell) $gate
      }
      logic {
        set outputs [output_pins $cell]
        if {![llength $outputs]} continue
        set clock 1
        foreach output $outputs {
          if {![sta::is_clock $output]} { set clock 0 }
        }
        if {!$clock || [info exists ::tree_sinks($cell)]} {
          dict incr sinks clock_as_data
          continue
        }
        set below [dict create]
        set ::tree_sinks($cell) {}
        foreach output $outputs {
          dict for {unit count} [walk $output $level $gate] { dict incr below $unit $count }
        }
        set ::tree_sinks($cell) $below
        set ::gate_above($cell) $gate
        dict for {unit count} $below { dict incr sinks $unit $count }
      }
    }
  }
  return $sinks
}

set roots {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[$source is_top_level_port]} { lappend roots [list $source top] }
  }
}
set walked {}
for {set index 0} {$index < [llength $roots]} {incr index} {
  lassign [lindex $roots $index] driver level
  if {"$driver $level" in $walked} continue
  lappend walked "$driver $level"
  walk $driver $level ""
}

# Logic cells go to the unit of the first registers, gates and SRAMs that
# their outputs reach. A cell that reaches none of its level's (a driver of
# ports or of another level's pins) goes to the unit of the first ones that
# drive it. A named cell stops the walk at its own unit.
proc reach {cell direction} {
  if {[info exists ::reach_$direction\($cell)]} { return [set ::reach_$direction\($cell)] }
  set ::reach_$direction\($cell) {}
  set units [dict create]
  if {$direction eq "out"} {
    set pins {}
    foreach output [output_pins $cell] { lappend pins {*}[loads $output] }
  } else {
    set pins {}
    foreach input [input_pins $cell] {
      set pin [driver $input]
      if {$pin ne ""} { lappend pins $pin }
    }
  }
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    set other [$pin instance]
    if {$::level_of($other) ne $::level_of($cell)} continue
    set unit [named_unit $other]
    if {$::kind($other) ne "logic"} {
      dict set units [expr {$unit eq "" ? "unnamed" : $unit}] 1
      continue
    }
    if {[info exists ::tree_sinks($other)]} continue
    if {$unit ne ""} {
      dict set units $unit 1
      continue
    }
    foreach unit [reach $other $direction] { dict set units $unit 1 }
  }
  set ::reach_$direction\($cell) [dict keys $units]
  return [dict keys $units]
}

# the table: level, unit, part in watts, and counts
proc add {level unit part watts} {
  if {![info exists ::power($level,$unit,$part)]} { set ::power($level,$unit,$part) 0.0 }
  set ::power($level,$unit,$part) [expr {$::power($level,$unit,$part) + $watts}]
  dict set ::units $level $unit 1
}
proc count {level unit what} {
  if {![info exists ::tally($level,$unit,$what)]} { set ::tally($level,$unit,$what) 0 }
  incr ::tally($level,$unit,$what)
  dict set ::units $level $unit 1
}

# Each cell to its level, unit and part, and to a table of cells beside the
# report; each clock gate with what it gates, to a table of gates.
set units [dict create]
set rules [dict create]
set unreached 0
set cells_table [open $reports.cells.tsv w]
puts $cells_table "instance\tlevel\tunit\tpart\trule\tinternal_w\tswitching_w\tleakage_w"
foreach cell $leaves {
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  set dynamic [expr {$internal + $switching}]
  set level $level_of($cell)
  if {[info exists tree_sinks($cell)] && $kind($cell) eq "logic"} {
    set sinks $tree_sinks($cell)
    set all 0
    dict for {unit number} $sinks { incr all $number }
    if {!$all} {
      set sinks {rest_none 1}
      set all 1
    }
    if {$gate_above($cell) ne ""} {
      set part gated_tree
      set gate $gate_above($cell)
      set gate_tree($gate) [expr {([info exists gate_tree($gate)] ? $gate_tree($gate) : 0.0) + $dynamic}]
    } elseif {[dict size $sinks] == 1} {
      set part tree_own
    } else {
      set part tree_shared
    }
    dict for {unit number} $sinks {
      add $level $unit $part [expr {$dynamic * $number / $all}]
      add $level $unit leakage [expr {$leakage * $number / $all}]
    }
    count $level [lindex [lsort -stride 2 -index 1 -integer -decreasing $sinks] 0] cells
    set unit [join [lmap {unit number} $sinks {string cat $unit : $number}] ,]
    set rule "tree cell by sinks"
  } else {
    set unit [named_unit $cell]
    set rule "$kind($cell) by name"
    switch $kind($cell) {
      sram {
        set part sram
      }
      gate {
        set part gates
      }
      flop {
        if {![info exists gate_above($cell)]} {
          incr unreached
          set part ungated
          set rule "flop by name, no clock"
        } elseif {$gate_above($cell) eq ""} {
          set part ungated
        } else {
          set part gated
          set gate $gate_above($cell)
          incr gate_flops($gate)
          set gate_power($gate) [expr {([info exists gate_power($gate)] ? $gate_power($gate) : 0.0) + $dynamic}]
        }
      }
      logic {
        set part comb
        if {$unit eq ""} {
          set reached [reach $cell out]
          set rule "logic by fanout"
          if {![llength $reached]} {
            set reached [reach $cell in]
            set rule "logic by fanin"
          }
          if {[llength $reached] == 1} {
            set unit [lindex $reached 0]
          } elseif {[llength $reached] > 1} {
            set unit rest_several
            set rule "logic of several units"
          } else {
            set unit rest_none
            set rule "logic of no unit"
          }
        }
      }
    }
    if {$unit eq ""} { set unit unnamed }
    if {$kind($cell) eq "flop"} {
      count $level $unit flops
      if {$part eq "gated"} { count $level $unit gated_flops }
    }
    add $level $unit $part $dynamic
    add $level $unit leakage $leakage
    count $level $unit cells
  }
  dict incr rules $rule
  puts $cells_table [join [list [get_full_name $cell] $level $unit $part $rule $internal $switching $leakage] \t]
}
close $cells_table
if {$unreached} { puts "breakdown: $run $unreached registers reached by no clock tree (counted ungated)" }
dict for {rule number} $rules { puts "breakdown: $run $rule: $number cells" }

# The gates: what each one gates in this run, and how often its enable is
# high, from the activity
set gates_table [open $reports.gates.tsv w]
puts $gates_table "gate\tlevel\tunit\tgate_w\tgated_tree_w\tregisters\tregisters_w\tenable_duty\tenable_density"
set gate_lines {}
foreach cell [array names gate_above] {
  if {$kind($cell) ne "gate"} continue
  lassign [sta::instance_power $cell $scene] internal switching
  set enable [get_pins -of_objects $cell -filter "lib_pin_name == GATE"]
  lassign [get_property $enable activity] density duty
  lappend gate_lines [join [list [get_full_name $cell] $level_of($cell) [named_unit $cell] [expr {$internal + $switching}] \
    [expr {[info exists gate_tree($cell)] ? $gate_tree($cell) : 0.0}] \
    [expr {[info exists gate_flops($cell)] ? $gate_flops($cell) : 0}] \
    [expr {[info exists gate_power($cell)] ? $gate_power($cell) : 0.0}] $duty $density] \t]
}
puts $gates_table [join [lsort $gate_lines] \n]
close $gates_table

# the report
proc mw {watts} {
  set text [format %.6f [expr {$watts * 1e3}]]
  if {$text eq "-0.000000"} { return 0.000000 }
  return $text
}
set report {}
foreach file [list $::env(BREAKDOWN_TOP_NETLIST) $::env(BREAKDOWN_LANE_NETLIST) $::env(BREAKDOWN_TOP_SPEF) \
    $::env(BREAKDOWN_LANE_SPEF) $::env(BREAKDOWN_VCD)] {
  lappend report "source: $file [file size $file] bytes [clock format [file mtime $file] -format %Y-%m-%dT%H:%M:%S]"
}
set periods [lmap clock [all_clocks] { string cat [get_name $clock] " " [format %.3f [get_property $clock period]] " ns" }]
lappend report "run $run, $window, activity for [format %.2f $annotated_pct]% of pins, [join $periods {, }]" ""
lappend report [format "tool total_mw %s sram_mw %s standard_cell_mw %s" [mw $tool_w] [mw $tool_macro_w] \
  [mw [expr {$tool_w - $tool_macro_w}]]] ""
set format_row "%-24s[string repeat { %11s} [expr {[llength $parts] + 1}]][string repeat { %7s} [llength $counts]]"
foreach level $levels {
  if {![dict exists $units $level]} {
    fail "no cell of $level"
    continue
  }
  lappend report "level $level" [format $format_row unit {*}$parts total {*}$counts]
  foreach part [concat $parts total] { set column($part) 0.0 }
  foreach what $counts { set column($what) 0 }
  set rows {}
  foreach unit [lsort [dict keys [dict get $units $level]]] {
    set row [list $unit]
    set total 0.0
    foreach part $parts {
      set watts [expr {[info exists power($level,$unit,$part)] ? $power($level,$unit,$part) : 0.0}]
      lappend row [mw $watts]
      set total [expr {$total + $watts}]
      set column($part) [expr {$column($part) + $watts}]
    }
    lappend row [mw $total]
    set column(total) [expr {$column(total) + $total}]
    foreach what $counts {
      set number_value [expr {[info exists tally($level,$unit,$what)] ? $tally($level,$unit,$what) : 0}]
      lappend row $number_value
      incr column($what) $number_value
    }
    lappend report [format $format_row {*}$row]
  }
  set row [list total]
  foreach part [concat $parts total] { lappend row [mw $column($part)] }
  foreach what $counts { lappend row $column($what) }
  lappend report [format $format_row {*}$row] ""
  foreach part [concat $parts total] { set level_total($level,$part) $column($part) }
}
set format_level "%-24s[string repeat { %11s} [expr {[llength $parts] + 1}]]"
lappend report levels [format $format_level level {*}$parts total]
foreach part [concat $parts total] { set sum($part) 0.0 }
foreach level $levels {
  if {![info exists level_total($level,total)]} continue
  set row [list $level]
  foreach part [concat $parts total] {
    lappend row [mw $level_total($level,$part)]
    set sum($part) [expr {$sum($part) + $level_total($level,$part)}]
  }
  lappend report [format $format_level {*}$row]
}
set row [list sum]
foreach part [concat $parts total] { lappend row [mw $sum($part)] }
lappend report [format $format_level {*}$row] ""
lappend report "parts: tree_own and tree_shared are clock-tree cells above every clock gate of the level, whose sinks are all of\
  the unit or shared by sink count; gates the clock-gate cells; gated_tree tree cells below a gate; ungated and gated\
  registers; comb logic cells; sram the SRAMs' dynamic power; leakage that of every cell of the row. rest_several and\
  rest_none are logic cells that reach registers of several units or of none."

set handle [open $out_path.new w]
puts $handle [join $report \n]
close $handle
if {$failures} finish
check_report $out_path.new
if {$failures} {
  puts "breakdown: $run report left in $out_path.new"
  finish
}
file rename -force $out_path.new $out_path
foreach line [lrange $report 5 end] {
  if {$line ne "" && ![string match parts:* $line]} { puts "breakdown: $run $line" }
}
finish
