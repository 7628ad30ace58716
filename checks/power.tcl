# Power of the top with its four lanes, flat, at the typical corner, from the
# activity of one testbench run on the final netlists, or, without activity,
# the share of flip-flops behind clock gates. Prints "power:" lines, writes
# the figures as NAME VALUE lines to POWER_OUT and each leaf instance's power
# to power.instances.tsv beside it, and exits 1 on a miss or on anything it
# cannot read.
#   POWER_RUN                      name of the run or check
#   POWER_LIBS                     Liberty of the typical corner, cells and SRAM
#   POWER_TOP_NETLIST, POWER_LANE_NETLIST, POWER_TOP_SPEF, POWER_LANE_SPEF
#   POWER_SDC                      the top's constraints, read in mode func
#   POWER_VCD, POWER_SCOPE         activity of the run and the design's scope in it
#   POWER_GATING                   1: count flip-flops behind clock gates instead
#   POWER_OUT                      figures of this run

set failures 0
proc fail {text} {
  incr ::failures
  puts "power: FAIL $::run: $text"
}

proc finish {} {
  close $::out
  if {$::failures} {
    puts "power: $::run FAIL ($::failures)"
    exit 1
  }
  puts "power: $::run PASS"
  exit 0
}

proc figure {name value} {
  puts $::out "$name $value"
  puts "power: $::run $name $value"
}

proc mw {watts} { format %.4f [expr {$watts * 1e3}] }

foreach name {POWER_RUN POWER_LIBS POWER_TOP_NETLIST POWER_LANE_NETLIST POWER_TOP_SPEF POWER_LANE_SPEF POWER_SDC POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "power: FAIL $name is not set"
    exit 1
  }
}
set run $::env(POWER_RUN)
set gating [expr {[info exists ::env(POWER_GATING)] && $::env(POWER_GATING) eq "1"}]
file mkdir [file dirname $::env(POWER_OUT)]
set out [open $::env(POWER_OUT) w]
set reports [file rootname $::env(POWER_OUT)]

# the specification's bar for flip-flops behind gates, and sign-off's for
# the share of pins that the activity must cover
set min_gated_pct 90.0
set min_annotated_pct 95.0

set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set gate_cell sg13g2_slgcp_1
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# inputs
set inputs [concat $::env(POWER_LIBS) $::env(POWER_TOP_NETLIST) $::env(POWER_LANE_NETLIST) \
  $::env(POWER_TOP_SPEF) $::env(POWER_LANE_SPEF) $::env(POWER_SDC)]
if {!$gating} {
  if {![info exists ::env(POWER_VCD)] || ![info exists ::env(POWER_SCOPE)]} {
    fail "POWER_VCD and POWER_SCOPE are not set"
    finish
  }
  lappend inputs $::env(POWER_VCD)
}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} { fail "missing file $file" }
}
if {$failures} { finish }
foreach file $inputs { puts "power: $run input $file [file size $file] bytes" }

foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_verilog $::env(POWER_LANE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design bungay_ed

set leaves [get_cells -hierarchical -filter "is_hierarchical == 0" *]
set unbound {}
foreach cell $leaves {
  if {[get_property $cell liberty_cell] eq ""} { lappend unbound [get_full_name $cell] }
}
if {[llength $unbound]} { fail "[llength $unbound] instances without a Liberty cell: [lrange $unbound 0 4]" }
set lane_count [llength [get_cells -quiet -filter "is_hierarchical == 1" $lanes]]
if {$lane_count != [llength $lanes]} { fail "found $lane_count of the [llength $lanes] lane instances" }
set srams [get_cells -hierarchical -filter "ref_name == $sram" *]
if {[llength $srams] != 10} { fail "found [llength $srams] of the 10 SRAMs" }
puts "power: $run netlist [llength $leaves] leaf instances, $lane_count lanes, [llength $srams] SRAMs"
if {$failures} { finish }

# parasitics of both levels
read_spef $::env(POWER_TOP_SPEF)
foreach lane $lanes { read_spef -path $lane $::env(POWER_LANE_SPEF) }
# Drivers that load nothing, the spare cells' open outputs, may go without.
report_parasitic_annotation -report_unannotated > $reports.parasitics.rpt
set file [open $reports.parasitics.rpt]
set missing 0
set unloaded 0
set reading 0
while {[gets $file line] >= 0} {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line]} {
    set reading 1
    continue
  }
  if {!$reading || ![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin ne "" && [llength [get_fanout -from $pin -endpoints_only -flat]] == 0} {
    incr unloaded
    continue
  }
  incr missing
}
close $file
if {$missing} { fail "$missing drivers without parasitics ($reports.parasitics.rpt)" }
puts "power: $run parasitics $unloaded unloaded drivers unannotated"

# constraints of the functional mode: clocks, drivers and loads
set sdc_mode func
set ::env(SIGNOFF_MODE) func
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# A clock gate gates only where its enable can change and its test enable is
# held low; one with a constant enable is a buffer. Each clock pin is traced
# back through buffers and inverters to a port, collecting the gates on the way.
proc trace_gates {pin} {
  set gates {}
  for {set level 0} {$level < 64} {incr level} {
    set drivers {}
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_driver] && ([$other is_leaf] || [$other is_top_level_port])} { lappend drivers $other }
    }
    $pins finish
    if {[llength $drivers] != 1} {
      return [list error "[llength $drivers] drivers before [get_full_name $pin]"]
    }
    set driver [lindex $drivers 0]
    if {[$driver is_top_level_port]} { return [list port $gates] }
    set cell [$driver instance]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[get_property $cell ref_name] eq $::gate_cell} {
      set enable [get_pins -of_objects $cell -filter "lib_pin_name == GATE"]
      set test [get_pins -of_objects $cell -filter "lib_pin_name == SCE"]
      if {[sta::pin_sim_logic_value $enable] eq "X" && [sta::pin_sim_logic_value $test] ne "1"} {
        lappend gates [get_full_name $cell]
      } else {
        lappend ::held_gates [get_full_name $cell]
      }
      set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    } elseif {[llength $inputs] == 1} {
      set pin $inputs
    } else {
      return [list error "clock passes [get_full_name $cell] ([get_property $cell ref_name])"]
    }
  }
  return [list error "no port within 64 cells of [get_full_name $pin]"]
}

if {$gating} {
  set held_gates {}
  set flops 0
  set gated 0
  set lane_flops 0
  set lane_gated 0
  set top_flops 0
  set top_gated 0
  foreach clock_pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $clock_pin]
    if {[get_property $cell ref_name] eq $sram} continue
    lassign [trace_gates $clock_pin] kind gates
    if {$kind eq "error"} {
      fail $gates
      continue
    }
    set name [get_full_name $cell]
    set lane [lindex [split $name /] 0]
    incr flops
    if {[llength $gates]} { incr gated }
    if {$lane in $lanes} {
      incr lane_flops
      if {[llength [lsearch -all -glob $gates $lane/*]]} { incr lane_gated }
    } else {
      incr top_flops
      if {[llength $gates]} { incr top_gated }
    }
  }
  set held_gates [lsort -unique $held_gates]
  set gate_count [llength [get_cells -hierarchical -filter "ref_name == $gate_cell" *]]
  if {!$flops} {
    fail "no flip-flop found"
    finish
  }
  set pct [expr {100.0 * $gated / $flops}]
  figure flops $flops
  figure gated_flops $gated
  figure gated_pct [format %.2f $pct]
  figure lane_flops $lane_flops
  figure lane_gated_inside_pct [format %.2f [expr {$lane_flops ? 100.0 * $lane_gated / $lane_flops : 0}]]
  figure top_flops $top_flops
  figure top_gated_pct [format %.2f [expr {$top_flops ? 100.0 * $top_gated / $top_flops : 0}]]
  figure clock_gates $gate_count
  figure held_gates [llength $held_gates]
  if {[llength $held_gates]} { puts "power: $run gates with a constant enable: [lrange $held_gates 0 4]" }
  if {$pct < $min_gated_pct} {
    fail "[format %.2f $pct]% of flip-flops behind clock gates, at least $min_gated_pct% required"
  }
  finish
}

# activity of the run
if {[catch {read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)} message]} {
  fail "activity file $::env(POWER_VCD) not read: $message"
  finish
}
report_activity_annotation > $reports.annotation.rpt
set counts {}
set file [open $reports.annotation.rpt]
while {[gets $file line] >= 0} {
  if {[regexp {^(\S+)\s+(\d+)$} $line -> origin count]} { dict incr counts $origin $count }
}
close $file
set pins 0
dict for {origin count} $counts { incr pins $count }
set annotated [expr {[dict exists $counts vcd] ? [dict get $counts vcd] : 0}]
if {!$pins} {
  fail "no pin counted in $reports.annotation.rpt"
  finish
}
set annotated_pct [expr {100.0 * $annotated / $pins}]
figure annotated_pins $annotated
figure pins $pins
figure annotated_pct [format %.2f $annotated_pct]
if {$annotated_pct < $min_annotated_pct} {
  fail "activity for [format %.2f $annotated_pct]% of pins, at least $min_annotated_pct% required"
}

# power by group, with the SRAMs' own apart
report_power -digits 6 > $reports.power.rpt
set groups {total sequential combinational clock macro pad}
set values [sta::design_power [sta::cmd_scene]]
if {[llength $values] != 4 * [llength $groups]} {
  fail "design power gave [llength $values] values"
  finish
}
foreach group $groups {
  set total($group) [lindex $values [expr {4 * [lsearch $groups $group] + 3}]]
}
set sram_total 0.0
foreach cell $srams {
  set power [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
  set sram_total [expr {$sram_total + $power}]
  set name [get_full_name $cell]
  set enable [get_pins -of_objects $cell -filter "lib_pin_name == A_MEN"]
  lassign [get_property $enable activity] density duty origin
  puts $out "sram [string map {/ . .u_macro ""} $name] power_mw [mw $power] men_density $density men_duty $duty men_origin $origin"
  puts "power: $run sram $name [mw $power] mW, A_MEN density $density, duty $duty ($origin)"
}
if {$total(total) <= 0.0} { fail "no power" }
if {abs($total(macro) - $sram_total) > 1e-3 * $total(total)} {
  fail "macro power [mw $total(macro)] mW is not the SRAMs' [mw $sram_total] mW"
}
figure total_mw [mw $total(total)]
foreach group {sequential combinational clock macro} { figure ${group}_mw [mw $total($group)] }
figure sram_mw [mw $sram_total]
figure standard_cell_mw [mw [expr {$total(total) - $sram_total}]]

# Each leaf instance with its level and part, which checks/power_hierarchy.tcl
# adds up. A cell is in the clock tree when every output it has is on a clock
# network, as report_power counts its clock group; cells without an output
# (antenna diodes, fill) stay with the standard cells.
set table [open $reports.instances.tsv w]
puts $table "instance\tcell\tlevel\tpart\ttotal_w"
foreach cell $leaves {
  set name [get_full_name $cell]
  set level [lindex [split $name /] 0]
  if {$level ni $lanes || $level eq $name} { set level top }
  set ref [get_property $cell ref_name]
  if {$ref eq $sram} {
    set part srams
  } else {
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    set part [expr {[llength $outputs] ? "clock" : "cells"}]
    foreach pin $outputs {
      if {![sta::is_clock $pin]} {
        set part cells
        break
      }
    }
  }
  puts $table [join [list $name $ref $level $part [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]] \t]
}
close $table
puts "power: $run instances [llength $leaves] in $reports.instances.tsv"
finish
