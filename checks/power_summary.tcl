# Judges the power runs against the specification's power targets, from the
# figures of checks/power.tcl (power.txt) and the probe's counts in each
# run's simulation log (activity.log):
#   tclsh checks/power_summary.tcl [-workload DIR] [-disabled DIR]
#     [-one_lane DIR] [-lengths DIR] [-gating DIR] [-grade 120|133] [-out FILE]
# The ratios need the workload. With -grade, each run is also held to release
# 3.0's targets at that grade. Exits 1 on a miss or on a missing figure.

set max_disabled_ratio 0.15
set max_one_lane_ratio 0.35
set max_reads_per_cycle 1.0
set min_gated_pct 90.0

# release 2.1's standard-cell power in mW (run r28) and release 3.0's bound on
# each run as a share of it: lanes disabled at least 25% below, one lane
# comparing and full load no higher
set release_2_1 {
  120 {disabled 5.1544 one_lane 16.0355 workload 60.8975}
  133 {disabled 5.7160 one_lane 17.8064 workload 67.6451}
}
set target_share {disabled 0.75 one_lane 1.0 workload 1.0}
set lane_srams {}
foreach lane {0 1 2 3} {
  lappend lane_srams u_lane$lane.u_bank_even u_lane$lane.u_bank_odd
}

set failures 0
set lines {}
proc say {text} {
  lappend ::lines $text
  puts "power: $text"
}
proc fail {text} {
  incr ::failures
  say "FAIL $text"
}

array set folder {}
set out ""
set grade ""
foreach {option value} $argv {
  switch -- $option {
    -workload - -disabled - -one_lane - -lengths - -gating { set folder([string range $option 1 end]) $value }
    -out { set out $value }
    -grade {
      if {![dict exists $release_2_1 $value]} {
        puts "power: FAIL no release 2.1 figures for grade $value"
        exit 2
      }
      set grade $value
    }
    default {
      puts "power: FAIL unknown option $option"
      exit 2
    }
  }
}
if {![array size folder]} {
  puts "power: FAIL nothing to judge"
  exit 2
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

# figures NAME VALUE and SRAM lines of checks/power.tcl
proc figures {dir} {
  set result [dict create]
  foreach line [read_lines $dir/power.txt] {
    if {[lindex $line 0] eq "sram"} {
      dict set result sram [lindex $line 1] [lrange $line 2 end]
    } elseif {[llength $line] == 2} {
      dict set result {*}$line
    }
  }
  return $result
}

proc figure {figures name dir} {
  if {![dict exists $figures $name]} {
    fail "no $name in $dir/power.txt"
    return ""
  }
  return [dict get $figures $name]
}

# the probe's SRAM counts and window of a run
proc probe {dir} {
  set result [dict create srams {} cycles ""]
  foreach line [read_lines $dir/activity.log] {
    if {[regexp {^power: sram (\S+) (.*)$} $line -> name counts]} {
      dict set result srams $name $counts
    } elseif {[regexp {^power: window \S+ ns to \S+ ns, (\S+) cycles$} $line -> cycles]} {
      dict set result cycles $cycles
    }
  }
  return $result
}

# no enable, no unknown and no edge of A_MEN, in the simulation and in the
# activity that the power analysis read
proc check_disabled_srams {run dir srams} {
  set probe [probe $dir]
  set figures [figures $dir]
  set enabled {}
  foreach name $srams {
    if {![dict exists $probe srams $name]} {
      fail "$run: no count of $name in $dir/activity.log"
      continue
    }
    set counts [dict get $probe srams $name]
    if {![dict exists $figures sram $name]} {
      fail "$run: no activity of $name in $dir/power.txt"
      continue
    }
    set activity [dict get $figures sram $name]
    if {[dict get $counts clock_edges] == 0 && [dict get $counts not_low] == 0} {
      set state "clock stopped"
    } else {
      set state "[dict get $counts clock_edges] clock edges"
    }
    if {[dict get $counts enables] || [dict get $counts unknown] || [dict get $counts not_low]
        || [dict get $activity men_density] != 0 || [dict get $activity men_duty] != 0} {
      lappend enabled $name
      fail "$run: $name of a disabled lane: A_MEN enabled at [dict get $counts enables] edges, unknown at\
        [dict get $counts unknown], not low [dict get $counts not_low] times, density\
        [dict get $activity men_density], duty [dict get $activity men_duty]"
    } else {
      say "$run: $name A_MEN low throughout ($state, duty [dict get $activity men_duty])"
    }
  }
  say "$run: [llength $enabled] of [llength $srams] SRAMs of disabled lanes enabled"
}

# full load
set workload_mw ""
if {[info exists folder(workload)]} {
  set figures [figures $folder(workload)]
  set workload_mw [figure $figures standard_cell_mw $folder(workload)]
  say [format "workload: standard cells %s mW, SRAMs %s mW, total %s mW, activity of %s%% of pins" \
    $workload_mw [figure $figures sram_mw $folder(workload)] [figure $figures total_mw $folder(workload)] \
    [figure $figures annotated_pct $folder(workload)]]
  if {$workload_mw eq "" || $workload_mw <= 0} {
    fail "workload: no standard-cell power"
    set workload_mw ""
  }
}

# power by level, from the run's report by hierarchy
proc levels {run dir} {
  set rows [dict create]
  foreach line [read_lines $dir/hierarchy.txt] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 6 && [lindex $words 0] in {u_lane0 u_lane1 u_lane2 u_lane3 top}} {
      dict set rows [lindex $words 0] [lrange $words 1 4]
    }
  }
  foreach level {u_lane0 u_lane1 u_lane2 u_lane3 top} {
    if {![dict exists $rows $level]} {
      fail "$run: no row $level in $dir/hierarchy.txt"
      return {}
    }
  }
  set lanes {}
  foreach level {u_lane0 u_lane1 u_lane2 u_lane3} { lappend lanes [format %.4f [lindex [dict get $rows $level] 3]] }
  lassign [dict get $rows top] cells clock srams total
  say [format "%s: lanes %s mW, the top's own %.4f mW (clock tree %.4f, log SRAMs %.4f)" $run [join $lanes ", "] \
    $total $clock $srams]
  return $rows
}

foreach run {workload disabled one_lane} {
  if {[info exists folder($run)]} { set rows($run) [levels $run $folder($run)] }
}

# The largest lane at full load is the power that the top must count for
# each lane instance.
if {[info exists rows(workload)] && [llength $rows(workload)]} {
  set largest u_lane0
  foreach level {u_lane1 u_lane2 u_lane3} {
    if {[lindex [dict get $rows(workload) $level] 3] > [lindex [dict get $rows(workload) $largest] 3]} { set largest $level }
  }
  lassign [dict get $rows(workload) $largest] cells clock srams total
  say [format "workload: largest lane %s %.4f mW (standard cells %.4f, clock tree %.4f, SRAMs %.4f)" \
    $largest $total $cells $clock $srams]
}

# the two ratios
foreach {run limit} [list disabled $max_disabled_ratio one_lane $max_one_lane_ratio] {
  if {![info exists folder($run)]} continue
  set figures [figures $folder($run)]
  set mw [figure $figures standard_cell_mw $folder($run)]
  if {$mw eq ""} continue
  set text [format "%s: standard cells %s mW, SRAMs %s mW, total %s mW, activity of %s%% of pins" $run $mw \
    [figure $figures sram_mw $folder($run)] [figure $figures total_mw $folder($run)] \
    [figure $figures annotated_pct $folder($run)]]
  if {$workload_mw eq ""} {
    fail "$text, with no full-load figure to compare"
    continue
  }
  set ratio [expr {$mw / $workload_mw}]
  append text [format ", %.2f%% of full load (at most %.0f%%)" [expr {100.0 * $ratio}] [expr {100.0 * $limit}]]
  if {$ratio > $limit} {
    fail $text
  } else {
    say $text
  }
}

# release 3.0's targets against release 2.1's power at the grade
if {$grade ne ""} {
  foreach run {workload disabled one_lane} {
    if {![info exists folder($run)]} continue
    set mw [figure [figures $folder($run)] standard_cell_mw $folder($run)]
    if {$mw eq ""} continue
    set before [dict get $release_2_1 $grade $run]
    set bound [expr {[dict get $target_share $run] * $before}]
    set text [format "%s: release 3.0 target at %s MHz: standard cells %.4f mW, at most %.4f mW (release 2.1 %.4f mW), %+.1f%%" \
      $run $grade $mw $bound $before [expr {100.0 * ($mw - $before) / $before}]]
    if {$mw > $bound} { fail $text } else { say $text }
  }
}

# SRAMs of disabled lanes
if {[info exists folder(disabled)]} {
  check_disabled_srams disabled $folder(disabled) $lane_srams
}
if {[info exists folder(one_lane)]} {
  check_disabled_srams one_lane $folder(one_lane) [lrange $lane_srams 2 end]

  # the comparing lane over the window
  set probe [probe $folder(one_lane)]
  set figures [figures $folder(one_lane)]
  set cycles [dict get $probe cycles]
  set reads 0
  set duty 0.0
  foreach name {u_lane0.u_bank_even u_lane0.u_bank_odd} {
    if {![dict exists $probe srams $name] || ![dict exists $figures sram $name]} {
      fail "one_lane: no count or activity of $name"
      continue
    }
    set counts [dict get $probe srams $name]
    incr reads [dict get $counts enables]
    set duty [expr {$duty + [dict get $figures sram $name men_duty]}]
    if {[dict get $counts unknown]} { fail "one_lane: $name A_MEN unknown at [dict get $counts unknown] edges" }
  }
  if {$cycles eq "" || $cycles <= 0} {
    fail "one_lane: no window in $folder(one_lane)/activity.log"
  } else {
    set text [format "one_lane: lane 0 enabled its banks %d times in %.0f cycles, %.4f reads a cycle (at most %.1f), A_MEN duty sum %.4f" \
      $reads $cycles [expr {$reads / $cycles}] $max_reads_per_cycle $duty]
    if {$reads / $cycles > $max_reads_per_cycle} { fail $text } else { say $text }
  }
}

# reads per compared word at the testbench's lengths
if {[info exists folder(lengths)]} {
  set log [read_lines $folder(lengths)/activity.log]
  set lengths {}
  set measured [dict create]
  foreach line $log {
    if {[regexp {^FIGURE reads_per_word_(\d+) \S+$} $line -> length]} { lappend lengths $length }
    if {[regexp {^power: reads lane (\d+) length (\d+) (.*)$} $line -> lane length counts]} {
      dict set measured $length [concat lane $lane $counts]
    }
  }
  if {![llength $lengths]} { fail "lengths: no length measured in $folder(lengths)/activity.log" }
  foreach length $lengths {
    if {![dict exists $measured $length]} {
      fail "lengths: L = $length: no count of A_MEN"
      continue
    }
    set counts [dict get $measured $length]
    set reads [expr {[dict get $counts even] + [dict get $counts odd]}]
    set words [dict get $counts words]
    if {$words == 0} {
      fail "lengths: L = $length: no compared word"
      continue
    }
    set text [format "lengths: L = %d, lane %d: %d A_MEN enables (even %d, odd %d) for %d compared words, %.4f a word (at most %.1f), L_READS %d" \
      $length [dict get $counts lane] $reads [dict get $counts even] [dict get $counts odd] $words \
      [expr {double($reads) / $words}] $max_reads_per_cycle [dict get $counts l_reads]]
    if {double($reads) / $words > $max_reads_per_cycle || [dict get $counts unknown]} {
      fail $text
    } elseif {$reads != [dict get $counts l_reads]} {
      fail "$text, which differs from the enables"
    } else {
      say $text
    }
  }
}

# flip-flops behind clock gates
if {[info exists folder(gating)]} {
  set figures [figures $folder(gating)]
  set pct [figure $figures gated_pct $folder(gating)]
  if {$pct ne ""} {
    set text [format "gating: %s of %s flip-flops (%s%%) behind a clock gate (at least %.0f%%); inside the lanes %s%%, the top's own %s%%" \
      [figure $figures gated_flops $folder(gating)] [figure $figures flops $folder(gating)] $pct $min_gated_pct \
      [figure $figures lane_gated_inside_pct $folder(gating)] [figure $figures top_gated_pct $folder(gating)]]
    if {$pct < $min_gated_pct} { fail $text } else { say $text }
  }
}

if {$failures} {
  say "FAIL ($failures)"
} else {
  say "PASS"
}
if {$out ne ""} {
  set handle [open $out w]
  puts $handle [join $lines \n]
  close $handle
}
exit [expr {$failures ? 1 : 0}]
