# Fault for scripts/bank_timing.tcl (BANK_TIMING_EDIT): the buffers that clock
# the capture gates after the banks are taken out, so each bank and its
# capture registers clock together and the read misses.
set skew [get_cells bank_skew*]
if {![llength $skew]} { error "fault: no bank_skew buffers" }
remove_buffers $skew
estimate_parasitics -placement
puts "fault: [llength $skew] bank_skew buffers removed"
