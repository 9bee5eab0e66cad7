# Slow-corner timing of a placed or routed stage under one constraint file, with the checks that
# stop the flow: unconnected supply pins, illegal placement, names that match nothing and
# unconstrained endpoints

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set sdc $::env(SDC)
set report [open $::env(REPORT) w]

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $sram/lib/RM_IHPSG13_1P_{512x64,64x64,512x32}_c2_bm_bist_slow_1p08V_125C.lib] {
  read_liberty $lib
}
read_db $::env(DB)
source $platform/setRC.tcl

# A test case edits the layout, or names its own constraints
set case [expr {[info exists ::env(CHECK_CASE)] ? $::env(CHECK_CASE) : ""}]
if {[file extension $case] eq ".tcl"} {
  source $case
} elseif {[file extension $case] eq ".sdc"} {
  set sdc $case
}

# Supplies
set block [ord::get_db_block]
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts $report "supply pins unconnected: [llength $unconnected] [lrange $unconnected 0 9]"
if {[llength $unconnected]} { puts $report "FAIL: unconnected supply pins" }

# Macros: inside the core, on the manufacturing grid and apart from each other
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set bad_macros {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad_macros "[$inst getName] outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend bad_macros "[$inst getName] off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} break
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend bad_macros "[$inst getName] overlaps [$other getName]"
    }
  }
}
puts $report "macros legal: [expr {[llength $bad_macros] ? "no, $bad_macros" : "yes, [llength $macros]"}]"
if {[llength $bad_macros]} { puts $report "FAIL: illegal macros" }

# Cells
set illegal [catch {check_placement -verbose} message]
puts $report "placement legal: [expr {$illegal ? "no, $message" : "yes"}]"
if {$illegal} { puts $report "FAIL: illegal placement" }

# Constraints
set mode [lindex [split [file tail $sdc] .] 1]
with_output_to_variable messages { read_sdc $sdc }
set unmatched [regexp -all -line {not found|does nothing|no objects|matches nothing} $messages]
puts $report "constraint messages:\n$messages"
puts $report "unmatched constraints $mode: $unmatched"
if {$unmatched} { puts $report "FAIL: constraints that match nothing in $sdc" }

estimate_parasitics -placement
with_output_to_variable setup_check { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $setup_check -> unconstrained
puts $report "unconstrained endpoints $mode: $unconstrained"
if {$unconstrained} { puts $report "FAIL: unconstrained endpoints\n$setup_check" }

puts $report "wns $mode [format %.3f [sta::worst_slack -max]]"
puts $report "tns $mode [format %.3f [sta::total_negative_slack -max]]"
puts $report "hold $mode [format %.3f [sta::worst_slack -min]]"
with_output_to_variable paths { report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 }
puts $report $paths
with_output_to_variable paths { report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew} -digits 3 }
puts $report $paths
with_output_to_variable paths { report_checks -path_delay min -group_path_count 5 -format end -digits 3 }
puts $report $paths
close $report
