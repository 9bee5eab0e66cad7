# New logic into the routed 1.0 layout: ties of the BIST pins out, new cells and nets in, boundary
# nets joined to the 1.0 nets that carry the same signals, and the named edits

source [file join [file dirname [info script]] common.tcl]

load_stage $::env(ECO_BASE)/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Release 1.0 as it stands: cells, net connections and timing on its own parasitics
set handle [open [file join $::eco_work base_cells.txt] w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  puts $handle [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
close $handle
set handle [open [file join $::eco_work base_nets.txt] w]
set base_nets {}
foreach net [$block getNets] {
  dict set base_nets [$net getName] 1
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  puts $handle [list [$net getName] [lsort [concat [lmap iterm [$net getITerms] { iterm_name $iterm }] [lmap bterm [$net getBTerms] { $bterm getName }]]] \
    [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]]
}
close $handle
read_spef $::env(ECO_BASE)/6_final.spef
file delete [file join $::eco_work figures.txt]
append_figures [timing_summary before]

remove_fillers
load_new_logic
set scan_master [$db findMaster [flow_setting SCAN_CELL]]
set reset_pins {RESET_B}

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}
proc plain_name {name} {
  string map {\\[ [ \\] ]} $name
}

proc new_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL"} { error "ECO logic: net $name already stands in the 1.0 layout" }
  odb::dbNet_create [ord::get_db_block] $name
}

# A pending net gathers the new loads of a clock or of a buffered net, such as a reset or scan_en,
# until the clock stage hangs them on that tree beside their cells
proc pending_net {kind root} {
  set key "$kind [$root getName]"
  if {![dict exists $::pending $key]} {
    set net [odb::dbNet_create [ord::get_db_block] [counted_name "${kind}_pending"]]
    odb::dbStringProperty_create $net eco_kind $kind
    odb::dbStringProperty_create $net eco_root [$root getName]
    dict set ::pending $key $net
  }
  dict get $::pending $key
}
set pending {}

# The net behind a port's own cell, or the port net if it has none
proc behind_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "ECO logic: no port $name in the 1.0 layout" }
  set net [$bterm getNet]
  set loads [input_loads $net]
  if {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]] && ![is_inverter [[lindex $loads 0] getInst]]} {
    return [[output_iterm [[lindex $loads 0] getInst]] getNet]
  }
  return $net
}

# The topmost net that the 1.0 loads of a release net share, traced up through buffers
proc net_by_loads {loads pin_filter} {
  set block [ord::get_db_block]
  set roots {}
  foreach load $loads {
    lassign $load kind name pin master new
    if {$kind ne "inst" || $new || ($pin_filter ne "" && $pin ni $pin_filter)} continue
    set inst [find_register $block $name]
    if {$inst eq "NULL"} { set inst [$block findInst $name] }
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm $pin] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
      set driver [driver_iterm $net]
      if {$driver eq "NULL" || ![is_repeater [$driver getInst]] || [is_inverter [$driver getInst]]} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net ne "NULL"} { dict incr roots [$net getName] }
  }
  if {[dict size $roots] != 1} { return NULL }
  $block findNet [lindex [dict keys $roots] 0]
}

# The macros that a new cell drives directly, by the release netlist
set drives_macro {}
foreach entry $new_nets {
  lassign $entry name driver loads
  foreach load $loads {
    if {[[$db findMaster [lindex $load 3]] isBlock]} { dict lappend drives_macro [lindex $driver 1] [lindex $load 1] }
  }
}

# Ties of the BIST pins: every A_BIST pin of every macro, each held by a tie cell of its own
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set ties_removed 0
set removed_names {}
set untied {}
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {![string match A_BIST_* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [driver_iterm $net]}]
    set inputs [expr {$driver eq "NULL" ? {} : [lmap term [[[$driver getInst] getMaster] getMTerms] { expr {[$term getIoType] eq "INPUT" && [$term getSigType] eq "SIGNAL" ? $term : [continue]} }]}]
    if {$driver eq "NULL" || [llength $inputs] || [llength [$net getITerms]] != 2} {
      lappend untied [iterm_name $iterm]
      continue
    }
    lappend removed_names [[$driver getInst] getName]
    odb::dbInst_destroy [$driver getInst]
    $iterm disconnect
    odb::dbNet_destroy $net
    incr ties_removed
  }
}
if {[llength $untied]} { error "ECO logic: [llength $untied] BIST pins not held by a tie cell of their own: [lrange $untied 0 9]" }
set handle [open [file join $::eco_work removed_cells.txt] w]
foreach name $removed_names { puts $handle $name }
close $handle
puts "ECO logic: $ties_removed tie cells of BIST pins removed"

# New cells, flops as scan flops
set created 0
foreach entry $new_cells {
  lassign $entry name master_name
  if {[$block findInst $name] ne "NULL"} { error "ECO logic: new cell $name already stands in the 1.0 layout" }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "ECO logic: no cell $master_name for $name" }
  if {[string match sg13g2_dfrbpq_* $master_name]} { set master $scan_master }
  odb::dbInst_create $block $master $name
  incr created
}
puts "ECO logic: $created new cells"

# Nets that new cells drive, joined straight to the new cells and macro pins that they reach
# through the release netlist's own buffers
set new_net_of {}
foreach entry $new_nets {
  lassign $entry name driver loads
  # Top-level names of the release netlist, such as _0177_, may stand for other nets in 1.0
  set db_net_name [expr {[is_new $name] && [$block findNet $name] eq "NULL" ? $name : "bist_net_$name"}]
  set net [new_net $db_net_name]
  dict set new_net_of $name $net
  foreach load [concat [list $driver] $loads] {
    lassign $load kind inst_name pin master new parity
    if {$parity} { error "ECO logic: $inst_name/$pin takes $name inverted, through the release netlist's own inverters" }
    [[$block findInst $inst_name] findITerm $pin] connect $net
  }
}

# Outputs of the new logic into 1.0 logic, each named by what it reaches
set sram_wrappers [lmap prefix [lrange $new_prefixes 1 end] { plain_name [string range $prefix 0 end-[string length ".$::eco_unit."]] }]
source [file join $::eco_dir edits.tcl]
proc matches {reach patterns} {
  foreach item $reach {
    set hit 0
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] [plain_name $item]]} { set hit 1 }
    }
    if {!$hit} { return 0 }
  }
  expr {[llength $reach] > 0}
}
set problems {}
set signal_net {}
set claimed {}
foreach entry $eco_signals {
  lassign $entry signal patterns kind
  set found {}
  foreach net_entry $new_nets {
    lassign $net_entry name driver loads reach net_kind
    if {![llength $reach] || ![matches $reach $patterns]} continue
    if {$kind ne "any" && [lindex $net_kind 0] ne $kind} continue
    lappend found $name
  }
  if {[llength $found] != 1} {
    lappend problems "signal $signal matches [llength $found] outputs of the new logic: $found"
    continue
  }
  dict set signal_net $signal [dict get $new_net_of [lindex $found 0]]
  dict lappend claimed [lindex $found 0] $signal
}
foreach net_entry $new_nets {
  lassign $net_entry name driver loads reach
  if {[llength $reach] && ![dict exists $claimed $name]} { lappend problems "output $name of [lrange $driver 1 2] reaches [lrange $reach 0 3] by no edit" }
  if {[dict exists $claimed $name] && [llength [dict get $claimed $name]] > 1} { lappend problems "output $name is named [dict get $claimed $name]" }
}

# Inputs of the new logic from old gates, each named by the registers behind it or the port it drives
set source_name {}
foreach entry $eco_sources {
  lassign $entry signal how what
  set found {}
  foreach source_entry $boundary_sources {
    lassign $source_entry name driver new_loads macro_loads old_loads old_count cone ports
    if {[lindex $driver 0] ne "inst" || [is_flop_master [lindex $driver 3]] || [is_tie_master [lindex $driver 3]]} continue
    switch $how {
      cone { set hit [expr {[lsort [lmap item $cone { plain_name $item }]] eq [lsort $what]}] }
      port { set hit [expr {$what in [lmap port $ports { lindex $port 0 }]}] }
      default { error "ECO edit: source $signal is found by '$how'" }
    }
    if {$hit} { lappend found $name }
  }
  if {[llength $found] != 1} {
    lappend problems "source $signal matches [llength $found] gates of the release netlist: $found"
    continue
  }
  dict set source_name [lindex $found 0] $signal
}

proc register_of {name} {
  set inst [find_register [ord::get_db_block] [db_name $name]]
  if {$inst eq "NULL" || ![is_flop_master [[$inst getMaster] getName]]} { error "ECO edit: no register $name in the 1.0 layout" }
  return $inst
}

proc is_scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SCD"} { return 1 }
  set inst [$iterm getInst]
  if {![is_repeater $inst] || [is_inverter $inst]} { return 0 }
  set loads [input_loads [[output_iterm $inst] getNet]]
  if {![llength $loads]} { return 0 }
  foreach load $loads {
    if {![is_scan_only $load]} { return 0 }
  }
  return 1
}

# Registers of the release netlist that 1.0 lacks: only those that the edits add may be missing
set planned_registers [lmap entry $eco_registers { lindex $entry 0 }]
set missing {}
foreach entry $release_registers {
  lassign $entry name master
  if {[find_register $block $name] ne "NULL"} continue
  set base [plain_name [register_base $name]]
  if {$base ni $planned_registers} { lappend missing $base }
}
puts "ECO logic: [llength $release_registers] registers of the release netlist outside the new units, [llength $planned_registers] added by the edits, [llength $missing] others missing from 1.0: $missing"
# Such a register that no new cell reads is left to the equivalence check, which pairs merged
# registers
append_figures [list "registers of the release netlist missing from 1.0 beside the added ones: [llength $missing] $missing"]

if {[llength $problems]} {
  puts "ECO logic: [llength $problems] links of the new logic the ECO cannot make:"
  foreach problem $problems { puts "  $problem" }
  error "ECO logic: [llength $problems] links of the new logic are neither named nor found"
}

# The net of an edit input
set edit_nets {}
set gate_out {}
proc input_net {signal old self} {
  set block [ord::get_db_block]
  if {$signal eq "old"} { return $old }
  if {$signal eq "self"} { return $self }
  if {[string match Q:* $signal]} { return [[[register_of [string range $signal 2 end]] findITerm Q] getNet] }
  if {[string match gate:* $signal]} {
    set gate [$block findInst [db_name [string range $signal 5 end]]]
    if {$gate eq "NULL"} { error "ECO edit: no edit gate [string range $signal 5 end]" }
    return [[output_iterm $gate] getNet]
  }
  if {[string match macro:* $signal]} {
    lassign [split [string range $signal 6 end] :] wrapper pin
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string first "[db_name $wrapper]." [$inst getName]] == 0} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "ECO edit: [llength $found] macros in $wrapper" }
    set iterm [[lindex $found 0] findITerm $pin]
    if {[$iterm getNet] eq "NULL"} { $iterm connect [odb::dbNet_create $block "[[lindex $found 0] getName]_[string map {[ _ ] _} $pin]"] }
    return [$iterm getNet]
  }
  if {![dict exists $::signal_net $signal]} { error "ECO edit: $signal is no named output of the new logic" }
  dict get $::signal_net $signal
}

# Edits applied
foreach entry $eco_edits {
  lassign $entry gate_name master_name target inputs
  set gate [odb::dbInst_create $block [$db findMaster $master_name] [db_name $gate_name]]
  set out [output_iterm $gate]
  lassign $target where reference
  set old NULL
  switch $where {
    D {
      set d [[register_of $reference] findITerm D]
      set old [$d getNet]
      set net [odb::dbNet_create $block "[db_name $gate_name]_net"]
      $d disconnect
      $d connect $net
    }
    Q {
      set old [[[register_of $reference] findITerm Q] getNet]
      set net [odb::dbNet_create $block "[db_name $gate_name]_net"]
      # A scan input behind a repeater that also drives functional loads comes onto Q itself, so
      # that the chain does not pass the gate
      set queue [list [list $old 0]]
      for {set index 0} {$index < [llength $queue]} {incr index} {
        lassign [lindex $queue $index] current inversions
        foreach load [input_loads $current] {
          set inst [$load getInst]
          if {[[$load getMTerm] getName] eq "SCD" && $index > 0 && !$inversions} {
            $load disconnect
            $load connect $old
          } elseif {[is_repeater $inst] && ![is_scan_only $load]} {
            lappend queue [list [[output_iterm $inst] getNet] [expr {($inversions + [is_inverter $inst]) % 2}]]
          }
        }
      }
      set moved 0
      foreach load [input_loads $old] {
        if {[is_scan_only $load]} continue
        $load disconnect
        $load connect $net
        incr moved
      }
      foreach bterm [$old getBTerms] {
        $bterm disconnect
        $bterm connect $net
        incr moved
      }
      if {!$moved} { error "ECO edit: $reference has no functional load" }
    }
    net {
      set net [new_net "[db_name $gate_name]_net"]
      dict set edit_nets $reference $net
    }
    default { error "ECO edit: $gate_name goes to '$where'" }
  }
  $out connect $net
  foreach {pin signal} $inputs {
    set iterm [$gate findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO edit: $master_name has no pin $pin" }
    $iterm connect [input_net $signal $old NULL]
  }
}
puts "ECO logic: [llength $eco_edits] edits"

# Registers that 1.0 lacks, by their names in the release netlist, each with its gate and a tie for
# its reset
set added_registers {}
foreach entry $eco_registers {
  lassign $entry reference master_name inputs
  set found [lmap register $release_registers { expr {[plain_name [register_base [lindex $register 0]]] eq $reference ? [lindex $register 0] : [continue]} }]
  if {[llength $found] != 1} { error "ECO edit: [llength $found] registers $reference in the release netlist" }
  set name [lindex $found 0]
  set register [odb::dbInst_create $block $scan_master $name]
  set q [odb::dbNet_create $block "[db_name $reference]_q"]
  [$register findITerm Q] connect $q
  set gate [odb::dbInst_create $block [$db findMaster $master_name] "[db_name $reference]_bist_mux"]
  set d [odb::dbNet_create $block "[db_name $reference]_d"]
  [output_iterm $gate] connect $d
  [$register findITerm D] connect $d
  foreach {pin signal} $inputs {
    [$gate findITerm $pin] connect [input_net $signal NULL $q]
  }
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] [counted_name tie]]
  set tie_net [odb::dbNet_create $block "[$tie getName]_net"]
  [$tie findITerm L_HI] connect $tie_net
  [$register findITerm RESET_B] connect $tie_net
  [$register findITerm CLK] connect [pending_net clock [behind_port core_clk]]
  lappend added_registers $register
}
puts "ECO logic: [llength $added_registers] registers added"

# Inputs of the new logic, each joined to the 1.0 net that carries its signal
set clock_roots {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} { dict set clock_roots [get_full_name $source] 1 }
  }
}
proc tree_below {net} {
  expr {[llength [lmap entry [tree_nets $net] { expr {[lindex $entry 1] ? [continue] : 1} }]] > 1}
}
set kinds {}
foreach entry $boundary_sources {
  lassign $entry name driver new_loads macro_loads old_loads old_count cone ports
  lassign $driver kind driver_name driver_pin driver_master
  # Macro pins whose tie has gone
  set loads $new_loads
  foreach load $macro_loads {
    if {[[[$block findInst [lindex $load 1]] findITerm [lindex $load 2]] getNet] eq "NULL"} { lappend loads $load }
  }
  set clocked [lmap load $loads { expr {[is_clock_pin [lindex $load 3] [lindex $load 2]] ? $load : [continue]} }]
  set resets [lmap load $loads { expr {[lindex $load 2] in $reset_pins ? $load : [continue]} }]
  set root NULL
  set tree 0
  if {[dict exists $source_name $name]} {
    set signal [dict get $source_name $name]
    set how source
    if {[dict exists $edit_nets $signal]} {
      set root [dict get $edit_nets $signal]
    } else {
      # The net into the port cell of the output port that the gate drives, at its polarity
      set port [lindex [lsearch -inline -index 0 $eco_sources $signal] 2]
      set parity [lindex [lsearch -inline -index 0 $ports $port] 1]
      set port_cell [[driver_iterm [[$block findBTerm $port] getNet]] getInst]
      set root [[$port_cell findITerm A] getNet]
      set loads [lmap load $loads { lreplace $load 5 5 [expr {[lindex $load 5] ^ $parity}] }]
    }
  } elseif {$kind eq "port"} {
    set how [expr {[dict exists $clock_roots $driver_name] ? "clock" : "port"}]
    set root [behind_port $driver_name]
    set tree [expr {$how eq "port" && [tree_below $root]}]
  } elseif {[is_tie_master $driver_master]} {
    set how constant
  } elseif {[is_flop_master $driver_master]} {
    set how register
    set register [find_register $block $driver_name]
    if {$register ne "NULL"} {
      set root [[$register findITerm $driver_pin] getNet]
      set tree [tree_below $root]
    }
  } elseif {[llength $clocked] && [llength $clocked] == [llength $loads]} {
    set how clock
    set root [net_by_loads $old_loads {}]
  } elseif {[llength $resets] && [llength $resets] == [llength $loads]} {
    set how reset
    set root [net_by_loads $old_loads $reset_pins]
    set tree 1
  } else {
    set how unknown
  }
  if {$how eq "unknown" || ($how ne "constant" && $root eq "NULL")} {
    error "ECO logic: input $name of the new logic, driven by [lrange $driver 1 3], is $how with no 1.0 net ([llength $loads] new loads)"
  }
  dict incr kinds $how

  foreach load $loads {
    lassign $load - inst_name pin master new parity
    if {$parity} { error "ECO logic: $inst_name/$pin takes $name inverted" }
    set iterm [[$block findInst $inst_name] findITerm $pin]
    if {$how eq "constant"} {
      set tie [odb::dbInst_create $block [$db findMaster $driver_master] [counted_name tie]]
      set net [odb::dbNet_create $block "[$tie getName]_net"]
      [$tie findITerm $driver_pin] connect $net
      $iterm connect $net
    } elseif {$load in $clocked || $how eq "clock"} {
      # The macro's own clock pins, and the gate of the latch that drives its BIST enable, take the
      # macro's clock net; registers at its pins hang on the tree like any other
      set macro_names {}
      if {[dict exists $drives_macro $inst_name] && ![is_flop_master $master]} { set macro_names [dict get $drives_macro $inst_name] }
      if {[[[$iterm getInst] getMaster] isBlock]} { set macro_names [list $inst_name] }
      if {[llength [lsort -unique $macro_names]] == 1} {
        set macro [$block findInst [lindex $macro_names 0]]
        $iterm connect [[$macro findITerm A_CLK] getNet]
      } else {
        $iterm connect [pending_net clock $root]
      }
    } elseif {$tree} {
      $iterm connect [pending_net tree $root]
    } elseif {[odb::dbStringProperty_find $root eco_kind] eq "NULL" && ![string match bist_* [$root getName]] && [dict exists $::base_nets [$root getName]]} {
      # A 1.0 net: the new loads go behind a buffer of their own, so that repair can drive them
      $iterm connect [pending_net branch $root]
    } else {
      $iterm connect $root
    }
  }
}
puts "ECO logic: boundary nets by kind: $kinds"

# Scan enables of the new flops on the scan_en tree
set scan_root [behind_port scan_en]
set scan_flops 0
foreach inst [concat [lmap entry $new_cells { $block findInst [lindex $entry 0] }] $added_registers] {
  if {[$inst getMaster] ne $scan_master} continue
  [$inst findITerm SCE] connect [pending_net tree $scan_root]
  incr scan_flops
}
puts "ECO logic: $scan_flops new scan flops"

# Every BIST pin driven, and A_BIST_CLK on its macro's A_CLK net
set open {}
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match A_BIST_* $pin]} continue
    if {[$iterm getNet] eq "NULL"} { lappend open [iterm_name $iterm] }
    if {$pin eq "A_BIST_CLK" && [$iterm getNet] ne [[$macro findITerm A_CLK] getNet]} { lappend open "[iterm_name $iterm] off A_CLK" }
  }
}
if {[llength $open]} { error "ECO logic: [llength $open] BIST pins left open: [lrange $open 0 9]" }

# Every signal pin of a new cell connected, but the scan data of the flops
set loose {}
foreach entry $new_cells {
  set inst [$block findInst [lindex $entry 0]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] ne "NULL"} continue
    if {[[$iterm getMTerm] getName] eq "SCD"} continue
    if {[$iterm isOutputSignal]} continue
    lappend loose [iterm_name $iterm]
  }
}
if {[llength $loose]} { error "ECO logic: [llength $loose] inputs of new cells unconnected: [lrange $loose 0 9]" }

global_connect
append_figures [list "ties removed $ties_removed" "new cells $created" "edits [llength $eco_edits]" "boundary $kinds"]
write_stage eco_2_logic
