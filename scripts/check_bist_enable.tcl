# Each SRAM's A_BIST_EN changes only while its clock is low, on a routed layout at one corner:
# openroad -exit scripts/check_bist_enable.tcl, with DEF, SDC, REPORT, CORNER (slow or fast) and
# optionally SRAMS (the SRAM count, default 6), CHECK_CASE (a script that damages the layout first)
# and MARGIN (ns, default 0)

set report [open $::env(REPORT) w]
set failures 0
proc verdict {ok text} {
  puts $::report [expr {$ok ? "ok: $text" : "FAIL: $text"}]
  puts [expr {$ok ? "ok: $text" : "FAIL: $text"}]
  if {!$ok} { incr ::failures }
}

set corner $::env(CORNER)
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C 1.12}
  fast {fast_1p32V_m40C fast_1p32V_m55C 0.88}
}
if {![dict exists $corners $corner]} {
  puts "FAIL: unknown corner '$corner', expected slow or fast"
  exit 1
}
lassign [dict get $corners $corner] cell_corner sram_corner cap_scale
set expected_srams [expr {[info exists ::env(SRAMS)] ? $::env(SRAMS) : 6}]
set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 0.0}]
puts $report "corner $cell_corner, SRAMs at $sram_corner, wire capacitance x$cap_scale, margin $margin ns"

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
  read_liberty $::env(SRAM_DIR)/lib/${macro}_$sram_corner.lib
}
read_def $::env(DEF)
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Parasitics of the routed wires, the nominal extraction scaled by corner through the SPEF's unit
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

# The cell that drives a net, through buffers
proc source_cell {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# The clock port behind a net, through the tree's buffers and inverters, and the inversions on the
# way. A net that reaches no port this way, or only through another cell, has no clock of its own.
proc clock_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [list [$bterm getName] $inversions] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}
# Same port, and inversions of the same parity
proc same_clock {root clock_root} {
  if {$root eq "" || $clock_root eq ""} { return 0 }
  expr {[lindex $root 0] eq [lindex $clock_root 0] && [lindex $root 1] % 2 == [lindex $clock_root 1] % 2}
}
proc clock_text {root} {
  if {$root eq ""} { return "no clock port" }
  lassign $root port inversions
  return "$port with $inversions inversions"
}

# The SRAM's clock selector sees the same edges on A_CLK and A_BIST_CLK, and the latch that drives
# A_BIST_EN opens on that clock's falling edge. The data checks then ask for every change of
# A_BIST_EN after A_CLK falls and before it rises again. A_BIST_CLK and the latch's gate may hang on
# other nets of the clock tree than A_CLK, or on a buffer of their own, as long as each reaches
# A_CLK's clock port with an even number of inversions. The data checks time the skew between them.
set srams 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr srams
  set name [$inst getName]
  set clock_net [[$inst findITerm A_CLK] getNet]
  set bist_clock_net [[$inst findITerm A_BIST_CLK] getNet]
  set enable_net [[$inst findITerm A_BIST_EN] getNet]
  set clock_root [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
  set bist_clock_root [expr {$bist_clock_net eq "NULL" ? "" : [clock_root $bist_clock_net]}]
  verdict [expr {$clock_root ne "" && [lindex $clock_root 1] % 2 == 0}] "$name: A_CLK from [clock_text $clock_root]"
  verdict [same_clock $bist_clock_root $clock_root] "$name: A_BIST_CLK on A_CLK's clock, from [clock_text $bist_clock_root]"
  set latch [expr {$enable_net eq "NULL" ? "" : [source_cell $enable_net]}]
  set gate_net [expr {$latch eq "" || [$latch findITerm GATE_N] eq "NULL" ? "NULL" : [[$latch findITerm GATE_N] getNet]}]
  verdict [expr {$latch ne "" && [string match sg13g2_dllrq_* [[$latch getMaster] getName]]}] \
    "$name: A_BIST_EN driven by a latch open while its gate is low ([expr {$latch eq "" ? "none" : [[$latch getMaster] getName]}])"
  set gate_root [expr {$gate_net eq "NULL" ? "" : [clock_root $gate_net]}]
  verdict [same_clock $gate_root $clock_root] "$name: the latch's gate on A_CLK's clock, from [clock_text $gate_root]"

  # Both inputs of the SRAM's clock selector must be low while A_BIST_EN changes
  set enable_pin [get_pins "$name/A_BIST_EN"]
  foreach clock_name {A_CLK A_BIST_CLK} {
    set clock_pin [get_pins "$name/$clock_name"]
    set_data_check -rise_from $clock_pin -to $enable_pin -setup $margin
    set_data_check -fall_from $clock_pin -to $enable_pin -hold $margin
  }

  # The latch launches at the falling edge, and the analysis pairs that launch with the rising edge
  # before it. These move the setup check to the rising edge after the launch and the hold check to
  # the falling edge of the launch itself, which is the window that the selector needs.
  set_multicycle_path -setup 1 -to $enable_pin
  set_multicycle_path -hold -1 -to $enable_pin
}
verdict [expr {$srams == $expected_srams}] "$srams SRAMs found, $expected_srams expected"

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set enable_pin [get_pins "$name/A_BIST_EN"]
  foreach {delay kind} {max "before A_CLK rises" min "after A_CLK falls"} {
    set paths [find_timing_paths -to $enable_pin -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
      verdict 0 "$name: no $delay path to A_BIST_EN"
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    if {![string is double -strict $slack]} {
      verdict 0 "$name: no slack for A_BIST_EN $kind"
      continue
    }
    verdict [expr {$slack >= 0}] [format "%s: A_BIST_EN changes %s with %.3f ns to spare" $name $kind $slack]
  }
}

close $report
if {$failures} {
  puts "FAIL: $failures of the A_BIST_EN checks failed"
  exit 1
}
puts "ok: every A_BIST_EN check passed at the $corner corner"
