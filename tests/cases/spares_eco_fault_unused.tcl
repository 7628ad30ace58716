source tests/cases/spares_eco_fault_common.tcl

# the first NAND2 that the ECO left unused, its input A on rst_n
set fault_used [fault_used_spares]
set fault_names [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match spare_*_nand2_* [$inst getName]] && ![dict exists $fault_used [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {![llength $fault_names]} { error "fault: no unused spare NAND2" }
fault_move [editable [lindex $fault_names 0]] A [[$block findBTerm rst_n] getNet]
