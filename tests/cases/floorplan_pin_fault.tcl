# Fault for the pin table of scripts/check_floorplan.tcl (CHECK_EDIT): scan_in[3]
# moved 10 um east along the north edge, on its layer and with its status, which
# must fail pin_table with that pin alone.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pin [lindex [[$block findBTerm {scan_in[3]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set corners [list [expr {[$box xMin] + 10 * $dbu}] [$box yMin] [expr {[$box xMax] + 10 * $dbu}] [$box yMax]]
set status [$pin getPlacementStatus]
$pin setPlacementStatus PLACED
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$corners
$pin setPlacementStatus $status
puts "fault: scan_in\[3\] moved 10 um east to $corners"
