# Clock tree stage of release 2.1, ahead of the tree builder

source [file join [file dirname [info script]] .. cts_prepare.tcl]

# Clock gates by their registers
# Placement leaves each gate by its enable logic, on average 258 um from the median of the registers
# that it clocks. Each gate moves to that median, so that its gated branch is short and starts from
# the always-clocked tree close to them. The enable net grows instead, and it toggles rarely.
set block [ord::get_db_block]
set moved 0
set distance 0.0
foreach inst [$block getInsts] {
  if {![string match $::env(CLOCK_GATE_PATTERN) [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} continue
  set middle [expr {[llength $xs] / 2}]
  set x [lindex [lsort -integer $xs] $middle]
  set y [lindex [lsort -integer $ys] $middle]
  set box [$inst getBBox]
  set distance [expr {$distance + abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
  $inst setLocation [expr {$x - [$box dx] / 2}] [expr {$y - [$box dy] / 2}]
  incr moved
}
detailed_placement
puts [format "Clock gates by their registers: %d gates moved %.0f um on average" $moved \
  [expr {$moved ? $distance / $moved / [$block getDbUnitsPerMicron] : 0}]]

# Wire model for the tree
# The trunk is routed on Metal5 at twice its width and on TopMetal1, so the tree is built with half of
# Metal5's resistance and with the platform's clock wire capacitance. With the platform's clock wire,
# a mean of the lower layers, the tree builder repeats the trunk far more often than its wires need.
set_wire_rc -clock -resistance $::env(CTS_WIRE_RESISTANCE) -capacitance $::env(CTS_WIRE_CAPACITANCE)
