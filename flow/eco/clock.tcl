# New sinks onto the 1.0 trees: clock sinks under new leaf buffers hung where the insertion delay
# matches the 1.0 registers beside them, reset and scan_en loads under taps of their own trees, then
# the new nets repaired for fanout, slew and capacitance

source [file join [file dirname [info script]] common.tcl]

load_stage [stage_db eco_4_scan]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set base_cells [load_base_cells]
set max_fanout [expr {[dict exists $::flow CTS_CLUSTER_SIZE] ? [flow_setting CTS_CLUSTER_SIZE] : 8}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Typical clock slew of the 1.0 tree nets on their routed wires, before any new load. Sign-off
# judges every clock pin against 150 ps at the typical corner, so a new leaf hangs only on a net
# with room under that limit, and the nets with the most room are preferred. The wires come from
# the 1.0 extraction, since the new cells sit on old wires until routing and can't be extracted.
set slew_room 0.080
set slew_check 0.105
proc base_parasitics {} {
  estimate_parasitics -placement
  read_scaled_spef [file join $::env(ECO_BASE) 6_final.spef] [file join $::eco_work eco_5_clock_base]
}
set typ_slew {}
proc tap_slew {net} {
  global typ_slew
  if {![dict exists $typ_slew [$net getName]]} { dict set typ_slew [$net getName] [net_typ_slew $net] }
  dict get $typ_slew [$net getName]
}

proc pin_arrival {iterm} {
  set pin [sta::find_pin [iterm_name $iterm]]
  set arrival [get_property $pin arrival_max_rise]
  expr {[string is double -strict $arrival] && abs($arrival) < 1e3 ? $arrival : ""}
}

proc is_inverter_master {name} {
  set cell [lib_cell $name]
  expr {$cell ne "" && [get_property $cell is_inverter]}
}

proc drives_macro {net} {
  foreach load [input_loads $net] {
    if {[[[$load getInst] getMaster] isBlock]} { return 1 }
  }
  return 0
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc distance_xy {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Groups of nearby sinks: each starts from the first sink left in x and takes its nearest ones
proc clusters {iterms size reach} {
  set left [lsort -command {apply {{a b} { expr {[lindex [iterm_xy $a] 0] - [lindex [iterm_xy $b] 0]}}}} $iterms]
  set result {}
  while {[llength $left]} {
    set seed [lindex $left 0]
    set here [iterm_xy $seed]
    set ranked [lsort -real -index 0 [lmap iterm $left { list [distance_xy $here [iterm_xy $iterm]] $iterm }]]
    set members [lmap entry [lrange $ranked 0 [expr {$size - 1}]] { expr {[lindex $entry 0] <= $reach ? [lindex $entry 1] : [continue]} }]
    lappend result $members
    set left [lmap iterm $left { expr {$iterm in $members ? [continue] : $iterm} }]
  }
  return $result
}

proc centroid {iterms} {
  set points [lmap iterm $iterms { iterm_xy $iterm }]
  list [expr {round([mean [lmap point $points { lindex $point 0 }]])}] [expr {round([mean [lmap point $points { lindex $point 1 }]])}]
}

# Distance from a point to the nearest pin of a net
proc net_distance {net xy} {
  set best ""
  foreach iterm [$net getITerms] {
    set d [distance_xy $xy [iterm_xy $iterm]]
    if {$best eq "" || $d < $best} { set best $d }
  }
  return $best
}

proc new_driver {master name net_name tap xy loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block $net_name]
  [$inst findITerm A] connect $tap
  [output_iterm $inst] connect $out
  foreach load $loads {
    $load disconnect
    $load connect $out
  }
  $inst setLocation [expr {[lindex $xy 0] - [$master getWidth] / 2}] [expr {[lindex $xy 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# The tree net for a new leaf: nets within reach first (a small domain may have none, and then the
# nearest serve), of the right polarity, with a free load and room under the slew limit, whose
# arrival plus the leaf's delay comes closest to the target
proc choose_tap {taps parity_wanted xy leaf_delay target {far 0}} {
  global hung tap_reach
  if {$far} { return [choose_far_tap $taps $parity_wanted $xy $leaf_delay $target] }
  set best {}
  set weight 0.001
  foreach port_paths {0 1} {
    foreach {room per_net} [list $::slew_room $::leaves_per_net 0.100 1 0.125 2] {
      foreach limit [expr {$far ? {inf} : [list $tap_reach inf]}] {
        foreach tap $taps {
          lassign $tap net parity arrival
          if {$parity != $parity_wanted || [llength [input_loads $net]] >= $::max_fanout} continue
          if {!$port_paths && [on_port_path $net]} continue
          if {[dict exists $hung $net] && [dict get $hung $net] >= $per_net} continue
          set d [net_distance $net $xy]
          if {$d > $limit || [tap_slew $net] > $room} continue
          set cost [expr {abs($arrival + $leaf_delay - $target) + $weight * $d / $::dbu + 0.5 * [tap_slew $net]}]
          if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $net $arrival] }
        }
        if {[llength $best]} break
      }
      if {[llength $best]} break
    }
    if {[llength $best]} break
  }
  return $best
}

# A clock gate, which stands beside its tap and drives its own wire, weighs every tree net at once:
# the arrival counts most, and room under the slew limit, a net that already took a load and a net
# on a port register's way cost a little. The tree's upper nets, which alone arrive early enough,
# all lead to port registers. A gate's clock pin within 20 um of such a net, whose wire is fixed,
# moves those registers' clock by a picosecond or two.
proc choose_far_tap {taps parity_wanted xy leaf_delay target} {
  global hung
  set best {}
  foreach tap $taps {
    lassign $tap net parity arrival
    if {$parity != $parity_wanted || [llength [input_loads $net]] >= $::max_fanout} continue
    set taken [expr {[dict exists $hung $net] ? [dict get $hung $net] : 0}]
    set slew [tap_slew $net]
    if {$taken >= 2 || $slew > 0.125} continue
    set d [net_distance $net $xy]
    set cost [expr {abs($arrival + $leaf_delay - $target) + 0.0002 * $d / $::dbu + 0.5 * $slew \
      + ($slew > $::slew_room ? 0.1 : 0) + 0.1 * $taken + ([on_port_path $net] ? 0.02 : 0)}]
    if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $net $arrival] }
  }
  return $best
}

# A group of sinks beside a 1.0 leaf net with room for them goes straight onto it, with no leaf
# cell of its own: their clock then arrives with their neighbours'. The net must have free loads,
# room under the slew limit, no port register of core_clk and no earlier new load.
proc direct_leaf {tree group xy} {
  set best {}
  foreach entry $tree {
    lassign $entry net parity
    if {$parity} continue
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![dict exists $::base_cells [[$driver getInst] getName]]} continue
    set loads [input_loads $net]
    if {![llength $loads] || [llength $loads] + [llength $group] > $::max_fanout} continue
    if {[on_port_path $net] || [drives_macro $net] || [dict exists $::hung $net]} continue
    set leaf 1
    foreach load $loads {
      set inst [$load getInst]
      if {[is_repeater $inst] || ![is_clock_pin [[$inst getMaster] getName] [[$load getMTerm] getName]]} { set leaf 0; break }
    }
    if {!$leaf} continue
    set d [net_distance $net $xy]
    if {$d > 40 * $::dbu || [tap_slew $net] > $::slew_room} continue
    if {![llength $best] || $d < [lindex $best 0]} { set best [list $d $net] }
  }
  lindex $best 1
}

# 1.0 registers under a root, each with its place, arrival, leaf cell and that cell's delay, and the
# tree nets with a free load
proc base_sinks {root tree} {
  set sinks {}
  foreach entry $tree {
    lassign $entry net parity
    foreach load [input_loads $net] {
      set inst [$load getInst]
      if {[is_repeater $inst] || ![dict exists $::base_cells [$inst getName]] || [[$inst getMaster] isBlock]} continue
      if {$parity || ![is_clock_pin [[$inst getMaster] getName] [[$load getMTerm] getName]]} continue
      set driver [driver_iterm $net]
      set arrival [pin_arrival $load]
      set input [pin_arrival [[$driver getInst] findITerm A]]
      if {$arrival eq "" || $input eq ""} continue
      lappend sinks [list $load [iterm_xy $load] $arrival [[[$driver getInst] getMaster] getName] [expr {$arrival - $input}]]
    }
  }
  if {![llength $sinks]} { error "ECO clock: no 1.0 register under [$root getName]" }
  return $sinks
}
proc free_taps {tree} {
  set taps {}
  foreach entry $tree {
    lassign $entry net parity
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || [llength [input_loads $net]] >= $::max_fanout || [drives_macro $net]} continue
    if {![dict exists $::base_cells [[$driver getInst] getName]]} continue
    set arrival [pin_arrival $driver]
    if {$arrival ne ""} { lappend taps [list $net $parity $arrival] }
  }
  return $taps
}

set pending_clock {}
set pending_tree {}
set pending_branch {}
foreach net [$block getNets] {
  set kind [odb::dbStringProperty_find $net eco_kind]
  if {$kind eq "NULL"} continue
  switch [$kind getValue] {
    clock { lappend pending_clock $net }
    branch { lappend pending_branch $net }
    default { lappend pending_tree $net }
  }
}

# Clock sinks. Each group of at most a leaf's fanout gets a copy of the leaf cell that drives the
# 1.0 registers nearest to it, hung on the tree net whose arrival plus that cell's delay comes
# closest to those registers' insertion delay, among nets of the right polarity with a free load.
# Each 1.0 tree net takes one new leaf, so that the 1.0 registers below it keep their insertion
# delay and slew. Where no net has room, a net with less room or a second leaf is taken.
set leaves_per_net 1
base_parasitics
foreach pending $pending_clock {
  foreach entry [tree_nets [$block findNet [[odb::dbStringProperty_find $pending eco_root] getValue]]] {
    tap_slew [lindex $entry 0]
  }
}

# Insertion delays all on estimated wires, so that targets and checks agree
estimate_parasitics -placement

# The input port that clocks a net, through repeaters and clock gates
proc root_port {net} {
  set block [ord::get_db_block]
  for {set depth 0} {$depth < 64} {incr depth} {
    set root [odb::dbStringProperty_find $net eco_root]
    if {$root ne "NULL"} { set net [$block findNet [$root getValue]] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach input {CLK A} {
      set term [$inst findITerm $input]
      if {$term ne "NULL" && ([is_repeater $inst] || [string match sg13g2_*gcp_* [[$inst getMaster] getName]])} { set next [$term getNet] }
    }
    if {$next eq "" || $next eq "NULL"} { return "" }
    set net $next
  }
  return ""
}

# Registers that a functional input port reaches through logic, or that reach a functional output
# port, are port registers. Sign-off holds their clock to the mean arrival at the port registers, so
# a group of new sinks that holds one aims at the mean of the 1.0 port registers of its clock, not
# at its neighbours.
set port_registers {}
set functional_inputs [get_ports -quiet {tin_* tout_ready apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set functional_outputs [get_ports -quiet {tin_ready tout_valid tout_i* tout_q* tout_class* tout_line* tout_sos apb_prdata* apb_pready apb_pslverr irq}]
foreach cell [concat [get_fanout -from $functional_inputs -endpoints_only -only_cells] \
                    [get_fanin -to $functional_outputs -startpoints_only -only_cells]] {
  set name [get_full_name $cell]
  if {$name ne ""} { dict set port_registers $name 1 }
}
set port_arrivals {}
foreach name [dict keys $port_registers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![dict exists $base_cells $name] || [$inst findITerm CLK] eq "NULL"} continue
  set clock [$inst findITerm CLK]
  set arrival [pin_arrival $clock]
  if {$arrival ne ""} { dict lappend port_arrivals [root_port [$clock getNet]] $arrival }
}
foreach {port values} $port_arrivals {
  puts [format "ECO clock: %d 1.0 port registers of %s, mean insertion %.3f ns" [llength $values] $port [mean $values]]
}

# Tree nets on the way to a 1.0 port register take no new load where another net serves, since a
# load there would delay that register's clock and move the port's timing in the views
# Only core_clk's: the APB clock's small tree leads to a port register almost everywhere.
set ::port_clock_nets {}
foreach name [dict keys $port_registers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![dict exists $base_cells $name] || [$inst findITerm CLK] eq "NULL"} continue
  set net [[$inst findITerm CLK] getNet]
  if {[root_port $net] ne "core_clk"} continue
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    dict set ::port_clock_nets [$net getName] 1
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} break
    set input NULL
    foreach pin {A CLK} {
      set term [[$driver getInst] findITerm $pin]
      if {$term ne "NULL"} { set input $term; break }
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
}
puts "ECO clock: [dict size $::port_clock_nets] tree nets lead to 1.0 port registers"
proc on_port_path {net} {
  dict exists $::port_clock_nets [$net getName]
}
# Clock gates of the new logic leave the pending nets: each gets a tree of its own below it and is
# hung on the 1.0 tree after the leaves
set gates {}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] || ![string match sg13g2_*gcp_* [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  set root_name [expr {$net eq "NULL" ? "NULL" : [odb::dbStringProperty_find $net eco_root]}]
  if {$root_name eq "NULL"} { error "ECO clock: clock gate [$inst getName] is not on a pending clock net" }
  lappend gates [list $inst [$root_name getValue]]
  $clock disconnect
}
puts "ECO clock: [llength $gates] clock gates of the new logic"

set hung {}
set leaves 0
set direct_sinks 0
set reach [expr {60 * $dbu}]
set tap_reach [expr {150 * $dbu}]
set report {}
foreach pending $pending_clock {
  set root [$block findNet [[odb::dbStringProperty_find $pending eco_root] getValue]]
  set tree [tree_nets $root]
  set sinks [base_sinks $root $tree]
  # The SRAM clock nets lead their registers on purpose and carry no other sink
  set taps [free_taps $tree]

  foreach group [clusters [input_loads $pending] $::max_fanout $reach] {
    set xy [centroid $group]
    set direct [direct_leaf $tree $group $xy]
    if {$direct ne ""} {
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $direct
      }
      dict incr hung $direct
      incr direct_sinks [llength $group]
      continue
    }
    set nearest [lrange [lsort -real -index 0 [lmap sink $sinks { list [distance_xy $xy [lindex $sink 1]] {*}$sink }]] 0 7]
    set target [mean [lmap entry $nearest { lindex $entry 3 }]]
    set clock_name [root_port $root]
    foreach iterm $group {
      if {[dict exists $port_registers [[$iterm getInst] getName]] && [dict exists $port_arrivals $clock_name]} {
        set target [mean [dict get $port_arrivals $clock_name]]
        break
      }
    }
    set leaf_delay [mean [lmap entry $nearest { lindex $entry 5 }]]
    set masters {}
    foreach entry $nearest { dict incr masters [lindex $entry 4] }
    set master_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $masters] 0]
    # A leaf of a few registers needs no more than a small buffer, which draws less power and
    # loads its tap less than the 1.0 leaves' cell
    if {![is_inverter_master $master_name] && [llength $group] <= 4} { set master_name sg13g2_buf_4 }
    set master [$db findMaster $master_name]
    set parity_wanted [is_inverter_master $master_name]
    set best [choose_tap $taps $parity_wanted $xy $leaf_delay $target]
    if {![llength $best]} { error "ECO clock: no net of [$root getName]'s tree has a free load" }
    lassign $best cost tap arrival
    dict incr hung $tap
    set name [counted_name clock_leaf]
    new_driver $master $name "${name}_net" $tap $xy $group
    lappend report [list $name $group $target [$root getName]]
    incr leaves
  }
  odb::dbNet_destroy $pending
}
puts "ECO clock: $leaves new leaf cells, $direct_sinks registers straight on 1.0 leaf nets"

# A cell within 20 um of the nearest pin of a net, towards where it stood
proc move_beside_net {inst net} {
  lassign [center $inst] x y
  set nearest {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set xy [iterm_xy $iterm]
    set d [distance_xy [list $x $y] $xy]
    if {![llength $nearest] || $d < [lindex $nearest 0]} { set nearest [list $d {*}$xy] }
  }
  lassign $nearest d px py
  set limit [expr {20 * $::dbu}]
  if {$d <= $limit} return
  set share [expr {double($limit) / $d}]
  set master [$inst getMaster]
  $inst setLocation [expr {round($px + ($x - $px) * $share) - [$master getWidth] / 2}] [expr {round($py + ($y - $py) * $share) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Repeaters on the wire from a gate to its tree's root buffer, the first beside the gate and then
# one each 250 um, so that the registers keep a sharp clock edge; those of an earlier try go first.
# They run only while the gate is open.
proc gate_chain {gate root} {
  set input [$root findITerm A]
  for {set guard 0} {$guard < 16} {incr guard} {
    set driver [driver_iterm [$input getNet]]
    if {$driver eq "NULL" || [$driver getInst] eq $gate} break
    set repeater [$driver getInst]
    set before [[$repeater findITerm A] getNet]
    set output [$input getNet]
    $input disconnect
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $output
    $input connect $before
  }
  lassign [center $gate] x0 y0
  lassign [center $root] x1 y1
  set distance [distance_xy [list $x0 $y0] [list $x1 $y1]]
  if {$distance <= 40 * $::dbu} return
  set count [expr {int($distance / (250.0 * $::dbu)) + 1}]
  # the gate's own drive is weak, so the first repeater stands beside it
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {double($index) / $count}]
    set xy [list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]]
    clock_driver sg13g2_buf_8 gate_repeater [$input getNet] $xy [list $input]
  }
}

# Below each gate: leaves over groups of nearby sinks, mid buffers while the leaves outnumber a
# fanout, and a root buffer beside the gate, whose own drive is weak
proc clock_driver {master kind tap xy loads} {
  set name [counted_name $kind]
  set inst [new_driver [[ord::get_db] findMaster $master] $name "${name}_net" $tap $xy $loads]
  [[output_iterm $inst] getNet] setSigType CLOCK
  return $inst
}
proc gated_subtree {gate} {
  set gclk [[$gate findITerm GCLK] getNet]
  set sinks [input_loads $gclk]
  if {![llength $sinks]} { error "ECO clock: clock gate [$gate getName] drives no register" }
  $gclk setSigType CLOCK
  set level {}
  foreach group [clusters $sinks $::max_fanout [expr {60 * $::dbu}]] {
    lappend level [[clock_driver sg13g2_buf_4 gated_leaf $gclk [centroid $group] $group] findITerm A]
  }
  set mids 0
  while {[llength $level] > $::max_fanout} {
    set next {}
    foreach group [clusters $level $::max_fanout [expr {400 * $::dbu}]] {
      lappend next [[clock_driver sg13g2_buf_8 gated_mid $gclk [centroid $group] $group] findITerm A]
      incr mids
    }
    set level $next
  }
  clock_driver sg13g2_buf_8 gated_root $gclk [center $gate] $level
  puts "ECO clock: [$gate getName] drives [llength $sinks] registers through a root buffer, $mids mid buffers and leaves"
  return $sinks
}

# Each gate hangs on the 1.0 tree itself, beside the tree net whose arrival, through the gate and
# its tree, meets the 1.0 registers beside the gate's registers. The long wire then runs from the
# gate to its tree's root buffer, which stays among the registers, and toggles only during a test.
# The delay is measured with the gate on the tree's root first. The gate aims a little early,
# since the compare registers take the SRAM read registers' data beside them and hold is the
# tighter check there.
set gate_lead 0.05
set gated_registers 0
set gate_report {}
foreach entry $gates {
  lassign $entry gate root_name
  set group [gated_subtree $gate]
  incr gated_registers [llength $group]
  set root [$block findNet $root_name]
  set clock [$gate findITerm CLK]
  set root_buffer [[lindex [input_loads [[$gate findITerm GCLK] getNet]] 0] getInst]
  $clock connect $root
  estimate_parasitics -placement
  set arrivals [lmap iterm $group { set arrival [pin_arrival $iterm]; expr {$arrival eq "" ? [continue] : $arrival} }]
  set input [pin_arrival $clock]
  if {![llength $arrivals] || $input eq ""} { error "ECO clock: no arrival below clock gate [$gate getName]" }
  set delay [expr {[mean $arrivals] - $input}]
  set tree [tree_nets $root]
  set sinks [base_sinks $root $tree]
  set xy [centroid $group]
  set nearest [lrange [lsort -real -index 0 [lmap sink $sinks { list [distance_xy $xy [lindex $sink 1]] {*}$sink }]] 0 7]
  set target [expr {[mean [lmap entry $nearest { lindex $entry 3 }]] - $gate_lead}]
  set tap $root
  set start_xy [center $gate]
  for {set round 0} {$round < 5} {incr round} {
    set best [choose_tap [free_taps $tree] 0 $start_xy $delay $target 1]
    if {![llength $best]} { error "ECO clock: no net of [$root getName]'s tree has a free load for [$gate getName]" }
    if {[lindex $best 1] ne $tap} {
      if {$tap ne $root} { dict incr hung $tap -1 }
      set tap [lindex $best 1]
      $clock disconnect
      $clock connect $tap
      dict incr hung $tap
      move_beside_net $gate $tap
      gate_chain $gate $root_buffer
    }
    estimate_parasitics -placement
    set arrivals [lmap iterm $group { set arrival [pin_arrival $iterm]; expr {$arrival eq "" ? [continue] : $arrival} }]
    set difference [expr {[mean $arrivals] - $target}]
    if {abs($difference) <= 0.04} break
    set delay [expr {[mean $arrivals] - [pin_arrival [driver_iterm $tap]]}]
  }
  lappend gate_report [list [$gate getName] $difference]
  puts [format "ECO clock: %s on %s, %.3f ns through gate, wire and tree, aimed at %.3f ns, %+.3f ns off" [$gate getName] [$tap getName] $delay $target $difference]
}
puts "ECO clock: $gated_registers registers behind [llength $gates] clock gates"

# Reset and scan_en loads: each group under a buffer on a net of its tree with a free load, the one
# that an early arrival and a short way to the group favour most (a millimetre weighs 2 ns)
set taps_added 0
foreach pending $pending_tree {
  set root [$block findNet [[odb::dbStringProperty_find $pending eco_root] getValue]]
  set tree [lmap entry [tree_nets $root] { expr {[lindex $entry 1] ? [continue] : [lindex $entry 0]} }]
  foreach group [clusters [input_loads $pending] 64 [expr {150 * $dbu}]] {
    set xy [centroid $group]
    set best {}
    foreach net $tree {
      set driver [driver_iterm $net]
      if {[llength [input_loads $net]] >= $max_fanout || $driver eq "NULL" || [drives_macro $net]} continue
      set arrival [pin_arrival $driver]
      if {$arrival eq ""} { set arrival 0.0 }
      set cost [expr {$arrival + 0.002 * [net_distance $net $xy] / $dbu}]
      if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $net] }
    }
    if {![llength $best]} {
      puts "ECO clock: no net of [$root getName]'s tree has a free load; the tap goes on the root, for repair to buffer"
      set best [list 0 $root]
    }
    set name [counted_name tap]
    new_driver [$db findMaster sg13g2_buf_4] $name "${name}_net" [lindex $best 1] $xy $group
    incr taps_added
  }
  odb::dbNet_destroy $pending
}
puts "ECO clock: $taps_added taps on reset and scan_en trees"

# New loads of a 1.0 register or port net: one buffer beside the 1.0 driver takes them, so that the
# 1.0 cell sees a short stub and repair can size and buffer the rest
set branches 0
foreach pending $pending_branch {
  set root [$block findNet [[odb::dbStringProperty_find $pending eco_root] getValue]]
  set driver [driver_iterm $root]
  if {$driver eq "NULL"} { error "ECO clock: 1.0 net [$root getName] has no driver for the new loads" }
  set name [counted_name branch]
  new_driver [$db findMaster sg13g2_buf_2] $name "${name}_net" $root [center [$driver getInst]] [input_loads $pending]
  odb::dbNet_destroy $pending
  incr branches
}
puts "ECO clock: $branches buffers for new loads of 1.0 nets"

# BIST clock of each SRAM: A_BIST_CLK and the gate of its enable latch under one buffer beside the
# A_CLK pin, fed from the A_CLK net, so that the 1.0 leaf sees one light load at the pin and no wire
set halo [expr {round([flow_setting MACRO_HALO_PINS] * $dbu)}]
set sram_clock_buffers 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set clock [$macro findITerm A_CLK]
  set bist [$macro findITerm A_BIST_CLK]
  if {$clock eq "NULL" || $bist eq "NULL"} continue
  set net [$clock getNet]
  if {$net eq "NULL" || [$bist getNet] ne $net} { error "ECO clock: [$macro getName]/A_BIST_CLK is not on its A_CLK net" }
  set loads [list $bist]
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[dict exists $base_cells [$inst getName]]} continue
    set output [output_iterm $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach load [input_loads [$output getNet]] {
      if {[$load getInst] eq $macro} { lappend loads $iterm; break }
    }
  }
  if {[llength $loads] != 2} { error "ECO clock: [$macro getName] has [expr {[llength $loads] - 1}] enable latches on [$net getName]" }
  lassign [iterm_xy $clock] x y
  set box [$macro getBBox]
  set y [expr {abs($y - [$box yMin]) < abs($y - [$box yMax]) ? [$box yMin] - $halo - 2 * $dbu : [$box yMax] + $halo + 2 * $dbu}]
  set name [counted_name sram_clock]
  new_driver [$db findMaster sg13g2_buf_2] $name "${name}_net" $net [list $x $y] $loads
  puts "ECO clock: $name on [$net getName] beside [$macro getName]/A_CLK drives [lmap iterm $loads { iterm_name $iterm }]"
  incr sram_clock_buffers
}

# Fanout, slew and capacitance of the new nets, with the 1.0 cells kept as they are
dont_touch_base_cells $block
lock_base_cells $block
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design -slew_margin [flow_setting SLEW_MARGIN] -cap_margin [flow_setting CAP_MARGIN]
detailed_placement
unlock_base_cells $block
release_base_cells $block
set moved [moved_cells $block]
if {[llength $moved]} { error "ECO clock: [llength $moved] cells of 1.0 moved: [lrange $moved 0 9]" }
check_placement
estimate_parasitics -placement

# Insertion delay of the new sinks against the 1.0 registers beside them. A leaf that is off by more
# than the tolerance moves to the tap whose arrival makes up the difference, twice at most.
set tolerance 0.08
set full {}
for {set pass 0} {$pass < 3} {incr pass} {
  set differences {}
  set retapped 0
  foreach entry $report {
    lassign $entry name group target root_name
    set arrivals [lmap iterm $group { set arrival [pin_arrival $iterm]; expr {$arrival eq "" ? [continue] : $arrival} }]
    if {![llength $arrivals]} { error "ECO clock: no clock arrives at the sinks of $name" }
    set difference [expr {[mean $arrivals] - $target}]
    lappend differences $difference
    if {abs($difference) <= $tolerance || $pass == 2} continue
    set leaf [$block findInst $name]
    set input [$leaf findITerm A]
    set current [$input getNet]
    set here [pin_arrival [driver_iterm $current]]
    if {$here eq ""} continue
    set wanted [expr {$here - $difference}]
    set xy [center $leaf]
    set best {}
    foreach tap [tree_nets [$block findNet $root_name]] {
      lassign $tap net parity
      set driver [driver_iterm $net]
      if {$parity != [is_inverter $leaf] || $driver eq "NULL" || [drives_macro $net]} continue
      if {![dict exists $base_cells [[$driver getInst] getName]]} continue
      if {$net ne $current && [llength [input_loads $net]] >= $max_fanout} continue
      if {$net ne $current && [on_port_path $net]} continue
      if {$net ne $current && [dict exists $hung $net] && [dict get $hung $net] >= $leaves_per_net} continue
      set d [net_distance $net $xy]
      set arrival [pin_arrival $driver]
      if {$d > $tap_reach || $arrival eq ""} continue
      if {$net ne $current && ([dict exists $full $net] || [tap_slew $net] > $slew_room)} continue
      set cost [expr {abs($arrival - $wanted) + 0.001 * $d / $dbu + 0.5 * [tap_slew $net]}]
      if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $net] }
    }
    if {[llength $best] && [lindex $best 1] ne $current} {
      dict incr hung $current -1
      dict incr hung [lindex $best 1]
      $input disconnect
      $input connect [lindex $best 1]
      incr retapped
    }
  }
  if {!$retapped} break
  puts "ECO clock: pass [expr {$pass + 1}] moved $retapped leaves to other taps"
  estimate_parasitics -placement
}
foreach entry $report difference $differences {
  if {abs($difference) > $tolerance} {
    puts [format "ECO clock: %s with %d sinks ends %+.3f ns off its neighbours' %.3f ns, on %s" [lindex $entry 0] \
      [llength [lindex $entry 1]] $difference [lindex $entry 2] [[[[$block findInst [lindex $entry 0]] findITerm A] getNet] getName]]
  }
}
if {[llength $differences]} {
  set worst [tcl::mathfunc::max {*}[lmap d $differences { expr {abs($d)} }]]
  puts [format "ECO clock: new sinks against their 1.0 neighbours at the slow corner: mean %+.3f ns, worst %.3f ns over %d leaves" \
    [mean $differences] $worst [llength $differences]]
  append_figures [list [format "clock leaves %d, insertion delay against neighbours mean %+.3f worst %.3f ns" [llength $differences] [mean $differences] $worst]]
}
if {[llength $gate_report]} {
  set offsets [lmap entry $gate_report { lindex $entry 1 }]
  set worst [tcl::mathfunc::max {*}[lmap d $offsets { expr {abs($d)} }]]
  puts [format "ECO clock: gated registers against their aim at the slow corner: mean %+.3f ns, worst %.3f ns over %d gates" [mean $offsets] $worst [llength $offsets]]
  append_figures [list [format "clock gates %d, gated registers against their aim mean %+.3f worst %.3f ns" [llength $offsets] [mean $offsets] $worst]]
}
# Each new leaf within a short stub of its tap net, moved towards it from its sinks. The long wire
# then hangs on the new leaf, not on the 1.0 net, whose extra load would raise the slew at its
# other sinks.
set stub_limit [expr {50 * $dbu}]
set pulled 0
foreach entry $report {
  set leaf [$block findInst [lindex $entry 0]]
  set tap [[$leaf findITerm A] getNet]
  lassign [center $leaf] x y
  set nearest {}
  foreach iterm [$tap getITerms] {
    if {[$iterm getInst] eq $leaf} continue
    set xy [iterm_xy $iterm]
    set d [distance_xy [list $x $y] $xy]
    if {![llength $nearest] || $d < [lindex $nearest 0]} { set nearest [list $d {*}$xy] }
  }
  lassign $nearest d px py
  if {$d <= $stub_limit} continue
  set share [expr {double($stub_limit) / $d}]
  set master [$leaf getMaster]
  $leaf setLocation [expr {round($px + ($x - $px) * $share) - [$master getWidth] / 2}] [expr {round($py + ($y - $py) * $share) - [$master getHeight] / 2}]
  $leaf setPlacementStatus PLACED
  incr pulled
}
if {$pulled} {
  lock_base_cells $block
  detailed_placement
  unlock_base_cells $block
}
puts "ECO clock: $pulled leaves moved to within [expr {$stub_limit / $dbu}] um of their tap nets"

# Typical slew with the new loads, on the 1.0 wires and estimated new ones. A tap net over the check level is
# closed to new leaves and its leaves move to the nets with most room; a leaf whose own output is
# slow gets the next drive strength. The stub wires are not routed yet, hence the margin.
set leaf_slew_limit 0.080
for {set pass 0} {$pass < 3} {incr pass} {
  base_parasitics
  set typ_slew {}
  set retapped 0
  set upsized 0
  foreach entry $report {
    set leaf [$block findInst [lindex $entry 0]]
    set input [$leaf findITerm A]
    set current [$input getNet]
    set slew [tap_slew $current]
    set output_slew [net_typ_slew [[output_iterm $leaf] getNet]]
    if {$output_slew > $leaf_slew_limit && $pass < 2} {
      regexp {^(.*_)(\d+)$} [[$leaf getMaster] getName] -> family strength
      foreach next {2 4 8} {
        if {$next <= $strength} continue
        set master [$db findMaster $family$next]
        if {$master ne "NULL"} {
          $leaf swapMaster $master
          incr upsized
          break
        }
      }
    }
    if {$slew <= $slew_check} continue
    dict set full $current 1
    if {$pass == 2} continue
    set xy [center $leaf]
    set best {}
    foreach tap [tree_nets [$block findNet [lindex $entry 3]]] {
      lassign $tap net parity
      set driver [driver_iterm $net]
      if {$net eq $current || $parity != [is_inverter $leaf] || $driver eq "NULL" || [drives_macro $net]} continue
      if {![dict exists $base_cells [[$driver getInst] getName]] || [dict exists $full $net] || [on_port_path $net]} continue
      if {[llength [input_loads $net]] >= $max_fanout || ([dict exists $hung $net] && [dict get $hung $net] >= $leaves_per_net)} continue
      if {[tap_slew $net] > $slew_room} continue
      set cost [expr {[tap_slew $net] + 0.001 * [net_distance $net $xy] / $dbu}]
      if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $net] }
    }
    if {![llength $best]} {
      puts [format "ECO clock: %s on %s at %.3f ns typical slew finds no tap with room" [$leaf getName] [$current getName] $slew]
      continue
    }
    dict incr hung $current -1
    dict incr hung [lindex $best 1]
    $input disconnect
    $input connect [lindex $best 1]
    puts [format "ECO clock: %s leaves %s at %.3f ns typical slew for %s at %.3f ns" [$leaf getName] [$current getName] $slew \
      [[lindex $best 1] getName] [tap_slew [lindex $best 1]]]
    incr retapped
  }
  if {!$retapped && !$upsized} break
  puts "ECO clock: slew pass [expr {$pass + 1}] moved $retapped leaves and upsized $upsized"
  if {$upsized} {
    lock_base_cells $block
    detailed_placement
    unlock_base_cells $block
  }
}
set worst_tap 0.0
set worst_leaf 0.0
set tap_nets {}
foreach entry $report {
  set leaf [$block findInst [lindex $entry 0]]
  dict set tap_nets [[[$leaf findITerm A] getNet] getName] 1
  set worst_leaf [expr {max($worst_leaf, [net_typ_slew [[output_iterm $leaf] getNet]])}]
}
foreach name [dict keys $tap_nets] {
  set worst_tap [expr {max($worst_tap, [tap_slew [$block findNet $name]])}]
}
puts [format "ECO clock: typical slew with the new loads: worst tap net %.3f ns over %d nets, worst leaf output %.3f ns (stubs unrouted)" $worst_tap [dict size $tap_nets] $worst_leaf]
append_figures [list [format "clock typical slew at hanging: tap nets %.3f ns, leaf outputs %.3f ns" $worst_tap $worst_leaf]]
estimate_parasitics -placement

report_check_types -max_slew -max_capacitance -max_fanout -violators
append_figures [timing_summary placed]
write_stage eco_5_clock
