# Bad input for the placed design's checks: a constraint on a port that does not exist
source constraints/fenite_ric.flow.sdc
set_output_delay -clock core_clk -max 3.75 [get_ports tout_spare]
