# Clock slew at every pin of the clock trees of a routed layout, in one mode at one corner:
# openroad -exit scripts/check_clock_slew.tcl, with LEFS, LIBS, DEF, SPEF, SDC, REPORT and
# optionally LIMIT (ns)

set report [open $::env(REPORT) w]
set failures 0
proc verdict {ok text} {
  set line [expr {$ok ? "ok: $text" : "FAIL: $text"}]
  puts $::report $line
  puts $line
  if {!$ok} { incr ::failures }
}
proc note {text} {
  puts $::report $text
  puts $text
}

foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : ""}]
note "constraints $::env(SDC), parasitics $::env(SPEF), limit [expr {$limit eq "" ? "none, reported only" : "$limit ns"}]"

# Walk each clock's tree in the layout from its port. Buffers, inverters and clock gates pass the
# clock on, and every pin on a net of the tree is measured, sinks and tree cells alike.
proc pin_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  if {[$master isBlock]} { return "SRAM clock" }
  if {[regexp {^sg13g2_(buf|inv)_} $name]} { return "tree buffer" }
  if {[regexp {gcp} $name]} { return "clock gate" }
  if {[regexp {^sg13g2_dl} $name]} { return "latch enable" }
  if {[[$iterm getMTerm] getName] eq "CLK"} { return "register clock" }
  return "other"
}
proc clock_output {iterm} {
  set inst [$iterm getInst]
  set kind [pin_kind $iterm]
  if {$kind eq "tree buffer"} {
    foreach output {X Y} {
      set term [$inst findITerm $output]
      if {$term ne "NULL"} { return $term }
    }
  }
  if {$kind eq "clock gate" && [[$iterm getMTerm] getName] eq "CLK"} { return [$inst findITerm GCLK] }
  return "NULL"
}

# Pins by the timer's name, with the layout's name, their clock and their kind
proc add_pin {iterm clock_name kind} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  dict set ::tree_pins [string map {\\ ""} $name] [list $name $clock_name $kind]
}

set block [ord::get_db_block]
set tree_pins {}
set tree_nets 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      verdict 0 "$clock_name: no net at its source [get_full_name $source]"
      continue
    }
    set queue [list [$bterm getNet]]
    for {set index 0} {$index < [llength $queue]} {incr index} {
      set net [lindex $queue $index]
      incr tree_nets
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        add_pin $iterm $clock_name [pin_kind $iterm]
        set output [clock_output $iterm]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        add_pin $output $clock_name [pin_kind $iterm]
        lappend queue [$output getNet]
      }
    }
  }
}
verdict [expr {[dict size $tree_pins] > 0}] "[dict size $tree_pins] pins on $tree_nets nets of the clock trees"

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

# Every register, latch and SRAM clock pin that the timer knows must lie on a tree found here
set spare_pins [spare_clock_pins]
puts "Spare registers with their clock tied low, left out: [llength $spare_pins]"
set missing 0
foreach pin [all_registers -clock_pins] {
  if {![dict exists $tree_pins [get_full_name $pin]] && [get_full_name $pin] ni $spare_pins} {
    incr missing
  }
}
verdict [expr {!$missing}] "$missing of [expr {[llength [all_registers -clock_pins]] - [llength $spare_pins]}] register clock pins off the trees"

# Every loaded net of the trees carries extracted parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation \n] {
  if {[dict exists $tree_pins [string trim $line]]} { incr unannotated }
}
verdict [expr {!$unannotated}] "$unannotated tree drivers without extracted parasitics"

# Slew at each pin, the larger of rise and fall
set worst {}
set count {}
set over {}
set unknown 0
dict for {name entry} $tree_pins {
  lassign $entry layout_name clock_name kind
  set pin [get_pins -quiet $layout_name]
  if {$pin eq ""} {
    incr unknown
    continue
  }
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    incr unknown
    continue
  }
  set slew [expr {max($rise, $fall)}]
  set group "$clock_name $kind"
  if {![dict exists $worst $group] || $slew > [lindex [dict get $worst $group] 0]} {
    dict set worst $group [list $slew $name]
  }
  dict incr count $group
  if {$limit ne "" && $slew > $limit} { lappend over [list $slew $name] }
}
verdict [expr {!$unknown}] "$unknown tree pins without a slew"

foreach group [lsort [dict keys $worst]] {
  lassign [dict get $worst $group] slew name
  note [format "worst %-24s %.3f ns at %s (%d pins)" $group $slew $name [dict get $count $group]]
}
set overall [lindex [lsort -real -index 0 -decreasing [dict values $worst]] 0]
if {$overall ne ""} {
  note [format "worst clock slew %.3f ns at %s" {*}$overall]
}
if {$limit ne ""} {
  if {[llength $over]} {
    set over [lsort -real -index 0 -decreasing $over]
    foreach entry [lrange $over 0 9] { note [format "over the limit: %.3f ns at %s" {*}$entry] }
    verdict 0 [format "%d of %d clock tree pins over the %.3f ns limit, the worst %.3f ns at %s" \
      [llength $over] [dict size $tree_pins] $limit {*}[lindex $over 0]]
  } else {
    verdict 1 [format "every one of %d clock tree pins within the %.3f ns limit" [dict size $tree_pins] $limit]
  }
}

close $report
if {$failures} {
  puts "clock slew check: $failures FAIL"
  exit 1
}
puts "clock slew check: all passed"
