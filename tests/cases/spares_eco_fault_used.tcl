source tests/cases/spares_eco_fault_common.tcl

# The first signal input of the first used spare moves to rst_n, or to a new net where
# the list already puts it on rst_n.
set fault_used [fault_used_spares]
set fault_inst [editable [lindex [dict keys $fault_used] 0]]
set fault_pin ""
foreach iterm [$fault_inst getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} { set fault_pin $iterm; break }
}
if {$fault_pin eq ""} { error "fault: [$fault_inst getName] has no signal input" }
set fault_net [[$block findBTerm rst_n] getNet]
if {[$fault_pin getNet] eq $fault_net} { set fault_net [odb::dbNet_create $block spare_fault_moved] }
fault_move $fault_inst [[$fault_pin getMTerm] getName] $fault_net
