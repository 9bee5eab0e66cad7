# Timing view of the routed macro in one mode at one corner, with only that corner's libraries loaded

foreach lib $::env(LIBS) { read_liberty $lib }
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
read_spef $::env(SPEF)

# Propagated clocks, and port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name $::env(LIBRARY) -cell_name $::env(CELL) $::env(OUT)
