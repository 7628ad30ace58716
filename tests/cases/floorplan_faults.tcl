# Faults for scripts/check_floorplan.tcl (CHECK_EDIT): each item below must fail.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# channels: lane 3 moved 20 um east
set lane [$block findInst u_lane3]
lassign [$lane getLocation] x y
$lane setPlacementStatus PLACED
$lane setLocation [expr {$x + 20 * $dbu}] $y
$lane setPlacementStatus FIRM

# macros: log bank 1 mirrored, pins facing north
set bank [lindex [lmap inst [$block getInsts] { expr {[string match u_log_bank1* [$inst getName]] ? $inst : [continue]} }] 0]
$bank setPlacementStatus PLACED
$bank setOrient MX
$bank setPlacementStatus FIRM

# pin_sides: a front-end output moved to the north edge
set pin [lindex [[$block findBTerm lane0_sync] getBPins] 0]
$pin setPlacementStatus PLACED
set box [$pin getBBox]
set die [$block getDieArea]
set layer [[lindex [$pin getBoxes] 0] getTechLayer]
odb::dbBox_destroy [lindex [$pin getBoxes] 0]
odb::dbBox_create $pin $layer [$box xMin] [expr {[$die yMax] - [$box dy]}] [$box xMax] [$die yMax]

# keep_outs: a cell in the halo under log bank 0
set cell [lindex [lmap inst [$block getInsts] { expr {[[$inst getMaster] isCore] && ![$inst isFixed] ? $inst : [continue]} }] 0]
set bank0 [lindex [lmap inst [$block getInsts] { expr {[string match u_log_bank0* [$inst getName]] ? $inst : [continue]} }] 0]
$cell setLocation [expr {[[$bank0 getBBox] xMin] + 100 * $dbu}] [expr {[[$bank0 getBBox] yMin] - 5 * $dbu}]

# routing_layers: the flow stops a layer short
set signal_layers Metal2-TopMetal1

# utilization: a blockage over a third of the strip leaves too little free core
set core [$block getCoreArea]
odb::dbBlockage_create $block [$core xMin] [expr {[$core yMax] - 80 * $dbu}] [$core xMax] [$core yMax]

# ratio: the die 160 um higher
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 160 * $dbu}]]
