# Bad input for the placed design's checks: the second kernel SRAM moved onto the first
set block [ord::get_db_block]
set kernels [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x32_c2_bm_bist" ? $inst : [continue]} }]
set first [lindex $kernels 0]
set second [lindex $kernels 1]
$second setPlacementStatus PLACED
$second setLocation [expr {[[$first getBBox] xMin] + 1000}] [[$first getBBox] yMin]
