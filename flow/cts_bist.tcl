# Self-test clocks and pattern delays on the built tree, ahead of timing repair

set block [ord::get_db_block]
set srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]

# BIST clocks
# The tree builder takes A_BIST_CLK as a sink of its own, without A_CLK's early latency, and may
# cluster it with far registers. Each A_BIST_CLK joins its SRAM's A_CLK net instead, so both inputs of
# the SRAM's clock selector see the same edges, and tree buffers left without a load are removed.
set moved 0
set removed 0
foreach sram $srams {
  set clock_net [[$sram findITerm A_CLK] getNet]
  set bist_pin [$sram findITerm A_BIST_CLK]
  set net [$bist_pin getNet]
  if {$net eq $clock_net} continue
  $bist_pin disconnect
  $bist_pin connect $clock_net
  incr moved

  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    if {[llength $loads] || [llength $drivers] != 1} break
    set buffer [lindex $drivers 0]
    set input_net [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    set net $input_net
  }
}
puts "BIST clocks: $moved A_BIST_CLK pins moved onto their SRAM's A_CLK net, $removed tree buffers removed"

# BIST pattern delays
# Each port unit fans two data and two mask registers out to the SRAM's 2 x WIDTH BIST data and mask
# pins. One delay cell between each register and its fan-out holds every pin behind it, where hold
# repair would otherwise delay each branch on its own.
set pattern_registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![string match {*.u_bist.data_q\[[01]\]*} $name] && ![string match {*.u_bist.mask_q\[[01]\]*} $name]} continue
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  lappend pattern_registers $inst
}
if {[llength $pattern_registers] != 4 * [llength $srams]} {
  error "BIST pattern delays: [llength $pattern_registers] pattern registers for [llength $srams] SRAMs"
}
foreach inst $pattern_registers {
  insert_buffer -net [[[$inst findITerm Q] getNet] getName] -buffer_cell $::env(BIST_PATTERN_DELAY_CELL) \
    -buffer_name bist_pattern_delay -net_name bist_pattern
}
puts "BIST pattern delays: [llength $pattern_registers] $::env(BIST_PATTERN_DELAY_CELL) cells for [llength $srams] SRAMs"
