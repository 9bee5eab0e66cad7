rtl/ric_sync.sv
rtl/ric_reset_sync.sv
rtl/ric_clock_gate.sv
rtl/ric_latch.sv
rtl/ric_bist_port.sv
rtl/ric_sram_512x64.sv
rtl/ric_sram_64x64.sv
rtl/ric_sram_512x32.sv
rtl/ric_ingress.sv
rtl/ric_detector.sv
rtl/ric_tone_buffer.sv
rtl/ric_table.sv
rtl/ric_lane.sv
rtl/ric_fit.sv
rtl/ric_subtract.sv
rtl/ric_egress.sv
rtl/ric_sequencer.sv
rtl/ric_cdc.sv
rtl/ric_apb_regs.sv
rtl/ric_bist_read.sv
rtl/ric_bist.sv
rtl/fenite_ric.sv
