# Filler, supplies and the database for the flow's final report, in the results folder of the ECO

source [file join [file dirname [info script]] common.tcl]

load_stage [stage_db eco_7_fix]
set block [ord::get_db_block]
set base_cells [load_base_cells]

filler_placement [flow_setting FILL_CELLS]
global_connect
check_placement
set moved [moved_cells $block]
if {[llength $moved]} { error "ECO finish: [llength $moved] cells of 1.0 moved: [lrange $moved 0 9]" }

# Timing on the extracted wires, as the final report will see them
set_propagated_clock [all_clocks]
limit_clock_slew
signoff_parasitics [file join $::eco_work eco_8_finish.spef]
append_figures [timing_summary routed]
report_check_types -max_slew -max_capacitance -max_fanout -violators

file mkdir $::env(ECO_RESULTS)
write_db [file join $::env(ECO_RESULTS) 6_1_fill.odb]
foreach name {6_1_fill.sdc 6_final.sdc} {
  file copy -force $::env(ECO_SDC) [file join $::env(ECO_RESULTS) $name]
}
write_stage eco_8_finish
