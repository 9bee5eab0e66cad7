# Release 2.3's bypass in metal: each new cell of the change bound to a free spare of its type on
# release 2.2's routed database, and only connections changed

set work $::env(BYPASS_WORK)
read_db [file join $::env(BYPASS_BASE) 6_final.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# An inner net of a clock tree, one that feeds only tree buffers and inverters, with room and nearest
# to a point. The existing leaves and gates keep their loads, so their slew and insertion stay as built.
proc clock_tap {port point} {
  set best NULL
  set best_distance 1e18
  foreach net [clock_nets $port] {
    set inner 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [repeater_kind [$iterm getInst]] eq ""} { set inner 0 }
    }
    if {!$inner || [loads $net] + 1 > $::max_loads || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set d [distance [center [$iterm getInst]] $point]
      if {$d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
  }
  if {$best eq "NULL"} { error "bypass edits: no inner net of the $port tree with room" }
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

# The change: a key, the cell type and the source of each input. A source is a base signal (base),
# another new cell (new) or a constant one (tie1). Each register group has its gate's inputs and the
# clock whose tree it taps.
set registers {
  ctrl pclk {GATE {new ctrl_load} SCE {base scan_or_test}} u_apb_regs.ctrl_bypass
  payload pclk {GATE {base payload_load} SCE {base scan_or_test}} u_apb_regs.req_bypass
  shadow core_clk {GATE {base cfg_valid} SCE {base scan_or_test}} u_sequencer.shadow_bypass
  active core_clk {GATE {base apply} SCE {base scan_or_test}} u_sequencer.active_bypass
}
set cells {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend cells ctrl$bit sg13g2_sdfrbpq_1 [list D [list base pwdata[expr {4 + $bit}]] RESET_B {base prst_n}]
  lappend cells payload$bit sg13g2_sdfrbpq_1 [list D [list new ctrl$bit] RESET_B tie1]
  lappend cells shadow$bit sg13g2_sdfrbpq_1 [list D [list new payload$bit] RESET_B tie1]
  lappend cells active$bit sg13g2_sdfrbpq_1 [list D [list new shadow$bit] RESET_B tie1]
}
lappend cells ctrl_load_n sg13g2_nor2_1 {A {base wr_ctrl} B {base in_reset}}
lappend cells ctrl_load sg13g2_inv_2 {A {new ctrl_load_n}}
lappend cells ctrl_read sg13g2_nor2_1 {A {base read_n} B {base sel_ctrl_n}}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend cells read_n$bit sg13g2_a21oi_1 [list A1 {new ctrl_read} A2 [list new ctrl$bit] B1 [list base prdata_next[expr {4 + $bit}]]]
  lappend cells read$bit sg13g2_inv_2 [list A [list new read_n$bit]]
}
lappend cells revision_n sg13g2_a21oi_1 {A1 {base read} A2 {base sel_config} B1 {base prdata_next12}}
lappend cells revision sg13g2_inv_2 {A {new revision_n}}
lappend cells enable_kept sg13g2_nor2_1 {A {base start_enable_n} B {new line}}
lappend cells line sg13g2_mux2_1 {S {base fill_line1} A0 {new line_low} A1 {new line_high}}
lappend cells line_low sg13g2_mux2_1 {S {base fill_line0} A0 {new start0} A1 {new start1}}
lappend cells line_high sg13g2_mux2_1 {S {base fill_line0} A0 {new start2} A1 {new start3}}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend cells start$bit sg13g2_mux2_1 [list S {new pending} A0 [list new active$bit] A1 [list new shadow$bit]]
}

# shadow_pending already drives seven loads, so a spare buffer takes the four new selects
lappend cells pending sg13g2_buf_4 {A {base shadow_pending}}

# Output net names of the new cells, after the RTL's signals
set outputs {ctrl_load_n u_apb_regs.bypass_load_n ctrl_load u_apb_regs.bypass_load ctrl_read u_apb_regs.ctrl_read
  revision_n u_apb_regs.revision_n revision u_apb_regs.revision enable_kept u_sequencer.start_enable_kept
  line u_sequencer.line_bypass line_low u_sequencer.line_bypass_low line_high u_sequencer.line_bypass_high
  pending u_sequencer.shadow_pending_bypass}
for {set bit 0} {$bit < 4} {incr bit} {
  dict set outputs read_n$bit "u_apb_regs.bypass_read_n\[$bit\]"
  dict set outputs read$bit "u_apb_regs.bypass_read\[$bit\]"
  dict set outputs start$bit "u_sequencer.start_bypass\[$bit\]"
  foreach {group clock pins prefix} $registers {
    dict set outputs $group$bit "$prefix\[$bit\]"
  }
}

# Moved base pins: the read data registers take the new OR terms, and each half's select the kept enable
set moves {}
foreach bit {4 5 6 7} {
  lappend moves [find_pin "u_apb_regs.apb_prdata\[$bit\]\$_DFF_P_" D] read[expr {$bit - 4}]
}
lappend moves [find_pin "u_apb_regs.apb_prdata\[12\]\$_DFF_P_" D] revision
foreach pin $selects { lappend moves $pin enable_kept }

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

# Register groups first: each takes the four flops and the gate of one module, the module nearest to
# the group's base signals and to the groups already placed that it reads or feeds
set bound {}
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
    if {[llength [free_spares $module sg13g2_sdfrbpq_1]] < 4 || ![llength [free_spares $module sg13g2_slgcp_1]]} continue
    set d [distance [module_center $module] $aim]
    if {$best eq "" || $d < $best_distance} {
      set best $module
      set best_distance $d
    }
  }
  take [lindex [free_spares $best sg13g2_slgcp_1] 0] ${group}_gate
  for {set bit 0} {$bit < 4} {incr bit} { take [lindex [free_spares $best sg13g2_sdfrbpq_1] 0] $group$bit }
  puts [format "ECO bypass: group %s in module m%d, %.0f um from its signals" $group $best [expr {double($best_distance) / $dbu}]]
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

# Inputs, then the moved pins. The base signals were found before any pin moved, so a new gate that
# takes over a moved pin's signal reads its old net.
foreach {key master pins} $cells {
  set inst [dict get $bound $key]
  dict for {pin source} $pins {
    lassign $source kind name
    switch $kind {
      new { set net [dict get $new_nets $name] }
      tie1 {
        set net [tie_high $inst]
        dict set tied "[$inst getName]/$pin" 1
      }
      base { set net [nearest_copy [dict get $base_nets $name] [center $inst]] }
    }
    attach [$inst findITerm $pin] $net
  }
}
foreach {iterm key} $moves { attach $iterm [dict get $new_nets $key] }

# Gates of the register groups, each clocked from an inner net of its clock's tree
foreach {group clock pins prefix} $registers {
  set gate [dict get $bound ${group}_gate]
  dict for {pin source} $pins {
    lassign $source kind name
    set net [expr {$kind eq "new" ? [dict get $new_nets $name] : [nearest_copy [dict get $base_nets $name] [center $gate]]}]
    attach [$gate findITerm $pin] $net
  }
  set tap [clock_tap $clock [center $gate]]
  attach [$gate findITerm CLK] $tap
  set gated [odb::dbNet_create $block ${prefix}_clk]
  attach [$gate findITerm GCLK] $gated
  for {set bit 0} {$bit < 4} {incr bit} { attach [[dict get $bound $group$bit] findITerm CLK] $gated }
  puts [format "ECO bypass: %s gate %s clocked from %s (%d loads)" $group [$gate getName] [$tap getName] [loads $tap]]
}

# Scan. The eight new registers of each clock join one chain of that clock in one stretch, ahead of
# the base register nearest to them, whose old scan input now feeds the first of them. Their scan
# enable is a copy of that register's with room.
foreach {clock groups} {pclk {ctrl payload} core_clk {shadow active}} {
  set chain {}
  foreach group $groups {
    for {set bit 0} {$bit < 4} {incr bit} { lappend chain [dict get $bound $group$bit] }
  }
  set clock_nets [clock_nets $clock]
  set aim [center [lindex $chain 0]]
  set next NULL
  foreach net $clock_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ni {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2} || [dict exists $used [$inst getName]]} continue
      set d [distance [center $inst] $aim]
      if {$next eq "NULL" || $d < $next_distance} {
        set next $inst
        set next_distance $d
      }
    }
  }
  if {$next eq "NULL"} { error "bypass edits: no scan register on an ungated $clock leaf" }
  set scan_in [[$next findITerm SCD] getNet]
  set scan_enable [[$next findITerm SCE] getNet]
  foreach inst $chain {
    attach [$inst findITerm SCD] $scan_in
    set scan_in [[$inst findITerm Q] getNet]
    attach [$inst findITerm SCE] [nearest_copy $scan_enable [center $inst]]
  }
  attach [$next findITerm SCD] $scan_in
  puts [format "ECO bypass: %s registers stitched ahead of %s" $clock [$next getName]]
}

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
set handle [open [file join $work bypass_cells.txt] w]
foreach {name key} $used { puts $handle "$key $name [[[$block findInst $name] getMaster] getName]" }
close $handle
write_db [file join $work bypass_1_edits.odb]
