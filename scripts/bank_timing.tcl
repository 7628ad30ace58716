# Timing of the lane's pattern banks on the stage in BEFORE: each bank's read
# into its capture registers with the bank's clock and the capture registers'
# (setup at the slow corner), and the bank's inputs (address, enables, data and
# mask, from the registers beside it), setup and hold at both corners. Placement
# estimates before the final stage, extraction after it. A negative slack, or a
# bank or group of pins with no timed path, fails. BANK_TIMING_EDIT names Tcl
# applied first (a fault case).
set corners {slow fast}
set clock_tree_built 1
source flow/common/load.tcl
if {$::env(BEFORE) eq "12_final"} {
  foreach corner $corners { read_spef -corner $corner $build/final_$corner.spef }
} else {
  estimate_parasitics -placement
}
if {[info exists ::env(BANK_TIMING_EDIT)] && $::env(BANK_TIMING_EDIT) ne ""} { source $::env(BANK_TIMING_EDIT) }

proc worst_path {side corner args} {
  set path [lindex [find_timing_paths -path_delay $side -corner $corner {*}$args] 0]
  if {$path eq ""} { error "bank timing: no $side path at $corner $args" }
  return $path
}

set negative 0
set report $build/reports/bank_timing_$::env(BEFORE).txt
set file [open $report w]
foreach {bank gate} $bank_capture_gates {
  set captures [get_fanout -from [get_pins $bank/A_DOUT*] -endpoints_only -only_cells]
  set capture_data [get_pins -of_objects $captures -filter "direction == input && name == D"]
  set bank_clock [late_arrival [get_pins $bank/A_CLK] clk]
  set capture_clocks [lmap pin [get_pins -of_objects $captures -filter "name == CLK"] { late_arrival $pin clk }]

  set read [worst_path max slow -from [get_pins $bank/A_CLK] -to $capture_data]
  puts [format "bank timing: %s read, clock %.3f ns, capture registers %.3f to %.3f ns, setup slack %.3f ns" $bank \
    [expr {$bank_clock * 1e9}] [expr {[tcl::mathfunc::min {*}$capture_clocks] * 1e9}] \
    [expr {[tcl::mathfunc::max {*}$capture_clocks] * 1e9}] [get_property $read slack]]
  if {[get_property $read slack] < 0} { incr negative }
  puts $file "read of $bank"
  with_output_to_variable text { report_checks -path_delay max -corner slow -from [get_pins $bank/A_CLK] \
    -to $capture_data -format full_clock_expanded -digits 3 }
  puts $file $text

  foreach {group pattern} {address {A_ADDR* A_BIST_ADDR*} enables {A_MEN A_WEN A_REN A_BIST_EN A_BIST_MEN A_BIST_WEN A_BIST_REN}
      data {A_DIN* A_BM* A_BIST_DIN* A_BIST_BM*}} {
    set pins [get_pins [lmap name $pattern { expr {"$bank/$name"} }]]
    set line [format "bank timing: %s %-8s" $bank $group]
    foreach {side corner} {max slow min slow min fast} {
      set path [worst_path $side $corner -to $pins]
      append line [format " %s %s %.3f" [expr {$side eq "max" ? "setup" : "hold"}] $corner [get_property $path slack]]
      if {[get_property $path slack] < 0} { incr negative }
      puts $file "$group of $bank, [expr {$side eq "max" ? "setup" : "hold"}] at $corner"
      with_output_to_variable text { report_checks -path_delay $side -corner $corner -to $pins \
        -format full_clock_expanded -digits 3 }
      puts $file $text
    }
    puts "$line ns"
  }
}
close $file
puts "bank timing: paths in $report"
if {$negative} { error "bank timing: $negative negative slacks" }
puts "bank timing: PASS"
