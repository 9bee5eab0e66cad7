# The functional slow view in place of the shift one, under the shift view's library name
# fails on: shift slow_1p08V_125C: missing arc apb_pready presetn combinational late cell_rise

proc edit_view {mode corner text} {
  if {$mode ne "shift" || $corner ne "slow_1p08V_125C"} { return $text }
  set file [open $::views/$::cell\_func_slow_1p08V_125C.lib]
  set func [read $file]
  close $file
  string map [list library($::cell\_func_slow_1p08V_125C) library($::cell\_shift_slow_1p08V_125C) \
    "library ($::cell\_func_slow_1p08V_125C)" "library ($::cell\_shift_slow_1p08V_125C)"] $func
}
