# The functional slow view with the setup arc of tin_valid 60 ps later at every clock slew but zero, so
# only the clock driver's slew shows it
# fails on: func slow_1p08V_125C with clock driver: tin_valid core_clk setup_rising - rise_constraint differs from flat timing

proc edit_view {mode corner text} {
  if {$mode ne "func" || $corner ne "slow_1p08V_125C"} { return $text }
  set pin [string first {pin("tin_valid")} $text]
  set timing [string first {timing_type : setup_rising;} $text $pin]
  set table [string first {rise_constraint(} $text $timing]
  set start [string first {values(} $text $table]
  set end [string first {);} $text $start]
  if {-1 in [list $pin $timing $table $start $end]} { error "no setup arc of tin_valid in the functional slow view" }

  # Rows follow the clock slew (related_pin_transition, from 0), and the first row is left as it is
  set rows [regexp -all -inline {"[^"]*"} [string range $text $start $end]]
  set shifted [list [lindex $rows 0]]
  foreach row [lrange $rows 1 end] {
    lappend shifted "\"[join [lmap value [split [string trim $row \"] ,] { format %.5f [expr {$value + 0.060}] }] ,]\""
  }
  string replace $text $start $end "values([join $shifted ",\\\n "])"
}
