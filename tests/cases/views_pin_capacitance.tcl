# The functional typical view with 5 fF more rising capacitance on tin_valid, just past the bound
# fails on: func typ_1p20V_25C: pin capacitance of tin_valid (larger of rise and fall) differs from the layout by

proc edit_view {mode corner text} {
  if {$mode ne "func" || $corner ne "typ_1p20V_25C"} { return $text }
  set pin [string first {pin("tin_valid")} $text]
  if {$pin < 0 || ![regexp -start $pin -indices {rise_capacitance : ([0-9.]+);} $text -> at]} {
    error "no rising capacitance of tin_valid in the functional typical view"
  }
  lassign $at start end
  string replace $text $start $end [format %.6f [expr {[string range $text $start $end] + 0.005}]]
}
