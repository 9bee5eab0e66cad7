# Hold cells of a routed layout, counted by the class of pin that each one serves

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]

# Spare delay cells that a metal-only change put before pins for hold, one "key name type" a line
set listed {}
if {[info exists ::env(HOLD_LIST)]} {
  set handle [open $::env(HOLD_LIST)]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] < 3 || [$block findInst [lindex $line 1]] eq "NULL"} {
      puts "FAIL: '$line' of $::env(HOLD_LIST) names no cell of the layout"
      exit 1
    }
    dict set listed [lindex $line 1] 1
  }
  close $handle
}

proc is_hold {inst} {
  if {[dict exists $::listed [$inst getName]]} { return 1 }
  if {[string match bist_pattern_delay* [$inst getName]]} { return 1 }
  string match hold* [$inst getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Sink pins behind a hold cell, through further hold cells and buffers
proc sinks_of {inst} {
  set found {}
  set nets [list [output_net $inst]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[is_hold $load] || [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend nets [output_net $load]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc pin_class {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    if {[string match A_BIST_DIN* $pin] || [string match A_BIST_BM* $pin]} { return "SRAM BIST data and mask" }
    if {[string match A_BIST_* $pin]} { return "SRAM BIST address and enables" }
    return "SRAM functional inputs"
  }
  if {[string match sg13g2_sdf* [$master getName]]} {
    if {$pin in {SCD SCE}} { return "scan inputs of flops" }
    return "flop data inputs"
  }
  return "other cells"
}

# A hold cell whose sinks span classes counts once, under the first class found
set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set sinks [sinks_of $inst]
  set class [expr {[llength $sinks] ? [pin_class [lindex $sinks 0]] : "no sink"}]
  dict incr counts $class
  incr total
}

puts "hold cells: $total"
if {[dict size $listed]} { puts "  of them spares that a change took: [dict size $listed]" }
dict for {class count} $counts {
  puts [format "  %-32s %6d" $class $count]
}
if {$total == 0} {
  puts "FAIL: no hold cell found"
  exit 1
}
