# Setup repair on the placed design, before the clock tree; hold waits for the tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0.0
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
