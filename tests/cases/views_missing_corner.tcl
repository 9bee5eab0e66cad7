# No typical view
# fails on: typ_1p20V_25C: no timing view

proc edit_view {corner text} {
  expr {$corner eq "typ_1p20V_25C" ? "" : $text}
}
