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
