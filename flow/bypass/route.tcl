# Routes of the nets whose connections changed, every other wire held

source [file join [file dirname [info script]] common.tcl]
set work $::env(BYPASS_WORK)
read_db [file join $work bypass_1_edits.odb]
source [file join [file dirname [info script]] .. fastroute.tcl]

route_nets [read_lines [file join $work bypass_nets.txt]] [file join $work bypass_2_route_drc.rpt]
check_antennas -report_file [file join $work bypass_2_route_antennas.log]
write_db [file join $work bypass_2_route.odb]
