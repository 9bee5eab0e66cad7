# fails on: spares in a scan chain
# A spare flop is stitched into a chain between two flops whose link has no buffer

set block [ord::get_db_block]
set link ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SCD] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q"} {
      set link [$inst findITerm SCD]
      break
    }
  }
  if {$link ne ""} break
}
if {$link eq ""} { error "case: no chain link without a buffer" }

set spare [$block findInst spare_m0_flop0]
[$spare findITerm SCD] disconnect
[$spare findITerm SCD] connect $net
set tail [odb::dbNet_create $block spare_case_chain_link]
[$spare findITerm Q] connect $tail
$link disconnect
$link connect $tail
puts "case: spare_m0_flop0 stitched ahead of [[$link getInst] getName]"
