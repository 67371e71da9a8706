# A floorplan that breaks its targets, for the floorplan check to reject

set block [ord::get_db_block]
set buffer [$block findInst u_fft.u_buf0.u_sram]
$buffer setPlacementStatus PLACED
$buffer setOrient R0
set location [$buffer getLocation]
$buffer setLocation [expr {[lindex $location 0] - 20000}] [lindex $location 1]
set pin [lindex [[$block findBTerm {fe_ctrl[0]}] getBPins] 0]
foreach box [$pin getBoxes] {
    odb::dbBox_destroy $box
}
