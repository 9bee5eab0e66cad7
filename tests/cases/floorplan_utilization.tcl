# Bad input for the floorplan check: a third of the standard cells removed, so utilization falls
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [incr count] % 3 == 0} {
    odb::dbInst_destroy $inst
  }
}
