# Scan chains ordered by clock branch, on the built tree ahead of hold repair
#
# The chains that placement stitched by location are taken apart and each clock domain is ordered
# again. The registers on one leaf of the tree, and those below one clock gate, form a group that the
# chain passes through in one piece. The groups are then linked by location, where a step costs its wire
# and a weight for each ps by which the capture clock comes later than the launch clock, so that the
# chain runs from late clocks to early ones wherever that costs little wire. The core order is cut into
# equal chains again and stitched, the port cells staying beside their pins.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
estimate_parasitics -placement

proc scan_pin {inst pin} {
  get_pins [string map {\\ ""} "[$inst getName]/$pin"]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_scan_flop {inst} {
  string match sg13g2_sdf* [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
  string match $::env(CLOCK_GATE_PATTERN) [[$inst getMaster] getName]
}

proc is_repeater_cell {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

# Scan loads behind a net, through repair buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_scan_flop $load] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $iterm
      } elseif {[string match scan_out_buffer_* [$load getName]]} {
        lappend found $iterm
      } elseif {[is_repeater_cell $load]} {
        lappend nets [[cell_output $load] getNet]
      }
    }
  }
  return $found
}

# Flops of a chain in shift order
proc traced_chain {block chain} {
  set in_cell [$block findInst "scan_in_buffer_$chain"]
  set out_cell [$block findInst "scan_out_buffer_$chain"]
  if {$in_cell eq "NULL" || $out_cell eq "NULL"} { error "scan order: chain $chain has no scan-in or scan-out cell" }
  set flops {}
  set net [[cell_output $in_cell] getNet]
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "scan order: chain $chain has [llength $loads] scan loads behind [$net getName]"
    }
    set inst [[lindex $loads 0] getInst]
    if {$inst eq $out_cell} break
    lappend flops $inst
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} { error "scan order: chain $chain stops at [$inst getName], whose output is open" }
  }
  list $in_cell $flops $out_cell
}

# Clock port net above a register
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return $net }
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set input [$cell findITerm [expr {[is_clock_gate $cell] ? "CLK" : "A"}]]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "scan order: no clock port above [$inst getName]"
}

# Scan step cost in dbu
proc step_cost {launch capture} {
  lassign $::scan_xy($launch) x0 y0
  lassign $::scan_xy($capture) x1 y1
  set late [expr {$::scan_arrival($capture) - $::scan_arrival($launch) - $::scan_tolerance}]
  expr {abs($x1 - $x0) + abs($y1 - $y0) + ($late > 0.0 ? $late * $::scan_weight : 0.0)}
}

# Cost of a group between two flops
proc insertion_cost {before first last after} {
  set cost 0.0
  if {$before ne ""} { set cost [expr {$cost + [step_cost $before $first]}] }
  if {$after ne ""} { set cost [expr {$cost + [step_cost $last $after]}] }
  if {$before ne "" && $after ne ""} { set cost [expr {$cost - [step_cost $before $after]}] }
  return $cost
}

# Path through groups, each either way round
# The path starts at the group end farthest from the middle and takes the cheapest next group. Runs
# of groups are then reversed, and single groups moved, wherever that is cheaper within the window.
proc link_groups {groups} {
  if {[llength $groups] == 1} { return [lindex $groups 0] }
  set x 0.0
  set y 0.0
  foreach flops $groups {
    foreach inst [list [lindex $flops 0] [lindex $flops end]] {
      lassign $::scan_xy($inst) inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
  }
  set x [expr {$x / (2 * [llength $groups])}]
  set y [expr {$y / (2 * [llength $groups])}]
  set far -1
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set flops [lindex $groups $index]
    foreach turn {0 1} inst [list [lindex $flops 0] [lindex $flops end]] {
      lassign $::scan_xy($inst) inst_x inst_y
      set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
      if {$distance > $far} {
        set far $distance
        set start [list $index $turn]
      }
    }
  }

  lassign $start index turn
  set first [lindex $groups $index]
  set path [list [expr {$turn ? [lreverse $first] : $first}]]
  set left [lreplace $groups $index $index]
  while {[llength $left]} {
    set tail [lindex $path end end]
    set best ""
    for {set index 0} {$index < [llength $left]} {incr index} {
      set flops [lindex $left $index]
      foreach turn {0 1} inst [list [lindex $flops 0] [lindex $flops end]] {
        set cost [step_cost $tail $inst]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $index $turn] }
      }
    }
    lassign $best cost index turn
    set next [lindex $left $index]
    lappend path [expr {$turn ? [lreverse $next] : $next}]
    set left [lreplace $left $index $index]
  }
  concat {*}[move_groups [reverse_runs $path]]
}

proc path_cost {groups} {
  set cost 0.0
  foreach a [lrange $groups 0 end-1] b [lrange $groups 1 end] {
    set cost [expr {$cost + [step_cost [lindex $a end] [lindex $b 0]]}]
  }
  return $cost
}

proc reverse_runs {path} {
  set count [llength $path]
  for {set pass 0} {$pass < 8} {incr pass} {
    set changed 0
    for {set i 0} {$i < $count - 1} {incr i} {
      set before [expr {$i > 0 ? [lindex $path [expr {$i - 1}] end] : ""}]
      set last [expr {min($count - 1, $i + $::scan_window)}]
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        if {$i == 0 && $j == $count - 1} continue
        set after [expr {$j < $count - 1 ? [lindex $path [expr {$j + 1}] 0] : ""}]
        set run [lrange $path $i $j]
        set turned [lmap flops [lreverse $run] { lreverse $flops }]
        set old_cost [expr {[insertion_cost $before [lindex $run 0 0] [lindex $run end end] $after] + [path_cost $run]}]
        set new_cost [expr {[insertion_cost $before [lindex $turned 0 0] [lindex $turned end end] $after] + [path_cost $turned]}]
        if {$new_cost < $old_cost} {
          set path [lreplace $path $i $j {*}$turned]
          incr changed
        }
      }
    }
    if {!$changed} break
  }
  return $path
}

proc move_groups {path} {
  for {set pass 0} {$pass < 4} {incr pass} {
    set changed 0
    for {set i 0} {$i < [llength $path] && [llength $path] > 2} {incr i} {
      set group [lindex $path $i]
      set before [expr {$i > 0 ? [lindex $path [expr {$i - 1}] end] : ""}]
      set after [expr {$i < [llength $path] - 1 ? [lindex $path [expr {$i + 1}] 0] : ""}]
      set saved [insertion_cost $before [lindex $group 0] [lindex $group end] $after]
      set rest [lreplace $path $i $i]
      set best ""
      set last [expr {min([llength $rest], $i + $::scan_window)}]
      for {set gap [expr {max(0, $i - $::scan_window)}]} {$gap <= $last} {incr gap} {
        if {$gap == $i} continue
        set left [expr {$gap > 0 ? [lindex $rest [expr {$gap - 1}] end] : ""}]
        set right [expr {$gap < [llength $rest] ? [lindex $rest $gap 0] : ""}]
        foreach flops [list $group [lreverse $group]] {
          set added [insertion_cost $left [lindex $flops 0] [lindex $flops end] $right]
          if {$added < $saved && ($best eq "" || $added < [lindex $best 0])} {
            set best [list $added $gap $flops]
          }
        }
      }
      if {$best ne ""} {
        set path [linsert $rest [lindex $best 1] [lindex $best 2]]
        incr changed
      }
    }
    if {!$changed} break
  }
  return $path
}

# Leaf and gate groups below a clock net
proc branch_groups {net} {
  set flops {}
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst] && $pin eq "CLK"} {
      if {[info exists ::scan_arrival($inst)]} { lappend flops [list $inst] }
    } elseif {[is_clock_gate $inst] && $pin eq "CLK"} {
      set below [branch_groups [[$inst findITerm GCLK] getNet]]
      if {[llength $below]} {
        lappend groups [link_groups $below]
        incr ::scan_gates
      }
    } elseif {[is_repeater_cell $inst]} {
      set output [cell_output $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend groups {*}[branch_groups [$output getNet]]
      }
    }
  }
  if {[llength $flops]} {
    lappend groups [link_groups $flops]
    incr ::scan_leaves
  }
  return $groups
}

# A synchronizer stage, named so or found by an output that feeds one other flop's D pin alone. No
# chain ends on one, since the scan-out cell would then load a stage that may feed only the next.
proc inner_stage {inst} {
  if {[string match -nocase *sync* [$inst getName]]} { return 1 }
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { return 0 }
  set load [lindex $loads 0]
  expr {[[$load getMTerm] getName] eq "D" && [string match sg13g2_*df* [[[$load getInst] getMaster] getName]]}
}

proc chain_wire {flops} {
  set total 0
  foreach launch [lrange $flops 0 end-1] capture [lrange $flops 1 end] {
    lassign [center $launch] x0 y0
    lassign [center $capture] x1 y1
    incr total [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  expr {$total / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc port_wire {in_cell flops out_cell} {
  lassign [center $in_cell] x0 y0
  lassign [center [lindex $flops 0]] x1 y1
  lassign [center [lindex $flops end]] x2 y2
  lassign [center $out_cell] x3 y3
  expr {(abs($x1 - $x0) + abs($y1 - $y0) + abs($x3 - $x2) + abs($y3 - $y2)) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# One line per chain
proc report_chains {title orders} {
  set total 0.0
  set all_late 0
  set chain 0
  foreach flops $orders {
    set late 0
    set worst 0.0
    foreach launch [lrange $flops 0 end-1] capture [lrange $flops 1 end] {
      set lead [expr {$::scan_arrival($capture) - $::scan_arrival($launch)}]
      if {$lead > $::scan_tolerance} {
        incr late
        set worst [expr {max($worst, $lead)}]
      }
    }
    set wire [chain_wire $flops]
    set total [expr {$total + $wire}]
    incr all_late $late
    puts [format "Scan chain %d %s: %d flops, %.0f um, %d steps with the capture clock over %.0f ps later, %.0f ps at most" \
      $chain $title [llength $flops] $wire $late [expr {$::scan_tolerance * 1000}] [expr {$worst * 1000}]]
    incr chain
  }
  puts [format "Scan chains %s: %.0f um, %d late steps" $title $total $all_late]
}

# Chains as stitched
set core_chains [expr {$chains - 1}]
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [traced_chain $block $chain] in_cell($chain) stitched($chain) out_cell($chain)
}
set core {}
for {set chain 0} {$chain < $core_chains} {incr chain} { lappend core {*}$stitched($chain) }
set pclk $stitched($core_chains)

# Clock arrivals at the slow corner, where the tree spreads most
foreach inst [concat $core $pclk] {
  set ::scan_arrival($inst) [get_property [scan_pin $inst CLK] arrival_max_rise]
  set ::scan_xy($inst) [center $inst]
}
set ::scan_tolerance 0.010
report_chains "as stitched" [lmap chain [lsort -integer [array names stitched]] { set stitched($chain) }]

# Order by clock branch
# A step whose capture clock comes later costs 1 um of wire for each ps beyond the tolerance. On
# release 2.1's placement, before repair, the scan inputs short of the hold margin fell from 551 as
# stitched by location to 29 with the groups alone, and to 7 with this weight at the same scan wire.
# Three times the weight cost 4% more wire and gained nothing.
set ::scan_weight [expr {1000.0 * $dbu}]
set ::scan_window 30
set ::scan_leaves 0
set ::scan_gates 0
set core_order [link_groups [branch_groups [clock_root [lindex $core 0]]]]
set pclk_order [link_groups [branch_groups [clock_root [lindex $pclk 0]]]]
if {[lsort $core_order] ne [lsort $core] || [lsort $pclk_order] ne [lsort $pclk]} {
  error "scan order: the clock trees reached [llength $core_order] and [llength $pclk_order] of\
    [llength $core] and [llength $pclk] chain flops"
}
puts "Scan order: $::scan_leaves leaf groups and $::scan_gates gate groups"

# Equal core chains, none ending on a synchronizer stage
set count [llength $core_order]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  set ordered($chain) [lrange $core_order $first $last]
}
set ordered($core_chains) $pclk_order
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops $ordered($chain)
  for {set last [expr {[llength $flops] - 1}]} {$last >= 0 && [inner_stage [lindex $flops $last]]} {incr last -1} {}
  if {$last < 0} { error "scan order: chain $chain holds only synchronizer stages" }
  if {$last < [llength $flops] - 1} {
    puts "Scan chain $chain: [[lindex $flops $last] getName] moved to the end, past [expr {[llength $flops] - 1 - $last}] synchronizer stages"
  }
  set ordered($chain) [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

  # The scan shift test takes the lengths from placement's log, so they stay as stitched
  if {[llength $ordered($chain)] != [llength $stitched($chain)]} {
    error "scan order: chain $chain has [llength $ordered($chain)] flops, [llength $stitched($chain)] as stitched"
  }
}

# Restitch
# The port cells are fixed beside their pins and kept from repair, so they stay where they are. The
# scan-out cell is released for its reconnection alone.
set old_nets {}
for {set chain 0} {$chain < $chains} {incr chain} {
  foreach inst $stitched($chain) {
    set iterm [$inst findITerm SCD]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }
  set iterm [$out_cell($chain) findITerm A]
  lappend old_nets [$iterm getNet]
  $out_cell($chain) setDoNotTouch 0
  $iterm disconnect
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [[cell_output $in_cell($chain)] getNet]
  foreach inst $ordered($chain) {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  [$out_cell($chain) findITerm A] connect $previous
  $out_cell($chain) setDoNotTouch 1
}

# Unloaded old scan nets and their buffers
proc drop_unloaded {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { return }
    }
    set driver [net_driver $net]
    if {$driver ne "NULL" && ![is_repeater_cell [$driver getInst]]} { return }
    incr ::scan_dropped_nets
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr ::scan_dropped_buffers
    set net $input
  }
}
set ::scan_dropped_nets 0
set ::scan_dropped_buffers 0
set old_names [lsort -unique [lmap net $old_nets { $net getName }]]
foreach name $old_names {
  drop_unloaded [$block findNet $name]
}
puts "Scan order: $::scan_dropped_nets old scan nets and $::scan_dropped_buffers of their buffers removed"

# Chains traced again, no old scan net left unloaded
for {set chain 0} {$chain < $chains} {incr chain} {
  if {[lindex [traced_chain $block $chain] 1] ne $ordered($chain)} {
    error "scan order: chain $chain does not trace in its new order"
  }
}
set unloaded {}
foreach name $old_names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {!$loads} { lappend unloaded $name }
}
if {[llength $unloaded]} {
  error "scan order: [llength $unloaded] old scan nets left without a load, [lindex $unloaded 0] first"
}

report_chains "by branch" [lmap chain [lsort -integer [array names ordered]] { set ordered($chain) }]
set stitched_port_wire 0.0
set ordered_port_wire 0.0
for {set chain 0} {$chain < $chains} {incr chain} {
  set stitched_port_wire [expr {$stitched_port_wire + [port_wire $in_cell($chain) $stitched($chain) $out_cell($chain)]}]
  set ordered_port_wire [expr {$ordered_port_wire + [port_wire $in_cell($chain) $ordered($chain) $out_cell($chain)]}]
}
puts [format "Scan port wire, cells to chain ends: %.0f um as stitched, %.0f um by branch" $stitched_port_wire $ordered_port_wire]
