# lifts dont_touch from a spare and its nets, which forbids the edits
set block [ord::get_db_block]
proc editable {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "fault: no instance $name" }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
  }
  return $inst
}
proc delete_matching {pattern} {
  set names [lmap inst [[ord::get_db_block] getInsts] { expr {[string match $pattern [$inst getName]] ? [$inst getName] : [continue]} }]
  if {![llength $names]} { error "fault: no instance matches $pattern" }
  foreach name $names { odb::dbInst_destroy [editable $name] }
}
