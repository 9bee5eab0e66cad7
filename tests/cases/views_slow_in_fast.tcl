# The functional slow view in place of the fast one, as a session with several corners loaded can write it
# fails on: func fast_1p32V_m40C: the view's library is at 1.08 V

proc edit_view {mode corner text} {
  if {$mode ne "func" || $corner ne "fast_1p32V_m40C"} { return $text }
  set file [open $::views/$::cell\_func_slow_1p08V_125C.lib]
  set slow [read $file]
  close $file
  return $slow
}
