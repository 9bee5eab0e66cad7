# After detailed placement: release 2.1's setup repair, then the spare cells fixed where they stand
# (FIRM, which DEF writes as FIXED)

source [file join [file dirname [info script]] .. place_repair.tcl]

set block [ord::get_db_block]
set fixed 0
set modules {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_m(\d+)_} [$inst getName] -> module]} continue
  $inst setPlacementStatus FIRM
  incr fixed
  set box [$inst getBBox]
  if {[dict exists $modules $module]} {
    lassign [dict get $modules $module] x0 y0 x1 y1
    dict set modules $module [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set modules $module [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {!$fixed} { error "spare cells: none to fix" }

set widest 0
set tallest 0
dict for {module box} $modules {
  lassign $box x0 y0 x1 y1
  set widest [expr {max($widest, $x1 - $x0)}]
  set tallest [expr {max($tallest, $y1 - $y0)}]
}
set dbu [$block getDbUnitsPerMicron]
puts [format "Spare cells fixed: %d in %d modules, the largest module %.1f x %.1f um" $fixed [dict size $modules] \
  [expr {double($widest) / $dbu}] [expr {double($tallest) / $dbu}]]
