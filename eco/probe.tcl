# Release 2.0's routed lane at 7.5 ns, before the change: the read paths into
# read data bits 9 and 10, the L_STATUS write path (into the rejection flag,
# bit 8), and the load on each net that eco/cells.tcl taps. Each corner reads
# its own extraction.
set corners {slow fast}
set clock_tree_built 1
source flow/common/load.tcl
foreach corner $corners { read_spef -corner $corner $build/final_$corner.spef }
source eco/cells.tcl

set report $::env(PROBE_REPORT)
close [open $report w]
foreach endpoint [list {u_registers.lreg_rdata[9]$_DFF_PN0_/D} {u_registers.lreg_rdata[10]$_DFF_PN0_/D} \
    {u_registers.rejected$_DFFE_PN0P_/D}] {
  foreach {side corner} {max slow min fast} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -to [get_pins $endpoint]] 0]
    if {$path eq ""} { error "probe: no path to $endpoint" }
    puts [format "probe: %s %s %s slack %.3f ns" $endpoint $side $corner [get_property $path slack]]
    report_checks -path_delay $side -corner $corner -to [get_pins $endpoint] -format full -digits 3 \
      -fields {cap fanout} >> $report
  }
}

# tapped nets: loads, pin capacitance and the worst setup slack through them
set tapped {}
dict for {cell pins} [dict merge $eco_cells $eco_moves] {
  foreach {pin signal} $pins {
    if {[regexp {^(.+)/([A-Z0-9_]+)$} $signal -> inst driver_pin]} { dict set tapped $signal 1 }
  }
}
foreach signal [lsort [dict keys $tapped]] {
  set net [get_nets -of_objects [get_pins $signal]]
  set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
  set capacitance [get_property $net capacitance]
  set path [lindex [find_timing_paths -path_delay max -corner slow -through [get_pins $signal]] 0]
  if {$path eq ""} { error "probe: no path through $signal" }
  puts [format "probe: tap %s net %s, %d loads, %s pF, worst setup through it %.3f ns" $signal [get_full_name $net] \
    $loads $capacitance [get_property $path slack]]
}
