# Figures of the ECO: the final layout against release 1.0, and the timing before and after

source [file join [file dirname [info script]] common.tcl]

load_stage [file join $::env(ECO_RESULTS) 6_final.odb]
# The routed wires extracted and scaled by corner as sign-off takes them
signoff_parasitics [file join $::eco_work eco_report.spef]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set base_cells [load_base_cells]
set dbu [$block getDbUnitsPerMicron]

# Cells against 1.0
set added {}
set removed {}
set resized {}
set present {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $base_cells $name]} {
    dict lappend added [[$inst getMaster] getName] $name
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $base_cells $name] 0]} {
    lappend resized $name
  }
}
set removed_masters {}
dict for {name entry} $base_cells {
  if {![dict exists $present $name]} {
    lappend removed $name
    dict incr removed_masters [lindex $entry 0]
  }
}
set moved [moved_cells $block]
set added_count [tcl::mathop::+ 0 {*}[lmap {master names} $added { llength $names }]]
set hold_cells [tcl::mathop::+ 0 {*}[lmap {master names} $added { expr {[string match sg13g2_dlygate* $master] ? [llength $names] : 0} }]]

# Nets whose pins or wires differ from 1.0
set base_nets {}
set handle [open [file join $::eco_work base_nets.txt]]
foreach line [split [read $handle] \n] {
  if {[llength $line] == 3} { dict set base_nets [lindex $line 0] [lrange $line 1 2] }
}
close $handle
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set pins [lsort [concat [lmap iterm [$net getITerms] { iterm_name $iterm }] [lmap bterm [$net getBTerms] { $bterm getName }]]]
  if {![dict exists $base_nets [$net getName]] || [dict get $base_nets [$net getName]] ne [list $pins [$wire getLength]]} { incr rerouted }
}

# 1.0 clock nets against their 1.0 wires, those with their 1.0 pins and those that took a new load
foreach {kind unchanged} {kept 1 loaded 0} {
  set clock_growth($kind) {}
  foreach entry [detoured_clock_nets $block 0.0 0 $unchanged] {
    lassign $entry net before length
    if {!$unchanged && [is_base_net $net]} continue
    lappend clock_growth($kind) [list [expr {double($length - $before) / $dbu}] [$net getName] [expr {double($before) / $dbu}] [expr {double($length) / $dbu}]]
  }
  set clock_growth($kind) [lsort -real -decreasing -index 0 $clock_growth($kind)]
}

# Utilization of cells and macros over the core, filler aside
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]

set lines {}
lappend lines "cells added $added_count ([join [lmap {master names} [lsort -stride 2 $added] { expr {"$master [llength $names]"} }] {, }])"
lappend lines "cells removed [llength $removed] ([join [lmap {master count} $removed_masters { expr {"$master $count"} }] {, }])"
lappend lines "cells moved [llength $moved] [lrange $moved 0 9]"
lappend lines "cells resized [llength $resized] [lrange $resized 0 9]"
lappend lines "nets rerouted $rerouted"
lappend lines "hold cells added $hold_cells"
foreach {kind text} {kept "with their 1.0 pins" loaded "with a new load"} {
  if {[llength $clock_growth($kind)]} {
    lassign [lindex $clock_growth($kind) 0] growth name before length
    lappend lines [format "1.0 clock nets %s and a longer wire %d, the largest %s from %.0f to %.0f um" $text [llength $clock_growth($kind)] $name $before $length]
  } else {
    lappend lines "1.0 clock nets $text and a longer wire 0"
  }
}
lappend lines [format "utilization %.1f%%" $utilization]
set lines [concat $lines [timing_summary after]]

# Slew and capacitance limits at every corner, with sign-off's clock slew limit
limit_clock_slew
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set text [sta::redirect_string_end]
set violators [lmap line [split $text \n] { expr {[string match *VIOLATED* $line] ? [string trim $line] : [continue]} }]
puts $text
lappend lines "slew and capacitance violations [llength $violators]"

set handle [open [file join $::eco_work figures.txt]]
set stages [split [string trim [read $handle]] \n]
close $handle
set report [open [file join $::eco_work eco_report.txt] w]
foreach line [concat $stages $lines] {
  puts $line
  puts $report $line
}
close $report
set others [lmap master [dict keys $removed_masters] { expr {[is_tie_master $master] ? [continue] : $master} }]
if {[llength $moved]} { error "ECO report: [llength $moved] cells of 1.0 moved" }
if {[llength $others]} { error "ECO report: cells other than ties removed: $others" }
