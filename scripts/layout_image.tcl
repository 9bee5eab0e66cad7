# Picture of a layout from its DEF: openroad -gui scripts/layout_image.tcl, with DEF and IMAGE set

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef [glob $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_{512x64,64x64,512x32}_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(DEF)

gui::set_display_controls "Layers/*" visible [expr {![info exists ::env(CELLS_ONLY)] || !$::env(CELLS_ONLY)}]
gui::set_display_controls "Nets/Power" visible [expr {[info exists ::env(SHOW_POWER)] && $::env(SHOW_POWER)}]
gui::set_display_controls "Nets/Ground" visible [expr {[info exists ::env(SHOW_POWER)] && $::env(SHOW_POWER)}]
gui::set_display_controls "Misc/Instances/*" visible true
if {[info exists ::env(HIGHLIGHT)]} {
  foreach pattern $::env(HIGHLIGHT) { select -type Inst -name $pattern -highlight 0 }
}
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
if {[info exists ::env(AREA)]} { set area $::env(AREA) }

# A view of the highlighted cells alone, with a margin round them
if {[info exists ::env(ZOOM_MARGIN)] && [info exists ::env(HIGHLIGHT)]} {
  set box {}
  foreach pattern $::env(HIGHLIGHT) {
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} continue
      set cell [$inst getBBox]
      set corners [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
      if {![llength $box]} { set box $corners; continue }
      set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
        [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
    }
  }
  if {![llength $box]} { error "layout image: no cell matches $::env(HIGHLIGHT)" }
  set margin [expr {$::env(ZOOM_MARGIN) * $dbu}]
  set area [lmap value [list [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 1] - $margin}] \
    [expr {[lindex $box 2] + $margin}] [expr {[lindex $box 3] + $margin}]] { expr {double($value) / $dbu} }]
}
save_image -area $area \
  -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1000}] $::env(IMAGE)
exit
