# The faults of an ECO layout pick their cells from the list of used spares that the
# check reads. They run in the check's own scope, so their names begin with fault_.
source tests/cases/spares_fault_common.tcl
proc fault_used_spares {} {
  set used {}
  set channel [open $::env(CHECK_SPARES_USED)]
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} continue
    dict set used [lindex $words 0] [lrange $words 1 end]
  }
  close $channel
  if {![dict size $used]} { error "fault: no used spare in $::env(CHECK_SPARES_USED)" }
  return $used
}
proc fault_move {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "fault: [$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  puts "fault: [$inst getName]/$pin moved from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [$net getName]"
}
