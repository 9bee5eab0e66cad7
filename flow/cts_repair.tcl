# Early SRAM clocks, trunk rules and timing repair on the built tree

# Constraints again, so that the port budgets follow the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]

proc lib_cell_of {inst} {
  lindex [get_lib_cells */[[$inst getMaster] getName]] 0
}

proc is_repeater {inst} {
  set cell [lib_cell_of $inst]
  expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Nets of a clock's tree, from its root through buffers and inverters down to its clock gates
proc tree_nets {root} {
  set found [list $root]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      if {![$iterm isInputSignal] || ![is_repeater [$iterm getInst]]} continue
      set next [output_net [$iterm getInst]]
      if {$next ne "NULL"} { lappend found $next }
    }
  }
  return $found
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Lead of each SRAM clock over the registers that feed the SRAM and capture its read data
foreach pin $::sram_clock_pins {
  set cell [$pin instance]
  set registers [concat \
    [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -only_cells] \
    [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -only_cells]]
  set arrivals {}
  foreach clock_pin [get_pins -of_objects $registers -filter "is_register_clock == 1"] {
    set arrival [get_property $clock_pin arrival_max_rise]
    if {[get_full_name [$clock_pin instance]] ne [get_full_name $cell] && [string is double -strict $arrival] && abs($arrival) < 1e3} {
      lappend arrivals $arrival
    }
  }
  set arrival [get_property $pin arrival_max_rise]
  puts [format "Early SRAM clock: %s at %.3f ns, %.3f ns ahead of its %d registers" \
    [get_full_name $pin] $arrival [expr {[mean $arrivals] - $arrival}] [llength $arrivals]]
}

# A clock net that drives registers straight from a port or a clock gate gets a buffer, since a
# clock without a tree fails the sign-off clock checks
set leaf_nets {}
foreach clock_pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $clock_pin] getNet]
  if {$net ne "NULL"} { dict set leaf_nets [$net getName] $net }
}
dict for {name net} $leaf_nets {
  set driver [driver_of $net]
  if {$driver ne "NULL" && [is_repeater [$driver getInst]]} continue

  # A spare register's clock is tied low and has no tree to join
  if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue

  insert_buffer -net $name -buffer_cell sg13g2_buf_8 -buffer_name clock_leaf_buffer -net_name clock_leaf
  puts "Clock net $name drove registers without a tree: buffered"
}

# Trunk nets, those that reach no register or macro clock pin, get twice the spacing
create_ndr -name clock_trunk -spacing *2
set trunks 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set root [[$block findBTerm [get_full_name $source]] getNet]
    foreach net [tree_nets $root] {
      if {[dict exists $leaf_nets [$net getName]] || [llength [$net getITerms]] < 2} continue
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunks
    }
  }
}
puts "Clock trunk nets with wide spacing: $trunks"

# A later release's own step on the built tree, ahead of timing repair
if {[info exists ::env(CTS_BEFORE_REPAIR_TCL)]} {
  source $::env(CTS_BEFORE_REPAIR_TCL)
}

# Setup and hold repair at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
