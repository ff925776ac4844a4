# A deliberately wrong floorplan for the self-test of scripts/check_floorplan.tcl
read_db $::env(BUILD_DIR)/pdn.odb
set block [ord::get_db_block]

# CUR0L and CUR0H change places
set low [$block findInst u_mem.u_cur0.u_lo.u_macro]
set high [$block findInst u_mem.u_cur0.u_hi.u_macro]
lassign [$low getLocation] low_x y
lassign [$high getLocation] high_x y
$low setPlacementStatus PLACED
$high setPlacementStatus PLACED
$low setLocation $high_x $y
$high setLocation $low_x $y

# res_valid moves to the east edge
set term [$block findBTerm res_valid]
set pin [lindex [$term getBPins] 0]
foreach box [$pin getBoxes] {
    odb::dbBox_destroy $box
}
set die [$block getDieArea]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer met3] [expr {[$die xMax] - 1000}] 400000 [$die xMax] 400300

write_db $::env(BUILD_DIR)/floorplan_bad.odb
