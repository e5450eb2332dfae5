# ---------------------------------------------------------------------------
# floorplan_fault.tcl: placed partition with a turned memory and a stray pin
# ---------------------------------------------------------------------------
# Input for the floorplan check, which must fail on it: reorder A turns to
# R0, so its pins face the die edge, and clk moves off the reflex corner.
read_db build/part/place.odb
set block [ord::get_db_block]
set memory [$block findInst u_reorder_a.u_macro]
$memory setPlacementStatus PLACED
$memory setOrient R0
set pin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
$pin setPlacementStatus PLACED
odb::dbBox_destroy $box
odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer M4] 1000 1000 1192 1024
write_db build/flow/floorplan_fault.odb
