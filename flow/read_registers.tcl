# After global placement: each SRAM output's read register beside its pin, then release 1.0's steps

# The placer pulls a read register towards the loads of its output, the self-test's compare among them,
# since its data input is a two-pin net. The gates between each SRAM output and its register, and the
# register itself, go to the pin's column just outside the pin halo before legalization, so that every
# SRAM output is registered within a few tens of microns of its pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row [expr {round(3.78 * $dbu)}]
set reach [expr {round(($::env(MACRO_HALO_PINS) + 1.0) * $dbu)}]
set core [$block getCoreArea]

# The gates between a read data pin and its register, each the only load of the one before, and the
# register; empty where the chain does not end on a register within a few gates
proc chain_to_register {inst} {
  set chain [list $inst]
  for {set depth 0} {$depth < 4} {incr depth} {
    if {[string match sg13g2_*df* [[$inst getMaster] getName]]} { return $chain }
    set next ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set loads [lmap load [[$iterm getNet] getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
      if {[llength $loads] == 1} { set next [lindex $loads 0] }
    }
    if {$next eq ""} { return {} }
    if {[string match sg13g2_*df* [[[$next getInst] getMaster] getName]] && [[$next getMTerm] getName] ne "D"} { return {} }
    set inst [$next getInst]
    lappend chain $inst
  }
  return {}
}

proc put_near {inst x y core} {
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set moved 0
set unmatched 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  set box [$sram getBBox]
  set pins_down [expr {[$sram getOrient] eq "R0"}]
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set cell [$load getInst]
      if {[[$cell getMaster] isBlock]} continue

      # The gates on the pin's side, and the register a row further out
      set cells [chain_to_register $cell]
      if {![llength $cells]} {
        incr unmatched
        continue
      }
      set depth 0
      foreach inst $cells {
        if {$pins_down} {
          set y [expr {[$box yMin] - $reach - ($depth + 1) * $row}]
        } else {
          set y [expr {[$box yMax] + $reach + $depth * $row}]
        }
        put_near $inst $x $y $core
        incr depth
        incr moved
      }
    }
  }
}
puts "Read registers: $moved cells moved beside their SRAM outputs, $unmatched pin loads without a register behind them"

source [file join [file dirname [info script]] global_place_done.tcl]
