# Synthesis of release 2.3's patch onto the spare types: gatesyn tools/synth_patch.tcl TOP NETLIST REPORTS FILES..

set files [lassign $argv top netlist reports]

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef

# Only the types of a spare module. Its scan flop is taken as the plain flop with the same pins, since
# the binding puts every register on a scan flop, and its clock gate only through ric_clock_gate.
set spare_types {sg13g2_dfrbpq_1 sg13g2_slgcp_1 sg13g2_mux2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_2
  sg13g2_xor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_buf_4 sg13g2_tiehi sg13g2_tielo}
set barred {}
foreach cell [get_lib_cells */*] {
  set name [get_full_name $cell]
  if {[lsearch -exact $spare_types [file tail $name]] < 0} { lappend barred $name }
}
set_dont_use $barred
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator .

read_rtl -top $top {*}$files

synthesize -goal area -stages $reports/stages
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
write_netlist -flat $netlist
