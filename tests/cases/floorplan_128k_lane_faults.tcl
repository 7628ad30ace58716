# Faults for the long-pattern lane's own items of scripts/check_floorplan.tcl
# (CHECK_EDIT), each of which must fail.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# grid_layers: a VDD strap on TopMetal2, above the lane's grid
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer TopMetal2] 0 [expr {100 * $dbu}] [expr {50 * $dbu}] \
  [expr {110 * $dbu}] STRIPE
puts "fault: a VDD strap on TopMetal2"

# die_area: the die 100 um wider to the east
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 100 * $dbu}] [$die yMax]]
puts "fault: die 100 um wider"
