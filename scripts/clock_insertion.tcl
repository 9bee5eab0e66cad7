# Clock insertion delay at every register and SRAM clock pin of a routed layout, at one corner:
# openroad -exit scripts/clock_insertion.tcl, with DEF, SDC, REPORT, CORNER (slow, typ or fast; slow
# by default) and, at the slow corner, LIMIT (ns)

set report [open $::env(REPORT) w]
set failures 0
proc verdict {ok text} {
  puts $::report [expr {$ok ? "ok: $text" : "FAIL: $text"}]
  puts [expr {$ok ? "ok: $text" : "FAIL: $text"}]
  if {!$ok} { incr ::failures }
}

# Libraries and wire capacitance by corner, as the hand-off views take them. The kit's fast SRAM
# views are characterized at -55 C.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C 1.12}
  typ  {typ_1p20V_25C typ_1p20V_25C 1}
  fast {fast_1p32V_m40C fast_1p32V_m55C 0.88}
}
if {![dict exists $corners $corner]} {
  puts "FAIL: unknown corner '$corner', expected one of [dict keys $corners]"
  exit 1
}
lassign [dict get $corners $corner] cell_corner sram_corner cap_scale

# The specification limits the insertion delay at the slow corner only
if {$corner eq "slow"} {
  set limit $::env(LIMIT)
} elseif {[info exists ::env(LIMIT)]} {
  puts "FAIL: LIMIT is checked at the slow corner only, not at $corner"
  exit 1
}
puts $report "corner $cell_corner, SRAMs at $sram_corner, wire capacitance x$cap_scale"

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
  read_liberty $::env(SRAM_DIR)/lib/${macro}_$sram_corner.lib
}
read_def $::env(DEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The limit is on the tree itself, so the constraints' OCV derates are left out here
unset_timing_derate

# Parasitics of the routed wires. The kit's rules hold one model, so the corner scales the
# capacitance of the nominal extraction through the SPEF's unit.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set nominal [file rootname $::env(REPORT)].nominal.spef
write_spef $nominal
set input [open $nominal]
set text [read $input]
close $input
file delete $nominal
if {[regsub -all -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $cap_scale PF" text] != 1} {
  verdict 0 "$nominal does not give its capacitance as one *C_UNIT 1 PF line"
}
set spef [file rootname $::env(REPORT)].spef
set output [open $spef w]
puts -nonewline $output $text
close $output
unset text
read_spef $spef
# A driver without parasitics counts only where its net has a load, since unused SRAM outputs and
# ports have no wire
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  verdict 0 "parasitic annotation not reported"
}
set unannotated 0
set unloaded 0
foreach line [lrange [split [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found} $annotation] 1] \n] 0 end] {
  set name [string trim $line]
  if {$name eq ""} continue
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    verdict 0 "unannotated driver $name not found"
    continue
  }
  set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  if {$loads} { incr unannotated } else { incr unloaded }
}
verdict [expr {$unannotated + $unloaded == $listed}] "$listed unannotated drivers listed, $unloaded of them without a load"
verdict [expr {$unannotated == 0}] "$unannotated loaded drivers without extracted parasitics"

# SRAM clock pins, found as the clock pins of the macros
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock == 1"]
  }
}

proc spread {values} {
  set sorted [lsort -real $values]
  list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}] [lindex $sorted end]
}

set sram_sinks 0
# Spare registers: clock pin tied low by their module's tie cell, and on no tree
proc spare_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {![string match spare_* [get_full_name [$pin instance]]]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        lappend pins [get_full_name $pin]
      }
    }
  }
  return $pins
}
set spare_pins [spare_clock_pins]
puts "Spare registers with their clock tied low, left out: [llength $spare_pins]"
set all_sinks [expr {[llength [all_registers -clock_pins]] - [llength $spare_pins]}]
set counted 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks [all_registers -clock $clock -clock_pins]
  set arrivals {}
  set register_arrivals {}
  set sram_arrivals {}
  set unclocked 0
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
      incr unclocked
      continue
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
    if {$pin in $macro_pins} {
      incr sram_sinks
      lappend sram_arrivals $arrival
      puts $report [format "%s SRAM sink %s %.3f ns" $name [get_full_name $pin] $arrival]
    } else {
      lappend register_arrivals $arrival
    }
  }
  incr counted [llength $sinks]
  verdict [expr {[llength $arrivals] > 0 && !$unclocked}] "$name: [llength $arrivals] sinks timed, $unclocked without a clock arrival"
  if {![llength $arrivals]} continue

  set sorted [lsort -real -index 0 $arrivals]
  set values [lmap entry $sorted { lindex $entry 0 }]
  puts $report [format "%s insertion delay: min %.3f mean %.3f max %.3f ns over %d sinks" \
    $name {*}[spread $values] [llength $values]]
  foreach {kind group} [list register $register_arrivals SRAM $sram_arrivals] {
    if {![llength $group]} continue
    puts $report [format "%s %s clock pins: min %.3f mean %.3f max %.3f ns over %d" \
      $name $kind {*}[spread $group] [llength $group]]
  }
  foreach entry [lrange [lreverse $sorted] 0 4] {
    puts $report [format "%s latest sink %s %.3f ns" $name [lindex $entry 1] [lindex $entry 0]]
  }
  if {$corner ne "slow"} continue
  set over [llength [lmap value $values { expr {$value > $limit ? $value : [continue]} }]]
  if {$over} {
    verdict 0 [format "%s: %d sinks over the %.1f ns limit, the latest at %.3f ns" $name $over $limit [lindex $values end]]
  } else {
    verdict 1 [format "%s: every sink within the %.1f ns limit, the latest at %.3f ns" $name $limit [lindex $values end]]
  }
}

# Lead of each SRAM clock over the registers at its pins, aimed at about 0.4 ns
foreach pin $macro_pins {
  set cell [$pin instance]
  set registers [concat \
    [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -only_cells] \
    [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -only_cells]]
  set arrivals {}
  foreach clock_pin [get_pins -of_objects $registers -filter "is_register_clock == 1"] {
    if {[get_full_name [$clock_pin instance]] eq [get_full_name $cell]} continue
    lappend arrivals [get_property $clock_pin arrival_max_rise]
  }
  if {![llength $arrivals]} {
    verdict 0 "no registers found at [get_full_name $cell]"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set text [format "SRAM clock lead %s %.3f ns over its %d registers" [get_full_name $pin] \
    [expr {$mean - [get_property $pin arrival_max_rise]}] [llength $arrivals]]
  puts $report $text
  puts $text
}

verdict [expr {$counted == $all_sinks}] "$counted of $all_sinks register and SRAM clock pins on a clock"
verdict [expr {$sram_sinks == [llength $macro_pins] && $sram_sinks > 0}] "$sram_sinks of [llength $macro_pins] SRAM clock pins measured"

close $report
if {$failures} {
  puts "clock insertion check: $failures FAIL"
  exit 1
}
puts "clock insertion check: all passed"
