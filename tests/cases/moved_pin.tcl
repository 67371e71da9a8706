# One west pin a track north of its table position, still inside the west
# range, for the floorplan check to reject

set block [ord::get_db_block]
set pin [lindex [[$block findBTerm {sample_ant0[5]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set moved [list [$box xMin] [expr {[$box yMin] + 680}] [$box xMax] [expr {[$box yMax] + 680}]]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$moved
