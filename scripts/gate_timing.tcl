# Clock-gating setup of the top's coarse gates at the flow's grade: the clock
# arrival at each gate and the worst setup slack at its enable, on the stage
# in BEFORE, with placement estimates before the final stage and the slow
# corner's extraction after it. A gate with no timed enable is an error.
set corners {slow}
source flow/common/load.tcl
if {$::env(BEFORE) eq "12_final"} {
  read_spef $build/final_slow.spef
} else {
  estimate_parasitics -placement
}
set clock_tree_built 1
read_sdc $level_sdc

foreach pin [get_pins $tree_root_gates] {
  set gate [get_full_name [get_cells -of_objects $pin]]
  set enable [get_pins [regsub {/CLK$} [get_full_name $pin] /GATE]]
  set path [lindex [find_timing_paths -path_delay max -to $enable] 0]
  if {$path eq ""} { error "gate timing: no timed path to [get_full_name $enable]" }
  puts [format "gate timing: %-34s clock %.3f ns, enable setup slack %.3f ns" $gate \
    [expr {[late_arrival $pin clk_core] * 1e9}] [get_property $path slack]]
}
