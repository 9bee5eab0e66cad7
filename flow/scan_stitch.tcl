# Scan chain stitching by location, after the first global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]

# The port that clocks a net, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_*gcp_* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} { return "" }
    set net $next
  }
  return ""
}

# A flop of a synchronizer, or one whose output only feeds one other flop's D pin, may be a stage
# that must feed nothing but the next stage
proc inner_stage {inst} {
  if {[string match -nocase *sync* [$inst getName]]} { return 1 }
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1} { return 0 }
  set load [lindex $loads 0]
  expr {[[$load getMTerm] getName] eq "D" && [string match sg13g2_*df* [[[$load getInst] getMaster] getName]]}
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine order: bands of rows, alternately west to east and east to west
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Scan flops by clock domain
set domains {}
set clock_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SCAN_CELL)} continue
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $clock_of $net]} { dict set clock_of $net [clock_port $net] }
  dict lappend domains [dict get $clock_of $net] $inst
}
foreach domain [dict keys $domains] {
  if {$domain ni {core_clk pclk}} {
    error "scan stitch: [llength [dict get $domains $domain]] flops clocked from '$domain'"
  }
}

# Chain 7 holds the pclk domain, and chains 0 to 6 share the core domain in equal lengths
set band [expr {50 * $dbu}]
set core_flops [serpentine [dict get $domains core_clk] $band]
set core_chains [expr {$chains - 1}]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  set members($chain) [lrange $core_flops $first $last]
}
set members($core_chains) [serpentine [dict get $domains pclk] $band]

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc port_buffer {block master name inst_near} {
  set buffer [odb::dbInst_create $block $master $name]
  lassign [center $inst_near] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set flops $members($chain)

  # No chain ends on a synchronizer stage: the last flop that is none moves to the end
  for {set last [expr {[llength $flops] - 1}]} {$last >= 0 && [inner_stage [lindex $flops $last]]} {incr last -1} {}
  if {$last < 0} { error "scan stitch: chain $chain holds only synchronizer stages" }
  set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

  # scan_in through an input buffer to the first flop
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $port_net
  }
  set buffer [port_buffer $block $buffer_master "scan_in_buffer_$chain" [lindex $flops 0]]
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm X] connect $previous

  # Each flop's output shifts into the next flop
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [net_of $block [$inst findITerm Q] "scan_chain_${chain}_[llength [$previous getITerms]]_[$inst getId]"]
  }

  # scan_out through an output buffer, replacing the tie cell that held it low
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} { odb::dbNet_destroy $tied }
  }
  set buffer [port_buffer $block $buffer_master "scan_out_buffer_$chain" [lindex $flops end]]
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  [$buffer findITerm X] connect $port_net
  $port connect $port_net
  puts "Scan chain $chain: [llength $flops] flops"
}

global_connect
