# Spare modules for metal-only changes, made after global placement
#
# The core is cut into a grid of tiles, and each tile with free rows gets one module of spare cells.
# A module goes to the centroid of its tile's placed logic, or as near to it as keeps every point of
# the tile within SPARE_REACH. Its inputs are tied through its own tie cells and its outputs stay
# open. The cells are created PLACED, so that detailed placement makes them legal.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set columns $::env(SPARE_COLUMNS)
set tile_rows $::env(SPARE_ROWS)
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set tie_loads $::env(SPARE_TIE_LOADS)

# Cells of a module: name, master and count
set module_cells {
  flop sg13g2_sdfrbpq_1 4
  gate sg13g2_slgcp_1 1
  mux sg13g2_mux2_1 2
  nand sg13g2_nand2_1 2
  nor sg13g2_nor2_1 2
  inv sg13g2_inv_2 2
  xor sg13g2_xor2_1 1
  aoi sg13g2_a21oi_1 1
  oai sg13g2_o21ai_1 1
  buf sg13g2_buf_4 1
  delay sg13g2_dlygate4sd3_1 1
}

# Tie value of each input
# Flop clocks are tied low so that no edge reaches them, and resets low so that each flop holds 0.
# The gate's clock, enable and test enable are low, so its gated clock stays low.
# Logic inputs take the state that the typical library gives the least leakage.
set tie_values {
  sg13g2_sdfrbpq_1 {CLK 0 RESET_B 0 D 0 SCD 0 SCE 0}
  sg13g2_slgcp_1 {CLK 0 GATE 0 SCE 0}
  sg13g2_mux2_1 {A0 0 A1 1 S 0}
  sg13g2_nand2_1 {A 1 B 0}
  sg13g2_nor2_1 {A 1 B 1}
  sg13g2_inv_2 {A 0}
  sg13g2_xor2_1 {A 1 B 0}
  sg13g2_a21oi_1 {A1 1 A2 0 B1 0}
  sg13g2_o21ai_1 {A1 0 A2 0 B1 0}
  sg13g2_buf_4 {A 1}
  sg13g2_dlygate4sd3_1 {A 1}
}
set tie_masters {0 sg13g2_tielo 1 sg13g2_tiehi}
set tie_names {0 tielo 1 tiehi}
set tie_outputs {0 L_LO 1 L_HI}

# Every input of each master must have a value, so that no spare input is left open
set cells {}
set tied_inputs {0 0 1 0}
foreach {role name count} $module_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "spare modules: no master $name" }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT" && ![dict exists $tie_values $name [$mterm getName]]} {
      error "spare modules: input $name/[$mterm getName] has no tie value"
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [list $role$index $master]
    dict for {pin value} [dict get $tie_values $name] { dict incr tied_inputs $value }
  }
}
foreach value {0 1} {
  set ties($value) [expr {([dict get $tied_inputs $value] + $tie_loads - 1) / $tie_loads}]
  for {set index 0} {$index < $ties($value)} {incr index} {
    lappend cells [list [dict get $tie_names $value]$index [$db findMaster [dict get $tie_masters $value]]]
  }
}

# The module's block of four rows, about 32 um wide: each cell, widest first, joins the shortest row
set module_height 4
for {set line 0} {$line < $module_height} {incr line} {
  set used($line) 0
  set members($line) {}
}
foreach cell [lsort -decreasing -command {apply {{a b} {
  expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
}}} $cells] {
  set shortest 0
  for {set line 1} {$line < $module_height} {incr line} {
    if {$used($line) < $used($shortest)} { set shortest $line }
  }
  lappend members($shortest) $cell
  incr used($shortest) [[lindex $cell 1] getWidth]
}
set module_width 0
for {set line 0} {$line < $module_height} {incr line} {
  set module_width [expr {max($module_width, $used($line))}]
}

# Free row spans at each row height. Macros and their halos take the row for the reach, and fixed
# cells, such as the port cells, also take it for a module's block. The halos of two neighbouring
# macros leave a gap narrower than a site, which holds no cell and is dropped.
proc subtract_spans {spans x0 x1} {
  set left {}
  foreach span $spans {
    lassign $span a b
    if {$x1 <= $a || $x0 >= $b} {
      lappend left $span
      continue
    }
    if {$x0 > $a} { lappend left [list $a $x0] }
    if {$x1 < $b} { lappend left [list $x1 $b] }
  }
  return $left
}

set macro_boxes {}
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    lappend fixed_boxes [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend macro_boxes [$blockage getBBox] }
}

set row_height 0
set lines {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set row_height [$box dy]
  set area_spans [list [list [$box xMin] [$box xMax]]]
  foreach obstacle $macro_boxes {
    if {[$obstacle yMax] > $y && [$obstacle yMin] < [$box yMax]} {
      set area_spans [subtract_spans $area_spans [$obstacle xMin] [$obstacle xMax]]
    }
  }
  set site_width [[$row getSite] getWidth]
  set area_spans [lmap span $area_spans { expr {[lindex $span 1] - [lindex $span 0] < $site_width ? [continue] : $span} }]
  set fit_spans $area_spans
  foreach obstacle $fixed_boxes {
    if {[$obstacle yMax] > $y && [$obstacle yMin] < [$box yMax]} {
      set fit_spans [subtract_spans $fit_spans [$obstacle xMin] [$obstacle xMax]]
    }
  }
  dict lappend lines $y [list [$row getOrient] $site_width [$box xMin] $area_spans $fit_spans]
}
set heights [lsort -integer [dict keys $lines]]

# Tiles, and the extent of each tile's free rows as the largest x + y and x - y each way along the
# rows' middles, from which the farthest point of the tile from any place follows
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $tile_rows}]
proc tile_of {x y core tile_width tile_height columns tile_rows} {
  set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $tile_width)))}]
  set row [expr {min($tile_rows - 1, max(0, int(($y - [$core yMin]) / $tile_height)))}]
  return "$column,$row"
}

set extent {}
foreach y $heights {
  set middle [expr {$y + $row_height / 2}]
  set row [expr {min($tile_rows - 1, int(($middle - [$core yMin]) / $tile_height))}]
  foreach entry [dict get $lines $y] {
    foreach span [lindex $entry 3] {
      lassign $span x0 x1
      for {set column 0} {$column < $columns} {incr column} {
        set left [expr {max($x0, [$core xMin] + $column * $tile_width)}]
        set right [expr {$column == $columns - 1 ? $x1 : min($x1, [$core xMin] + ($column + 1) * $tile_width)}]
        if {$right <= $left} continue
        set far [list [expr {$right + $middle}] [expr {-$left - $middle}] [expr {$right - $middle}] [expr {$middle - $left}]]
        if {[dict exists $extent $column,$row]} {
          set far [lmap a [dict get $extent $column,$row] b $far { expr {max($a, $b)} }]
        }
        dict set extent $column,$row $far
      }
    }
  }
}

proc tile_reach {extent x y} {
  lassign $extent a b c d
  expr {max($a - ($x + $y), $b + ($x + $y), $c - ($x - $y), $d + ($x - $y))}
}

# Centroid of each tile's placed logic, by cell area
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set tile [tile_of $x $y $core $tile_width $tile_height $columns $tile_rows]
  if {![dict exists $logic $tile]} { dict set logic $tile {0.0 0.0 0.0} }
  lassign [dict get $logic $tile] sum_x sum_y sum_area
  dict set logic $tile [list [expr {$sum_x + $x * $area}] [expr {$sum_y + $y * $area}] [expr {$sum_area + $area}]]
}

# The aim of each tile: its logic's centroid, or the middle of its free rows where it has no logic
set aims {}
dict for {tile box} $extent {
  lassign $box a b c d
  set u [expr {($a - $b) / 2.0}]
  set v [expr {($c - $d) / 2.0}]
  set aim [list [expr {($u + $v) / 2}] [expr {($u - $v) / 2}]]
  if {[dict exists $logic $tile]} {
    lassign [dict get $logic $tile] sum_x sum_y sum_area
    set aim [list [expr {$sum_x / $sum_area}] [expr {$sum_y / $sum_area}]]
  }
  dict set aims $tile $aim
}

# Places for a module, every 5 um: its block of rows free of macros, halos and fixed cells. Of the
# places in a tile, the one nearest the aim among those that keep the whole tile within reach wins,
# or the one with the least reach where none does.
set chosen {}
set step [expr {5 * $dbu}]
set half_width [expr {$module_width / 2}]
for {set first 0} {$first + $module_height <= [llength $heights]} {incr first} {
  set spans {}
  set base [lindex $heights $first]
  for {set line 0} {$line < $module_height} {incr line} {
    set y [lindex $heights [expr {$first + $line}]]
    if {$y != $base + $line * $row_height} {
      set spans {}
      break
    }
    set line_spans {}
    foreach entry [dict get $lines $y] { lappend line_spans {*}[lindex $entry 4] }
    if {$line == 0} {
      set spans $line_spans
      continue
    }
    set common {}
    foreach span $spans {
      foreach other $line_spans {
        set x0 [expr {max([lindex $span 0], [lindex $other 0])}]
        set x1 [expr {min([lindex $span 1], [lindex $other 1])}]
        if {$x1 > $x0} { lappend common [list $x0 $x1] }
      }
    }
    set spans $common
  }
  set middle [expr {$base + $module_height * $row_height / 2}]
  foreach span $spans {
    lassign $span x0 x1
    for {set x [expr {$x0 + $half_width}]} {$x + $half_width <= $x1} {incr x $step} {
      set tile [tile_of $x $middle $core $tile_width $tile_height $columns $tile_rows]
      if {![dict exists $extent $tile]} continue
      set far [tile_reach [dict get $extent $tile] $x $middle]
      lassign [dict get $aims $tile] aim_x aim_y
      set distance [expr {abs($x - $aim_x) + abs($middle - $aim_y)}]
      set score [expr {$far <= $reach ? $distance : 1e12 + $far}]
      if {![dict exists $chosen $tile] || $score < [lindex [dict get $chosen $tile] 0]} {
        dict set chosen $tile [list $score $x $first $far $distance]
      }
    }
  }
}

# Modules in tile order, from the south-west corner by rows
set tiles [lsort -command {apply {{a b} {
  lassign [split $a ,] column_a row_a
  lassign [split $b ,] column_b row_b
  expr {$row_a != $row_b ? $row_a - $row_b : $column_a - $column_b}
}}} [dict keys $chosen]]
foreach tile [dict keys $extent] {
  if {$tile ni $tiles} { puts "Spare modules: tile $tile has free rows but no room for a module" }
}

set module 0
set off_aim 0
set farthest 0
set area 0.0
foreach tile $tiles {
  lassign [dict get $chosen $tile] score x first far distance
  if {$distance > 2 * $step} { incr off_aim }
  set farthest [expr {max($farthest, $far)}]

  # Cells, row by row from the block's left edge on the site grid
  set names {}
  for {set line 0} {$line < $module_height} {incr line} {
    set y [lindex $heights [expr {$first + $line}]]
    lassign [lindex [dict get $lines $y] 0] orient site origin
    set cell_x [expr {$origin + (($x - $half_width - $origin) / $site) * $site}]
    foreach cell $members($line) {
      lassign $cell name master
      set inst [odb::dbInst_create $block $master "spare_m${module}_$name"]
      $inst setOrient $orient
      $inst setLocation $cell_x $y
      $inst setPlacementStatus PLACED
      dict set names $name $inst
      incr cell_x [$master getWidth]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }

  # Inputs tied in cell order, shared evenly among the module's tie cells of each value
  foreach value {0 1} {
    set pins {}
    foreach cell $cells {
      set inst [dict get $names [lindex $cell 0]]
      set master_name [[$inst getMaster] getName]
      if {![dict exists $tie_values $master_name]} continue
      dict for {pin pin_value} [dict get $tie_values $master_name] {
        if {$pin_value == $value} { lappend pins [$inst findITerm $pin] }
      }
    }
    set count [llength $pins]
    for {set index 0} {$index < $ties($value)} {incr index} {
      set tie [dict get $names [dict get $tie_names $value]$index]
      set net [odb::dbNet_create $block "spare_m${module}_[dict get $tie_names $value]${index}_net"]
      [$tie findITerm [dict get $tie_outputs $value]] connect $net
      foreach iterm [lrange $pins [expr {$index * $count / $ties($value)}] [expr {($index + 1) * $count / $ties($value) - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
    }
  }
  dict for {name inst} $names { $inst setDoNotTouch 1 }
  incr module
}
global_connect

puts [format "Spare modules: %d in %d tiles of %.1f x %.1f um (%d x %d), %d cells each, %.0f um2 in all" \
  $module [dict size $extent] [expr {$tile_width / $dbu}] [expr {$tile_height / $dbu}] $columns $tile_rows \
  [llength $cells] [expr {$area / $dbu / $dbu}]]
puts [format "Spare modules: %d more than %.0f um from their tile's aim, every tile within %.0f um of its module" \
  $off_aim [expr {2.0 * $step / $dbu}] [expr {$farthest / $dbu}]]
