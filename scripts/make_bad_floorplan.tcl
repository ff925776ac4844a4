# A deliberately wrong floorplan for the self-test of scripts/check_floorplan.tcl
read_db $::env(BUILD_DIR)/pdn.odb
set block [ord::get_db_block]

# CUR0L and CUR0H change places in the south row
set low [$block findInst u_mem.u_cur0.u_lo.u_macro]
set high [$block findInst u_mem.u_cur0.u_hi.u_macro]
lassign [$low getLocation] low_x y
lassign [$high getLocation] high_x y
$low setPlacementStatus PLACED
$high setPlacementStatus PLACED
$low setLocation $high_x $y
$high setLocation $low_x $y

# REF2H turns by 90 degrees about its lower left corner
set turned [$block findInst u_mem.u_ref2.u_hi.u_macro]
set box [$turned getBBox]
set x [$box xMin]
set y [$box yMin]
$turned setPlacementStatus PLACED
$turned setOrient R90
$turned setLocation 0 0
set box [$turned getBBox]
$turned setLocation [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]

# res_valid moves to the east edge
set term [$block findBTerm res_valid]
set pin [lindex [$term getBPins] 0]
foreach box [$pin getBoxes] {
    odb::dbBox_destroy $box
}
set die [$block getDieArea]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer met3] [expr {[$die xMax] - 1000}] 400000 [$die xMax] 400300

# res_valid gains a 20 um wire on met5
set net [$term getNet]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[ord::get_db_tech] findLayer met5] ROUTED
$encoder addPoint 3000000 600000
$encoder addPoint 3020000 600000
$encoder end

write_db $::env(BUILD_DIR)/floorplan_bad.odb
