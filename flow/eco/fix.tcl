# Last repair on the routed database, judged on sign-off-like parasitics at every corner: each pin
# against its own slew and capacitance limits, and setup with a margin. Only the changed nets are
# routed again, in three rounds at most.

source [file join [file dirname [info script]] common.tcl]

load_stage [stage_db eco_7_route]
set block [ord::get_db_block]
set base_cells [load_base_cells]
set_propagated_clock [all_clocks]
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  set ::env($name) [flow_setting $name]
}
source [file join $::eco_dir .. fastroute.tcl]
set dbu [$block getDbUnitsPerMicron]

# Sign-off extracts a little heavier than we do, so every limit and the setup slack are judged with
# the wire capacitance raised by 5% and a setup margin on top.
set judge_scale 1.05
set setup_margin 0.03
foreach corner [dict keys $::wire_cap_scale] {
  dict set ::wire_cap_scale $corner [expr {[dict get $::wire_cap_scale $corner] * $judge_scale}]
}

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
proc microns {xy} {
  lmap value $xy { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
}
# The timer's pin of a database pin
proc sta_pin {iterm} {
  set pin [get_pins -quiet [iterm_name $iterm]]
  if {[llength $pin] != 1} { error "ECO fix: no single pin named [iterm_name $iterm]" }
  return $pin
}
proc new_buffer {args} {
  set buffer [insert_buffer {*}$args]
  [ord::get_db_block] findInst [get_full_name $buffer]
}

# Next stronger buffer or inverter of the same function
set stronger {
  sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16
  sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_8 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16
}

# Slew and capacitance violators at every corner, clock nets aside
proc limit_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set found {}
  set kind ""
  foreach line [split $text \n] {
    if {[string match "max slew*" $line]} { set kind slew }
    if {[string match "max capacitance*" $line]} { set kind cap }
    if {![string match *VIOLATED* $line]} continue
    if {$kind eq ""} { error "ECO fix: violator line outside a section: $line" }
    set pin [get_pins -quiet [lindex $line 0]]
    if {![llength $pin]} { error "ECO fix: no pin for violator line: $line" }
    lappend found [list $kind [sta::sta_to_db_pin $pin] $line]
  }
  return $found
}

set added 0
set sized 0
set rerouted 0
set rounds 3
limit_clock_slew
for {set round 0} {1} {incr round} {
  estimate_parasitics -placement
  signoff_parasitics [file join $::eco_work eco_7_fix.spef]
  append_figures [timing_summary "fix round $round, wire capacitance x$judge_scale"]

  set edits {}
  set clock_violations 0
  foreach item [limit_violators] {
    lassign $item kind iterm line
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[is_clock_net $net]} {
      incr clock_violations
      continue
    }
    set inst [$iterm getInst]
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    if {[$driver_inst isDoNotTouch]} {
      puts "ECO fix: round $round $kind under dont_touch, left: $line"
      continue
    }
    if {[$iterm isInputSignal] && [[$inst getMaster] isBlock]} {
      dict set edits [iterm_name $iterm] [list macro_input $iterm]
    } elseif {[[$driver_inst getMaster] isBlock]} {
      dict set edits [$net getName] [list beside_driver $driver]
    } elseif {$kind eq "cap" || [llength [input_loads $net]] > 8} {
      dict set edits [$net getName] [list split $driver]
    } elseif {![dict exists $base_cells [$driver_inst getName]] && [dict exists $stronger [[$driver_inst getMaster] getName]]} {
      if {![dict exists $edits [$net getName]]} { dict set edits [$net getName] [list size $driver] }
    } elseif {![dict exists $edits [$net getName]]} {
      dict set edits [$net getName] [list beside_driver $driver]
    }
    puts "ECO fix: round $round $kind: $line"
  }

  # 1.0 nets on paths short of the setup margin that the router lengthened
  set slow_paths [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $setup_margin]
  foreach path_end $slow_paths {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $base_cells [[$iterm getInst] getName]] || ![dict exists $base_length [$net getName]]} continue
      set wire [$net getWire]
      set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
      set before [dict get $base_length [$net getName]]
      if {[[$iterm getInst] isDoNotTouch]} continue
      if {$length - $before > 10 * $dbu && ![dict exists $edits [$net getName]]} {
        dict set edits [$net getName] [list beside_driver $iterm]
        puts [format "ECO fix: round %d setup: %s went from %.0f to %.0f um" $round [$net getName] [expr {double($before) / $dbu}] [expr {double($length) / $dbu}]]
      }
    }
  }
  set failing [expr {[worst_slack max] < $setup_margin * 1e-9 || [worst_slack min] < 0}]
  puts "ECO fix: round $round [dict size $edits] nets to mend, $clock_violations clock pins over the slew limit, worst setup [format %.3f [expr {[worst_slack max] * 1e9}]] ns"
  if {![dict size $edits] && !$failing} break
  if {$round == $rounds} {
    puts "ECO fix: [dict size $edits] nets still over their limits or detoured after $rounds rounds"
    break
  }

  set pins_before [net_pins $block]
  set places_before [cell_places $block]
  dict for {name edit} $edits {
    lassign $edit action iterm
    set inst [$iterm getInst]
    switch $action {
      macro_input {
        # A buffer just outside the SRAM's pin edge takes the long wire off the pin
        set buffer [new_buffer -load_pins [list [sta_pin $iterm]] -buffer_cell [lib_cell sg13g2_buf_4] \
          -buffer_name bist_pin_buffer -net_name bist_pin_net -location [microns [beside_pin $iterm]]]
        puts "ECO fix: [iterm_name $iterm] now driven by [$buffer getName]"
        incr added
      }
      split {
        # The farther half of the loads moves onto a new buffer halfway from the driver to their
        # centre, which also cuts a long wire to a single load in two
        lassign [iterm_xy $iterm] x0 y0
        set loads [lsort -real -index 0 [lmap load [input_loads [$iterm getNet]] {
          lassign [iterm_xy $load] x y
          list [expr {abs($x - $x0) + abs($y - $y0)}] $load
        }]]
        set far [lmap entry [lrange $loads [expr {[llength $loads] / 2}] end] { lindex $entry 1 }]
        set xs [lmap load $far { lindex [iterm_xy $load] 0 }]
        set ys [lmap load $far { lindex [iterm_xy $load] 1 }]
        set centre [list [expr {($x0 + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2}] [expr {($y0 + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2}]]
        set buffer [new_buffer -load_pins [lmap load $far { sta_pin $load }] -buffer_cell [lib_cell sg13g2_buf_8] \
          -buffer_name bist_split_buffer -net_name bist_split_net -location [microns $centre]]
        puts "ECO fix: $name split, [llength $far] of [llength $loads] loads on [$buffer getName]"
        incr added
        set master [[$inst getMaster] getName]
        if {![dict exists $base_cells [$inst getName]] && [dict exists $stronger $master]} {
          replace_cell [get_cells [$inst getName]] [lib_cell [dict get $stronger $master]]
          puts "ECO fix: [$inst getName] from $master to [dict get $stronger $master]"
          incr sized
        }
      }
      size {
        set master [[$inst getMaster] getName]
        replace_cell [get_cells [$inst getName]] [lib_cell [dict get $stronger $master]]
        puts "ECO fix: [$inst getName] from $master to [dict get $stronger $master]"
        incr sized
      }
      beside_driver {
        # A strong buffer beside the driver takes over the loads and the long wire
        set buffer [new_buffer -net [get_nets $name] -buffer_cell [lib_cell sg13g2_buf_8] \
          -buffer_name bist_detour_buffer -net_name bist_detour_net -location [microns [beside_pin $iterm]]]
        puts "ECO fix: $name now driven by [$buffer getName]"
        incr added
      }
    }
  }

  dont_touch_base_cells $block
  lock_base_cells $block
  dont_touch_base_nets $block
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
  repair_timing -hold -hold_margin [flow_setting HOLD_SLACK_MARGIN]
  release_base_nets $block
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
  repair_timing -hold -hold_margin 0.0
  detailed_placement
  unlock_base_cells $block
  release_base_cells $block
  set moved [moved_cells $block]
  if {[llength $moved]} { error "ECO fix: repair moved [llength $moved] cells of 1.0: [lrange $moved 0 9]" }

  # Nets with other pins, new nets, and the nets of every cell sized or moved
  set touched {}
  dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { dict set touched $name 1 }
  }
  dict for {name place} [cell_places $block] {
    if {[dict exists $places_before $name] && [dict get $places_before $name] eq $place} continue
    if {[dict exists $base_cells $name] && [dict exists $places_before $name]} { error "ECO fix: repair changed 1.0 cell $name" }
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { dict set touched [[$iterm getNet] getName] 1 }
    }
  }
  incr rerouted [dict size $touched]
  puts "ECO fix: round $round, [dict size $touched] nets routed again"
  global_route -start_incremental
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  set drc_report [file join $::eco_work eco_7_fix_drc.rpt]
  detailed_route -output_drc $drc_report -verbose 1
  set iterations 1
  while {[check_antennas] && $iterations < [flow_setting MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    repair_antennas
    detailed_route -output_drc $drc_report -verbose 1
    incr iterations
  }
}

reroute_detoured_clocks $block fix [file join $::eco_work eco_7_fix_drc.rpt]
reroute_long_new_clocks $block fix [file join $::eco_work eco_7_fix_drc.rpt]

check_antennas -report_file [file join $::eco_work eco_7_fix_antennas.log]
set moved [moved_cells $block]
if {[llength $moved]} { error "ECO fix: [llength $moved] cells of 1.0 moved: [lrange $moved 0 9]" }
append_figures [list "fix after routing: buffers added $added, cells sized $sized, nets routed again $rerouted"]
write_stage eco_7_fix
