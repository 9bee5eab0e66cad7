# After global placement: the channel's region is released and the scan chains are stitched

# The region steers global placement alone. Legalization keeps every other cell out of a region, but
# the tie cells, clock buffers and hold buffers that later steps add at the tone SRAM pins belong in
# the channel too.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] port_cells.tcl]
