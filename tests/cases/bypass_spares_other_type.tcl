# fails on: listed spares missing or of another type
# The first used spare NOR gate becomes a NAND gate of the same pins

set block [ord::get_db_block]
set gate NULL
foreach name [lsort [lmap inst [$block getInsts] { $inst getName }]] {
  if {![string match spare_m*_nor* $name]} continue
  set output [[$block findInst $name] findITerm Y]
  if {[$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
    set gate [$block findInst $name]
    break
  }
}
if {$gate eq "NULL"} { error "no used spare NOR gate" }
if {![$gate swapMaster [[ord::get_db] findMaster sg13g2_nand2_1]]} { error "[$gate getName] kept its master" }
puts "case: [$gate getName] is now a sg13g2_nand2_1"
