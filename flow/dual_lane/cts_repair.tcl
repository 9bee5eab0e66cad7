# Clock tree stage of the two-lane derivative: one hold delay behind each BIST pattern register,
# then release 1.0's repair

# Each SRAM's BIST data and mask pins hang on two data and two mask registers of its port unit, through
# fan-out buffers. A delay cell between each register and its buffers holds every pin behind it, where
# hold repair would otherwise delay each branch of the fan-out on its own.
set block [ord::get_db_block]
set pattern_registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![string match {*.u_bist.data_q\[[01]\]$*} $name] && ![string match {*.u_bist.mask_q\[[01]\]$*} $name]} continue
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  lappend pattern_registers $inst
}

set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr srams }
}
if {[llength $pattern_registers] != 4 * $srams} {
  error "BIST pattern delays: [llength $pattern_registers] pattern registers found for $srams SRAMs"
}

foreach inst $pattern_registers {
  set net [[$inst findITerm Q] getNet]
  insert_buffer -net [$net getName] -buffer_cell $::env(BIST_PATTERN_DELAY_CELL) \
    -buffer_name bist_pattern_delay -net_name bist_pattern
}
detailed_placement
puts "BIST pattern delays: [llength $pattern_registers] $::env(BIST_PATTERN_DELAY_CELL) cells for $srams SRAMs"

source [file join [file dirname [info script]] .. cts_repair.tcl]
