# The shift typical view with presetn's way through given 5 ps shorter than its arcs
# fails on: shift typ_1p20V_25C: pin presetn gives ways_through '1 

proc edit_view {mode corner text} {
  if {$mode ne "shift" || $corner ne "typ_1p20V_25C"} { return $text }
  set pin [string first {pin("presetn")} $text]
  set start [string first {ways_through : "1 } $text $pin]
  if {$pin < 0 || $start < 0} { error "presetn gives no ways_through in the shift typical view" }
  set first [expr {$start + [string length {ways_through : "1 }]}]
  set last [expr {[string first "\"" $text $first] - 1}]
  set delay [string range $text $first $last]
  string replace $text $first $last [format %.5f [expr {$delay - 0.005}]]
}
