# Early SRAM clocks, asked of the tree builder as a negative latency on the SRAM clock pins

# The SRAMs are found by query, and their clock pins by the Liberty clock attribute. The tree
# builder turns the latency into skew and removes it; cts_repair.tcl reports the lead it reached.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::sram_clock_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock == 1"]
  }
}
set_clock_latency -[expr {$::env(SRAM_CLOCK_LEAD)}] $::sram_clock_pins
puts "Early SRAM clocks: [llength $::sram_clock_pins] pins, $::env(SRAM_CLOCK_LEAD) ns ahead"
