# Bad input for the A_BIST_EN check: the first SRAM's A_BIST_EN tied low, as release 1.0 left it
# fails on: A_BIST_EN driven by a latch

set block [ord::get_db_block]
set sram ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram $inst
    break
  }
}
if {$sram eq ""} { error "no SRAM in the layout" }
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] case_bist_enable_tie]
set net [odb::dbNet_create $block case_bist_enable_low]
[$tie findITerm L_LO] connect $net
set pin [$sram findITerm A_BIST_EN]
$pin disconnect
$pin connect $net
puts "case: [$sram getName]/A_BIST_EN tied low"
