# fails on: spare pins on the clock tree
# One spare flop's clock pin joins the clock net of a functional flop

set block [ord::get_db_block]
set spare [$block findInst spare_m0_flop1]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
  set net [[$inst findITerm CLK] getNet]
  break
}
[$spare findITerm CLK] disconnect
[$spare findITerm CLK] connect $net
puts "case: spare_m0_flop1/CLK on [$net getName]"
