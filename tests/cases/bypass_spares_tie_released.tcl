# fails on: listed as tied
# A used spare flop whose reset the change ties high is given a functional flop's reset instead

set block [ord::get_db_block]
set flop NULL
foreach name [lsort [lmap inst [$block getInsts] { $inst getName }]] {
  if {![string match spare_m*_flop* $name]} continue
  set inst [$block findInst $name]
  set clock [[$inst findITerm CLK] getNet]
  set reset [[$inst findITerm RESET_B] getNet]
  if {$clock eq "NULL" || $reset eq "NULL" || [string match spare_* [$clock getName]]} continue
  foreach iterm [$reset getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tiehi [[[$iterm getInst] getMaster] getName]]} { set flop $inst }
  }
  if {$flop ne "NULL"} break
}
if {$flop eq "NULL"} { error "no used spare flop with its reset tied high" }
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
  set net [[$inst findITerm RESET_B] getNet]
  if {$net ne "NULL" && ![string match spare_* [$net getName]]} break
}
[$flop findITerm RESET_B] disconnect
[$flop findITerm RESET_B] connect $net
puts "case: [$flop getName]/RESET_B on [$net getName]"
