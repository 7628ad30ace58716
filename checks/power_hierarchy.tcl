set levels {u_lane0 u_lane1 u_lane2 u_lane3 top}
set parts {cells clock srams}
set max_error_pct 0.5

set failures 0
set name hierarchy
proc fail {text} {
  incr ::failures
  puts "power: FAIL $::name: $text"
}

# decimal numbers only: Tcl would take NaN and Inf as doubles
proc number {text what} {
  if {![regexp {^[-+]?([0-9]+\.?[0-9]*|\.[0-9]+)([eE][-+]?[0-9]+)?$} $text]} {
    fail "cannot parse '$text' as $what"
    return 0.0
  }
  return $text
}

proc read_lines {path} {
  if {![file readable $path]} {
    fail "missing file $path"
    return {}
  }
  set handle [open $path]
  set text [split [string trimright [read $handle] \n] \n]
  close $handle
  return $text
}

proc md5 {path} {
  if {![file readable $path]} {
    fail "missing source $path"
    return ""
  }
  return [lindex [exec md5sum $path] 0]
}

# within 0.5% of the larger of the two
proc agree {value total what} {
  set scale [expr {max(abs($value), abs($total))}]
  if {$scale == 0.0} return
  set error_pct [expr {100.0 * abs($value - $total) / $scale}]
  if {$error_pct > $::max_error_pct} {
    fail [format "%s: parts add up to %.6f mW, %.2f%% off the total %.6f mW (at most %.1f%%)" \
      $what $value $error_pct $total $::max_error_pct]
  }
}

proc check {path} {
  set lines [read_lines $path]
  if {![llength $lines]} {
    fail "$path is empty or missing"
    return
  }

  # source lines first, each naming an existing view by its current checksum
  set sources 0
  foreach line $lines {
    if {![string match "source:*" $line]} break
    incr sources
    if {![regexp {^source: (\S+) md5 ([0-9a-f]{32})$} $line -> file sum]} {
      fail "cannot parse source line '$line'"
      continue
    }
    set now [md5 $file]
    if {$now ne "" && $now ne $sum} { fail "stale: $file has md5 $now, the report $sum" }
  }
  if {$sources != 5} { fail "$sources source lines, 5 expected (two netlists, two parasitics, activity)" }

  set rows [dict create]
  set seen_header 0
  set seen_run 0
  foreach line [lrange $lines $sources end] {
    set words [regexp -all -inline {\S+} $line]
    set key [lindex $words 0]
    if {$key eq "run"} {
      set seen_run 1
    } elseif {$key eq "level"} {
      if {$words ne {level cells_mw clock_mw srams_mw total_mw instances}} { fail "unexpected header '$line'" }
      set seen_header 1
    } elseif {$key in [concat $::levels sum design]} {
      if {[dict exists $rows $key]} { fail "row $key twice" }
      set count [expr {$key eq "design" ? 5 : 6}]
      if {[llength $words] != $count} {
        fail "row $key has [llength $words] fields, $count expected"
        continue
      }
      set values {}
      foreach part [concat $::parts total] value [lrange $words 1 4] {
        lappend values $part [number $value "${part}_mw of $key"]
      }
      dict set rows $key $values
    }
  }
  if {!$seen_run} { fail "no run line" }
  if {!$seen_header} { fail "no header line" }
  foreach key [concat $::levels sum design] {
    if {![dict exists $rows $key]} { fail "no row $key" }
  }
  if {$::failures} return

  # each level's parts, the levels against their sum, the sum against the design
  foreach key [concat $::levels sum design] {
    set row [dict get $rows $key]
    set parts_mw 0.0
    foreach part $::parts { set parts_mw [expr {$parts_mw + [dict get $row $part]}] }
    agree $parts_mw [dict get $row total] "row $key"
  }
  foreach column [concat $::parts total] {
    set levels_mw 0.0
    foreach level $::levels { set levels_mw [expr {$levels_mw + [dict get $rows $level $column]}] }
    agree $levels_mw [dict get $rows sum $column] "levels' ${column}_mw"
    agree [dict get $rows sum $column] [dict get $rows design $column] "${column}_mw against the design's"
  }
}

array set option {}
foreach {key value} $argv {
  switch -- $key {
    -run - -figures - -instances - -log - -sources - -out - -check { set option([string range $key 1 end]) $value }
    default {
      puts "power: FAIL unknown option $key"
      puts "usage: power_hierarchy.tcl -run NAME -figures power.txt -instances power.instances.tsv -log activity.log -sources FILES -out FILE"
      puts "       power_hierarchy.tcl -check FILE"
      exit 2
    }
  }
}

if {[info exists option(check)]} {
  set name [file tail [file dirname $option(check)]]
  check $option(check)
  if {$failures} {
    puts "power: $name hierarchy FAIL ($failures)"
    exit 1
  }
  puts "power: $name hierarchy PASS"
  exit 0
}

foreach key {run figures instances log sources out} {
  if {![info exists option($key)]} {
    puts "power: FAIL -$key is not given"
    exit 2
  }
}
set name $option(run)

# the design's groups
set design [dict create]
foreach line [read_lines $option(figures)] {
  if {[llength $line] == 2} { dict set design {*}$line }
}
foreach figure {total_mw clock_mw sram_mw} {
  if {![dict exists $design $figure]} {
    fail "no $figure in $option(figures)"
    dict set design $figure 0.0
  }
  dict set design $figure [number [dict get $design $figure] "$figure in $option(figures)"]
}

# the window, as the simulation printed it
set window ""
foreach line [read_lines $option(log)] {
  if {[regexp {^power: window (\S+) ns to (\S+) ns, (\S+) cycles$} $line -> from to cycles]} {
    set window "window $from ns to $to ns, $cycles cycles"
  }
}
if {$window eq ""} { fail "no power window in $option(log)" }

# the instances
foreach level $levels {
  foreach part $parts {
    set mw($level,$part) 0.0
    set count($level,$part) 0
  }
}
set lines [read_lines $option(instances)]
if {[lindex $lines 0] ne "instance\tcell\tlevel\tpart\ttotal_w"} {
  fail "unexpected header in $option(instances)"
}
set number 1
foreach line [lrange $lines 1 end] {
  incr number
  set fields [split $line \t]
  if {[llength $fields] != 5} {
    fail "$option(instances) line $number: [llength $fields] fields"
    continue
  }
  lassign $fields instance cell level part watts
  if {$level ni $levels || $part ni $parts} {
    fail "$option(instances) line $number: level '$level' or part '$part' unknown"
    continue
  }
  set watts [number $watts "power of $instance ($option(instances) line $number)"]
  set mw($level,$part) [expr {$mw($level,$part) + 1e3 * $watts}]
  incr count($level,$part)
}
foreach level $levels {
  if {$count($level,cells) + $count($level,clock) + $count($level,srams) == 0} {
    fail "no instance of $level in $option(instances)"
  }
}

# The source lines let a reader hold the report to the views that it
# describes. A new report stays FILE.new until it passes the check.
set report [list]
foreach file $option(sources) { lappend report "source: $file md5 [md5 $file]" }
lappend report "run $name, $window" ""
lappend report [format "%-8s %12s %12s %12s %12s %10s" level cells_mw clock_mw srams_mw total_mw instances]
foreach part [concat $parts total] { set sum($part) 0.0 }
set sum(instances) 0
foreach level $levels {
  set total [expr {$mw($level,cells) + $mw($level,clock) + $mw($level,srams)}]
  set instances [expr {$count($level,cells) + $count($level,clock) + $count($level,srams)}]
  lappend report [format "%-8s %12.6f %12.6f %12.6f %12.6f %10d" $level $mw($level,cells) $mw($level,clock) \
    $mw($level,srams) $total $instances]
  foreach part $parts { set sum($part) [expr {$sum($part) + $mw($level,$part)}] }
  set sum(total) [expr {$sum(total) + $total}]
  incr sum(instances) $instances
}
lappend report [format "%-8s %12.6f %12.6f %12.6f %12.6f %10d" sum $sum(cells) $sum(clock) $sum(srams) $sum(total) $sum(instances)]
set total_mw [dict get $design total_mw]
set clock_mw [dict get $design clock_mw]
set sram_mw [dict get $design sram_mw]
lappend report [format "%-8s %12.6f %12.6f %12.6f %12.6f" design [expr {$total_mw - $clock_mw - $sram_mw}] $clock_mw \
  $sram_mw $total_mw]
lappend report "" "design: report_power's groups (cells are sequential and combinational, clock tree its clock group)"
set handle [open $option(out).new w]
puts $handle [join $report \n]
close $handle
if {!$failures} { check $option(out).new }
file delete $option(out)
if {$failures} {
  puts "power: $name hierarchy FAIL ($failures), report left in $option(out).new"
  exit 1
}
file rename $option(out).new $option(out)
foreach line [lrange $report [llength $option(sources)] end] { if {$line ne ""} { puts "power: $name hierarchy $line" } }
puts "power: $name hierarchy PASS"
exit 0
