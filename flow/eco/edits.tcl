# Named edits of the release 1.0 logic, each one gate at one register pin
#
# An edit names its gate, the gate's cell, where it goes and the signal of each gate input. The gate
# goes at a register's D pin (D REGISTER), between a register's Q and its functional loads, the scan
# chain staying on Q (Q REGISTER), or drives a net that the new logic reads (net NAME). An input is
# old (the connection that the gate takes over), a register's output (Q:REGISTER), another edit's
# gate (gate:NAME) or an output of the new logic by its name below. Two edits at one D pin chain,
# the second taking the first one's gate as old.

set eco_signals {}
set eco_sources {}
set eco_edits {}
set eco_registers {}

# An output of the new logic, named by the registers of the release netlist that its old loads
# reach, and where two reach the same, by whether it depends on a register of the new logic
proc signal {name reaches {kind any}} {
  lappend ::eco_signals [list $name $reaches $kind]
}

# An input of the new logic that an old gate drives, named by the registers behind that gate or by
# the output port that the gate also drives
proc source {name how what} {
  lappend ::eco_sources [list $name $how $what]
}

proc edit {gate master target inputs} {
  lappend ::eco_edits [list $gate $master $target $inputs]
}

# A register of the release netlist that 1.0 lacks, with the gate before its D pin. Its inputs are
# as an edit's, and self is its own Q.
proc register {name master inputs} {
  lappend ::eco_registers [list $name $master $inputs]
}

# APB read data, error and interrupt
for {set bit 0} {$bit < 32} {incr bit} {
  signal "u_bist.rdata\[$bit\]" [list "u_apb_regs.apb_prdata\[$bit\]"]
  edit "u_apb_regs.bist_prdata_or_$bit" sg13g2_or2_1 [list D "u_apb_regs.apb_prdata\[$bit\]"] [list A old B "u_bist.rdata\[$bit\]"]
}
signal u_bist.claim {u_apb_regs.apb_pslverr} combinational
signal u_bist.error {u_apb_regs.apb_pslverr} sequential
edit u_apb_regs.bist_pslverr_keep sg13g2_nor2b_1 {D u_apb_regs.apb_pslverr} {A u_bist.claim B_N old}
edit u_apb_regs.bist_pslverr_or sg13g2_or2_1 {D u_apb_regs.apb_pslverr} {A old B u_bist.error}
signal u_bist.irq {u_apb_regs.irq}
edit u_apb_regs.bist_irq_or sg13g2_or2_1 {D u_apb_regs.irq} {A old B u_bist.irq}

# Kernel writes refused while the test holds the SRAMs
signal u_bist.kernel_allow {u_sequencer.kw_en_q}
signal u_bist.kernel_refuse {u_sequencer.kack_err_q}
edit u_sequencer.bist_kw_en_and sg13g2_and2_1 {D u_sequencer.kw_en_q} {A old B u_bist.kernel_allow}
edit u_sequencer.bist_kack_err_or sg13g2_or2_1 {D u_sequencer.kack_err_q} {A old B u_bist.kernel_refuse}

# tin_ready enable held low until the test has ended
signal u_bist.ready_allow {u_ingress.*}
edit u_sequencer.bist_ready_and sg13g2_and2_1 {Q u_sequencer.ready_enable_q} {A old B u_bist.ready_allow}

# Each half free (HALF_FREE is 0)
for {set half 0} {$half < 2} {incr half} {
  set state "u_sequencer.half_state\[$half\]"
  source "u_bist.half_free\[$half\]" cone [list "$state\[0\]" "$state\[1\]"]
  edit "u_sequencer.bist_half_free_nor_$half" sg13g2_nor2_1 [list net "u_bist.half_free\[$half\]"] [list A "Q:$state\[0\]" B "Q:$state\[1\]"]
}

# apb_pready as it leaves the block
source u_bist.apb_pready port apb_pready

# Read register of each SRAM wrapper also loaded by the port unit's reads
foreach wrapper $sram_wrappers {
  signal "$wrapper.u_bist.read" [list "$wrapper.rdata*"]
  edit "$wrapper.bist_read_or" sg13g2_or2_1 [list Q "$wrapper.read_q"] [list A old B "$wrapper.u_bist.read"]
}

# Read register bits that the 1.0 synthesis removed as unread, since only the self-test reads them
for {set bit 0} {$bit < 8} {incr bit} {
  register "u_table.u_state.rdata\[$bit\]" sg13g2_mux2_1 [list S gate:u_table.u_state.bist_read_or A1 "macro:u_table.u_state:A_DOUT\[$bit\]" A0 self]
}
