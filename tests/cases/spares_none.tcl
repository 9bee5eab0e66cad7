# fails on: section 'spares by type' missing
# Every spare cell and tie net is removed

set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  odb::dbInst_destroy $inst
  incr removed
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { odb::dbNet_destroy $net }
}
puts "case: $removed spare cells removed"
