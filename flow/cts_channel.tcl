# Before the clock tree: release 1.0's early SRAM clocks, then the tone channel's own branch roots

source [file join [file dirname [info script]] cts_prepare.tcl]

# The tree builder clusters sinks across the second tone row as if it were not there, and the router
# takes such tree nets round the SRAMs. Every clock sink in the channel between the tone rows moves
# onto a fixed buffer at the north end of the corridor through the second row, and the tone SRAMs'
# clock pins onto a second one beside it. The tree builder takes each buffer as one sink and builds
# its branch below it, so the tree crosses the row only through the corridor.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_row {}
set second_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
  if {[$inst getOrient] eq "R0"} { lappend top_row [$inst getBBox] } else { lappend second_row [$inst getBBox] }
}
if {[llength $top_row] != 2 || [llength $second_row] != 2} {
  error "channel clock: [llength $top_row] tone SRAMs in the top row and [llength $second_row] in the second"
}
lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $second_row] west east
set x0 [$west xMin]
set x1 [$east xMax]
set y0 [$west yMax]
set y1 [[lindex $top_row 0] yMin]

proc in_channel {box x0 y0 x1 y1} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# On the site of the row that holds the point, fixed there, since the tree builder moves a free root
# into the channel, and the row is crossed again
proc place_on_row {inst x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    set pitch [$row getSpacing]
    set x [expr {[$box xMin] + round(double($x - [$box xMin]) / $pitch) * $pitch}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    return
  }
  error "channel clock: no row at y = $y"
}

foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {![get_property $source is_port]} continue

    # The tree's root net, behind the clock port's own buffer
    set port_net [[$block findBTerm [get_full_name $source]] getNet]
    set root_net $port_net
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $::env(PORT_CLOCK_CELL)} {
        set root_net [[[$iterm getInst] findITerm X] getNet]
      }
    }

    # Sinks in the channel: cells placed there, and apart from them the SRAM clock pins on its edges,
    # whose early latency a branch shared with the registers cannot give
    set cell_sinks {}
    set sram_sinks {}
    foreach iterm [$root_net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[[$iterm getInst] getMaster] isBlock]} {
        if {[in_channel [$iterm getBBox] $x0 [expr {$y0 - $dbu}] $x1 [expr {$y1 + $dbu}]]} { lappend sram_sinks $iterm }
      } elseif {[in_channel [[$iterm getInst] getBBox] $x0 $y0 $x1 $y1]} {
        lappend cell_sinks $iterm
      }
    }

    # Roots side by side at the corridor's north end
    set name [get_full_name $clock]
    set x [expr {([$west xMax] + [$east xMin]) / 2}]
    set y [expr {$y0 + round($::env(MACRO_HALO_PINS) * $dbu)}]
    foreach {kind sinks} [list channel $cell_sinks sram $sram_sinks] {
      if {![llength $sinks]} continue
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CHANNEL_CLOCK_CELL)] ${kind}_clock_root_$name]
      set width [[$buffer getMaster] getWidth]
      place_on_row $buffer [expr {$kind eq "channel" ? $x - $width : $x}] $y
      [$buffer findITerm A] connect $root_net
      set branch [odb::dbNet_create $block ${kind}_clock_$name]
      $branch setSigType CLOCK
      [$buffer findITerm X] connect $branch
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $branch
      }
      puts "Channel clock: [llength $sinks] sinks of $name on [$buffer getName]"
    }
  }
}
detailed_placement
