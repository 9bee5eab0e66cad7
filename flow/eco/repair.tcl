# Setup and hold repair at both corners, on new cells and nets only, with the 1.0 cells held

source [file join [file dirname [info script]] common.tcl]

load_stage [stage_db [expr {[info exists ::env(ECO_REPAIR_FROM)] ? $::env(ECO_REPAIR_FROM) : "eco_5_clock"}]]
set block [ord::get_db_block]
set base_cells [load_base_cells]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
append_figures [timing_summary "before repair"]

proc count_cells {block pattern} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} { incr count }
  }
  return $count
}
set delay_cells [count_cells $block sg13g2_dlygate*]
set buffers [count_cells $block sg13g2_buf_*]

dont_touch_base_cells $block
set held_nets [dont_touch_base_nets $block]
puts "ECO repair: $held_nets nets of 1.0 with their pins unchanged are left as routed"
lock_base_cells $block
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin [flow_setting HOLD_SLACK_MARGIN]
detailed_placement
unlock_base_cells $block
release_base_nets $block
release_base_cells $block

set moved [moved_cells $block]
if {[llength $moved]} { error "ECO repair: [llength $moved] cells of 1.0 moved: [lrange $moved 0 9]" }
check_placement
estimate_parasitics -placement
set added_delay [expr {[count_cells $block sg13g2_dlygate*] - $delay_cells}]
set added_buffers [expr {[count_cells $block sg13g2_buf_*] - $buffers}]
puts "ECO repair: $added_delay delay cells and $added_buffers buffers added"
report_checks -path_delay max -corner slow -group_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
append_figures [concat [timing_summary repaired] [list "hold cells added $added_delay, buffers added in repair $added_buffers"]]
write_stage eco_6_repair

# The 1.0 clock nets whose pins are unchanged go to routing with fixed wires, which the router routes
# round and never rips up, so that their slew and the ports' clock arrival stay as in 1.0. The
# routing stage reads the layout from this DEF.
set fixed {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" && [is_clock_net $net] && [is_base_net $net]} {
    dict set fixed [$net getName] 1
  }
}
set def [file join $::eco_work eco_6_repair.def]
write_def $def.tmp
set in [open $def.tmp]
set out [open $def w]
set current ""
set section ""
set count 0
while {[gets $in line] >= 0} {
  if {[regexp {^(NETS|SPECIALNETS|END NETS|END SPECIALNETS)} $line -> word]} { set section $word }
  if {$section eq "NETS" && [regexp {^\s*-\s+(\S+)} $line -> name]} {
    set current $name
  }
  if {$section eq "NETS" && [dict exists $fixed $current] && [string first "+ ROUTED " $line] >= 0} {
    set line [string map {"+ ROUTED " "+ FIXED "} $line]
    dict unset fixed $current
    incr count
  }
  puts $out $line
}
close $in
close $out
file delete $def.tmp
if {[dict size $fixed]} { error "ECO repair: [dict size $fixed] clock nets not found routed in the DEF: [lrange [dict keys $fixed] 0 4]" }
puts "ECO repair: $count 1.0 clock nets with fixed wires for routing"
