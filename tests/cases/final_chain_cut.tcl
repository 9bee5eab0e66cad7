# Bad input for the final layout's check: the first flop of scan chain 0 cut off from scan_in[0]
# fails on: from scan_in[0] to nowhere

set queue [list [[[ord::get_db_block] findBTerm {scan_in[0]}] getNet]]
set cut ""
for {set index 0} {$index < [llength $queue] && $cut eq ""} {incr index} {
  foreach iterm [[lindex $queue $index] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set cut $iterm
      break
    }
    if {[regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm X] getNet]
    }
  }
}
if {$cut eq ""} { error "no scan flop behind scan_in\[0\]" }
$cut disconnect
