# The functional slow view with the setup arc of tin_valid 60 ps later
# fails on: func slow_1p08V_125C: tin_valid core_clk setup_rising - rise_constraint differs from flat timing

proc edit_view {mode corner text} {
  if {$mode ne "func" || $corner ne "slow_1p08V_125C"} { return $text }
  set pin [string first {pin("tin_valid")} $text]
  set timing [string first {timing_type : setup_rising;} $text $pin]
  set table [string first {rise_constraint(} $text $timing]
  set start [string first {values(} $text $table]
  set end [string first {);} $text $start]
  if {-1 in [list $pin $timing $table $start $end]} { error "no setup arc of tin_valid in the slow view" }
  set values [string range $text $start $end]
  regsub -all -- {-?[0-9]+\.[0-9]+} $values {[format %.5f [expr {&+0.060}]]} shifted
  string replace $text $start $end [subst -nobackslashes -novariables $shifted]
}
