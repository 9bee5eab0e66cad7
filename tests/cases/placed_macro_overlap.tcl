# Bad input for the placed design's checks: the second macro moved onto the first, whatever the lanes
set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set first [lindex $macros 0]
set second [lindex $macros 1]
$second setPlacementStatus PLACED
$second setLocation [expr {[[$first getBBox] xMin] + 1000}] [[$first getBBox] yMin]
