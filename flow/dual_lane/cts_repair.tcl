# Clock tree stage of the two-lane derivative: the SRAMs' BIST clocks on their own SRAM clock nets and one
# hold delay behind each BIST pattern register, then release 1.0's repair

# BIST clocks
# The tree builder takes each SRAM's A_BIST_CLK as a sink of its own, without the early latency of
# A_CLK, and clustered some of them with far registers (1,288 um of leaf wire at the state SRAM, 222 ps
# of slew at the typical corner). Each A_BIST_CLK joins its own A_CLK's leaf instead, so the SRAM's
# two clocks arrive together, as the clock selector behind A_BIST_EN expects, and tree buffers left
# without a load go.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
set rehung 0
foreach inst $srams {
  set clock_net [[$inst findITerm A_CLK] getNet]
  set bist_pin [$inst findITerm A_BIST_CLK]
  set old_net [$bist_pin getNet]
  if {$old_net eq $clock_net} continue
  $bist_pin disconnect
  $bist_pin connect $clock_net
  incr rehung

  # Tree buffers left without a load go, up the tree
  set net $old_net
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$loads != 0 || $driver eq "NULL"} break
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}
puts "BIST clocks: $rehung A_BIST_CLK pins moved to their SRAM's A_CLK net"

# Each SRAM's BIST data and mask pins hang on two data and two mask registers of its port unit, through
# fan-out buffers. A delay cell between each register and its buffers holds every pin behind it, where
# hold repair would otherwise delay each branch of the fan-out on its own.
set pattern_registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![string match {*.u_bist.data_q\[[01]\]$*} $name] && ![string match {*.u_bist.mask_q\[[01]\]$*} $name]} continue
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  lappend pattern_registers $inst
}

if {[llength $pattern_registers] != 4 * [llength $srams]} {
  error "BIST pattern delays: [llength $pattern_registers] pattern registers found for [llength $srams] SRAMs"
}

foreach inst $pattern_registers {
  set net [[$inst findITerm Q] getNet]
  insert_buffer -net [$net getName] -buffer_cell $::env(BIST_PATTERN_DELAY_CELL) \
    -buffer_name bist_pattern_delay -net_name bist_pattern
}
detailed_placement
puts "BIST pattern delays: [llength $pattern_registers] $::env(BIST_PATTERN_DELAY_CELL) cells for [llength $srams] SRAMs"

source [file join [file dirname [info script]] .. cts_repair.tcl]
