# Faults of a lane for scripts/check_floorplan.tcl (CHECK_EDIT): each item below must fail.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# macros: bank O mirrored, pins facing north
set bank [lindex [lmap inst [$block getInsts] { expr {[string match *u_bank_odd* [$inst getName]] ? $inst : [continue]} }] 0]
$bank setPlacementStatus PLACED
$bank setOrient MX
$bank setPlacementStatus FIRM

# pin_sides: a front-end input moved to the north edge
set pin [lindex [[$block findBTerm rx_valid] getBPins] 0]
$pin setPlacementStatus PLACED
set box [$pin getBBox]
set die [$block getDieArea]
set layer [[lindex [$pin getBoxes] 0] getTechLayer]
odb::dbBox_destroy [lindex [$pin getBoxes] 0]
odb::dbBox_create $pin $layer [$box xMin] [expr {[$die yMax] - [$box dy]}] [$box xMax] [$die yMax]

# scan_chains: the scan input of the last scan flop of the lane's register file left open
set flops [lsort [lmap inst [$block getInsts] {
  expr {[string match u_registers.* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
[[$block findInst [lindex $flops end]] findITerm SCD] disconnect

# routing_layers: the flow routes a layer too high
set signal_layers Metal2-TopMetal2
