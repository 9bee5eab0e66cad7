# Release 2.3's bypass in metal: each new cell of the change bound to a free spare of its type on
# release 2.2's routed database, and only connections changed

set work $::env(BYPASS_WORK)
set platform $::env(PLATFORM_DIR)
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_db [file join $::env(BYPASS_BASE) 6_final.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock slews of the base at the slow corner, for the choice of taps
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(BYPASS_SDC_DIR)/fenite_ric_dual_lane.func.sdc
set_propagated_clock [all_clocks]

# No net may drive more than the library's default fanout
set max_loads 8

source [file join [file dirname [info script]] common.tcl]
set touched {}

# Every cell of the base and its place, for the finishing stage to hold the ECO to
set handle [open [file join $work bypass_base_cells.txt] w]
foreach inst [$block getInsts] {
  puts $handle [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
close $handle

# Every net that carries the same signal as net through buffers and inverter pairs, from the head of
# its tree
proc repeater_kind {inst} {
  if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind]} { return $kind }
  return ""
}

proc copies {net} {
  set inverted 0
  while {1} {
    set from [driver $net]
    if {$from eq "NULL" || [repeater_kind [$from getInst]] eq ""} break
    set input [[$from getInst] findITerm A]
    if {[$input getNet] eq "NULL"} break
    if {[repeater_kind [$from getInst]] eq "inv"} { set inverted [expr {!$inverted}] }
    set net [$input getNet]
  }
  set found [list $net $inverted]
  set nets {}
  for {set index 0} {$index < [llength $found]} {incr index 2} {
    lassign [lrange $found $index [expr {$index + 1}]] net inverted
    if {!$inverted} { lappend nets $net }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set kind [repeater_kind [$iterm getInst]]
      set next [output_net [$iterm getInst]]
      if {$kind eq "" || $next eq "NULL"} continue
      lappend found $next [expr {$kind eq "inv" ? !$inverted : $inverted}]
    }
  }
  return $nets
}

# The copy of a signal with room for more loads nearest to a point, by its nearest pin
proc nearest_copy {net point {room 1}} {
  set best NULL
  set best_distance 1e18
  foreach copy [copies $net] {
    if {[loads $copy] + $room > $::max_loads} continue
    foreach iterm [$copy getITerms] {
      set d [distance [center [$iterm getInst]] $point]
      if {$d < $best_distance} {
        set best $copy
        set best_distance $d
      }
    }
  }
  if {$best eq "NULL"} { error "bypass edits: no copy of [$net getName] with room for $room loads" }
  return $best
}

# Nets of a clock tree with the port's polarity, through its buffers and inverter pairs
proc clock_nets {port} {
  set found [list [[ord::get_db_block] findNet $port] 0]
  set nets {}
  for {set index 0} {$index < [llength $found]} {incr index 2} {
    lassign [lrange $found $index [expr {$index + 1}]] net inverted
    if {!$inverted} { lappend nets $net }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set kind [repeater_kind [$iterm getInst]]
      set next [output_net [$iterm getInst]]
      if {$kind ne "" && $next ne "NULL"} { lappend found $next [expr {$kind eq "inv" ? !$inverted : $inverted}] }
    }
  }
  return $nets
}

# An inner net of a clock tree, one that feeds only tree buffers and inverters, so that the existing
# leaves and gates keep their loads and their slew and insertion stay as built. A tap's new pin and
# wire raise the slew on every pin of the net. We take the slew's part above an intrinsic 30 ps to
# grow with the net's capacitance, which overstated the first layout's rise (97 to 151 ps estimated
# 164), and keep 25 ps under the limit.
set tap_slew_limit 0.125
set tap_slew_rise 0.010
set wire_cap_per_um 0.0002
set gate_clock_cap 0.005

proc net_capacitance {net} {
  with_output_to_variable text { report_net -digits 4 [get_nets [$net getName]] }
  if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> cap] && ![regexp {Total capacitance: ([0-9.]+)} $text -> cap]} {
    error "bypass edits: no capacitance for [$net getName]"
  }
  return $cap
}

proc net_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || $pin eq "NULL"} { error "bypass edits: no timing pin for [[$iterm getInst] getName]" }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc inner_nets {port} {
  set nets {}
  foreach net [clock_nets $port] {
    set inner 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [repeater_kind [$iterm getInst]] eq ""} { set inner 0 }
    }
    if {!$inner || [loads $net] + 1 > $::max_loads || [llength [$net getBTerms]]} continue
    dict set nets $net [list [net_slew $net] [net_capacitance $net]]
  }
  return $nets
}
set taps [dict create pclk [inner_nets pclk] core_clk [inner_nets core_clk]]

# The tap nearest to a point whose estimated slew stays under the limit: {net distance slew}, or {}
proc clock_tap {port point} {
  set best {}
  dict for {net figures} [dict get $::taps $port] {
    lassign $figures slew cap
    set reach 1e18
    foreach iterm [$net getITerms] {
      set reach [expr {min($reach, [distance [center [$iterm getInst]] $point])}]
    }
    set added [expr {$::gate_clock_cap + $::wire_cap_per_um * $reach / $::dbu}]
    set estimate [expr {$slew + max(0.0, $slew - 0.030) * $added / $cap}]
    if {$estimate > $::tap_slew_limit || $estimate - $slew > $::tap_slew_rise} continue
    if {![llength $best] || $reach < [lindex $best 1]} { set best [list $net $reach $estimate $slew] }
  }
  return $best
}

# Spare modules by number, with their free cells by type
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_m(\d+)_} [$inst getName] -> module]} continue
  dict lappend spares $module $inst
}
proc module_center {module} {
  set xs 0
  set ys 0
  set insts [dict get $::spares $module]
  foreach inst $insts {
    lassign [center $inst] x y
    incr xs $x
    incr ys $y
  }
  list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]
}
set used {}

proc free_spares {module master} {
  lmap inst [dict get $::spares $module] {
    expr {[[$inst getMaster] getName] eq $master && ![dict exists $::used [$inst getName]] ? $inst : [continue]}
  }
}

proc take {inst key} {
  dict set ::used [$inst getName] $key
  dict set ::bound $key $inst
  $inst setDoNotTouch 0
}

# Base signals that the change reads, each found by a pin of the routed database that carries it
set base_pins {
  cfg_valid {u_sequencer.u_shadow_gate.u_cell GATE}
  apply {u_sequencer.u_active_gate.u_cell GATE}
  scan_or_test {u_sequencer.u_status_gate.u_cell SCE}
  shadow_pending {u_sequencer.shadow_pending$_DFFE_PN0P_ Q}
  fill_line0 {u_ingress.in_line[0]$_DFF_P_ Q}
  fill_line1 {u_ingress.in_line[1]$_DFF_P_ Q}
  start_enable_n {u_sequencer._0974_ Y}
  start_enable {u_sequencer._0975_ Y}
  wr_ctrl {u_apb_regs._0908_ Y}
  in_reset {u_apb_regs._0816_ D}
  prst_n {u_apb_regs.req_send$_DFF_PN0_ RESET_B}
  payload_load {u_apb_regs.u_payload_gate.u_cell GATE}
  read_n {u_apb_regs._0824_ X}
  read {u_apb_regs._1027_ A2}
  sel_ctrl_n {u_apb_regs._0907_ Y}
  sel_config {u_apb_regs._0844_ Y}
}
foreach bit {4 5 6 7} {
  dict set base_pins pwdata$bit [list port_input_apb_pwdata_$bit X]
}
foreach bit {4 5 6 7 12} {
  dict set base_pins prdata_next$bit [list "u_apb_regs.apb_prdata\[$bit\]\$_DFF_P_" D]
}
set base_nets {}
dict for {name pin} $base_pins {
  set net [[find_pin {*}$pin] getNet]
  if {$net eq "NULL"} { error "bypass edits: $pin carries no net" }
  dict set base_nets $name $net
}

# The select of each half's stored enable, traced from the register back through its inverter
set selects {}
foreach half {0 1} {
  set net [[find_pin "u_sequencer.half_enable\[$half\]\$_DFFE_PN0P_" D] getNet]
  set inverter [[driver $net] getInst]
  set select [[driver [[$inverter findITerm A] getNet]] getInst]
  set pin [$select findITerm A2]
  if {[lsearch -exact [copies [dict get $base_nets start_enable]] [$pin getNet]] < 0} {
    error "bypass edits: [$select getName]/A2 does not carry start_enable"
  }
  lappend selects $pin
}

# The change as synthesis mapped it onto the spare types: each cell's key, type and the source of
# each input, a base signal (base), another new cell (new) or a constant one (tie1). Each register
# group has its gate's inputs and the clock whose tree it taps.
source $::env(BYPASS_PATCH_CELLS)

# Moved base pins: the read data registers take the new OR terms, and each half's select the kept enable
set named_moves $moves
set moves {}
dict for {name key} $named_moves {
  if {[regexp {^prdata(\d+)$} $name -> bit]} {
    lappend moves [find_pin "u_apb_regs.apb_prdata\[$bit\]\$_DFF_P_" D] $key
  } elseif {[regexp {^select(\d)$} $name -> half]} {
    lappend moves [lindex $selects $half] $key
  } else {
    error "bypass edits: no base pin for the move $name"
  }
}

# Where a cell's signals meet: the pins of base nets and the new cells bound so far
proc signal_points {key} {
  set points {}
  foreach {other master pins} $::cells {
    dict for {pin source} $pins {
      lassign $source kind name
      if {$other eq $key && $kind eq "base"} {
        foreach iterm [[dict get $::base_nets $name] getITerms] { lappend points [center [$iterm getInst]] }
      } elseif {$other eq $key && $kind eq "new" && [dict exists $::bound $name]} {
        lappend points [center [dict get $::bound $name]]
      } elseif {$other ne $key && $kind eq "new" && $name eq $key && [dict exists $::bound $other]} {
        lappend points [center [dict get $::bound $other]]
      }
    }
  }
  foreach {iterm name} $::moves {
    if {$name eq $key} { lappend points [center [$iterm getInst]] }
  }
  return $points
}

proc middle {points} {
  set xs 0
  set ys 0
  foreach point $points {
    incr xs [lindex $point 0]
    incr ys [lindex $point 1]
  }
  list [expr {$xs / [llength $points]}] [expr {$ys / [llength $points]}]
}

# Register groups first: each takes the four flops, the gate and the buffer of one module, the
# module nearest to the group's base signals, to the groups already placed that it reads or feeds and
# to a tap with slew to spare. A slgcp_1 that drives four flops gave 114 to 146 ps at the slow corner
# in the first layout, so the module's buf_4 drives them behind the gate.
set bound {}
set group_taps {}
set tap_lines {}
foreach {group clock pins prefix} $registers {
  set points {}
  for {set bit 0} {$bit < 4} {incr bit} { lappend points {*}[signal_points $group$bit] }
  dict for {pin source} $pins {
    if {[lindex $source 0] eq "base"} {
      foreach iterm [[dict get $base_nets [lindex $source 1]] getITerms] { lappend points [center [$iterm getInst]] }
    }
  }
  set aim [middle $points]
  set best ""
  foreach module [dict keys $spares] {
    if {[llength [free_spares $module sg13g2_sdfrbpq_1]] < 4 || ![llength [free_spares $module sg13g2_slgcp_1]]
        || ![llength [free_spares $module sg13g2_buf_4]]} continue
    set tap [clock_tap $clock [module_center $module]]
    if {![llength $tap]} continue
    set d [distance [module_center $module] $aim]
    set score [expr {$d + [lindex $tap 1]}]
    if {$best eq "" || $score < $best_score} {
      set best $module
      set best_score $score
      set best_distance $d
      set best_tap $tap
    }
  }
  if {$best eq ""} { error "bypass edits: no module for group $group with a tap under $tap_slew_limit ns" }
  take [lindex [free_spares $best sg13g2_slgcp_1] 0] ${group}_gate
  take [lindex [free_spares $best sg13g2_buf_4] 0] ${group}_clock_buffer
  for {set bit 0} {$bit < 4} {incr bit} { take [lindex [free_spares $best sg13g2_sdfrbpq_1] 0] $group$bit }
  dict set group_taps $group [lindex $best_tap 0]
  lassign $best_tap tap reach estimate slew
  lappend tap_lines [format "%s %s %.3f %.3f" $group [$tap getName] $slew $estimate]
  puts [format "ECO bypass: group %s in module m%d, %.0f um from its signals, tap %s %.0f um away, slew %.3f ns, estimated %.3f ns" \
    $group $best [expr {double($best_distance) / $dbu}] [$tap getName] [expr {double($reach) / $dbu}] $slew $estimate]
}

# Then each gate, to the nearest free spare of its type
foreach {key master pins} $cells {
  if {[dict exists $bound $key]} continue
  set aim [middle [signal_points $key]]
  set best NULL
  foreach module [dict keys $spares] {
    foreach inst [free_spares $module $master] {
      set d [distance [center $inst] $aim]
      if {$best eq "NULL" || $d < $best_distance} {
        set best $inst
        set best_distance $d
      }
    }
  }
  if {$best eq "NULL"} { error "bypass edits: no free $master for $key" }
  take $best $key
  puts [format "ECO bypass: %s on %s, %.0f um from its signals" $key [$best getName] [expr {double($best_distance) / $dbu}]]
}

# Output nets of the new cells
set new_nets {}
foreach {key master pins} $cells {
  set inst [dict get $bound $key]
  set net [odb::dbNet_create $block [dict get $outputs $key]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { attach $iterm $net }
  }
  dict set new_nets $key $net
}

# The module's constant one with the fewest loads
proc tie_high {inst} {
  regexp {^spare_m(\d+)_} [$inst getName] -> module
  set best NULL
  foreach tie [dict get $::spares $module] {
    if {[[$tie getMaster] getName] ne "sg13g2_tiehi"} continue
    set net [[$tie findITerm L_HI] getNet]
    if {$best eq "NULL" || [loads $net] < [loads $best]} { set best $net }
  }
  if {$best eq "NULL" || [loads $best] >= $::max_loads} { error "bypass edits: no tie cell with room beside [$inst getName]" }
  return $best
}

set tied {}

# New pins on each base signal, the register groups' gates included
set base_loads {}
foreach {key master pins} $cells {
  dict for {pin source} $pins {
    if {[lindex $source 0] eq "base"} { dict lappend base_loads [lindex $source 1] [[dict get $bound $key] findITerm $pin] }
  }
}
foreach {group clock pins prefix} $registers {
  dict for {pin source} $pins {
    if {[lindex $source 0] eq "base"} { dict lappend base_loads [lindex $source 1] [[dict get $bound ${group}_gate] findITerm $pin] }
  }
}

# Synthesis sees none of the base's loads, so a base signal whose copies lack room for its new pins
# drives them through a free spare buffer near them, which takes one pin of the nearest copy
proc room {net} {
  set room 0
  foreach copy [copies $net] { incr room [expr {max(0, $::max_loads - [loads $copy])}] }
  return $room
}
dict for {name iterms} $base_loads {
  set net [dict get $base_nets $name]
  set free [room $net]
  if {$free >= [llength $iterms]} {
    foreach iterm $iterms { attach $iterm [nearest_copy $net [center [$iterm getInst]]] }
    continue
  }
  set aim [middle [lmap iterm $iterms { center [$iterm getInst] }]]
  set best NULL
  foreach module [dict keys $spares] {
    foreach inst [free_spares $module sg13g2_buf_4] {
      set d [distance [center $inst] $aim]
      if {$best eq "NULL" || $d < $best_distance} {
        set best $inst
        set best_distance $d
      }
    }
  }
  if {$best eq "NULL"} { error "bypass edits: no free buf_4 for $name" }
  take $best ${name}_buffer
  attach [$best findITerm A] [nearest_copy $net [center $best]]
  set buffered [odb::dbNet_create $block "[$net getName]_bypass"]
  attach [$best findITerm X] $buffered
  foreach iterm $iterms { attach $iterm $buffered }
  puts [format "ECO bypass: %s has room for %d of its %d new pins, so %s drives them" $name $free [llength $iterms] [$best getName]]
}

# Inputs from new cells and tie cells, then the moved pins. The base signals were found before any
# pin moved, so a new gate that takes over a moved pin's signal reads its old net.
foreach {key master pins} $cells {
  set inst [dict get $bound $key]
  dict for {pin source} $pins {
    lassign $source kind name
    switch $kind {
      new { attach [$inst findITerm $pin] [dict get $new_nets $name] }
      tie1 {
        attach [$inst findITerm $pin] [tie_high $inst]
        dict set tied "[$inst getName]/$pin" 1
      }
    }
  }
}
foreach {iterm key} $moves { attach $iterm [dict get $new_nets $key] }

# Gates of the register groups, each clocked from an inner net of its clock's tree
foreach {group clock pins prefix} $registers {
  set gate [dict get $bound ${group}_gate]
  dict for {pin source} $pins {
    lassign $source kind name
    if {$kind eq "new"} { attach [$gate findITerm $pin] [dict get $new_nets $name] }
  }
  set tap [dict get $group_taps $group]
  attach [$gate findITerm CLK] $tap
  set gated [odb::dbNet_create $block ${prefix}_gclk]
  set buffer [dict get $bound ${group}_clock_buffer]
  attach [$gate findITerm GCLK] $gated
  attach [$buffer findITerm A] $gated
  set buffered [odb::dbNet_create $block ${prefix}_clk]
  attach [$buffer findITerm X] $buffered
  for {set bit 0} {$bit < 4} {incr bit} { attach [[dict get $bound $group$bit] findITerm CLK] $buffered }
  puts [format "ECO bypass: %s gate %s clocked from %s (%d loads), its registers behind %s" $group [$gate getName] [$tap getName] [loads $tap] [$buffer getName]]
}

# Scan chains of the base, each traced back from its scan-out port through the buffers and delay
# cells between its registers
proc scan_source {net} {
  while {1} {
    set from [driver $net]
    if {$from eq "NULL"} { return NULL }
    set inst [$from getInst]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { return $inst }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { error "bypass edits: scan path ends at [$inst getName]" }
    set net [$input getNet]
  }
}

set chains {}
for {set index 0} {$index < 8} {incr index} {
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL"} { error "bypass edits: no port scan_out\[$index\]" }
  set flops {}
  set inst [scan_source [$port getNet]]
  while {$inst ne "NULL"} {
    set flops [linsert $flops 0 $inst]
    if {[llength $flops] > 5000} { error "bypass edits: chain $index does not end at a scan input" }
    set inst [scan_source [[$inst findITerm SCD] getNet]]
  }
  dict set chains $index $flops
}

# Chain clocks, from the trees that reach their registers through buffers and inverters
set tree_clock {}
foreach clock {pclk core_clk} {
  foreach net [clock_nets $clock] { dict set tree_clock [$net getName] $clock }
}
set chain_clock {}
set chain_length {}
dict for {index flops} $chains {
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [dict exists $tree_clock [$net getName]]} {
      dict set chain_clock $index [dict get $tree_clock [$net getName]]
      break
    }
  }
  if {![dict exists $chain_clock $index]} { error "bypass edits: no clock found for chain $index" }
  dict set chain_length $index [llength $flops]
  puts "ECO bypass: chain $index on [dict get $chain_clock $index], [llength $flops] flops"
}

# Each new register joins a chain of its clock ahead of that chain's register nearest to it. The
# pairs of new register and chain are taken nearest first, each chain only while it is shorter than
# the longest that an even share of the new registers would give, and a chain already one short of
# that only while the registers left outnumber what the shorter chains still need. The chains so end
# within one flop of each other, as the floorplan check holds them. The scan enable of a new register
# is a copy of the next register's with room.
set clock_groups {}
foreach {group clock pins prefix} $registers { dict lappend clock_groups $clock $group }
foreach {clock groups} $clock_groups {
  set total [expr {4 * [llength $groups]}]
  set count 0
  dict for {index length} $chain_length {
    if {[dict get $chain_clock $index] ne $clock} continue
    incr total $length
    incr count
  }
  set longest [expr {($total + $count - 1) / $count}]

  set pairs {}
  foreach group $groups {
    for {set bit 0} {$bit < 4} {incr bit} {
      set inst [dict get $bound $group$bit]
      dict for {index flops} $chains {
        if {[dict get $chain_clock $index] ne $clock} continue
        set next NULL
        foreach flop $flops {
          set d [distance [center $flop] [center $inst]]
          if {$next eq "NULL" || $d < $next_distance} {
            set next $flop
            set next_distance $d
          }
        }
        lappend pairs [list $next_distance $inst $index $next]
      }
    }
  }

  set joined {}
  set sorted [lsort -integer -index 0 $pairs]
  foreach pair [concat $sorted $sorted] {
    lassign $pair d inst index next
    if {[dict exists $joined $inst] || [dict get $chain_length $index] >= $longest} continue
    set short 0
    dict for {other length} $chain_length {
      if {[dict get $chain_clock $other] eq $clock && $length < $longest - 1} { incr short [expr {$longest - 1 - $length}] }
    }
    if {[dict get $chain_length $index] >= $longest - 1 && $short >= 4 * [llength $groups] - [dict size $joined]} continue
    dict set joined $inst 1
    attach [$inst findITerm SCD] [[$next findITerm SCD] getNet]
    attach [$inst findITerm SCE] [nearest_copy [[$next findITerm SCE] getNet] [center $inst]]
    attach [$next findITerm SCD] [[$inst findITerm Q] getNet]
    dict incr chain_length $index
    puts [format "ECO bypass: %s joins chain %d ahead of %s, %.0f um away" [$inst getName] $index [$next getName] [expr {double($d) / $dbu}]]
  }
  if {[dict size $joined] != 4 * [llength $groups]} { error "bypass edits: [dict size $joined] of the new $clock registers joined a chain" }
}
dict for {index length} $chain_length { puts "ECO bypass: chain $index now $length flops" }

# No input of a used spare may be left open or on its module's tie cells, unless tied on purpose
foreach {name key} $used {
  foreach iterm [[$block findInst $name] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin "$name/[[$iterm getMTerm] getName]"
    if {[$iterm getNet] eq "NULL"} { error "bypass edits: $pin is open" }
    if {[string match spare_* [[$iterm getNet] getName]] && ![dict exists $tied $pin]} { error "bypass edits: $pin is still tied" }
  }
}

set counts {}
foreach {name key} $used { dict incr counts [[[$block findInst $name] getMaster] getName] }
puts "ECO bypass: spares used [dict size $used]: $counts"
puts "ECO bypass: modules used [lsort -integer -unique [lmap {name key} $used { regexp {^spare_m(\d+)_} $name -> m; set m }]]"
puts "ECO bypass: nets touched [dict size $touched]"

set handle [open [file join $work bypass_nets.txt] w]
foreach name [lsort [dict keys $touched]] { puts $handle $name }
close $handle
set handle [open [file join $work bypass_tied.txt] w]
foreach pin [lsort [dict keys $tied]] { puts $handle $pin }
close $handle
set handle [open [file join $work bypass_taps.txt] w]
puts $handle [join $tap_lines \n]
close $handle
set handle [open [file join $work bypass_cells.txt] w]
foreach {name key} $used { puts $handle "$key $name [[[$block findInst $name] getMaster] getName]" }
close $handle
write_db [file join $work bypass_1_edits.odb]
