# The functional slow view with the first rising transition of tout_valid 60 ps slower
# fails on: func slow_1p08V_125C: output transition tout_valid rise max differs from flat timing

proc edit_view {mode corner text} {
  if {$mode ne "func" || $corner ne "slow_1p08V_125C"} { return $text }
  set pin [string first {pin("tout_valid")} $text]
  set table [string first {rise_transition(} $text $pin]
  set start [string first {values(} $text $table]
  set end [string first {);} $text $start]
  if {-1 in [list $pin $table $start $end]} { error "no rising transition of tout_valid in the functional slow view" }
  set values [string range $text $start $end]
  regsub -all -- {-?[0-9]+\.[0-9]+} $values {[format %.5f [expr {&+0.060}]]} slower
  string replace $text $start $end [subst -nobackslashes -novariables $slower]
}
