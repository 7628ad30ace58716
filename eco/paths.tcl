# Paths through the ECO's cells on the final lane, in one mode and grade
# (SDC_MODE, SDC_GRADE): for each used cell's outputs, and the data, scan
# data and reset pins of its flops, the worst setup path at the slow
# corner and the worst hold path at the fast and at the slow corner, each
# corner on its own extraction. Prints one line a cell and pin, and the full
# paths to a report. A pin that a mode holds constant has no path there
# ("-"); scan enable is constant in every mode, so it is left out.
set corners {slow fast}
set clock_tree_built 1
set sdc_mode $::env(SDC_MODE)
source flow/common/load.tcl
foreach corner $corners { read_spef -corner $corner $build/final_$corner.spef }

set used {}
set file [open $build/used_spares.txt]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string match #* $line]} continue
  lappend used [lindex $line 0]
}
close $file
if {![llength $used]} { error "paths: no used cells in $build/used_spares.txt" }

set report $build/reports/eco_paths_${sdc_mode}_$::env(SDC_GRADE).txt
close [open $report w]
proc worst {side corner args} {
  set paths [find_timing_paths -path_delay $side -corner $corner {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return "" }
  return [lindex $paths 0]
}
foreach name $used {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin direction] eq "output" || [get_name [get_property $pin liberty_port]] in {D SCD RESET_B}} {
      lappend pins $pin
    }
  }
  foreach pin $pins {
    set pin_name [get_full_name $pin]
    set option [expr {[get_property $pin direction] eq "output" ? "-through" : "-to"}]
    set figures {}
    foreach {side corner} {max slow min fast min slow} {
      set path [worst $side $corner $option $pin]
      if {$path eq ""} {
        lappend figures "-"
        continue
      }
      lappend figures [format %.3f [get_property $path slack]]
      report_checks -path_delay $side -corner $corner $option $pin -format full -digits 3 -fields {cap fanout} >> $report
    }
    puts [format "paths: %s %s %s setup %s hold %s slow_hold %s" $sdc_mode $::env(SDC_GRADE) $pin_name {*}$figures]
  }
}
