# The shift fast view with the setup arc of scan_in[0] 60 ps later
# fails on: shift fast_1p32V_m40C: scan_in[0] core_clk setup_rising - rise_constraint differs from flat timing

proc edit_view {mode corner text} {
  if {$mode ne "shift" || $corner ne "fast_1p32V_m40C"} { return $text }
  set pin [string first {pin("scan_in[0]")} $text]
  set timing [string first {timing_type : setup_rising;} $text $pin]
  set table [string first {rise_constraint(} $text $timing]
  set start [string first {values(} $text $table]
  set end [string first {);} $text $start]
  if {-1 in [list $pin $timing $table $start $end]} { error "no setup arc of scan_in\[0\] in the shift fast view" }
  set values [string range $text $start $end]
  regsub -all -- {-?[0-9]+\.[0-9]+} $values {[format %.5f [expr {&+0.060}]]} shifted
  string replace $text $start $end [subst -nobackslashes -novariables $shifted]
}
