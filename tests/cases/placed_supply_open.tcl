# Bad input for the placed design's checks: one flop's VDD pin left unconnected
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
