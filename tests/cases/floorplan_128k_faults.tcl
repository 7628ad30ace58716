# Faults for the long-pattern top's own items of scripts/check_floorplan.tcl
# (CHECK_EDIT), each of which must fail.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# pin_order: reg_ack and rst_core_n, neighbours on the north edge, swap places
set first [lindex [[$block findBTerm reg_ack] getBPins] 0]
set second [lindex [[$block findBTerm rst_core_n] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set first_shape [list [$first_box getTechLayer] [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_shape [list [$second_box getTechLayer] [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
foreach pin [list $first $second] { $pin setPlacementStatus PLACED }
odb::dbBox_destroy $first_box
odb::dbBox_destroy $second_box
odb::dbBox_create $first {*}$second_shape
odb::dbBox_create $second {*}$first_shape
foreach pin [list $first $second] { $pin setPlacementStatus FIRM }
puts "fault: reg_ack and rst_core_n swapped"

# log_banks: log bank 1 one row south of the core's north edge
set bank [lindex [lmap inst [$block getInsts] { expr {[string match u_log_bank1* [$inst getName]] ? $inst : [continue]} }] 0]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation $x [expr {$y - round(3.78 * $dbu)}]
$bank setPlacementStatus FIRM
puts "fault: u_log_bank1 one row south"

# taps: VSS loses its north tap at five sixths of the width
odb::dbBTerm_destroy [$block findBTerm VSS_tap_north_5]
puts "fault: VSS_tap_north_5 removed"

# die_area: the die 300 um wider to the west
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [expr {[$die xMin] - 300 * $dbu}] [$die yMin] [$die xMax] [$die yMax]]
puts "fault: die 300 um wider"
