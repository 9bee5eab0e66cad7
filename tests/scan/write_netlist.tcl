# Netlist of the stitched design, written from the placed database
read_db $::env(DB)
write_verilog $::env(NETLIST)
