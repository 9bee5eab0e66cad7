# Outline at the target utilization, from the synthesized netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_master [[ord::get_db] findMaster $::env(SCAN_CELL)]
set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]

# Flops grow to the scan cell after the floorplan, so the outline counts them at that size
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set inst_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match sg13g2_dfrbpq_* [$master getName]]} {
    set inst_area [expr {max($inst_area, $scan_area)}]
  }
  set area [expr {$area + $inst_area}]
}

# Whole rows and sites between the die and the core
set row 3.78
set site 0.48
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site) * $site}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row) * $row}]

# The die, not the core, is 1.6:1, so solve (ratio h - 2 mx)(h - 2 my) = core area for the die height h
set ratio [expr {1.0 / $::env(CORE_ASPECT_RATIO)}]
set core_area [expr {$area / ($::env(CORE_UTILIZATION) / 100.0)}]
set b [expr {-2.0 * ($ratio * $margin_y + $margin_x)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio)}]
set core_height [expr {round(($height - 2 * $margin_y) / $row) * $row}]
set height [expr {$core_height + 2 * $margin_y}]
set core_width [expr {round(($ratio * $height - 2 * $margin_x) / $site) * $site}]
set width [expr {$core_width + 2 * $margin_x}]
puts [format "Outline: %.2f x %.2f um would hold the netlist at %s%%" $width $height $::env(CORE_UTILIZATION)]

# Frozen outline
if {[info exists ::env(FROZEN_DIE_WIDTH)] && $::env(FROZEN_DIE_WIDTH) ne ""} {
  set width $::env(FROZEN_DIE_WIDTH)
  set height $::env(FROZEN_DIE_HEIGHT)
  set core_used [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y)}]
  puts [format "Outline: frozen die, %.1f%% of its core taken by the netlist" [expr {100.0 * $area / $core_used}]]
}

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $width $height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
unset ::env(CORE_UTILIZATION)
puts [format "Outline: die %.2f x %.2f um for %.0f um2 of cells and macros" $width $height $area]
