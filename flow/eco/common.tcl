# Shared settings and procedures of the ECO stages

set ::eco_dir [file dirname [file normalize [info script]]]
set ::eco_work $::env(ECO_WORK)
set ::eco_unit [expr {[info exists ::env(ECO_UNIT)] ? $::env(ECO_UNIT) : "u_bist"}]

# The flow's settings, from its export lines
proc read_settings {file} {
  set settings {}
  set handle [open $file]
  set text [string map {"\\\n" " "} [read $handle]]
  close $handle
  foreach line [split $text \n] {
    if {[regexp {^\s*export\s+(\w+)\s*(\?|\+)?=\s*(.*?)\s*$} $line -> name kind value]} {
      if {$kind eq "+" && [dict exists $settings $name]} {
        dict set settings $name "[dict get $settings $name] $value"
      } elseif {$kind ne "?" || ![dict exists $settings $name]} {
        dict set settings $name $value
      }
    }
  }
  return $settings
}
set ::flow [read_settings $::env(FLOW_CONFIG)]
set ::platform [read_settings $::env(PLATFORM_DIR)/config.mk]

proc flow_setting {name} {
  if {![dict exists $::flow $name]} { error "ECO: $name is not set in $::env(FLOW_CONFIG)" }
  return [dict get $::flow $name]
}

# Libraries at the corners of the flow, and at the typical one where sign-off judges clock slew
proc read_libraries {} {
  set ::eco_corners [flow_setting CORNERS]
  if {[info exists ::env(TYP_LIBS)] && [string trim $::env(TYP_LIBS)] ne ""} { lappend ::eco_corners typ }
  define_corners {*}$::eco_corners
  foreach corner $::eco_corners {
    foreach lib $::env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_stage {db} {
  read_libraries
  read_db $db
  read_sdc $::env(ECO_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use [concat [dict get $::platform DONT_USE_CELLS] {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_*}]
}

# A stage's layout from a DEF, where the one before left the routing of some nets fixed
proc load_def_stage {def} {
  read_libraries
  foreach lef $::env(LEFS) { read_lef $lef }
  read_def $def
  # A DEF holds no global connection rules, so those of release 1.0's grid script are given again
  # for the supplies of cells added later, filler among them
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
  read_sdc $::env(ECO_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use [concat [dict get $::platform DONT_USE_CELLS] {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_*}]
}

proc stage_db {name} {
  file join $::eco_work $name.odb
}

# The new logic as the netlist stage found it
proc load_new_logic {} {
  uplevel #0 [list source [file join $::eco_work new_logic.tcl]]
}

proc is_new {name} {
  foreach prefix $::new_prefixes {
    if {[string first $prefix $name] == 0} { return 1 }
  }
  return 0
}

# A register's name without the suffix that synthesis gives its cell type
proc register_base {name} {
  regsub {\$_[A-Z0-9_]+_$} $name "" base
  return $base
}

proc find_register {block name} {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { return $inst }
  set base [register_base $name]
  if {![info exists ::register_index]} {
    foreach candidate [$block getInsts] {
      set master [[$candidate getMaster] getName]
      if {[string match sg13g2_*df* $master]} { dict lappend ::register_index [register_base [$candidate getName]] $candidate }
    }
  }
  if {[dict exists $::register_index $base] && [llength [dict get $::register_index $base]] == 1} {
    return [lindex [dict get $::register_index $base] 0]
  }
  return NULL
}

proc is_flop_master {master} {
  string match sg13g2_*df* $master
}

proc is_tie_master {master} {
  string match sg13g2_tie* $master
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc input_loads {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc lib_cell {master_name} {
  lindex [get_lib_cells -quiet */$master_name] 0
}

proc is_clock_pin {master pin} {
  set port [lindex [get_lib_pins -quiet */$master/$pin] 0]
  expr {$port ne "" && [get_property $port is_clock]}
}

proc is_repeater {inst} {
  set cell [lib_cell [[$inst getMaster] getName]]
  expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

proc is_inverter {inst} {
  set cell [lib_cell [[$inst getMaster] getName]]
  expr {$cell ne "" && [get_property $cell is_inverter]}
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Names of the cells that the ECO adds beside the netlist's own, numbered past those in the design
proc counted_name {kind} {
  set block [ord::get_db_block]
  while {1} {
    incr ::counter($kind)
    set name "bist_${kind}_$::counter($kind)"
    if {[$block findInst $name] eq "NULL" && [$block findNet $name] eq "NULL"} { return $name }
  }
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc iterm_xy {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  center $inst
}

# Nets of a tree below a root net, through buffers and inverters, each with its count of inversions
proc tree_nets {root} {
  set parity [dict create [$root getName] 0]
  set found [list $root]
  for {set index 0} {$index < [llength $found]} {incr index} {
    set net [lindex $found $index]
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if {![is_repeater $inst]} continue
      set next [[output_iterm $inst] getNet]
      if {$next eq "NULL" || [dict exists $parity [$next getName]]} continue
      dict set parity [$next getName] [expr {([dict get $parity [$net getName]] + [is_inverter $inst]) % 2}]
      lappend found $next
    }
  }
  return [lmap net $found { list $net [dict get $parity [$net getName]] }]
}

# The cells that were there before the ECO, by name: master, place, orientation, placement status
proc load_base_cells {} {
  set handle [open [file join $::eco_work base_cells.txt]]
  set cells {}
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 6} { dict set cells [lindex $line 0] [lrange $line 1 end] }
  }
  close $handle
  return $cells
}

# Keep the cells of the 1.0 layout in place: lock them and remember their status
proc lock_base_cells {block} {
  set ::held_status {}
  foreach inst [$block getInsts] {
    if {[dict exists $::base_cells [$inst getName]] && [[$inst getMaster] getName] eq [lindex [dict get $::base_cells [$inst getName]] 0]} {
      dict set ::held_status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  return [dict size $::held_status]
}

proc unlock_base_cells {block} {
  dict for {name status} $::held_status {
    [$block findInst $name] setPlacementStatus $status
  }
}

# 1.0 cells whose place or orientation differs from the base layout
proc moved_cells {block} {
  set moved {}
  dict for {name entry} $::base_cells {
    lassign $entry master x y orient status
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign [$inst getLocation] nx ny
    if {$nx != $x || $ny != $y || [$inst getOrient] ne $orient} { lappend moved $name }
  }
  return $moved
}

# Repair sizes and buffers only new cells and nets: the 1.0 cells are kept as they stand
proc dont_touch_base_cells {block} {
  set ::touch_status {}
  foreach inst [$block getInsts] {
    if {[dict exists $::base_cells [$inst getName]]} {
      dict set ::touch_status [$inst getName] [$inst isDoNotTouch]
      $inst setDoNotTouch 1
    }
  }
  return [dict size $::touch_status]
}

# Nets of release 1.0 whose pins are as they were keep their routed wires and their timing, so
# repair on estimated wires leaves them alone: paths of 1.0 alone were closed on their own routes,
# and a margin applied to them again would buffer hundreds of them for nothing
proc base_net_pins {} {
  if {![info exists ::base_net_pins]} {
    set ::base_net_pins {}
    set handle [open [file join $::eco_work base_nets.txt]]
    foreach line [split [read $handle] \n] {
      if {[llength $line] >= 2} { dict set ::base_net_pins [lindex $line 0] [lindex $line 1] }
    }
    close $handle
  }
  return $::base_net_pins
}

proc pins_of {net} {
  lsort [concat [lmap iterm [$net getITerms] { iterm_name $iterm }] [lmap bterm [$net getBTerms] { $bterm getName }]]
}

proc is_base_net {net} {
  set pins [base_net_pins]
  expr {[dict exists $pins [$net getName]] && [dict get $pins [$net getName]] eq [pins_of $net]}
}

proc dont_touch_base_nets {block} {
  set ::net_touch_status {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || ![is_base_net $net]} continue
    dict set ::net_touch_status [$net getName] [$net isDoNotTouch]
    $net setDoNotTouch 1
  }
  return [dict size $::net_touch_status]
}

proc release_base_nets {block} {
  dict for {name kept} $::net_touch_status {
    set net [$block findNet $name]
    if {$net ne "NULL"} { $net setDoNotTouch $kept }
  }
}

# Clock nets of release 1.0 whose wires the router lengthened: ECO routing may take a 1.0 net round
# new wires, and on a clock net that raises the slew at every register below it
proc detoured_clock_nets {block {share 0.05} {least 10} {unchanged 1}} {
  set found {}
  set dbu [$block getDbUnitsPerMicron]
  if {![info exists ::base_net_length]} {
    set ::base_net_length {}
    set handle [open [file join $::eco_work base_nets.txt]]
    foreach line [split [read $handle] \n] {
      if {[llength $line] == 3} { dict set ::base_net_length [lindex $line 0] [lindex $line 2] }
    }
    close $handle
  }
  foreach net [$block getNets] {
    if {![dict exists $::base_net_length [$net getName]] || ![is_clock_net $net]} continue
    if {$unchanged && ![is_base_net $net]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set before [dict get $::base_net_length [$net getName]]
    set length [$wire getLength]
    if {$length > (1 + $share) * $before && $length - $before > $least * $dbu} { lappend found [list $net $before $length] }
  }
  return $found
}

# Detoured 1.0 clock nets routed again on their own, twice at most; the rest stand in the log
proc reroute_detoured_clocks {block stage drc_report} {
  set dbu [$block getDbUnitsPerMicron]
  for {set attempt 0} {$attempt < 2} {incr attempt} {
    set detoured [detoured_clock_nets $block]
    if {![llength $detoured]} break
    global_route -start_incremental
    foreach entry $detoured {
      lassign $entry net before length
      puts [format "ECO %s: 1.0 clock net %s went from %.0f to %.0f um, routed again" $stage [$net getName] \
        [expr {double($before) / $dbu}] [expr {double($length) / $dbu}]]
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 1
  }
  foreach entry [detoured_clock_nets $block] {
    lassign $entry net before length
    puts [format "ECO %s: 1.0 clock net %s still %.0f um against %.0f um" $stage [$net getName] \
      [expr {double($length) / $dbu}] [expr {double($before) / $dbu}]]
  }
}

# New clock nets whose wire runs far beyond their pins' box, routed again on their own, twice at most
proc reroute_long_new_clocks {block stage drc_report} {
  set dbu [$block getDbUnitsPerMicron]
  for {set attempt 0} {$attempt < 2} {incr attempt} {
    set long {}
    foreach net [$block getNets] {
      if {[dict exists [base_net_pins] [$net getName]] || ![is_clock_net $net] || [$net getWire] eq "NULL"} continue
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        lassign [iterm_xy $iterm] x y
        lappend xs $x
        lappend ys $y
      }
      if {[llength $xs] < 2} continue
      set box [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set length [[$net getWire] getLength]
      if {$length > 2.5 * $box + 100 * $dbu} { lappend long [list $net $box $length] }
    }
    if {![llength $long]} break
    global_route -start_incremental
    foreach entry $long {
      lassign $entry net box length
      puts [format "ECO %s: new clock net %s has %.0f um of wire for a %.0f um box, routed again" $stage [$net getName] \
        [expr {double($length) / $dbu}] [expr {double($box) / $dbu}]]
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 1
  }
}

proc release_base_cells {block} {
  dict for {name kept} $::touch_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setDoNotTouch $kept }
  }
}

# Worst setup and hold slack and their totals at every corner
proc timing_summary {label} {
  set lines {}
  foreach corner $::eco_corners {
    set scene [sta::find_scene $corner]
    foreach {check kind} {setup max hold min} {
      lappend lines [format "%s %s %s wns %.3f tns %.3f" $label $corner $check \
        [expr {[sta::worst_slack_scene $scene $kind] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene $kind] * 1e9}]]
    }
  }
  foreach line $lines { puts $line }
  return $lines
}

proc append_figures {lines} {
  set handle [open [file join $::eco_work figures.txt] a]
  foreach line $lines { puts $handle $line }
  close $handle
}

proc write_stage {name} {
  write_db [stage_db $name]
  puts "ECO: wrote [stage_db $name]"
}

# Parasitics of the routed wires as sign-off takes them. The kit's rules hold one model, so each
# corner reads the nominal extraction with its capacitance scaled through the SPEF's unit.
set ::wire_cap_scale {slow 1.12 typ 1.0 fast 0.88}
proc signoff_parasitics {spef} {
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner X
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_scaled_spef $spef [file rootname $spef]
}

# A nominal SPEF read at every corner with its capacitance scaled, the copies written as PREFIX.CORNER.spef
proc read_scaled_spef {spef prefix} {
  set handle [open $spef]
  set text [read $handle]
  close $handle
  set unit [string first "\n*C_UNIT 1 PF\n" $text]
  if {$unit < 0 || [string first "\n*C_UNIT " $text [expr {$unit + 1}]] >= 0} { error "ECO: $spef does not give its capacitance as one *C_UNIT 1 PF line" }
  foreach corner $::eco_corners {
    if {![dict exists $::wire_cap_scale $corner]} { error "ECO: no wire capacitance scale for corner $corner" }
    set scaled "$prefix.$corner.spef"
    set handle [open $scaled w]
    puts -nonewline $handle [string replace $text [expr {$unit + 1}] [expr {$unit + 12}] "*C_UNIT [dict get $::wire_cap_scale $corner] PF"]
    close $handle
    read_spef -corner $corner $scaled
  }
}

# The clock slew limit of sign-off on every clock pin, judged at each corner with the others
proc limit_clock_slew {} {
  set_max_transition 0.150 -clock_path [all_clocks]
}

proc is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} { return 1 }
  foreach iterm [input_loads $net] {
    if {[is_clock_pin [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]} { return 1 }
  }
  return 0
}

# Where a buffer beside a driver goes: at a cell, or out of an SRAM's pin edge past its halo
proc beside_pin {iterm} {
  lassign [iterm_xy $iterm] x y
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} { return [list $x $y] }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set away [expr {round(([flow_setting MACRO_HALO_PINS] + 2) * $dbu)}]
  set y [expr {abs($y - [$box yMin]) < abs($y - [$box yMax]) ? [$box yMin] - $away : [$box yMax] + $away}]
  list $x $y
}

# Worst slew at a pin at one corner, from the timer's own report
proc corner_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -corner $corner -digits 4 $pin
  set text [sta::redirect_string_end]
  set values [regexp -all -inline {\d+\.\d+} $text]
  if {![llength $values]} { error "ECO: no slew at $pin at $corner in: $text" }
  tcl::mathfunc::max {*}$values
}

# Worst typical slew on a clock net: at its driver and at every load
proc net_typ_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set worst [expr {max($worst, [corner_slew [iterm_name $iterm] typ])}]
  }
  return $worst
}
