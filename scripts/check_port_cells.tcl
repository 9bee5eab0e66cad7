# Each signal port of the routed layout meets one cell: its routed wire length and its pin capacitance
# (extracted wire and cell pin) against the bounds of the specification's port cells

set report [open $::env(REPORT) w]
set failures 0
proc verdict {ok text} {
  set line [expr {$ok ? "ok: $text" : "FAIL: $text"}]
  puts $::report $line
  puts $line
  if {!$ok} { incr ::failures }
}

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
  read_liberty $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)
if {[info exists ::env(CHECK_CASE)]} { source $::env(CHECK_CASE) }
set length_limit $::env(LENGTH_LIMIT)
set cap_limit $::env(CAP_LIMIT)

set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend ports $bterm
}
if {![llength $ports]} { error "no signal ports in $::env(DEF)" }

# Routed lengths, one line a net
set lengths_file [file rootname $::env(REPORT)].lengths.csv
report_wire_length -net [lmap bterm $ports { [$bterm getNet] getName }] -detailed_route -file $lengths_file
set lengths {}
set file [open $lengths_file]
gets $file
while {[gets $file line] >= 0} {
  if {![regexp {^drt: (\S+) ([0-9.]+) [0-9]+} $line -> net length]} { error "unparsed wire length line: $line" }
  dict set lengths $net $length
}
close $file

# Capacitance as the timer sees it
proc net_caps {net} {
  sta::redirect_string_begin
  report_net -digits 6 $net
  set text [sta::redirect_string_end]
  foreach kind {Pin Wire Total} {
    set number {[0-9.]+(?:e[-+]?[0-9]+)?}
    if {![regexp "$kind capacitance: ($number)(?:-($number))?\n" $text -> low high]} {
      error "no [string tolower $kind] capacitance for net $net in: $text"
    }
    lappend caps [expr {$high eq "" ? $low : $high}]
  }
  return $caps
}

puts $report [format "%-16s %-6s %-22s %-14s %9s %9s %9s" port dir cell master length_um wire_pF total_pF]
set largest {}
foreach bterm [lsort -command {apply {{a b} { string compare -nocase [$a getName] [$b getName] }}} $ports] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} { verdict 0 "$name has no net"; continue }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} {
    verdict 0 "$name meets [llength $iterms] cell pins and [llength [$net getBTerms]] ports, not one cell"
    continue
  }
  set iterm [lindex $iterms 0]
  set inward [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
  if {!$inward} { verdict 0 "$name meets [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from the wrong side" }
  if {![dict exists $lengths [$net getName]]} { verdict 0 "$name has no routed wire"; continue }
  set length [dict get $lengths [$net getName]]
  lassign [net_caps [$net getName]] pin wire total
  puts $report [format "%-16s %-6s %-22s %-14s %9.2f %9.5f %9.5f" $name [$bterm getIoType] [[$iterm getInst] getName] \
    [[[$iterm getInst] getMaster] getName] $length $wire $total]
  if {$length > $length_limit} { verdict 0 "$name wire of $length um to its cell, over the $length_limit um limit" }
  if {$total > $cap_limit} { verdict 0 "$name pin capacitance $total pF, over the $cap_limit pF limit" }

  # Largest by interface, from the port name's prefix
  regexp {^([a-z]+)_?} $name -> prefix
  set group [expr {$prefix in {core pclk} ? "clock" : $prefix}]
  if {$name in {core_rst_n presetn test_mode}} { set group control }
  if {![dict exists $largest $group] || $total > [lindex [dict get $largest $group] 0]} {
    dict set largest $group [list $total $name $length]
  }
}

dict for {group found} $largest {
  lassign $found total name length
  set line [format "largest pin capacitance of %s: %.4f pF on %s (%.1f um)" $group $total $name $length]
  puts $report $line
  puts $line
}
verdict [expr {$failures == 0}] "[llength $ports] signal ports, each on one cell within $length_limit um and $cap_limit pF"
close $report
exit [expr {$failures ? 1 : 0}]
