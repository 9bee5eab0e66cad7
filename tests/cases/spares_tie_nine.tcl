# fails on: tie cells over 8 inputs
# One module's first low tie cell takes inputs from its other low tie cells until it drives nine

set block [ord::get_db_block]
set tie [$block findInst spare_m0_tielo0]
set net [[$tie findITerm L_LO] getNet]
foreach inst [$block getInsts] {
  if {![string match spare_m0_tielo* [$inst getName]] || $inst eq $tie} continue
  foreach iterm [[[$inst findITerm L_LO] getNet] getITerms] {
    if {[llength [$net getITerms]] > 9} break
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $net
  }
}
puts "case: spare_m0_tielo0 drives [expr {[llength [$net getITerms]] - 1}] inputs"
