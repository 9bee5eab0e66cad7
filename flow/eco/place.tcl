# New cells into free rows: each port unit beside its SRAM's pin edge, the controller between the
# state SRAM and the APB register block, edit gates and ties at the cells they serve

source [file join [file dirname [info script]] common.tcl]

load_stage [stage_db eco_2_logic]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
load_new_logic
set base_cells [load_base_cells]
set halo [expr {round([flow_setting MACRO_HALO_PINS] * $dbu)}]

# Cells by unit; the rest are edit gates, ties and the like
set groups {}
set loose {}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set unit ""
  foreach prefix $new_prefixes {
    if {[string first $prefix [$inst getName]] == 0} { set unit $prefix }
  }
  if {$unit eq ""} { lappend loose $inst } else { dict lappend groups $unit $inst }
}

# The fan-in cone of each controller output that reaches a 1.0 register through an edit gate, and
# that gate, go beside the register, so that the 1.0 path gains a few gates and no long wire. A cell
# shared by several cones goes to the mean of their registers.
proc is_storage_master {master} {
  expr {[is_flop_master $master] || [string match {sg13g2_dl[hl]*} $master] || [is_tie_master $master]}
}
proc reached_registers {inst} {
  global base_cells
  set frontier [list $inst]
  set seen [dict create $inst 1]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set found {}
    set next {}
    foreach cell $frontier {
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [input_loads [$output getNet]] {
          set other [$load getInst]
          if {![dict exists $base_cells [$other getName]] || [[$other getMaster] isBlock]} continue
          set master [[$other getMaster] getName]
          if {[is_flop_master $master]} {
            if {[[$load getMTerm] getName] eq "D"} { lappend found $other }
          } elseif {![is_storage_master $master] && ![dict exists $seen $other]} {
            dict set seen $other 1
            lappend next $other
          }
        }
      }
    }
    if {[llength $found]} { return [lsort -unique $found] }
    set frontier $next
  }
  return {}
}
proc input_cone {net controller} {
  set queue {}
  set driver [driver_iterm $net]
  if {$driver ne "NULL"} { lappend queue [$driver getInst] }
  set cone {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    if {[dict exists $cone $inst] || [string first $controller [$inst getName]] != 0} continue
    if {[is_storage_master [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
    dict set cone $inst 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set next [driver_iterm [$iterm getNet]]
      if {$next ne "NULL"} { lappend queue [$next getInst] }
    }
  }
  dict keys $cone
}
set near_targets {}
set near_gates 0
foreach gate $loose {
  if {[is_tie_master [[$gate getMaster] getName]]} continue
  set cones {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [driver_iterm [$iterm getNet]]
    if {$driver eq "NULL" || [string first "$::eco_unit." [[$driver getInst] getName]] != 0} continue
    lappend cones {*}[input_cone [$iterm getNet] "$::eco_unit."]
  }
  if {![llength $cones]} continue
  set registers [reached_registers $gate]
  if {![llength $registers]} continue
  set points [lmap register $registers { center $register }]
  set xy [list [expr {round([tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / double([llength $points]))}] \
    [expr {round([tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / double([llength $points]))}]]
  foreach inst [concat [list $gate] $cones] { dict lappend near_targets $inst $xy }
  incr near_gates
  puts [format "ECO place: %s and %d cells of its controller cone beside %s at (%.0f, %.0f) um" [$gate getName] [llength $cones] \
    [[lindex $registers 0] getName][expr {[llength $registers] > 1 ? " and [expr {[llength $registers] - 1}] more" : ""}] \
    [expr {double([lindex $xy 0]) / $dbu}] [expr {double([lindex $xy 1]) / $dbu}]]
}
# The controller's pclk side, each of its registers with the decode before it, beside the APB
# register block, so that the APB inputs reach it through a few gates and no long wire
set apb_points {}
foreach inst [$block getInsts] {
  if {[string first u_apb_regs. [$inst getName]] == 0 && [dict exists $base_cells [$inst getName]]} { lappend apb_points [center $inst] }
}
if {![llength $apb_points]} { error "ECO place: no APB register block" }
set apb_xy [list [expr {round([tcl::mathop::+ {*}[lmap p $apb_points { lindex $p 0 }]] / double([llength $apb_points]))}] \
  [expr {round([tcl::mathop::+ {*}[lmap p $apb_points { lindex $p 1 }]] / double([llength $apb_points]))}]]
set pclk_cells 0
set pclk_registers 0
foreach inst [dict get $groups "$::eco_unit."] {
  if {![is_flop_master [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  set net [expr {$clock eq "NULL" ? "NULL" : [$clock getNet]}]
  set root [expr {$net eq "NULL" ? "NULL" : [odb::dbStringProperty_find $net eco_root]}]
  if {$root eq "NULL" || ![string match *pclk* [$root getValue]]} continue
  set cells [list $inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] ni {D SCD}} continue
    if {[[$iterm getMTerm] getName] eq "SCD"} continue
    lappend cells {*}[input_cone [$iterm getNet] "$::eco_unit."]
  }
  foreach cell $cells { dict lappend near_targets $cell $apb_xy }
  incr pclk_registers
  incr pclk_cells [llength $cells]
}
puts [format "ECO place: %d pclk registers of the controller and %d cells with their cones beside the APB register block at (%.0f, %.0f) um" \
  $pclk_registers $pclk_cells [expr {double([lindex $apb_xy 0]) / $dbu}] [expr {double([lindex $apb_xy 1]) / $dbu}]]

set near {}
dict for {inst points} $near_targets {
  dict set near $inst [list [expr {round([tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / double([llength $points]))}] \
    [expr {round([tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / double([llength $points]))}]]
}
dict for {unit insts} $groups {
  dict set groups $unit [lmap inst $insts { expr {[dict exists $near $inst] ? [continue] : $inst} }]
}
set loose [lmap inst $loose { expr {[dict exists $near $inst] ? [continue] : $inst} }]
puts "ECO place: [dict size $near] cells of $near_gates edit gates and their cones go beside the 1.0 registers"

proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# Free row width in a box, 1.0 cells and blockages taken out
proc free_area {box} {
  lassign $box x0 y0 x1 y1
  set block [ord::get_db_block]
  set area 0.0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set dx [expr {min([$rbox xMax], $x1) - max([$rbox xMin], $x0)}]
    if {[$rbox yMin] < $y0 || [$rbox yMax] > $y1 || $dx <= 0} continue
    set area [expr {$area + double($dx) * [$rbox dy]}]
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set ibox [$inst getBBox]
    set dx [expr {min([$ibox xMax], $x1) - max([$ibox xMin], $x0)}]
    set dy [expr {min([$ibox yMax], $y1) - max([$ibox yMin], $y0)}]
    if {$dx > 0 && $dy > 0} { set area [expr {$area - double($dx) * $dy}] }
  }
  foreach blockage [$block getBlockages] {
    set bbox [$blockage getBBox]
    set dx [expr {min([$bbox xMax], $x1) - max([$bbox xMin], $x0)}]
    set dy [expr {min([$bbox yMax], $y1) - max([$bbox yMin], $y0)}]
    if {$dx > 0 && $dy > 0} { set area [expr {$area - double($dx) * $dy}] }
  }
  return [expr {max($area, 0.0)}]
}

# The macro that a unit's cells drive, and the side of it that holds its pins
proc served_macro {insts} {
  set macros {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [input_loads [$iterm getNet]] {
        if {[[[$load getInst] getMaster] isBlock]} { dict incr macros [[$load getInst] getName] }
      }
    }
  }
  if {[dict size $macros] != 1} { error "ECO place: a unit drives [dict size $macros] macros ([dict keys $macros])" }
  [ord::get_db_block] findInst [lindex [dict keys $macros] 0]
}

proc pin_edge {macro} {
  set box [$macro getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    lassign [iterm_xy $iterm] x y
    set sum [expr {$sum + $y}]
    incr count
  }
  expr {$sum / $count - [$box yMin] < [$box yMax] - $sum / $count ? "south" : "north"}
}

# A unit's band: rows along its macro's pin edge beyond the halo, deepened until their free area holds
# the unit with a quarter to spare or the next macro's halo is reached, then widened along the edge.
# Area that an earlier unit took counts as full.
set claimed {}
proc blocked {region} {
  lassign $region x0 y0 x1 y1
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { return 1 }
  }
  return 0
}
proc band_free {region} {
  global claimed
  set free [free_area $region]
  lassign $region x0 y0 x1 y1
  foreach other $claimed {
    lassign $other ox0 oy0 ox1 oy1
    set overlap [list [expr {max($ox0, $x0)}] [expr {max($oy0, $y0)}] [expr {min($ox1, $x1)}] [expr {min($oy1, $y1)}]]
    if {[lindex $overlap 2] > [lindex $overlap 0] && [lindex $overlap 3] > [lindex $overlap 1]} {
      set free [expr {$free - [free_area $overlap]}]
    }
  }
  return $free
}
proc band {macro area} {
  global halo core claimed
  set box [$macro getBBox]
  set edge [pin_edge $macro]
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getBBox] dy]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set near [expr {$edge eq "south" ? [$box yMin] - $halo : [$box yMax] + $halo}]
  set far $near
  set step [expr {$edge eq "south" ? -$row_height : $row_height}]
  set region {}
  while {1} {
    set next [expr {$far + $step}]
    set trial [list $x0 [expr {min($near, $next)}] $x1 [expr {max($near, $next)}]]
    if {$next < [$core yMin] || $next > [$core yMax] || [blocked $trial]} break
    set far $next
    set region $trial
    if {[band_free $region] >= 1.25 * $area} break
  }
  if {![llength $region]} { error "ECO place: no free row beside [$macro getName]" }
  set widen [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  while {[band_free $region] < 1.25 * $area && ([lindex $region 0] > [$core xMin] || [lindex $region 2] < [$core xMax])} {
    lset region 0 [expr {max([$core xMin], [lindex $region 0] - $widen)}]
    lset region 2 [expr {min([$core xMax], [lindex $region 2] + $widen)}]
  }
  set free [band_free $region]
  lappend claimed $region
  list $region $free
}

# A port unit's pin side: the cells that drive its macro's pins and the read strobe into the
# wrapper, back to the registers that launch them. The rest (expected word, compare and failing
# bits) feeds only the controller.
proc pin_side {insts controller} {
  set members {}
  foreach inst $insts { dict set members $inst 1 }
  set queue {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [input_loads [$iterm getNet]] {
        set other [$load getInst]
        if {![dict exists $members $other] && [string first $controller [$other getName]] != 0} { lappend queue $inst }
      }
    }
  }
  set side {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    if {[dict exists $side $inst]} continue
    dict set side $inst 1
    if {[is_flop_master [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set driver [driver_iterm [$iterm getNet]]
      if {$driver ne "NULL" && [dict exists $members [$driver getInst]]} { lappend queue [$driver getInst] }
    }
  }
  dict keys $side
}

# Room for a unit's compare side outside the channel: a compact box along the macro's pinless edge
# where no other macro is near, centred on the SRAM's read registers and at most twice as wide as
# deep, else the free column between the block and the nearer core edge, level with the macro. The
# read bus then leaves the channel across the row and runs over the macro on the upper metals, not
# along the channel. A full-width band of a few rows strung the compare logic out over 0.8 mm.
proc block_box {} {
  set box {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getMaster] ne $::tone_master} continue
    set b [$inst getBBox]
    if {![llength $box]} {
      set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    } else {
      set box [list [expr {min([lindex $box 0], [$b xMin])}] [expr {min([lindex $box 1], [$b yMin])}] [expr {max([lindex $box 2], [$b xMax])}] [expr {max([lindex $box 3], [$b yMax])}]]
    }
  }
  return $box
}
proc outside_band {macro need anchor_x} {
  global core claimed dbu
  set side_halo [expr {round([flow_setting MACRO_HALO_SIDES] * $dbu)}]
  set box [$macro getBBox]
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getBBox] dy]
  set step [expr {[pin_edge $macro] eq "south" ? $row_height : -$row_height}]
  set near [expr {$step > 0 ? [$box yMax] + $side_halo : [$box yMin] - $side_halo}]
  set region {}
  if {$near > [$core yMin] && $near < [$core yMax]} {
    set far $near
    while {1} {
      set next [expr {$far + $step}]
      set depth [expr {abs($next - $near)}]
      set half [expr {min($depth, ([$box xMax] - [$box xMin]) / 2)}]
      set cx [expr {min(max($anchor_x, [$box xMin] + $half), [$box xMax] - $half)}]
      set trial [list [expr {$cx - $half}] [expr {min($near, $next)}] [expr {$cx + $half}] [expr {max($near, $next)}]]
      if {$next < [$core yMin] || $next > [$core yMax] || [blocked $trial]} break
      set far $next
      set region $trial
      if {[band_free $region] >= $need} break
    }
  }
  if {[llength $region] && [band_free $region] >= $need} {
    lappend claimed $region
    return $region
  }
  lassign [block_box] x0 y0 x1 y1
  set west [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x0) < abs(([$box xMin] + [$box xMax]) / 2 - $x1)}]
  set edge [expr {$west ? $x0 - $side_halo : $x1 + $side_halo}]
  set step [expr {10 * $dbu}]
  set reach $step
  while {1} {
    set region [expr {$west ? [list [expr {max([$core xMin], $edge - $reach)}] [$box yMin] $edge [$box yMax]] : [list $edge [$box yMin] [expr {min([$core xMax], $edge + $reach)}] [$box yMax]]}]
    if {[band_free $region] >= $need || [lindex $region 0] <= [$core xMin] || [lindex $region 2] >= [$core xMax]} break
    incr reach $step
  }
  lappend claimed $region
  return $region
}

# Regions of the units. A tone port unit keeps its pin side in the channel beside its pins and puts
# its compare side outside the block, since the channel holds the 1.0 tone buffer already.
set regions {}
set controller "$::eco_unit."
set ::tone_master ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} { set ::tone_master [$inst getMaster] }
}
set split_units {}
dict for {unit insts} $groups {
  if {$unit eq $controller} continue
  set macro [served_macro $insts]
  if {[$macro getMaster] eq $::tone_master} {
    set pins [pin_side $insts $controller]
    set rest [lmap inst $insts { expr {$inst in $pins ? [continue] : $inst} }]
    dict set split_units $unit [list $pins $rest $macro]
  }
}
dict for {unit insts} $groups {
  if {$unit eq $controller} continue
  set macro [served_macro $insts]
  if {[dict exists $split_units $unit]} {
    lassign [dict get $split_units $unit] insts rest
  }
  lassign [band $macro [area_of $insts]] region free
  dict set regions $unit $region
  puts [format "ECO place: %s %d cells (%.0f um2) beside %s, %s pins, band %.1f um deep and %.1f um wide with %.0f um2 free" \
    $unit [llength $insts] [expr {[area_of $insts] / $dbu / $dbu}] [$macro getName] [pin_edge $macro] \
    [expr {double([lindex $region 3] - [lindex $region 1]) / $dbu}] [expr {double([lindex $region 2] - [lindex $region 0]) / $dbu}] [expr {$free / $dbu / $dbu}]]
}
# The compare side is wired densely, so it fills its rows to about 60%. Its anchor is the mean of
# the 1.0 registers that share a net with it, else of the macro's read data pins.
proc read_anchor {rest macro} {
  global base_cells
  set xs {}
  foreach inst $rest {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL" || [llength [$net getITerms]] > 16} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {[dict exists $base_cells [$cell getName]] && [is_flop_master [[$cell getMaster] getName]]} { lappend xs [lindex [center $cell] 0] }
      }
    }
  }
  set kind "1.0 registers"
  if {![llength $xs]} {
    set kind "read data pins"
    foreach iterm [$macro getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} { lappend xs [lindex [iterm_xy $iterm] 0] }
    }
  }
  if {![llength $xs]} { return [list [lindex [center $macro] 0] "macro centre"] }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] "$kind ([llength $xs] pins)"
}
dict for {unit entry} $split_units {
  lassign $entry pins rest macro
  lassign [read_anchor $rest $macro] anchor_x anchor_kind
  set region [outside_band $macro [expr {[area_of $rest] / 0.6}] $anchor_x]
  puts [format "ECO place: %s compare side anchored at x %.0f um on its %s" $unit [expr {double($anchor_x) / $dbu}] $anchor_kind]
  dict set regions "$unit compare" $region
  dict set groups $unit $pins
  dict set groups "$unit compare" $rest
  puts [format "ECO place: %s compare side %d cells (%.0f um2) in %s um, %.0f um2 free" $unit [llength $rest] [expr {[area_of $rest] / $dbu / $dbu}] \
    [lmap value $region { expr {round($value / $dbu)} }] [expr {[free_area $region] / $dbu / $dbu}]]
}

# The controller between the state SRAM, the only 64-word macro, and the APB register block
set state ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} { set state $inst }
}
set apb_x 0.0
set apb_y 0.0
set apb_count 0
foreach inst [$block getInsts] {
  if {[string first u_apb_regs. [$inst getName]] != 0 || ![dict exists $base_cells [$inst getName]]} continue
  lassign [center $inst] x y
  set apb_x [expr {$apb_x + $x}]
  set apb_y [expr {$apb_y + $y}]
  incr apb_count
}
if {$state eq "" || !$apb_count} { error "ECO place: no state SRAM or no APB register block" }
set apb_x [expr {round($apb_x / $apb_count)}]
set apb_y [expr {round($apb_y / $apb_count)}]
set state_box [$state getBBox]
set state_x [expr {([$state_box xMin] + [$state_box xMax]) / 2}]
set state_y [expr {[pin_edge $state] eq "south" ? [$state_box yMin] - $halo : [$state_box yMax] + $halo}]
if {[dict exists $groups $controller]} {
  dict set regions $controller [list [expr {min($state_x, $apb_x)}] [expr {min($state_y, $apb_y)}] [expr {max($state_x, $apb_x)}] [expr {max($state_y, $apb_y)}]]
  puts [format "ECO place: %s %d cells (%.0f um2) between %s and the APB register block, box %s um" $controller \
    [llength [dict get $groups $controller]] [expr {[area_of [dict get $groups $controller]] / $dbu / $dbu}] [$state getName] \
    [lmap value [dict get $regions $controller] { expr {round($value / $dbu)} }]]
}

# Wanted places: each new cell at the mean of the pins it shares nets with, kept inside its unit's
# region. Wide nets (broadcasts, pending trees) pull nothing.
set position {}
set region_of {}
dict for {unit insts} $groups {
  lassign [dict get $regions $unit] x0 y0 x1 y1
  foreach inst $insts {
    dict set position $inst [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    dict set region_of $inst [dict get $regions $unit]
  }
}
foreach inst $loose {
  dict set position $inst {}
}
dict for {inst xy} $near {
  dict set position $inst $xy
}
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
    if {[llength [$net getITerms]] > 16 || [odb::dbStringProperty_find $net eco_kind] ne "NULL"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} { lappend found $other }
    }
  }
  return $found
}
set links {}
dict for {inst xy} $position {
  dict set links $inst [neighbours $inst]
}
for {set round 0} {$round < 30} {incr round} {
  set next {}
  dict for {inst xy} $position {
    if {[dict exists $near $inst]} {
      dict set next $inst $xy
      continue
    }
    set sx 0.0
    set sy 0.0
    set count 0
    foreach other [dict get $links $inst] {
      set other_inst [$other getInst]
      if {[dict exists $position $other_inst]} {
        set other_xy [dict get $position $other_inst]
        if {![llength $other_xy]} continue
      } else {
        set other_xy [iterm_xy $other]
      }
      set sx [expr {$sx + [lindex $other_xy 0]}]
      set sy [expr {$sy + [lindex $other_xy 1]}]
      incr count
    }
    if {!$count} {
      dict set next $inst $xy
      continue
    }
    set x [expr {round($sx / $count)}]
    set y [expr {round($sy / $count)}]
    if {[dict exists $region_of $inst]} {
      lassign [dict get $region_of $inst] x0 y0 x1 y1
      set x [expr {min(max($x, $x0), $x1)}]
      set y [expr {min(max($y, $y0), $y1)}]
    }
    dict set next $inst [list $x $y]
  }
  set position $next
}
# Free site spans of the rows inside a box, less the cells placed so far
proc free_spans {box} {
  lassign $box x0 y0 x1 y1
  set block [ord::get_db_block]
  set spans {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMin] < $y0 || [$rbox yMax] > $y1} continue
    set site [[$row getSite] getWidth]
    set origin [$rbox xMin]
    set lo [expr {$origin + int(ceil(double(max($x0, $origin) - $origin) / $site)) * $site}]
    set hi [expr {$origin + int(floor(double(min($x1, [$rbox xMax]) - $origin) / $site)) * $site}]
    if {$hi <= $lo} continue
    set taken {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "NONE"} continue
      set ibox [$inst getBBox]
      if {[$ibox yMax] > [$rbox yMin] && [$ibox yMin] < [$rbox yMax] && [$ibox xMax] > $lo && [$ibox xMin] < $hi} {
        lappend taken [list [$ibox xMin] [$ibox xMax]]
      }
    }
    foreach blockage [$block getBlockages] {
      set bbox [$blockage getBBox]
      if {![$blockage isSoft] && [$bbox yMax] > [$rbox yMin] && [$bbox yMin] < [$rbox yMax] && [$bbox xMax] > $lo && [$bbox xMin] < $hi} {
        lappend taken [list [$bbox xMin] [$bbox xMax]]
      }
    }
    set cursor $lo
    set free {}
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span a b
      set a [expr {$origin + int(floor(double($a - $origin) / $site)) * $site}]
      if {$a > $cursor} { lappend free [list $cursor $a] }
      set cursor [expr {max($cursor, $origin + int(ceil(double($b - $origin) / $site)) * $site)}]
    }
    if {$hi > $cursor} { lappend free [list $cursor $hi] }
    lappend spans [list $row [$rbox yMin] [$rbox dy] $free]
  }
  return $spans
}

# Each cell in turn takes the free place nearest its wanted place: the wide ones first, since the free
# spans between 1.0 cells are short, and each width in order along the edge
proc settle {insts box position} {
  set rows [free_spans $box]
  set settled 0
  foreach inst [lsort -command [list apply {{position a b} {
      set wa [[$a getMaster] getWidth]
      set wb [[$b getMaster] getWidth]
      if {$wa != $wb} { return [expr {$wb - $wa}] }
      expr {[lindex [dict get $position $a] 0] - [lindex [dict get $position $b] 0]}}} $position] $insts] {
    if {[$inst getPlacementStatus] ne "NONE"} continue
    lassign [dict get $position $inst] wx wy
    set width [[$inst getMaster] getWidth]
    set best {}
    set index 0
    foreach entry $rows {
      lassign $entry row y height spans
      set dy [expr {abs($y + $height / 2 - $wy)}]
      if {[llength $best] && $dy >= [lindex $best 0]} { incr index; continue }
      set position_in_row 0
      foreach span $spans {
        lassign $span a b
        if {$b - $a >= $width} {
          set x [expr {min(max($wx - $width / 2, $a), $b - $width)}]
          set site [[$row getSite] getWidth]
          set x [expr {$a + (($x - $a) / $site) * $site}]
          set cost [expr {$dy + abs($x + $width / 2 - $wx)}]
          if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $index $position_in_row $x] }
        }
        incr position_in_row
      }
      incr index
    }
    if {![llength $best]} continue
    lassign $best cost index span_index x
    lassign [lindex $rows $index] row y height spans
    lassign [lindex $spans $span_index] a b
    set spans [lreplace $spans $span_index $span_index {*}[lmap piece [list [list $a $x] [list [expr {$x + $width}] $b]] { expr {[lindex $piece 1] > [lindex $piece 0] ? $piece : [continue]} }]]
    lset rows $index 3 $spans
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr settled
  }
  return $settled
}

# Cones and their edit gates first, in rows widening round their registers until all have room
set by_target {}
dict for {inst xy} $near {
  dict lappend by_target $xy $inst
}
dict for {xy insts} $by_target {
  lassign $xy x y
  set left [llength $insts]
  for {set size [expr {10 * $dbu}]} {$left} {incr size [expr {10 * $dbu}]} {
    if {$size > 200 * $dbu} { error "ECO place: no room within 200 um of ($x, $y) for [llength $insts] cone cells" }
    set left [expr {$left - [settle $insts [list [expr {$x - $size}] [expr {$y - $size}] [expr {$x + $size}] [expr {$y + $size}]] $position]}]
  }
}

# A unit that did not fit gets the rows beyond its region as well
set unsettled 0
dict for {unit insts} $groups {
  lassign [dict get $regions $unit] x0 y0 x1 y1
  set left [expr {[llength $insts] - [settle $insts [list $x0 $y0 $x1 $y1] $position]}]
  for {set grow 1} {$left && $grow <= 4} {incr grow} {
    set margin [expr {$grow * 10 * $dbu}]
    set wider [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    set left [expr {$left - [settle $insts $wider $position]}]
  }
  incr unsettled $left
}
set reach [expr {20 * $dbu}]
foreach inst $loose {
  set xy [dict get $position $inst]
  if {![llength $xy]} { error "ECO place: [$inst getName] shares no net with a placed cell" }
  lassign $xy x y
  for {set size $reach} {![settle [list $inst] [list [expr {$x - $size}] [expr {$y - $size}] [expr {$x + $size}] [expr {$y + $size}]] $position]} {incr size $reach} {
    if {$size > 20 * $reach} { error "ECO place: no free place near [$inst getName]" }
  }
}

# Cells for which the band had no room go where legalization finds room
dict for {inst xy} $position {
  if {[$inst getPlacementStatus] ne "NONE"} continue
  lassign $xy x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
puts "ECO place: $unsettled cells of the units found no room in their regions"

# Legal places with every 1.0 cell held where it stands
set held [lock_base_cells $block]
detailed_placement
unlock_base_cells $block
set moved [moved_cells $block]
if {[llength $moved]} { error "ECO place: [llength $moved] cells of 1.0 moved: [lrange $moved 0 9]" }
check_placement

# Where the units landed
set inside 0
set total 0
dict for {unit insts} $groups {
  lassign [dict get $regions $unit] x0 y0 x1 y1
  set in 0
  set far 0
  foreach inst $insts {
    lassign [center $inst] x y
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { incr in }
    set far [expr {max($far, max($x0 - $x, $x - $x1, $y0 - $y, $y - $y1, 0))}]
  }
  puts [format "ECO place: %s %d of %d cells inside its region, the farthest %.1f um outside" $unit $in [llength $insts] [expr {double($far) / $dbu}]]
  incr inside $in
  incr total [llength $insts]
}
puts "ECO place: $held cells of 1.0 held, none moved; [llength $loose] edit gates and ties placed at their cells"
append_figures [list "placed $total new cells of the units, $inside inside their regions"]
write_stage eco_3_place
