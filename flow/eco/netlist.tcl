# The new logic of the release netlist: its cells, the links between them, and what each link to
# the 1.0 logic reads or reaches. Synthesis may leave buffers and inverters of its own outside the
# new units, so every link is traced through them to its true source and its true loads.

source [file join [file dirname [info script]] common.tcl]

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_libraries
read_verilog $::env(ECO_NETLIST)
link_design [flow_setting DESIGN_NAME]
set block [ord::get_db_block]

# The new units: one at the top, and one in each SRAM wrapper beside its macro
set new_prefixes [list "$::eco_unit."]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set wrapper [join [lrange [split [$inst getName] .] 0 end-1] .]
  if {$wrapper eq ""} { error "ECO netlist: macro [$inst getName] sits at the top, outside a wrapper" }
  lappend new_prefixes "$wrapper.$::eco_unit."
}

set cells {}
foreach inst [$block getInsts] {
  if {[is_new [$inst getName]]} { lappend cells [list [$inst getName] [[$inst getMaster] getName]] }
}
foreach prefix $new_prefixes {
  set count [llength [lmap cell $cells { expr {[string first $prefix [lindex $cell 0]] == 0 ? 1 : [continue]} }]]
  if {!$count} { error "ECO netlist: no cell begins with $prefix" }
  puts "ECO netlist: $count cells in $prefix"
}

proc is_old_repeater {inst} {
  expr {![is_new [$inst getName]] && ![[$inst getMaster] isBlock] && [is_repeater $inst]}
}

proc pin_entry {iterm parity} {
  set inst [$iterm getInst]
  list inst [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [is_new [$inst getName]] $parity
}

proc driver_entry {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  set driver [driver_iterm $net]
  if {$driver eq "NULL"} { error "ECO netlist: net [$net getName] has no driver" }
  pin_entry $driver 0
}

# Source of a net, back through the old buffers and inverters, with its count of inversions
proc source_of {net} {
  set parity 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![is_old_repeater [$driver getInst]]} break
    set parity [expr {$parity ^ [is_inverter [$driver getInst]]}]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  list $net $parity
}

# Loads of a net, on through the old buffers and inverters, and the output ports it reaches
proc loads_of {net parity} {
  set found {}
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[is_old_repeater $inst]} {
      set next [[output_iterm $inst] getNet]
      if {$next ne "NULL"} { set found [concat $found [loads_of $next [expr {$parity ^ [is_inverter $inst]}]]] }
    } else {
      lappend found [pin_entry $iterm $parity]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} { lappend found [list port [$bterm getName] {} {} 0 $parity] }
  }
  return $found
}

# Registers and output ports that old logic carries a set of pins to, within a few gates
proc reached_from {iterms} {
  set reached {}
  set seen {}
  set queue $iterms
  for {set index 0} {$index < [llength $queue] && $index < 20000} {incr index} {
    set iterm [lindex $queue $index]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_new [$inst getName]] || [[$inst getMaster] isBlock]} continue
    if {[is_flop_master $master] || [string match sg13g2_dl* $master]} {
      dict set reached [register_base [$inst getName]] 1
      continue
    }
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    set out [output_iterm $inst]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    foreach bterm [[$out getNet] getBTerms] { dict set reached "port:[$bterm getName]" 1 }
    foreach load [input_loads [$out getNet]] { lappend queue $load }
  }
  lsort [dict keys $reached]
}

# Registers and input ports behind an old gate, back to the first register on each path
proc cone_of {net} {
  set found {}
  set seen {}
  set queue [list $net]
  for {set index 0} {$index < [llength $queue] && $index < 2000} {incr index} {
    set current [lindex $queue $index]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { dict set found "port:[$bterm getName]" 1 }
    }
    set driver [driver_iterm $current]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    if {[is_flop_master [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      dict set found [register_base [$inst getName]] 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
  }
  lsort [dict keys $found]
}

# Whether a new output depends on a new register, back through the new gates
proc sequential {net} {
  set seen {}
  set queue [list $net]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set driver [driver_iterm [lindex $queue $index]]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![is_new [$inst getName]] || [dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    if {[is_flop_master [[$inst getMaster] getName]]} { return 1 }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
  }
  return 0
}

# Nets that new cells drive: their new and macro loads, and what their old loads reach
set driven {}
foreach entry $cells {
  set inst [$block findInst [lindex $entry 0]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set loads {}
    set outside {}
    foreach load [loads_of $net 0] {
      lassign $load kind name pin master new parity
      if {$kind eq "inst" && ($new || [[[ord::get_db] findMaster $master] isBlock])} {
        lappend loads $load
      } else {
        lappend outside $load
      }
    }
    set reach {}
    set kind ""
    if {[llength $outside]} {
      set terms [lmap load $outside { expr {[lindex $load 0] eq "inst" ? [[$block findInst [lindex $load 1]] findITerm [lindex $load 2]] : [continue]} }]
      set reach [concat [reached_from $terms] [lmap load $outside { expr {[lindex $load 0] eq "port" ? "port:[lindex $load 1]" : [continue]} }]]
      set parities [lsort -unique [lmap load $outside { lindex $load 5 }]]
      set kind [list [expr {[sequential $net] ? "sequential" : "combinational"}] $parities]
    }
    dict set driven [$net getName] [list [pin_entry $iterm 0] $loads $reach $kind]
  }
}

# Inputs of new cells: each traced to its source, a new cell or the 1.0 logic
set links {}
set boundary {}
foreach entry $cells {
  set inst [$block findInst [lindex $entry 0]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    lassign [source_of [$iterm getNet]] net parity
    set load [pin_entry $iterm $parity]
    if {[dict exists $driven [$net getName]]} {
      dict lappend links [$net getName] $load
    } else {
      dict lappend boundary [$net getName] $load
    }
  }
}

# Each source in the 1.0 logic with its new loads, macro pins, some old loads for finding its tree,
# and for a gate the registers behind it and the ports it drives
set sources {}
dict for {name new_loads} $boundary {
  set net [$block findNet $name]
  set driver [driver_entry $net]
  set macro_loads {}
  set old_loads {}
  set old_count 0
  set ports {}
  foreach load [loads_of $net 0] {
    lassign $load kind inst_name pin master new parity
    if {$kind eq "port"} {
      lappend ports [list $inst_name $parity]
    } elseif {[[[ord::get_db] findMaster $master] isBlock]} {
      lappend macro_loads $load
    } elseif {!$new && [incr old_count] <= 64} {
      lappend old_loads $load
    }
  }
  set cone {}
  if {[lindex $driver 0] eq "inst" && ![is_flop_master [lindex $driver 3]] && ![is_tie_master [lindex $driver 3]]} {
    set cone [cone_of $net]
  }
  lappend sources [list $name $driver $new_loads $macro_loads $old_loads $old_count $cone $ports]
}

set new_nets {}
dict for {name entry} $driven {
  lassign $entry driver macro_loads reach kind
  set loads [concat $macro_loads [expr {[dict exists $links $name] ? [dict get $links $name] : {}}]]
  lappend new_nets [list $name $driver $loads $reach $kind]
}

# Registers of the release netlist outside the new units, for the check against 1.0
set registers {}
foreach inst [$block getInsts] {
  if {[is_new [$inst getName]] || ![is_flop_master [[$inst getMaster] getName]]} continue
  lappend registers [list [$inst getName] [[$inst getMaster] getName]]
}

set handle [open [file join $::eco_work new_logic.tcl] w]
puts $handle "set new_prefixes [list $new_prefixes]"
puts $handle "set new_cells [list $cells]"
puts $handle "set new_nets [list $new_nets]"
puts $handle "set boundary_sources [list $sources]"
puts $handle "set release_registers [list $registers]"
close $handle
set outward [llength [lmap entry $new_nets { expr {[llength [lindex $entry 3]] ? 1 : [continue]} }]]
puts "ECO netlist: [llength $cells] new cells, [llength $new_nets] nets that they drive ($outward reach the 1.0 logic), [llength $sources] sources in the 1.0 logic"
