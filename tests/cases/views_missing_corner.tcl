# No functional typical view
# fails on: func typ_1p20V_25C: no timing view

proc edit_view {mode corner text} {
  expr {$mode eq "func" && $corner eq "typ_1p20V_25C" ? "" : $text}
}
