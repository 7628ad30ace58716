source tests/cases/spares_eco_fault_common.tcl

# the last used spare of the list deleted
set fault_name [lindex [dict keys [fault_used_spares]] end]
odb::dbInst_destroy [editable $fault_name]
puts "fault: $fault_name deleted"
