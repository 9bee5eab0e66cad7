# Floorplan and scan targets on a placed layout: openroad -exit scripts/check_floorplan.tcl
# with DEF (the layout), FLOW_CONFIG (the flow's settings) and optionally CHECK_CASE (a bad input)

set failures 0
proc verdict {ok text} {
  if {$ok} {
    puts "ok: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

# Flow settings: export NAME = VALUE lines, then those of a test case. A settings file may include
# another from its own folder, whose lines come first.
proc read_settings {file} {
  set settings {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*include\s+(.*?)\s*$} $line -> included]} {
      set own_folder {$(dir $(lastword $(MAKEFILE_LIST)))}
      if {[string first $own_folder $included] != 0} { error "settings: cannot read the include in $file: $line" }
      set included [file join [file dirname $file] [string range $included [string length $own_folder] end]]
      set settings [dict merge $settings [read_settings $included]]
    } elseif {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $handle
  return $settings
}
set settings [read_settings $::env(FLOW_CONFIG)]
set case [expr {[info exists ::env(CHECK_CASE)] ? $::env(CHECK_CASE) : ""}]
if {[file extension $case] eq ".mk"} {
  set settings [dict merge $settings [read_settings $case]]
}
foreach name {CORE_UTILIZATION CORE_ASPECT_RATIO MACRO_HALO_PINS MACRO_HALO_SIDES SCAN_CHAINS SCAN_CELL MAX_ROUTING_LAYER} {
  if {![dict exists $settings $name]} {
    puts "FAIL: $name is not set in the flow's settings"
    exit 1
  }
}

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef [glob $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_{512x64,64x64,512x32}_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(DEF)
if {[file extension $case] eq ".tcl"} {
  source $case
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { expr {$value / $::dbu} }

# The specification's outline and utilization, which the flow's settings must carry
set target_ratio 1.6
set target 56
verdict [expr {abs(1.0 / [dict get $settings CORE_ASPECT_RATIO] - $target_ratio) < 0.001}] \
  "flow outline setting CORE_ASPECT_RATIO [dict get $settings CORE_ASPECT_RATIO] (a $target_ratio:1 die needs [expr {1.0 / $target_ratio}])"
verdict [expr {[dict get $settings CORE_UTILIZATION] == $target}] \
  "flow utilization setting [dict get $settings CORE_UTILIZATION]% (target $target%)"

# Outline: 1.6:1 die, cells and macros at the target utilization within 3 points
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($ratio / $target_ratio - 1.0) < 0.005}] \
  [format "die %.2f x %.2f um, width to height %.3f (target %.3f within 0.5%%)" [um [$die dx]] [um [$die dy]] $ratio $target_ratio]

set cell_area 0.0
set fillers 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # Filler of a finished layout counts neither as a cell nor as one inside a halo
  if {[$master getType] eq "CORE_SPACER"} {
    incr fillers
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
set utilization_text [format "utilization of cells and macros over the core %.1f%% (target %s%% within 3 points)" $utilization $target]
# The target holds for the placed design. A finished layout also carries the clock trees, hold cells
# and tie cells of the later steps, so its figure is only reported.
if {$fillers} {
  puts "note: $utilization_text, not judged on a finished layout"
} else {
  verdict [expr {abs($utilization - $target) <= 3.0}] $utilization_text
}

# Macros: place, orientation and halo
proc find_macro {pattern} {
  foreach inst $::macros {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} { return $inst }
  }
  return ""
}
set lanes [llength [lsearch -all [lmap inst $macros { [$inst getMaster] getName }] RM_IHPSG13_1P_512x32_c2_bm_bist]]
set expected [list tb0 *u_tone_buffer*u_tb0* R0 tb1 *u_tone_buffer*u_tb1* R0 \
  tb2 *u_tone_buffer*u_tb2* MX tb3 *u_tone_buffer*u_tb3* MX state *u_table*u_state* R0]
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend expected kernel$lane "*gen_lane\\\[$lane\\\]*u_kernel*" MX
}
verdict [expr {[llength $macros] == 5 + $lanes && $lanes >= 1}] "[llength $macros] macros, $lanes kernel SRAMs"
foreach {label pattern orient} $expected {
  set inst [find_macro $pattern]
  set macro($label) $inst
  if {$inst eq ""} {
    verdict 0 "macro $label ($pattern) not found"
    continue
  }
  set box [$inst getBBox]
  verdict [expr {[$inst getOrient] eq $orient}] "$label orientation [$inst getOrient] (pins [expr {$orient eq "R0" ? "down" : "up"}], $orient)"
  verdict [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$label inside the core"
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$label fixed ([$inst getPlacementStatus])"
}
if {[lsearch -exact [array get macro] ""] < 0} {
  set mbox(tb0) [$macro(tb0) getBBox]
  set mbox(tb1) [$macro(tb1) getBBox]
  set mbox(tb2) [$macro(tb2) getBBox]
  set mbox(tb3) [$macro(tb3) getBBox]
  set mbox(state) [$macro(state) getBBox]
  verdict [expr {[$mbox(tb0) yMin] == [$mbox(tb1) yMin] && [$mbox(tb0) xMax] < [$mbox(tb1) xMin]}] "tb0 and tb1 side by side in the top row"
  verdict [expr {[$mbox(tb2) xMin] == [$mbox(tb0) xMin] && [$mbox(tb3) xMin] == [$mbox(tb1) xMin] && [$mbox(tb2) yMax] < [$mbox(tb0) yMin] && [$mbox(tb3) yMin] == [$mbox(tb2) yMin]}] "tb2 and tb3 under tb0 and tb1"
  verdict [expr {[$mbox(state) xMin] == [$mbox(tb2) xMin] && [$mbox(state) yMax] < [$mbox(tb2) yMin] && [um [expr {[$mbox(tb2) yMin] - [$mbox(state) yMax]}]] < 2 * [dict get $settings MACRO_HALO_SIDES] + 4}] "state SRAM directly under tb2"
  set channel_bottom [$mbox(tb2) yMax]
  set channel_top [$mbox(tb0) yMin]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set mbox(kernel$lane) [$macro(kernel$lane) getBBox]
    verdict [expr {[$mbox(kernel$lane) yMin] == [$core yMin]}] "kernel$lane in the south row"
    if {$lane} {
      verdict [expr {[$mbox(kernel$lane) xMin] > [$mbox(kernel[expr {$lane - 1}]) xMax]}] "kernel$lane east of kernel[expr {$lane - 1}]"
    }
  }
}

# Halos: a placement blockage around each macro, deeper on its pin edge, and no cell inside
set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
set pin_halo [expr {round([dict get $settings MACRO_HALO_PINS] * $dbu)}]
set side_halo [expr {round([dict get $settings MACRO_HALO_SIDES] * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set below [expr {[$inst getOrient] eq "R0" ? $pin_halo : $side_halo}]
  set above [expr {[$inst getOrient] eq "MX" ? $pin_halo : $side_halo}]
  set want [list [expr {max([$box xMin] - $side_halo, [$core xMin])}] [expr {max([$box yMin] - $below, [$core yMin])}] \
    [expr {min([$box xMax] + $side_halo, [$core xMax])}] [expr {min([$box yMax] + $above, [$core yMax])}]]
  set covered 0
  foreach blockage $blockages {
    if {[$blockage xMin] <= [lindex $want 0] && [$blockage yMin] <= [lindex $want 1] && [$blockage xMax] >= [lindex $want 2] && [$blockage yMax] >= [lindex $want 3]} {
      set covered 1
    }
  }
  set intruders 0
  foreach cell $cells {
    set cbox [$cell getBBox]
    if {[$cbox xMax] > [lindex $want 0] && [$cbox xMin] < [lindex $want 2] && [$cbox yMax] > [lindex $want 1] && [$cbox yMin] < [lindex $want 3]} {
      incr intruders
    }
  }
  verdict [expr {$covered && !$intruders}] "[$inst getName] halo ([dict get $settings MACRO_HALO_PINS] um on the pin edge, [dict get $settings MACRO_HALO_SIDES] um elsewhere): blockage [expr {$covered ? "present" : "missing"}], $intruders cells inside"
}

# Pins: sides, and tone-out at the tone-in heights in the same order, inside the channel
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} { return "" }
  return [[lindex [$bterm getBPins] 0] getBBox]
}
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}
set tone_in [concat tin_valid tin_ready [bus tin_i 15] [bus tin_q 15] [bus tin_class 2] [bus tin_line 2] tin_sos]
set tone_out [concat tout_valid tout_ready [bus tout_i 15] [bus tout_q 15] [bus tout_class 2] [bus tout_line 2] tout_sos]
set side {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [pin_box $name]
  if {$box eq ""} {
    dict set side $name none
  } elseif {[$box xMin] == [$die xMin]} {
    dict set side $name west
  } elseif {[$box xMax] == [$die xMax]} {
    dict set side $name east
  } elseif {[$box yMin] == [$die yMin]} {
    dict set side $name south
  } elseif {[$box yMax] == [$die yMax]} {
    dict set side $name north
  } else {
    dict set side $name inside
  }
}
set wrong {}
dict for {name where} $side {
  set want [expr {$name in $tone_in ? "west" : $name in $tone_out ? "east" : "south"}]
  if {$where ne $want} { lappend wrong "$name $where" }
}
verdict [expr {![llength $wrong]}] "[dict size $side] signal pins: tone-in west, tone-out east, the rest south, none north [lrange $wrong 0 5]"

set heights_in [lmap name $tone_in { set box [pin_box $name]; expr {$box eq "" ? -1 : ([$box yMin] + [$box yMax]) / 2} }]
set heights_out [lmap name $tone_out { set box [pin_box $name]; expr {$box eq "" ? -1 : ([$box yMin] + [$box yMax]) / 2} }]
set mismatched [lmap in $tone_in out $tone_out y_in $heights_in y_out $heights_out { expr {$y_in == $y_out ? [continue] : "$out"} }]
verdict [expr {![llength $mismatched]}] "tone-out pins at the heights of their tone-in pins [lrange $mismatched 0 5]"
verdict [expr {$heights_in eq [lsort -integer $heights_in] && [llength [lsort -unique $heights_in]] == [llength $heights_in]}] "tone-in pins in bus order from south to north"
if {[info exists channel_bottom]} {
  verdict [expr {[tcl::mathfunc::min {*}$heights_in] > $channel_bottom && [tcl::mathfunc::max {*}$heights_in] < $channel_top}] \
    [format "tone pins within the channel between the tone rows (%.2f to %.2f um)" [um $channel_bottom] [um $channel_top]]
  set west_of_kernels [lmap name [dict keys $side] { expr {[dict get $side $name] eq "south" && [[pin_box $name] xMax] >= [$mbox(kernel0) xMin] ? $name : [continue]} }]
  verdict [expr {![llength $west_of_kernels]}] "south pins in the corridor west of the kernel SRAMs [lrange $west_of_kernels 0 5]"
}

# Routing layers: signal routing at most up to TopMetal1, and nothing drawn on TopMetal2
set layers [lmap layer [[ord::get_db_tech] getLayers] { expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]} }]
set top [dict get $settings MAX_ROUTING_LAYER]
verdict [expr {[lsearch $layers $top] >= 0 && [lsearch $layers $top] <= [lsearch $layers TopMetal1]}] "routing layers up to $top (at most TopMetal1)"
set drawn 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} { incr drawn }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach pin_shape [$bpin getBoxes] {
      if {[[$pin_shape getTechLayer] getName] eq "TopMetal2"} { incr drawn }
    }
  }
}
verdict [expr {!$drawn}] "$drawn shapes on TopMetal2"
set supply_layers {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach pin_shape [$bpin getBoxes] { lappend supply_layers [[$pin_shape getTechLayer] getName] }
    }
  }
}
verdict [expr {[lsort -unique $supply_layers] eq "TopMetal1"}] "supply pins on [lsort -unique $supply_layers] (TopMetal1)"

# Scan chains: each from scan_in through flops' scan data pins to scan_out
proc loads_of {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      foreach input {CLK A} {
        set term [$inst findITerm $input]
        if {$term ne "NULL" && [regexp {gcp|buf|inv} [[$inst getMaster] getName]]} { set next [$term getNet] }
      }
    }
    if {$next eq "" || $next eq "NULL"} { return "" }
    set net $next
  }
  return ""
}
# The next flop of a chain behind a net, or scan_out, through the buffers, hold delay cells and
# inverter pairs of repair;
# with the number of inversions on the way
proc next_in_chain {net port} {
  set queue [list [list $net 0]]
  for {set index 0} {$index < [llength $queue] && $index < 1000} {incr index} {
    lassign [lindex $queue $index] net inversions
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return [list scan_out $inversions] }
    }
    foreach load [loads_of $net] {
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[[$load getMTerm] getName] eq "SCD"} { return [list $inst $inversions] }
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} { lappend queue [list [[$inst findITerm X] getNet] $inversions] }
      if {[string match sg13g2_inv_* $master]} { lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]] }
    }
  }
  return ""
}
set scan_cell [dict get $settings SCAN_CELL]
set chains [dict get $settings SCAN_CHAINS]
# Repair may size the scan flops, so any drive of the scan cell counts
set scan_family [regsub {_\d+$} $scan_cell _*]
# Unused spare flops, whose clock a tie cell holds, stay out of the chains, and the spare check holds
# them there. A spare that a metal-only change has put to use counts as any other flop.
proc unused_spare {cell} {
  if {![string match spare_* [$cell getName]]} { return 0 }
  set net [[$cell findITerm CLK] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}
set scan_flops [llength [lmap cell $cells { expr {[string match $scan_family [[$cell getMaster] getName]] && ![unused_spare $cell] ? $cell : [continue]} }]]
set stitched 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set flops {}
  set end ""
  set domains {}
  set inverted 0
  while {$net ne "NULL" && [llength $flops] <= $scan_flops} {
    lassign [next_in_chain $net "scan_out\[$chain\]"] next inversions
    if {$next ne "" && $inversions % 2} { incr inverted }
    if {$next eq "scan_out"} {
      set end scan_out
      break
    }
    if {$next eq ""} break
    lappend flops $next
    dict set domains [clock_port [[$next findITerm CLK] getNet]] 1
    set net [[$next findITerm Q] getNet]
  }
  lappend lengths [llength $flops]
  incr stitched [llength $flops]
  set last [lindex $flops end]
  set domain [dict keys $domains]
  set want [expr {$chain == $chains - 1 ? "pclk" : "core_clk"}]
  verdict [expr {$end eq "scan_out" && [llength $flops] && $domain eq $want && !$inverted}] "scan chain $chain: [llength $flops] flops from scan_in\[$chain\] to [expr {$end eq "" ? "nowhere" : "scan_out\[$chain\]"}], clocked by [join $domain ,] ($want), $inverted inverted links"
  if {$last ne ""} {
    verdict [expr {![string match -nocase *sync* [$last getName]]}] "scan chain $chain does not end on a synchronizer stage ([$last getName])"
  }
}
verdict [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops in $chains chains"
set core_lengths [lrange $lengths 0 end-1]
if {[llength $core_lengths]} {
  verdict [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1}] "core chains balanced: $core_lengths"
}

if {$failures} {
  puts "floorplan check: $failures FAIL"
  exit 1
}
puts "floorplan check: all passed"
