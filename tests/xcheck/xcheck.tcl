#!/usr/bin/env tclsh
# Four-state reset check of the RTL: tclsh tests/xcheck/xcheck.tcl [--case reset]

package require json

set here [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $here]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { fail "$name is not set" }
  return $default
}

proc fail {text} {
  puts "XCHECK FAIL: $text"
  exit 1
}

set case ""
if {[llength $argv] == 2 && [lindex $argv 0] eq "--case"} {
  set case [lindex $argv 1]
} elseif {[llength $argv] != 0} {
  fail "usage: xcheck.tcl \[--case reset\]"
}
if {$case ni {"" reset}} { fail "unknown case '$case'" }

set design [file normalize [setting DESIGN_JSON $root/design.json]]
set build [file normalize [setting XCHECK_BUILD $root/build/checks/xcheck]]
set simulator [setting SIM_RTL ""]
set kit [setting PDK_ROOT ""]/ihp-sg13g2/libs.ref
if {$case ne ""} { set build $build/case_$case }
file mkdir $build

# RTL files of the design, relative to the design description
set handle [open $design]
set description [json::json2dict [read $handle]]
close $handle
set top [expr {[dict exists $description top] ? [dict get $description top] : "fenite_ric"}]

# Paths count from the description's folder, or else from the project root, where the derivative's
# description in designs/ gives them
proc source_path {design file} {
  set beside [file normalize [file join [file dirname $design] $file]]
  if {[file exists $beside]} { return $beside }
  return [file normalize [file join $::root $file]]
}
set rtl [lmap file [dict get $description files] { source_path $design $file }]

# Bad input: a copy of the top level whose pclk reset synchronizer never sees presetn
if {$case eq "reset"} {
  set top_file [lsearch -inline $rtl */$top.sv]
  if {$top_file eq ""} { fail "case reset: no file $top.sv among the RTL files" }
  set handle [open $top_file]
  set text [read $handle]
  close $handle
  if {[regsub -all {\.rst_in_n(\s*)\(\s*presetn\s*\)} $text {.rst_in_n\1(1'b1)} text] != 1} {
    fail "case reset: the pclk reset synchronizer's input is not found once in $top_file"
  }
  set copy $build/$top.sv
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  set rtl [lreplace $rtl [lsearch $rtl $top_file] [lsearch $rtl $top_file] $copy]
  puts "case reset: presetn removed from the pclk reset synchronizer in $copy"
}

# The kit's models of the clock gate cell and the SRAMs
set files [list $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v]
foreach macro {512x64 64x64 512x32} {
  lappend files $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${macro}_c2_bm_bist.v
}
lappend files {*}$rtl $here/xcheck_tb.sv
foreach file $files {
  if {![file readable $file]} { fail "cannot read $file" }
}
set handle [open $build/files.f w]
puts $handle [join $files \n]
close $handle

set ::env(SIM_FILES) $build/files.f
set ::env(SIM_TOP) xcheck_tb
set ::env(SIM_ARGS) -DDESIGN_TOP=$top
set log $build/xcheck.log
set start [clock milliseconds]
set status [catch {exec sh -c $simulator > $log 2>@1}]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

set handle [open $log]
set output [read $handle]
close $handle
set lines [split $output \n]
for {set n 0} {$n < [llength $lines]} {incr n} {
  set line [lindex $lines $n]
  if {[regexp {^(ERROR|FATAL):} $line]} {
    puts "$line [string trim [lindex $lines [expr {$n + 1}]]]"
  } elseif {[regexp {unknown in|^resets|^checks|^tin_ready|^XCHECK} $line]} {
    puts $line
  }
}
puts [format "simulation took %.1f s, log in %s" $seconds $log]
if {$status || ![regexp -line {^XCHECK PASS} $output] || [regexp -line {^(ERROR|FATAL):} $output]} {
  fail "four-state reset simulation failed, see $log"
}
