# Writes a level's constraints for one mode as plain SDC, read on its final
# netlist and parasitics, so that the port budgets name the register they
# count from.
#   SDC_LEVEL  ed_lane or bungay_ed
#   SDC_MODE   func, mbist or shift
#   SDC_LIBS   Liberty of the slow corner (for the top, the lane's view too)
#   SDC_NETLIST, SDC_SPEF, SDC_OUT

foreach name {SDC_LEVEL SDC_MODE SDC_LIBS SDC_NETLIST SDC_SPEF SDC_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(SDC_LIBS) $::env(SDC_NETLIST) $::env(SDC_SPEF)] {
  if {![file readable $file]} {
    puts "handoff: missing file $file"
    exit 1
  }
}

foreach lib $::env(SDC_LIBS) { read_liberty $lib }
read_verilog $::env(SDC_NETLIST)
link_design $::env(SDC_LEVEL)
read_spef $::env(SDC_SPEF)

set sdc_mode $::env(SDC_MODE)
set ::env(SIGNOFF_MODE) $sdc_mode
set ::clock_tree_built 1
read_sdc sdc/$::env(SDC_LEVEL).sdc
write_sdc -digits 4 $::env(SDC_OUT)
puts "handoff: $::env(SDC_OUT)"
