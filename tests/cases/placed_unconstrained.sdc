# Bad input for the placed design's checks: tout_valid left without an output delay
source constraints/fenite_ric.flow.sdc
unset_output_delay -clock core_clk [get_ports tout_valid]
