# A cell beside every signal pin: an input buffer as the port net's only load, an output buffer as its
# only driver, and a root buffer at each clock pin. The cells are placed by this script on the rows next
# to their pins, fixed there, and kept from repair, so that every pin capacitance is small and stated.

set block [ord::get_db_block]
set db [ord::get_db]
set input_master [$db findMaster $::env(PORT_INPUT_CELL)]
set output_master [$db findMaster $::env(PORT_OUTPUT_CELL)]
set clock_master [$db findMaster $::env(PORT_CLOCK_CELL)]
set reach [expr {round($::env(PORT_CELL_REACH) * [$block getDbUnitsPerMicron])}]

proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  expr {$cell ne "" && [get_property $cell is_buffer]}
}

proc safe_name {name} {
  string map {[ _ ] ""} $name
}

# Clock pins are the clocks' sources
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} { lappend clock_ports [get_full_name $source] }
  }
}

# Find or insert the cell of each port. An existing buffer is kept when the port net holds it alone.
set port_cells {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set direction [$bterm getIoType]
  if {$direction ni {INPUT OUTPUT}} { error "port cells: $name is $direction" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  if {[llength [$net getBTerms]] != 1} { error "port cells: net [$net getName] holds [llength [$net getBTerms]] ports" }
  if {$name in $clock_ports} { $bterm setSigType CLOCK }
  if {$direction eq "INPUT"} {
    set master [expr {$name in $clock_ports ? $clock_master : $input_master}]
    set kind [expr {$name in $clock_ports ? "clock_root" : "port_input"}]
  } else {
    set master $output_master
    set kind port_output
  }

  set iterms [$net getITerms]
  set cell NULL
  if {[llength $iterms] == 1} {
    set only [lindex $iterms 0]
    set inst [$only getInst]
    set inward [expr {$direction eq "INPUT" ? [$only isInputSignal] : [$only isOutputSignal]}]
    set other [$inst findITerm [expr {$direction eq "INPUT" ? "X" : "A"}]]
    if {$inward && [is_buffer $inst] && $other ne "NULL" && [$other getNet] ne "NULL"} {
      set cell $inst
      if {[$inst getMaster] ne $master} { $inst swapMaster $master }
    }
  }
  if {$cell eq "NULL"} {
    set cell [odb::dbInst_create $block $master "${kind}_[safe_name $name]"]
    set inner [odb::dbNet_create $block "${kind}_net_[safe_name $name]"]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    if {$direction eq "INPUT"} {
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $inner
    } else {
      [$cell findITerm A] connect $inner
      [$cell findITerm X] connect $net
    }
  }
  $net setDoNotTouch 1
  lappend port_cells [list $bterm $cell]
}

# Free row space: macros and hard blockages are taken, the other cells are not yet legal
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set taken {}
  set obstacles [concat \
    [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }] \
    [lmap blockage [$block getBlockages] { expr {[$blockage isSoft] ? [continue] : [$blockage getBBox]} }]]
  foreach obstacle $obstacles {
    if {[$obstacle yMax] > [$box yMin] && [$obstacle yMin] < [$box yMax]} {
      lappend taken [list [$obstacle xMin] [$obstacle xMax]]
    }
  }
  lappend rows [dict create row $row x0 [$box xMin] x1 [$box xMax] y0 [$box yMin] y1 [$box yMax] \
    site [[$row getSite] getWidth] taken $taken]
}

proc overlaps {x0 x1 taken} {
  foreach span $taken {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} { return 1 }
  }
  return 0
}

# The nearest site-aligned free x in a row to a wanted x, or "" if the row has none
proc nearest_free {row wanted width} {
  set x0 [dict get $row x0]
  set x1 [dict get $row x1]
  set site [dict get $row site]
  set wanted [expr {min(max($wanted, $x0), $x1 - $width)}]
  set snap [expr {$x0 + int(floor(double($wanted - $x0) / $site)) * $site}]
  set candidates [list $snap]
  foreach span [dict get $row taken] {
    lappend candidates [expr {$x0 + int(ceil(double([lindex $span 1] - $x0) / $site)) * $site}]
    lappend candidates [expr {$x0 + int(floor(double([lindex $span 0] - $width - $x0) / $site)) * $site}]
  }
  set best ""
  foreach x $candidates {
    if {$x < $x0 || $x + $width > $x1 || [overlaps $x [expr {$x + $width}] [dict get $row taken]]} continue
    if {$best eq "" || abs($x - $wanted) < abs($best - $wanted)} { set best $x }
  }
  return $best
}

# Cells go in pin order along each edge, each to the free place nearest its pin
proc pin_center {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set ordered [lsort -command {apply {{a b} {
  lassign [pin_center [lindex $a 0]] ax ay
  lassign [pin_center [lindex $b 0]] bx by
  expr {$ax + $ay < $bx + $by ? -1 : ($ax + $ay > $bx + $by ? 1 : 0)}
}}} $port_cells]

set farthest 0
foreach entry $ordered {
  lassign $entry bterm cell
  lassign [pin_center $bterm] px py
  set width [[$cell getMaster] getWidth]
  set best {}
  foreach index [lsearch -all -exact [lmap row $rows { expr {abs(([dict get $row y0] + [dict get $row y1]) / 2 - $py) <= $reach} }] 1] {
    set row [lindex $rows $index]
    set x [nearest_free $row [expr {$px - $width / 2}] $width]
    if {$x eq ""} continue
    set cost [expr {abs($x + $width / 2 - $px) + abs(([dict get $row y0] + [dict get $row y1]) / 2 - $py)}]
    if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $index $x] }
  }
  if {![llength $best] || [lindex $best 0] > $reach} {
    error "port cells: no free place within reach of [$bterm getName]"
  }
  lassign $best cost index x
  set row [lindex $rows $index]
  $cell setOrient [[dict get $row row] getOrient]
  $cell setLocation $x [dict get $row y0]
  $cell setPlacementStatus FIRM
  $cell setDoNotTouch 1
  dict lappend row taken [list $x [expr {$x + $width}]]
  lset rows $index $row
  set farthest [expr {max($farthest, $cost)}]
}
global_connect

set counts {}
foreach entry $port_cells {
  dict incr counts [[[lindex $entry 1] getMaster] getName]
}
puts "Port cells: [llength $port_cells] ports ($counts), the farthest [expr {double($farthest) / [$block getDbUnitsPerMicron]}] um from its pin"
