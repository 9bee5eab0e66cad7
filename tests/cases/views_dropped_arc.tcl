# The functional slow view without the hold arc of tin_sos
# fails on: func slow_1p08V_125C: missing arc tin_sos core_clk hold_rising - rise_constraint

proc edit_view {mode corner text} {
  if {$mode ne "func" || $corner ne "slow_1p08V_125C"} { return $text }
  set pin [string first {pin("tin_sos")} $text]
  set start [string last {timing()} $text [string first {timing_type : hold_rising;} $text $pin]]
  if {$pin < 0 || $start < $pin} { error "no hold arc of tin_sos in the slow view" }

  # The group ends at the brace that closes its first one
  set depth 0
  for {set end [string first "\{" $text $start]} {$end < [string length $text]} {incr end} {
    set char [string index $text $end]
    if {$char eq "\{"} { incr depth } elseif {$char eq "\}" && [incr depth -1] == 0} break
  }
  string replace $text $start $end
}
