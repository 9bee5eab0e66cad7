# Routes of the new and changed nets only: their old wires go, global routing is updated for them,
# and detailed routing wires them while the other wires stay

source [file join [file dirname [info script]] common.tcl]

load_def_stage [file join $::eco_work eco_6_repair.def]
set block [ord::get_db_block]
set base_cells [load_base_cells]
set_propagated_clock [all_clocks]
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  set ::env($name) [flow_setting $name]
}
source [file join $::eco_dir .. fastroute.tcl]

# Nets whose pins differ from 1.0, new nets among them, and the nets of resized cells
set base_pins {}
set handle [open [file join $::eco_work base_nets.txt]]
foreach line [split [read $handle] \n] {
  if {[llength $line] >= 2} { dict set base_pins [lindex $line 0] [lindex $line 1] }
}
close $handle
set resized {}
dict for {name entry} $base_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex $entry 0]} { dict set resized $name 1 }
}
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins [lsort [concat [lmap iterm [$net getITerms] { iterm_name $iterm }] [lmap bterm [$net getBTerms] { $bterm getName }]]]
  set touched [expr {![dict exists $base_pins [$net getName]] || [dict get $base_pins [$net getName]] ne $pins}]
  foreach iterm [$net getITerms] {
    if {[dict exists $resized [[$iterm getInst] getName]]} { set touched 1 }
  }
  if {$touched && [llength $pins] > 1} { lappend changed $net }
}
puts "ECO route: [llength $changed] nets new or changed, [dict size $resized] cells of 1.0 resized"

global_route -start_incremental
set destroyed 0
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
global_route -end_incremental
puts "ECO route: wires of $destroyed changed nets removed"
estimate_parasitics -global_routing
append_figures [timing_summary "global route"]
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end

# Repair again on the global routes, whose detours the placement estimate did not see
global_route -start_incremental
dont_touch_base_cells $block
dont_touch_base_nets $block
lock_base_cells $block
repair_design -slew_margin [flow_setting SLEW_MARGIN] -cap_margin [flow_setting CAP_MARGIN]
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin [flow_setting HOLD_SLACK_MARGIN]
detailed_placement
unlock_base_cells $block
release_base_nets $block
release_base_cells $block
global_route -end_incremental
estimate_parasitics -global_routing
append_figures [timing_summary "global route repaired"]
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end

proc route_antennas {} {
  set drc_report [file join $::eco_work eco_7_route_drc.rpt]
  detailed_route -output_drc $drc_report -verbose 1
  set iterations 1
  while {[check_antennas] && $iterations < [flow_setting MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    repair_antennas
    detailed_route -output_drc $drc_report -verbose 1
    incr iterations
  }
}

route_antennas

# Repair on the routed wires, with sign-off's parasitics, in two rounds at most. 1.0 nets that the
# router took round the new wires, where that made a path miss, and every net that breaks a slew or
# capacitance limit get a new buffer beside the driver, which takes over the loads and the long
# wire. Then setup and hold repair sizes and buffers the new cells only, the 1.0 cells being locked
# and untouchable, and the nets that changed are routed again.
set base_length {}
set handle [open [file join $::eco_work base_nets.txt]]
foreach line [split [read $handle] \n] {
  if {[llength $line] == 3} { dict set base_length [lindex $line 0] [lindex $line 2] }
}
close $handle

proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { iterm_name $iterm }]]
  }
  return $pins
}
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
proc worst_slack {kind} {
  set worst 1e9
  foreach corner $::eco_corners {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] $kind])}]
  }
  return $worst
}

set detour_buffers 0
set repaired_cells 0
set rerouted_after 0
limit_clock_slew
set rounds 2
for {set round 0} {1} {incr round} {
  estimate_parasitics -placement
  signoff_parasitics [file join $::eco_work eco_7_route.spef]
  append_figures [timing_summary "routed round $round"]
  set failing [expr {[worst_slack max] < 0 || [worst_slack min] < 0}]
  set victims {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      set net [$iterm getNet]
      if {![dict exists $base_cells [[$iterm getInst] getName]] || ![dict exists $base_length [$net getName]]} continue
      set wire [$net getWire]
      set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
      set before [dict get $base_length [$net getName]]
      if {$length > 1.1 * $before && $length - $before > 50 * [$block getDbUnitsPerMicron]} {
        dict set victims [$net getName] [list $iterm $before $length]
      }
    }
  }
  # Every driver against its slew and capacitance limits at every corner, SRAM outputs among them.
  # A clock net is not buffered here, since that would shift its sinks' insertion delay.
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set clock_violations {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {![llength $pin]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [dict exists $victims [$net getName]]} continue
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} continue
    if {[is_clock_net $net]} {
      dict set clock_violations [$net getName] $line
      continue
    }
    set wire [$net getWire]
    set before [expr {[dict exists $base_length [$net getName]] ? [dict get $base_length [$net getName]] : 0}]
    dict set victims [$net getName] [list $driver $before [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]]
  }
  if {![dict size $victims] && !$failing} break
  if {$round == $rounds} {
    puts "ECO route: [dict size $victims] nets over their limits or detoured, worst setup [format %.3f [expr {[worst_slack max] * 1e9}]] ns, hold [format %.3f [expr {[worst_slack min] * 1e9}]] ns after $rounds rounds"
    break
  }
  set pins_before [net_pins $block]
  set places_before [cell_places $block]
  dict for {name entry} $victims {
    lassign $entry iterm before length
    lassign [beside_pin $iterm] x y
    set dbu [$block getDbUnitsPerMicron]
    set buffer [insert_buffer -net [get_nets $name] -buffer_cell [lib_cell sg13g2_buf_8] -buffer_name bist_detour_buffer \
      -net_name bist_detour_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    set inst [$block findInst [get_full_name $buffer]]
    puts [format "ECO route: %s went from %.0f to %.0f um; %s now drives it" $name [expr {double($before) / $dbu}] [expr {double($length) / $dbu}] [$inst getName]]
    incr detour_buffers
  }

  dont_touch_base_cells $block
  lock_base_cells $block
  dont_touch_base_nets $block
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffer_removal
  repair_timing -hold -hold_margin [flow_setting HOLD_SLACK_MARGIN]
  release_base_nets $block
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffer_removal
  repair_timing -hold -hold_margin 0.0
  detailed_placement
  unlock_base_cells $block
  release_base_cells $block
  set moved [moved_cells $block]
  if {[llength $moved]} { error "ECO route: repair moved [llength $moved] cells of 1.0: [lrange $moved 0 9]" }

  # Nets with other pins, new nets, and the nets of every cell sized or moved
  set touched {}
  dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { dict set touched $name 1 }
  }
  set changed_cells 0
  dict for {name place} [cell_places $block] {
    if {[dict exists $places_before $name] && [dict get $places_before $name] eq $place} continue
    if {[dict exists $base_cells $name] && [dict exists $places_before $name]} { error "ECO route: repair changed 1.0 cell $name" }
    incr changed_cells
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { dict set touched [[$iterm getNet] getName] 1 }
    }
  }
  incr repaired_cells $changed_cells
  incr rerouted_after [dict size $touched]
  puts "ECO route: round $round changed $changed_cells cells; [dict size $touched] nets routed again"
  global_route -start_incremental
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  route_antennas
}

reroute_detoured_clocks $block route [file join $::eco_work eco_7_route_drc.rpt]
reroute_long_new_clocks $block route [file join $::eco_work eco_7_route_drc.rpt]

dict for {name line} $clock_violations {
  puts "ECO route: clock net $name over its slew limit: $line"
}
check_antennas -report_file [file join $::eco_work eco_7_route_antennas.log]
set moved [moved_cells $block]
if {[llength $moved]} { error "ECO route: [llength $moved] cells of 1.0 moved: [lrange $moved 0 9]" }
append_figures [list "nets rerouted [llength $changed], again after routing $rerouted_after" "buffers on detoured or overloaded nets $detour_buffers" "cells added, sized or moved by the routed repair $repaired_cells"]
write_stage eco_7_route
