# Clock tree stage of release 2.1, once the tree is built

# Platform wire model again
# The leaves are routed on the lower layers, where the platform's clock wire matches the routes.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

proc tree_lib_cell {inst} {
  lindex [get_lib_cells */[[$inst getMaster] getName]] 0
}

proc is_tree_repeater {inst} {
  set cell [tree_lib_cell $inst]
  expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

proc tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# A net that drives a register or a macro, not only tree cells and gates
proc drives_sink {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {![is_tree_repeater $load] && ![string match $::env(CLOCK_GATE_PATTERN) [[$load getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Worst slew at a cell's output and at every pin that it drives
proc driven_slew {inst} {
  set output [tree_output $inst]
  set worst 0.0
  foreach iterm [concat [list $output] [[$output getNet] getITerms]] {
    set pin [get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# Tree cells and clock gates from the roots down. The port cells stay as placed, since the port checks
# hold them.
proc clock_tree {block} {
  set cells {}
  set gates {}
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port_net [[$block findBTerm [get_full_name $source]] getNet]
      foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} { lappend nets [[tree_output [$iterm getInst]] getNet] }
      }
    }
  }
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_tree_repeater $inst]} {
        lappend cells $inst
      } elseif {[string match $::env(CLOCK_GATE_PATTERN) [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend gates $inst
      } else {
        continue
      }
      set output [tree_output $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
    }
  }
  list $cells $gates
}
lassign [clock_tree $block] tree_cells gates

# Tree cells sized at the slow corner
# Each cell becomes the smallest of its kind (buffer or inverter) whose output and loads meet its
# target, leaves first. A smaller cell upstream slows the edges below it, so later passes only grow
# the cells that went over. The targets leave room for the routed wires and for the slow corner's
# extraction.
set sizes {}
foreach inst $tree_cells {
  set name [[$inst getMaster] getName]
  regexp {^(.*_)[0-9]+$} $name -> family
  if {[dict exists $sizes $family]} continue
  set cells {}
  foreach cell [get_lib_cells */${family}*] {
    if {[regexp "^${family}\[0-9\]+$" [get_name $cell]] && ![get_property $cell dont_use]} {
      lappend cells [list [get_property $cell area] [get_name $cell]]
    }
  }
  dict set sizes $family [lmap entry [lsort -real -index 0 $cells] {lindex $entry 1}]
}

# Leaves, the cells that drive registers or macros, have their own target
proc cell_target {inst} {
  if {[drives_sink [[tree_output $inst] getNet]]} {
    return $::env(CLOCK_SLEW_TARGET)
  }
  return $::env(CLOCK_TRUNK_SLEW_TARGET)
}

proc size_cell {inst sizes grow_only} {
  set target [cell_target $inst]
  set old [[$inst getMaster] getName]
  if {$grow_only && [driven_slew $inst] <= $target} { return 0 }
  regexp {^(.*_)[0-9]+$} $old -> family
  set cells [dict get $sizes $family]
  if {$grow_only} { set cells [lrange $cells [lsearch -exact $cells $old] end] }
  foreach cell $cells {
    replace_cell [get_cells [string map {\\ ""} [$inst getName]]] [get_lib_cells */$cell]
    if {[driven_slew $inst] <= $target} break
  }
  expr {[[$inst getMaster] getName] ne $old}
}

set before [dict create]
foreach inst $tree_cells { dict incr before [[$inst getMaster] getName] }
for {set pass 1} {$pass <= 4} {incr pass} {
  set changed 0
  foreach inst [lreverse $tree_cells] {
    incr changed [size_cell $inst $sizes [expr {$pass > 1}]]
  }
  puts "Tree sizing pass $pass: $changed cells changed"
  if {!$changed} break
}

# A gate over the target drives its branch through a buffer beside it
set gate_buffers 0
foreach inst $gates {
  if {[driven_slew $inst] <= [cell_target $inst]} continue
  set net [[tree_output $inst] getNet]
  insert_buffer -net [$net getName] -buffer_cell [lindex [dict get $sizes sg13g2_buf_] 0] \
    -buffer_name gate_buffer -net_name gated_clock
  foreach iterm [[[tree_output $inst] getNet] getITerms] {
    if {[$iterm isInputSignal]} { set buffer [$iterm getInst] }
  }
  size_cell $buffer $sizes 0
  puts "Gate [$inst getName] drives [$buffer getName] ([[$buffer getMaster] getName])"
  lappend tree_cells $buffer
  incr gate_buffers
}
puts "Clock gates that drive their branch through a buffer: $gate_buffers"

set after [dict create]
foreach inst $tree_cells { dict incr after [[$inst getMaster] getName] }
puts "Tree cells before sizing: $before"
puts "Tree cells after sizing: $after"
detailed_placement

# Tree pins still over the target, at the largest cells
set over 0
foreach inst [concat $tree_cells $gates] {
  set slew [driven_slew $inst]
  if {$slew > [cell_target $inst]} {
    incr over
    puts [format "Over the tree's slew target: %s (%s) %.3f ns" [$inst getName] [[$inst getMaster] getName] $slew]
  }
}
puts "Tree cells and gates over their target: $over"

# Repeaters where the largest cell is not enough
# A trunk cell of the largest size whose estimate is over the slew limit drives wire of 900 um or
# more. Where one of its loads lies beyond the reach, every load of the net gets a buffer half way,
# so that the branches below it stay alike.
set largest [dict create]
dict for {family cells} $sizes { dict set largest [lindex $cells end] 1 }
set reach [expr {$::env(CLOCK_REPEATER_REACH) * [$block getDbUnitsPerMicron]}]
set repeaters 0
foreach inst $tree_cells {
  if {![dict exists $largest [[$inst getMaster] getName]] || [driven_slew $inst] <= $::env(CLOCK_REPEATER_SLEW)} continue
  set origin [$inst getBBox]
  set x0 [expr {([$origin xMin] + [$origin xMax]) / 2}]
  set y0 [expr {([$origin yMin] + [$origin yMax]) / 2}]
  set loads {}
  set far 0
  foreach iterm [[[tree_output $inst] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend loads [list $iterm $x1 $y1]
    if {abs($x1 - $x0) + abs($y1 - $y0) > $reach} { set far 1 }
  }
  if {!$far} continue
  foreach load $loads {
    lassign $load iterm x1 y1
    set pin [get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    set location [list [expr {($x0 + $x1) / 2.0 / [$block getDbUnitsPerMicron]}] [expr {($y0 + $y1) / 2.0 / [$block getDbUnitsPerMicron]}]]
    set buffer [insert_buffer -buffer_cell [lindex [dict get $sizes sg13g2_buf_] end] -load_pins $pin \
      -location $location -buffer_name clock_repeater -net_name clock_repeated]
    set repeater [$block findInst [get_full_name $buffer]]
    lappend tree_cells $repeater
    size_cell $repeater $sizes 0
    incr repeaters
    puts [format "Repeater %s (%s) for %s, %.0f um from %s" [$repeater getName] [[$repeater getMaster] getName] \
      [[$iterm getInst] getName] [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron])}] [$inst getName]]
  }
}
puts "Clock repeaters: $repeaters"
if {$repeaters} { detailed_placement }

source [file join [file dirname [info script]] .. dual_lane cts_repair.tcl]

# Wide rule on the trunk
# Every tree net that reaches no register or macro and spans more than CLOCK_TRUNK_SPAN gets twice the
# width and spacing on Metal1 to Metal5, and TopMetal1's own rule, which is wide already. The router
# takes these nets mostly to the block's clock layers, Metal5 and TopMetal1. Shorter nets gain nothing
# from it: their via stacks up to Metal5 added up to 54 ps of slew at the slow corner.
create_ndr -name clock_trunk_wide -width {Metal1:Metal5 *2} -spacing {Metal1:Metal5 *2}
set trunk_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach iterm [[[$block findBTerm [get_full_name $source]] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend trunk_nets [[tree_output [$iterm getInst]] getNet] }
    }
  }
}
foreach inst [concat {*}[clock_tree $block]] {
  lappend trunk_nets [[tree_output $inst] getNet]
}
set wide 0
foreach net $trunk_nets {
  set box [$net getTermBBox]
  if {[drives_sink $net] || [$box dx] + [$box dy] < $::env(CLOCK_TRUNK_SPAN) * [$block getDbUnitsPerMicron]} continue
  assign_ndr -ndr clock_trunk_wide -net [$net getName]
  incr wide
}
set tech [[ord::get_db] getTech]
puts "Clock trunk nets with twice the width and spacing: $wide, on layers [[$tech findRoutingLayer [$block getMinLayerForClock]] getName] to [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]"
