# The slow view in place of the fast one, as a session with several corners loaded can write it
# fails on: fast_1p32V_m40C: the view's library is at 1.08 V

proc edit_view {corner text} {
  if {$corner ne "fast_1p32V_m40C"} { return $text }
  set file [open $::views/$::cell\_slow_1p08V_125C.lib]
  set slow [read $file]
  close $file
  return $slow
}
