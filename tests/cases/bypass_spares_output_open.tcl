# fails on: used spare outputs driving no load
# The first used spare inverter is cut off from the loads of its output

set block [ord::get_db_block]
set output NULL
foreach name [lsort [lmap inst [$block getInsts] { $inst getName }]] {
  if {![string match spare_m*_inv* $name]} continue
  set output [[$block findInst $name] findITerm Y]
  if {[$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} break
  set output NULL
}
if {$output eq "NULL"} { error "no used spare inverter" }
set net [$output getNet]
$output disconnect
$output connect [odb::dbNet_create $block spare_case_open]
puts "case: $name/Y taken off [$net getName]"
