# Delay R from the core reset synchronizer's reset pin to the fall of the
# core's acknowledgement (u_reg_bridge.core_ack), through the synchronizer's
# clear-to-output, the reset tree and the acknowledgement's own clear, on the
# top's final netlist and sign-off parasitics at the slow corner with the
# constraints' late derate. The interface document's derivation of the
# rst_core_n minimum holds while
#   R < N x T - 2 B - 2 Treg + 2 T
# with N the minimum in clk_core cycles, T and Treg the clk_core and clk_reg
# periods and B the crossing bound, all read from the constraints but N.
# Prints "reset_ack:" lines, writes the path to RESET_ACK_REPORTS and exits 1
# above the allowance or on anything it cannot find.
#   RESET_ACK_TOP      the top's sign-off folder (layout/final.v,
#                      parasitics/slow_1p08V_125C.spef)
#   RESET_ACK_LIBS     slow Liberty of the cells, the SRAM and the lane
#   RESET_ACK_SDC      the top's constraints
#   RESET_ACK_CYCLES   minimum of rst_core_n in clk_core cycles
#   RESET_ACK_REPORTS  folder of the report
#   RESET_ACK_EDIT     optional Tcl applied after the constraints (a fault case)

set failures 0
proc fail {text} {
  incr ::failures
  puts "reset_ack: FAIL $text"
}

proc finish {} {
  if {$::failures} {
    puts "reset_ack: FAIL ($::failures)"
    exit 1
  }
  puts "reset_ack: PASS"
  exit 0
}

proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }

foreach name {RESET_ACK_TOP RESET_ACK_LIBS RESET_ACK_SDC RESET_ACK_CYCLES RESET_ACK_REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "reset_ack: FAIL $name is not set"
    exit 1
  }
}
set corner slow_1p08V_125C
set reports $::env(RESET_ACK_REPORTS)
file mkdir $reports
set cycles $::env(RESET_ACK_CYCLES)
if {![string is integer -strict $cycles] || $cycles < 1} {
  puts "reset_ack: FAIL RESET_ACK_CYCLES is $cycles"
  exit 1
}

# inputs
set netlist $::env(RESET_ACK_TOP)/layout/final.v
set spef $::env(RESET_ACK_TOP)/parasitics/$corner.spef
foreach file [concat $::env(RESET_ACK_LIBS) $::env(RESET_ACK_SDC) $netlist $spef] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "missing file $file"
  }
}
if {$failures} { finish }

foreach lib $::env(RESET_ACK_LIBS) { read_liberty $lib }
read_verilog $netlist
link_design bungay_ed
read_spef $spef

# the synchronizer's output flop and the acknowledgement flop, by the nets
# that keep their RTL names
proc driver_cell {net_name} {
  set net [get_nets -quiet $net_name]
  if {$net eq ""} {
    fail "no net $net_name"
    return ""
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    fail "net $net_name has [llength $drivers] drivers"
    return ""
  }
  return [get_full_name [get_cells -of_objects $drivers]]
}
set sync [driver_cell u_core_reset_sync.stage2]
set ack [driver_cell u_reg_bridge.core_ack]
if {$failures} { finish }
set sync_reset [get_pins -quiet $sync/RESET_B]
set ack_reset [get_pins -quiet $ack/RESET_B]
set ack_output [get_pins -quiet $ack/Q]
foreach {pin name} [list $sync_reset $sync/RESET_B $ack_reset $ack/RESET_B $ack_output $ack/Q] {
  if {$pin eq ""} { fail "no pin $name" }
}
if {$failures} { finish }
puts "reset_ack: synchronizer $sync, acknowledgement $ack"

# constraints of mode func at the slow corner, and the reset pin's fall as
# the start of every arrival; clear arcs are timed
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
read_sdc $::env(RESET_ACK_SDC)
set_propagated_clock [all_clocks]
set sta_preset_clear_arcs_enabled 1
create_clock -name reset_pin -period 1000
set_input_delay 0 -clock reset_pin [get_ports rst_core_n]

# a fault case, applied once the constraints are read
if {[info exists ::env(RESET_ACK_EDIT)] && $::env(RESET_ACK_EDIT) ne ""} { source $::env(RESET_ACK_EDIT) }

set core_period [expr {[get_property [get_clocks clk_core] period] * 1e-9}]
set reg_period [expr {[get_property [get_clocks clk_reg] period] * 1e-9}]
if {![info exists ::crossing_bound]} {
  fail "the constraints set no crossing_bound"
  finish
}
set bound [expr {$::crossing_bound * 1e-9}]
report_checks -path_delay max -group_path_count 1 > $reports/update.rpt

# latest fall at a pin that starts at the reset pin
proc reset_fall {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator fall max]
  set latest ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 3] ne "reset_pin"} continue
    set time [$path arrival]
    if {$latest eq "" || $time > $latest} { set latest $time }
  }
  $paths finish
  return $latest
}

set start [reset_fall $sync_reset]
set tree [reset_fall $ack_reset]
set end [reset_fall $ack_output]
foreach {time name} [list $start $sync/RESET_B $tree $ack/RESET_B $end $ack/Q] {
  if {$time eq ""} { fail "no fall from rst_core_n reaches $name" }
}
if {$failures} { finish }

set delay [expr {$end - $start}]
set allowed [expr {$cycles * $core_period - 2 * $bound - 2 * $reg_period + 2 * $core_period}]
puts "reset_ack: clk_core [ns $core_period] ns, clk_reg [ns $reg_period] ns, crossing bound [ns $bound] ns, minimum $cycles cycles ([ns [expr {$cycles * $core_period}]] ns)"
puts "reset_ack: synchronizer clear and tree [ns [expr {$tree - $start}]] ns, acknowledgement clear [ns [expr {$end - $tree}]] ns"
puts "reset_ack: R [ns $delay] ns, allowed [ns $allowed] ns, margin [ns [expr {$allowed - $delay}]] ns"
if {$delay >= $allowed} { fail "R [ns $delay] ns is not below [ns $allowed] ns" }

report_checks -from [get_ports rst_core_n] -through $ack_output -path_delay max -format full \
  -fields {slew cap input_pins} -digits 3 > $reports/path.rpt
finish
