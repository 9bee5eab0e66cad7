# The functional slow view with an output that names a pin of the other direction as its twin
# fails on: pin tout_valid gives same_signal '=tin_valid', which names no pin of its direction

proc edit_view {mode corner text} {
  if {$mode ne "func" || $corner ne "slow_1p08V_125C"} { return $text }
  set pin [string first {pin("tout_valid") } $text]
  if {$pin < 0} { error "no pin tout_valid in the slow view" }
  set at [string first "\{" $text $pin]
  string replace $text $at $at "\{\n      same_signal : \"=tin_valid\";"
}
