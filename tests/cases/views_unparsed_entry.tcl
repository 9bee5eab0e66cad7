# The functional slow view with an attribute that the check does not read
# fails on: pin (tin_valid): unparsed entry, attribute fanout_load in pin

proc edit_view {mode corner text} {
  if {$mode ne "func" || $corner ne "slow_1p08V_125C"} { return $text }
  set pin [string first {pin("tin_valid") } $text]
  if {$pin < 0} { error "no pin tin_valid in the slow view" }
  set at [string first "\{" $text $pin]
  string replace $text $at $at "\{\n      fanout_load : 1 ;"
}
