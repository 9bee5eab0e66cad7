# The shift typical view with two ways through presetn, where its arcs give one
# fails on: shift typ_1p20V_25C: pin presetn gives ways_through '2

proc edit_view {mode corner text} {
  if {$mode ne "shift" || $corner ne "typ_1p20V_25C"} { return $text }
  set pin [string first {pin("presetn")} $text]
  set start [string first {ways_through : "1 } $text $pin]
  if {$pin < 0 || $start < 0} { error "presetn gives no ways_through in the shift typical view" }
  string replace $text $start [expr {$start + 17}] {ways_through : "2 }
}
