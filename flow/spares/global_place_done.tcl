# After global placement: release 2.1's steps, then the spare modules

source [file join [file dirname [info script]] .. global_place_done.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
