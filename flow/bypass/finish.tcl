# The ECO's database for the flow's final report, in the results folder of its variant

source [file join [file dirname [info script]] common.tcl]
set work $::env(BYPASS_WORK)
read_db [file join $work bypass_4_shift.odb]
set block [ord::get_db_block]

# Hold cells and their nets of both modes, in one list each
foreach kind {cells nets} {
  set handle [open [file join $work bypass_hold_$kind.txt] w]
  foreach mode {func shift} {
    foreach line [read_lines [file join $work bypass_hold_${kind}_$mode.txt]] {
      if {$line ne ""} { puts $handle $line }
    }
  }
  close $handle
}

# Every cell of release 2.2 where it was, and none added, so that the base layers are unchanged
set base {}
foreach line [read_lines [file join $work bypass_base_cells.txt]] { dict set base [lindex $line 0] $line }
set differ {}
foreach inst [$block getInsts] {
  set place [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $base [$inst getName]]} {
    lappend differ "added [$inst getName]"
  } elseif {[dict get $base [$inst getName]] ne $place} {
    lappend differ "changed $place"
  }
}
if {[llength [$block getInsts]] != [dict size $base]} { lappend differ "[dict size $base] cells before, [llength [$block getInsts]] now" }
if {[llength $differ]} { error "bypass finish: [llength $differ] cells differ from release 2.2: [lrange $differ 0 4]" }
puts "ECO bypass finish: [dict size $base] cells, each where release 2.2 has it"

set results $::env(BYPASS_RESULTS)
file mkdir $results
write_db [file join $results 6_1_fill.odb]
foreach name {6_1_fill.sdc 6_final.sdc} {
  file copy -force [file join $::env(BYPASS_BASE) 6_final.sdc] [file join $results $name]
}
