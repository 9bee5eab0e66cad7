# Synthesis of fenite_ric: gatesyn tools/synth.tcl TOP FILELIST SDC NETLIST REPORTS

lassign $argv top filelist sdc netlist reports

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set_thread_count $::env(THREADS)

# Libraries, slow corner first and macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef -library $sram/lef/$macro.lef
}

# Cells left to the layout: scan flops, clock gates (only the wrapper's), latches and probe cells
set_dont_use {sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_dl* sg13g2_sighold sg13g2_dfrbp_* sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Registers stay as written, so that the check against the RTL pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator .

# Units stay apart for the cell count by module, while logic is still optimised across their borders
set_keep_hierarchy -all -across

# An ECO names modules whose borders nothing may cross, so that their cells can be added to a routed
# layout as they are
if {[info exists ::env(KEEP_MODULES)] && $::env(KEEP_MODULES) ne ""} {
  set_keep_hierarchy -ports {*}$::env(KEEP_MODULES)
}

set files {}
set list [open $filelist]
foreach line [split [read $list] \n] {
  if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $list
read_rtl -top $top {*}$files
read_sdc -read_dir /opt/signoff $sdc

# The stages let the equivalence check follow each rewrite of synthesis
synthesize -stages $reports/stages
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_checks -path_count 20 > $reports/checks.txt
write_netlist -flat -paths $netlist
