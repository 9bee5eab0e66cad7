#!/usr/bin/env tclsh
# Scan shift simulation of the stitched netlist: tclsh tests/scan/scan_sim.tcl [--case swap|length]

set here [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $here]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { fail "$name is not set" }
  return $default
}

proc fail {text} {
  puts "SCAN FAIL: $text"
  exit 1
}

set case ""
if {[llength $argv] == 2 && [lindex $argv 0] eq "--case"} {
  set case [lindex $argv 1]
} elseif {[llength $argv] != 0} {
  fail "usage: scan_sim.tcl \[--case swap|length\]"
}
if {$case ni {"" swap length}} { fail "unknown case '$case'" }

set top [setting TOP fenite_ric]
set results [setting RESULTS $root/build/flow/results/ihp-sg13g2/$top/base]
set database [setting SCAN_DB $results/3_place.odb]
set report [setting SCAN_REPORT [string map {/results/ /logs/} $results]/3_3_place_gp.log]
set build [file normalize [setting SCAN_BUILD $root/build/checks/scan]]
set pnr [setting PNR ""]
set simulator [setting SIM_GATE ""]
set kit [setting PDK_ROOT ""]/ihp-sg13g2/libs.ref
if {$case ne ""} { set build $build/case_$case }
file mkdir $build

foreach file [list $database $report] {
  if {![file readable $file]} { fail "cannot read $file" }
}

# Netlist from the placed database
set netlist $build/$top.v
file delete -force $netlist
set start [clock milliseconds]
set ::env(DB) [file normalize $database]
set ::env(NETLIST) $netlist
if {[catch {exec {*}$pnr $here/write_netlist.tcl > $build/write_netlist.log 2>@1}] || ![file exists $netlist]} {
  fail "netlist not written from $database, see $build/write_netlist.log"
}
puts [format "netlist written from %s in %.1f s" $database [expr {([clock milliseconds] - $start) / 1000.0}]]

set handle [open $netlist]
set text [read $handle]
close $handle
if {![regexp -line {^module (\w+)} $text -> module]} { fail "no module in $netlist" }
if {![regexp {output \[(\d+):0\] scan_out;} $text -> msb]} { fail "no scan_out bus in $netlist" }
set chains [expr {$msb + 1}]

# Chain lengths from the flow's stitching report
set handle [open $report]
set lengths {}
foreach {line chain count} [regexp -all -inline -line {^Scan chain (\d+): (\d+) flops$} [read $handle]] {
  if {[dict exists $lengths $chain]} { fail "chain $chain is reported twice in $report" }
  dict set lengths $chain $count
}
close $handle
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![dict exists $lengths $chain]} { fail "chain $chain is missing from $report" }
  if {[dict get $lengths $chain] < 1} { fail "chain $chain has [dict get $lengths $chain] flops in $report" }
}
if {[dict size $lengths] != $chains} {
  fail "$report lists [dict size $lengths] chains and the netlist has $chains scan outputs"
}

# Instances with their pins and the lines that hold them
proc read_instances {lines} {
  set instances {}
  set current ""
  set number 0
  foreach line $lines {
    if {[regexp {^ (sg13g2_\w+|RM_\w+) (\\\S+ |\S+) \(} $line -> master name]} {
      set current [string trim $name]
      dict set instances $current master $master
    }
    if {$current ne ""} {
      foreach {match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $line] {
        dict set instances $current pins $pin [list [string trim $net] $number $net]
      }
      if {[string match {*);} $line]} { set current "" }
    }
    incr number
  }
  return $instances
}

# Flops of a chain, from scan_out back to scan_in through buffers and inverters
proc trace_chain {instances driver chain} {
  set flops {}
  set net "scan_out\[$chain\]"
  while {$net ne "scan_in\[$chain\]"} {
    if {![dict exists $driver $net]} { fail "case: chain $chain stops at net $net" }
    set name [dict get $driver $net]
    set pins [dict get $instances $name pins]
    switch -glob -- [dict get $instances $name master] {
      sg13g2_sdfrbpq_* {
        set flops [linsert $flops 0 $name]
        set net [lindex [dict get $pins SCD] 0]
      }
      sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* {
        set net [lindex [dict get $pins A] 0]
      }
      default { fail "case: chain $chain passes through $name" }
    }
  }
  return $flops
}

# Bad inputs: two scan links swapped between chains 0 and 1 at different depths, or a wrong length
if {$case eq "swap"} {
  set lines [split $text \n]
  set instances [read_instances $lines]
  set driver {}
  dict for {name instance} $instances {
    # filler cells of a routed netlist have no pins
    if {![dict exists $instance pins]} continue
    dict for {pin connection} [dict get $instance pins] {
      if {$pin in {X Y Q}} { dict set driver [lindex $connection 0] $name }
    }
  }
  set first [trace_chain $instances $driver 0]
  set second [trace_chain $instances $driver 1]
  set flop_a [lindex $first [expr {[llength $first] / 3}]]
  set flop_b [lindex $second [expr {2 * [llength $second] / 3}]]
  lassign [dict get $instances $flop_a pins SCD] -> line_a net_a
  lassign [dict get $instances $flop_b pins SCD] -> line_b net_b
  set old_a [lindex $lines $line_a]
  set old_b [lindex $lines $line_b]
  lset lines $line_a [string map [list ".SCD($net_a)" ".SCD($net_b)"] $old_a]
  lset lines $line_b [string map [list ".SCD($net_b)" ".SCD($net_a)"] $old_b]
  if {[lindex $lines $line_a] eq $old_a || [lindex $lines $line_b] eq $old_b} {
    fail "case swap: the scan inputs of $flop_a and $flop_b were not exchanged"
  }
  set handle [open $netlist w]
  puts -nonewline $handle [join $lines \n]
  close $handle
  puts "case swap: scan inputs of $flop_a (chain 0, flop [expr {[llength $first] / 3 + 1}])\
    and $flop_b (chain 1, flop [expr {2 * [llength $second] / 3 + 1}]) exchanged"
} elseif {$case eq "length"} {
  dict incr lengths 0
  puts "case length: chain 0 expected with [dict get $lengths 0] flops"
}

# Simulation in shift mode with the kit's cell and SRAM models
set files [list $netlist $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v]
foreach macro {512x64 64x64 512x32} {
  lappend files $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${macro}_c2_bm_bist.v
}
lappend files $here/scan_shift_tb.sv
foreach file $files {
  if {![file readable $file]} { fail "cannot read $file" }
}
set handle [open $build/files.f w]
puts $handle [join $files \n]
close $handle

set ::env(SIM_FILES) $build/files.f
set ::env(SIM_TOP) scan_shift_tb
set ::env(SIM_ARGS) [join [concat -DDESIGN_TOP=$module [lmap chain [lsort -integer [dict keys $lengths]] { format "+scan_length%d=%d" $chain [dict get $lengths $chain] }]]]
set log $build/scan_sim.log
set start [clock milliseconds]
set status [catch {exec sh -c $simulator > $log 2>@1}]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

set handle [open $log]
set output [read $handle]
close $handle
foreach line [split $output \n] {
  if {[regexp {^(chain \d+:|ERROR:|FATAL:|SCAN )} $line]} { puts $line }
}
puts [format "simulation took %.1f s, log in %s" $seconds $log]
if {$status || ![regexp -line {^SCAN PASS} $output]} {
  fail "shift simulation failed, see $log"
}
