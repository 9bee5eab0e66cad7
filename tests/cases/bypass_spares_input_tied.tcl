# fails on: used spare inputs open, tied or not driven once
# The first used spare gate takes one of its inputs back onto a tie cell of its module

set block [ord::get_db_block]
proc drives_load {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal]} { return 1 }
    }
  }
  return 0
}

foreach name [lsort [lmap inst [$block getInsts] { $inst getName }]] {
  if {![regexp {^spare_m(\d+)_(nor|nand|aoi|oai|mux|xor)\d+$} $name -> module]} continue
  if {[drives_load [$block findInst $name]]} break
}
set gate [$block findInst $name]
set tie [$block findInst spare_m${module}_tielo0]
if {$tie eq "NULL" || ![drives_load $gate]} { error "no used spare gate with a tie cell in its module" }
foreach iterm [$gate getITerms] {
  if {[$iterm isInputSignal]} break
}
set pin [[$iterm getMTerm] getName]
$iterm disconnect
$iterm connect [[$tie findITerm L_LO] getNet]
puts "case: $name/$pin back on [[$tie findITerm L_LO] getNet] of spare_m${module}_tielo0"
