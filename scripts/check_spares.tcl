# Holds a level's final layout to the spare-cell targets: the spares, found by their
# prefix, are 0.8 to 1.5% of the level's cells; every kind is there, in every group;
# each spare's inputs are tied and its outputs open; spare flops hang on the core clock
# tree and are not dont_touch; and every sampled point of the rows where cells can stand
# lies within 160 um of a complete group. Prints one line an item and exits 1 on any
# failure or on a figure it cannot read.
#   CHECK_LEVEL        ed_lane or bungay_ed
#   CHECK_DB           the final layout (.odb)
#   CHECK_EDIT         optional Tcl applied to the layout first (the faults of a test case)
#   CHECK_SPARES_USED  optional list of the spares that an ECO used
#
# Counted cells are the level's standard cells less fill, decap and antenna diodes, and
# less the spares and their tie cells; spares are the gates and flops named with the
# prefix, without their ties.
#
# The list of used spares has one line a cell, INSTANCE PIN=NET ..., naming every signal
# pin of the cell, its clock included, and the net that the pin must be on, as the
# database names it; blank lines and lines that begin with # are skipped. With a list,
# the ties and open outputs are held on the unused spares alone, each used spare must be
# connected exactly as listed, and the reach of the unused spares of each kind, and of
# the groups in which every kind is still unused, is printed as a figure. Count, kinds,
# clocks and the 160 um reach of the groups as placed still take every spare.

set level $::env(CHECK_LEVEL)
set failures 0

proc result {ok item text} {
  if {!$ok} { incr ::failures }
  puts [format "check_spares: %s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
}

# targets of each level: the core clock, and the kinds that every group holds
set clocks {ed_lane clk bungay_ed clk_core}
if {![dict exists $clocks $level]} { error "check_spares: unknown level $level" }
set core_clock [dict get $clocks $level]
set kinds {
  flop sg13g2_sdfrbpq_1
  nand2 sg13g2_nand2_*
  nor2 sg13g2_nor2_*
  inverter sg13g2_inv_*
  mux2 sg13g2_mux2_*
  aoi sg13g2_a*oi_*
}
set share_pct {0.8 1.5}
set reach_um 160.0
set sample_um 10.0

# used spares
set listed {}
set with_list [info exists ::env(CHECK_SPARES_USED)]
if {$with_list} {
  set list_path $::env(CHECK_SPARES_USED)
  if {$list_path eq ""} { error "check_spares: CHECK_SPARES_USED is empty" }
  set channel [open $list_path]
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [regexp -all -inline {\S+} $line]
    set name [lindex $words 0]
    set where "$list_path line $line_number"
    if {[string first = $name] >= 0} { error "check_spares: $where begins with a pin, not a cell" }
    if {[dict exists $listed $name]} { error "check_spares: $where lists $name again" }
    set connections {}
    foreach word [lrange $words 1 end] {
      if {![regexp {^([^=]+)=(.+)$} $word -> pin net]} { error "check_spares: $where: cannot read '$word'" }
      if {[dict exists $connections $pin]} { error "check_spares: $where gives $name/$pin twice" }
      dict set connections $pin $net
    }
    if {![dict size $connections]} { error "check_spares: $where gives no pin of $name" }
    dict set listed $name $connections
  }
  close $channel
  if {![dict size $listed]} { error "check_spares: $list_path lists no cell" }
}
set unused [expr {$with_list ? "unused " : ""}]

# views and layout
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEF) { read_lef $lef }
set ::env(BUILD_DIR) [file dirname $::env(CHECK_DB)]
source flow/$level/settings.tcl
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} { source $::env(CHECK_EDIT) }
if {![info exists spare_prefix] || $spare_prefix eq ""} { error "check_spares: the settings of $level give no spare prefix" }

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# spares, their ties, and the cells counted
set spares {}
set ties {}
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^sg13g2_(fill|decap|antennanp)} $name]} continue
  if {![string match "${spare_prefix}*" [$inst getName]]} {
    incr counted
  } elseif {[string match sg13g2_tie* $name]} {
    lappend ties $inst
  } else {
    lappend spares $inst
  }
}
if {!$counted} { error "check_spares: no cells in $::env(CHECK_DB)" }

# count
set percent [expr {100.0 * [llength $spares] / $counted}]
lassign $share_pct low high
result [expr {$percent >= $low && $percent <= $high}] count \
  [format "%d spares (and %d ties) against %d cells, %.2f%% (target %g to %g%%)" \
    [llength $spares] [llength $ties] $counted $percent $low $high]

# kinds, in the level and in each group
proc kind_of {master_name} {
  foreach {kind pattern} $::kinds {
    if {[string match $pattern $master_name]} { return $kind }
  }
  return ""
}
set by_kind {}
set groups {}
set strays {}
foreach inst $spares {
  set kind [kind_of [[$inst getMaster] getName]]
  dict lappend by_kind $kind $inst
  if {[regexp "^[string map {. \\.} $spare_prefix](\\d+)_" [$inst getName] -> group]} {
    dict lappend groups $group $inst
  } else {
    lappend strays [$inst getName]
  }
}
set missing {}
set tally {}
foreach {kind pattern} $kinds {
  set count [expr {[dict exists $by_kind $kind] ? [llength [dict get $by_kind $kind]] : 0}]
  lappend tally "$kind $count"
  if {!$count} { lappend missing $kind }
}
if {[dict exists $by_kind ""]} { lappend tally "other [llength [dict get $by_kind {}]]" }
set incomplete {}
dict for {group members} $groups {
  set held [lsort -unique [lmap inst $members { kind_of [[$inst getMaster] getName] }]]
  set lacking {}
  foreach {kind pattern} $kinds {
    if {$kind ni $held} { lappend lacking $kind }
  }
  if {[llength $lacking]} { lappend incomplete "group $group lacks $lacking" }
}
set problems [concat [lmap kind $missing { expr {"no $kind"} }] $incomplete [lmap name $strays { expr {"$name in no group"} }]]
result [expr {![llength $problems] && [dict size $groups]}] kinds \
  "[join $tally {, }] in [dict size $groups] groups[expr {[llength $problems] ? ": [join [lrange $problems 0 5] {; }]" : ""}]"

# Inputs tied: each input but a flop's clock is driven by a tie cell alone, a flop's
# reset by a tie-high. Outputs open: no output reaches another pin or a port.
set untied {}
set used {}
foreach inst $spares {
  if {[dict exists $listed [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set pin "[$inst getName]/[$mterm getName]"
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { lappend used $pin }
      continue
    }
    if {![$iterm isInputSignal] || [$mterm getName] eq "CLK"} continue
    if {$net eq "NULL"} { lappend untied "$pin open"; continue }
    set drivers [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? [[$other getInst] getMaster] : [continue]} }]
    set want [expr {[$mterm getName] eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tie*"}]
    if {[llength [$net getBTerms]] || [llength $drivers] != 1 || ![string match $want [[lindex $drivers 0] getName]]} {
      lappend untied "$pin on [$net getName]"
    }
  }
}
result [expr {![llength $untied]}] inputs_tied \
  "[llength $untied] ${unused}spare inputs not on a tie cell[expr {[llength $untied] ? ": [lrange $untied 0 4]" : ""}]"
result [expr {![llength $used]}] outputs_open \
  "[llength $used] ${unused}spare outputs connected[expr {[llength $used] ? ": [lrange $used 0 4]" : ""}]"

# Used spares: each is a spare of the layout, every signal pin of it is listed, and each
# listed pin is on its listed net.
if {$with_list} {
  set spare_names {}
  foreach inst $spares { dict set spare_names [$inst getName] 1 }
  set wrong {}
  set pins 0
  dict for {name connections} $listed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { lappend wrong "$name not in the layout"; continue }
    if {![dict exists $spare_names $name]} { lappend wrong "$name not a spare"; continue }
    set signal_pins {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      lappend signal_pins $pin
      set net [$iterm getNet]
      if {![dict exists $connections $pin]} {
        lappend wrong "$name/$pin not listed"
      } elseif {$net eq "NULL"} {
        lappend wrong "$name/$pin open, listed on [dict get $connections $pin]"
      } elseif {[$net getName] ne [dict get $connections $pin]} {
        lappend wrong "$name/$pin on [$net getName], listed on [dict get $connections $pin]"
      } else {
        incr pins
      }
    }
    foreach pin [dict keys $connections] {
      if {$pin ni $signal_pins} { lappend wrong "$name has no signal pin $pin" }
    }
  }
  result [expr {![llength $wrong]}] used \
    "$pins pins of [dict size $listed] used spares as listed, [llength $wrong] differences[expr {[llength $wrong] ? ": [join [lrange $wrong 0 5] {; }]" : ""}]"
}

# Spare flops are leaves of the core clock's tree: the clock pin's net is driven by a
# cell, and from it only buffers and inverters lead back to the core clock port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  set levels 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $levels] }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} break
    incr levels
    set net [[$driver findITerm A] getNet]
  }
  return [list "" $levels]
}
set flops [expr {[dict exists $by_kind flop] ? [dict get $by_kind flop] : {}}]
set off_tree {}
foreach inst $flops {
  set clock [$inst findITerm CLK]
  lassign [clock_root $clock] root levels
  if {$root ne $core_clock || !$levels} {
    lappend off_tree "[$inst getName] ([expr {$root eq "" ? "no port" : $root}], $levels buffers)"
  } elseif {[$inst isDoNotTouch]} {
    lappend off_tree "[$inst getName] dont_touch"
  }
}
result [expr {[llength $flops] && ![llength $off_tree]}] clock_tree \
  "[expr {[llength $flops] - [llength $off_tree]}] of [llength $flops] spare flops on the tree of $core_clock[expr {[llength $off_tree] ? ": [lrange $off_tree 0 4]" : ""}]"

# Reach: points every 10 um along every second row, outside macros and placement
# blockages, against the centre of each group that holds every kind.
proc centre_of {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}]]
}
set centres {}
dict for {group members} $groups {
  if {[lsearch -glob $incomplete "group $group *"] >= 0} continue
  lappend centres [centre_of $members]
}
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend obstacles [$inst getBBox] }
}
foreach blockage [$block getBlockages] { lappend obstacles [$blockage getBBox] }
set step [expr {round($sample_um * $dbu)}]
set samples {}
set rows [lsort -integer -index 1 [lmap row [$block getRows] { list $row [[$row getBBox] yMin] }]]
set row_index 0
foreach entry $rows {
  if {[incr row_index] % 2} continue
  set box [[lindex $entry 0] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    set blocked 0
    foreach obstacle $obstacles {
      if {$x >= [$obstacle xMin] && $x < [$obstacle xMax] && $y >= [$obstacle yMin] && $y < [$obstacle yMax]} { set blocked 1; break }
    }
    if {!$blocked} { lappend samples $x $y }
  }
}
set points [expr {[llength $samples] / 2}]

# the sampled points beyond reach_um of every centre, and the farthest of them
proc reach_of {centres} {
  set limit [expr {$::reach_um * $::dbu}]
  set beyond 0
  set farthest {0 0 0}
  foreach {x y} $::samples {
    set nearest ""
    foreach centre $centres {
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest eq ""} { set nearest inf }
    if {$nearest > $limit} { incr beyond }
    if {$nearest > [lindex $farthest 0]} { set farthest [list $nearest $x $y] }
  }
  lassign $farthest distance x y
  return [list $beyond [expr {$distance / $::dbu}] [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
}
lassign [reach_of $centres] beyond distance x y
result [expr {$points && !$beyond}] reach \
  [format "%d of %d points of the rows beyond %g um of the %d complete groups%s, farthest %.1f um at (%.1f, %.1f) um" \
    $beyond $points $reach_um [llength $centres] [expr {$with_list ? " as placed, used spares included" : ""}] $distance $x $y]

# Reach of the unused spares, figures without a bar: the specification's reach is that of
# the groups as placed, which a metal-only ECO keeps while it uses up cells near its logic.
proc figure {item text} {
  puts [format "check_spares: FIGURE %s: %s" $item $text]
}
if {$with_list} {
  foreach {kind pattern} $kinds {
    set members [expr {[dict exists $by_kind $kind] ? [dict get $by_kind $kind] : {}}]
    set free [lmap inst $members { expr {[dict exists $listed [$inst getName]] ? [continue] : $inst} }]
    lassign [reach_of [lmap inst $free { centre_of [list $inst] }]] beyond distance x y
    figure reach_$kind [format "farthest point %.1f um from the %d unused of %d, at (%.1f, %.1f) um" \
      $distance [llength $free] [llength $members] $x $y]
  }
  set free_centres {}
  dict for {group members} $groups {
    set free [lmap inst $members { expr {[dict exists $listed [$inst getName]] ? [continue] : $inst} }]
    set held [lsort -unique [lmap inst $free { kind_of [[$inst getMaster] getName] }]]
    set lacking [lmap {kind pattern} $kinds { expr {$kind in $held ? [continue] : $kind} }]
    if {![llength $lacking]} { lappend free_centres [centre_of $free] }
  }
  lassign [reach_of $free_centres] beyond distance x y
  figure reach_unused_groups [format "%d of %d points beyond %g um of the %d groups with every kind unused, farthest %.1f um at (%.1f, %.1f) um" \
    $beyond $points $reach_um [llength $free_centres] $distance $x $y]
}

if {$failures} {
  puts "check_spares: $level FAIL ($failures items)"
  exit 1
}
puts "check_spares: $level PASS"
