# fails on: spare outputs connected
# One spare inverter's output is wired to a functional flop's scan enable

set block [ord::get_db_block]
set inverter [$block findInst spare_m0_inv0]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
  set load [$inst findITerm SCE]
  break
}
set net [odb::dbNet_create $block spare_case_output]
[$inverter findITerm Y] connect $net
$load disconnect
$load connect $net
puts "case: spare_m0_inv0/Y drives [[$load getInst] getName]/SCE"
