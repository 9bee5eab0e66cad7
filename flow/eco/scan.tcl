# New scan flops into the chains of 1.0: each goes in where a chain of its domain passes nearest,
# then the core chains are cut again into equal lengths, so that only the links at the insertion
# points and at the chain ends change

source [file join [file dirname [info script]] common.tcl]

load_stage [stage_db eco_3_place]
set block [ord::get_db_block]
set base_cells [load_base_cells]
set scan_master [[ord::get_db] findMaster [flow_setting SCAN_CELL]]
set chains [flow_setting SCAN_CHAINS]
set core_chains [expr {$chains - 1}]

# The clock port of a net, through the tree, clock gates and the pending nets of new sinks
proc clock_port {net} {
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

# A stage that must feed nothing but the next: a synchronizer's flop, or one whose output only
# feeds one other flop's D pin
proc inner_stage {inst} {
  if {[string match -nocase *sync* [$inst getName]]} { return 1 }
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
  set loads [lmap iterm [input_loads $net] { expr {[[$iterm getMTerm] getName] eq "SCD" ? [continue] : $iterm} }]
  if {[llength $loads] != 1} { return 0 }
  set load [lindex $loads 0]
  expr {[[$load getMTerm] getName] eq "D" && [is_flop_master [[[$load getInst] getMaster] getName]]}
}

# The cells between a link's source and a flop's scan input, or the chain's scan_out port, that
# carry nothing else: a link's own hold and repair buffers. Port cells, which are fixed, stay out.
proc own_tail {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} { return $iterm }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} { return $iterm }
    set inst [$driver getInst]
    if {![is_repeater $inst] || [is_inverter $inst] || [$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED}} { return $iterm }
    set iterm [$inst findITerm A]
  }
}

# A chain as it stands: its flops, and for each link the pin where the link's own cells begin
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set port_out "scan_out\[$chain\]"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set sinks {}
  while {1} {
    set queue [list [list $net {} 0]]
    set found ""
    for {set index 0} {$index < [llength $queue] && $found eq "" && $index < 1000} {incr index} {
      lassign [lindex $queue $index] current path inversions
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $port_out && !$inversions} { set found [list scan_out $path] }
      }
      foreach load [input_loads $current] {
        if {$found ne ""} break
        set inst [$load getInst]
        if {[[$load getMTerm] getName] eq "SCD" && !$inversions} {
          set found [list $inst [concat $path [list $load]]]
        } elseif {[is_repeater $inst]} {
          lappend queue [list [[output_iterm $inst] getNet] [concat $path [list $load]] [expr {($inversions + [is_inverter $inst]) % 2}]]
        }
      }
    }
    if {$found eq ""} { error "ECO scan: chain $chain is cut after [llength $flops] flops" }
    lassign $found next path
    lappend sinks [own_tail [lindex $path end]]
    if {$next eq "scan_out"} break
    lappend flops $next
    set net [[$next findITerm Q] getNet]
    if {[llength $flops] > 100000} { error "ECO scan: chain $chain loops" }
  }
  list $flops $sinks
}

proc place_of {item} {
  if {[string match port:* $item]} { return $::port_place($item) }
  center $item
}

proc distance {a b} {
  lassign [place_of $a] ax ay
  lassign [place_of $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Chains of 1.0. Each link's source net is the net at the pin where the next link's own cells begin;
# after the new cut every source feeds that pin of whichever link follows it.
set source_net {}
set old_next {}
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [trace_chain $chain] flops sinks
  set port "port:$chain"
  set ::port_place($port) [iterm_xy [lindex $sinks 0]]
  set ::port_place(port:out$chain) [iterm_xy [lindex $sinks end]]
  set elements [concat [list $port] $flops]
  foreach element $elements sink $sinks {
    dict set source_net $element [$sink getNet]
  }
  foreach flop $flops sink [lrange $sinks 0 end-1] {
    dict set sink_of $flop $sink
  }
  dict set sink_of "port:out$chain" [lindex $sinks end]
  dict set orders $chain $flops
  puts "ECO scan: chain $chain of 1.0 holds [llength $flops] flops"
}

# New scan flops by domain, each inserted where it adds the least wire to a chain of its domain
set new_core {}
set new_pclk {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $scan_master || [dict exists $base_cells [$inst getName]]} continue
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  switch $domain {
    core_clk { lappend new_core $inst }
    pclk { lappend new_pclk $inst }
    default { error "ECO scan: new flop [$inst getName] is clocked from '$domain'" }
  }
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $q connect $net
  }
  dict set source_net $inst [$q getNet]
  dict set sink_of $inst [$inst findITerm SCD]
}

proc insert_nearest {order new first last} {
  foreach inst $new {
    set best {}
    set items [concat [list $first] $order [list $last]]
    for {set index 0} {$index < [llength $items] - 1} {incr index} {
      set a [lindex $items $index]
      set b [lindex $items $index+1]
      set cost [expr {[distance $a $inst] + [distance $inst $b] - [distance $a $b]}]
      if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $index] }
    }
    set order [linsert $order [lindex $best 1] $inst]
  }
  return $order
}

set core_order {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set core_order [concat $core_order [dict get $orders $chain]]
}
set core_order [insert_nearest $core_order $new_core port:0 "port:out[expr {$core_chains - 1}]"]
set pclk_order [insert_nearest [dict get $orders $core_chains] $new_pclk port:$core_chains "port:out$core_chains"]

# Core chains cut again into equal lengths, pclk on the last chain; no chain ends on a stage that
# must feed only the next one
set count [llength $core_order]
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain < $core_chains} {
    set flops [lrange $core_order [expr {$chain * $count / $core_chains}] [expr {($chain + 1) * $count / $core_chains - 1}]]
  } else {
    set flops $pclk_order
  }
  for {set last [expr {[llength $flops] - 1}]} {$last >= 0 && [inner_stage [lindex $flops $last]]} {incr last -1} {}
  if {$last < 0} { error "ECO scan: chain $chain holds only synchronizer stages" }
  set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
  set new_orders($chain) $flops
}

# Links: every sink takes the source net of the element before it
set changed 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set elements [concat [list port:$chain] $new_orders($chain)]
  set sinks [concat [lmap flop $new_orders($chain) { dict get $sink_of $flop }] [list [dict get $sink_of port:out$chain]]]
  foreach element $elements sink $sinks {
    set net [dict get $source_net $element]
    if {[$sink getNet] eq $net} continue
    # The port cell of scan_out is kept from repair, not from a new chain end
    set inst [$sink getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $sink disconnect
    $sink connect $net
    $inst setDoNotTouch $kept
    incr changed
  }
}

# The chains again, as the floorplan check reads them
set lengths {}
set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [trace_chain $chain] flops sinks
  if {$flops ne $new_orders($chain)} { error "ECO scan: chain $chain does not read back as stitched" }
  lappend lengths [llength $flops]
  incr stitched [llength $flops]
}
set scan_family [regsub {_\d+$} [flow_setting SCAN_CELL] _*]
set scan_flops [llength [lmap inst [$block getInsts] { expr {[string match $scan_family [[$inst getMaster] getName]] ? $inst : [continue]} }]]
if {$stitched != $scan_flops} { error "ECO scan: $stitched of $scan_flops scan flops in the chains" }
set core_lengths [lrange $lengths 0 end-1]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} { error "ECO scan: core chains unbalanced: $core_lengths" }
puts "ECO scan: [llength $new_core] core and [llength $new_pclk] pclk flops stitched in, $changed links changed, chain lengths $lengths"
for {set chain 0} {$chain < $chains} {incr chain} {
  puts "Scan chain $chain: [lindex $lengths $chain] flops"
}
append_figures [list "scan links changed $changed" "chain lengths $lengths"]
write_stage eco_4_scan
