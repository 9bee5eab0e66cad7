# The generated list with the line select's bits swapped
# fails on: is not equivalent to the RTL

set registers {
  ctrl_bypass pclk {GATE {new ctrl_bypass_load} SCE {base scan_or_test}} u_apb_regs.ctrl_bypass
  req_bypass pclk {GATE {base payload_load} SCE {base scan_or_test}} u_apb_regs.req_bypass
  shadow_bypass core_clk {GATE {base cfg_valid} SCE {base scan_or_test}} u_sequencer.shadow_bypass
  active_bypass core_clk {GATE {base apply} SCE {base scan_or_test}} u_sequencer.active_bypass
}

set cells {
  ctrl_bypass0 sg13g2_sdfrbpq_1 {D {base pwdata4} RESET_B {base prst_n}}
  ctrl_bypass1 sg13g2_sdfrbpq_1 {D {base pwdata5} RESET_B {base prst_n}}
  ctrl_bypass2 sg13g2_sdfrbpq_1 {D {base pwdata6} RESET_B {base prst_n}}
  ctrl_bypass3 sg13g2_sdfrbpq_1 {D {base pwdata7} RESET_B {base prst_n}}
  req_bypass0 sg13g2_sdfrbpq_1 {D {new ctrl_bypass0} RESET_B tie1}
  req_bypass1 sg13g2_sdfrbpq_1 {D {new ctrl_bypass1} RESET_B tie1}
  req_bypass2 sg13g2_sdfrbpq_1 {D {new ctrl_bypass2} RESET_B tie1}
  req_bypass3 sg13g2_sdfrbpq_1 {D {new ctrl_bypass3} RESET_B tie1}
  shadow_bypass0 sg13g2_sdfrbpq_1 {D {new req_bypass0} RESET_B tie1}
  shadow_bypass1 sg13g2_sdfrbpq_1 {D {new req_bypass1} RESET_B tie1}
  shadow_bypass2 sg13g2_sdfrbpq_1 {D {new req_bypass2} RESET_B tie1}
  shadow_bypass3 sg13g2_sdfrbpq_1 {D {new req_bypass3} RESET_B tie1}
  active_bypass0 sg13g2_sdfrbpq_1 {D {new shadow_bypass0} RESET_B tie1}
  active_bypass1 sg13g2_sdfrbpq_1 {D {new shadow_bypass1} RESET_B tie1}
  active_bypass2 sg13g2_sdfrbpq_1 {D {new shadow_bypass2} RESET_B tie1}
  active_bypass3 sg13g2_sdfrbpq_1 {D {new shadow_bypass3} RESET_B tie1}
  prdata_d12_n sg13g2_a21oi_1 {A1 {base sel_config} A2 {base read} B1 {base prdata_next12}}
  prdata_d12 sg13g2_inv_2 {A {new prdata_d12_n}}
  nor0 sg13g2_nor2_1 {A {base sel_ctrl_n} B {base read_n}}
  prdata_d4_n sg13g2_a21oi_1 {A1 {new ctrl_bypass0} A2 {new nor0} B1 {base prdata_next4}}
  prdata_d4 sg13g2_inv_2 {A {new prdata_d4_n}}
  prdata_d7_n sg13g2_a21oi_1 {A1 {new ctrl_bypass3} A2 {new nor0} B1 {base prdata_next7}}
  prdata_d7 sg13g2_inv_2 {A {new prdata_d7_n}}
  prdata_d6_n sg13g2_a21oi_1 {A1 {new ctrl_bypass2} A2 {new nor0} B1 {base prdata_next6}}
  prdata_d6 sg13g2_inv_2 {A {new prdata_d6_n}}
  prdata_d5_n sg13g2_a21oi_1 {A1 {new ctrl_bypass1} A2 {new nor0} B1 {base prdata_next5}}
  prdata_d5 sg13g2_inv_2 {A {new prdata_d5_n}}
  mux0 sg13g2_mux2_1 {A0 {new active_bypass2} A1 {new shadow_bypass2} S {base shadow_pending}}
  mux1 sg13g2_mux2_1 {A0 {new active_bypass3} A1 {new shadow_bypass3} S {base shadow_pending}}
  mux2 sg13g2_mux2_1 {A0 {new mux0} A1 {new mux1} S {base fill_line0}}
  mux3 sg13g2_mux2_1 {A0 {new active_bypass0} A1 {new shadow_bypass0} S {base shadow_pending}}
  mux4 sg13g2_mux2_1 {A0 {new active_bypass1} A1 {new shadow_bypass1} S {base shadow_pending}}
  mux5 sg13g2_mux2_1 {A0 {new mux3} A1 {new mux4} S {base fill_line0}}
  mux6 sg13g2_mux2_1 {A0 {new mux5} A1 {new mux2} S {base fill_line0}}
  start_enable_kept sg13g2_nor2_1 {A {new mux6} B {base start_enable_n}}
  ctrl_bypass_load_n sg13g2_nor2_1 {A {base wr_ctrl} B {base in_reset}}
  ctrl_bypass_load sg13g2_inv_2 {A {new ctrl_bypass_load_n}}
}

set outputs {
  active_bypass0 u_sequencer.active_bypass[0]
  active_bypass1 u_sequencer.active_bypass[1]
  active_bypass2 u_sequencer.active_bypass[2]
  active_bypass3 u_sequencer.active_bypass[3]
  ctrl_bypass0 u_apb_regs.ctrl_bypass[0]
  ctrl_bypass1 u_apb_regs.ctrl_bypass[1]
  ctrl_bypass2 u_apb_regs.ctrl_bypass[2]
  ctrl_bypass3 u_apb_regs.ctrl_bypass[3]
  req_bypass0 u_apb_regs.req_bypass[0]
  req_bypass1 u_apb_regs.req_bypass[1]
  req_bypass2 u_apb_regs.req_bypass[2]
  req_bypass3 u_apb_regs.req_bypass[3]
  shadow_bypass0 u_sequencer.shadow_bypass[0]
  shadow_bypass1 u_sequencer.shadow_bypass[1]
  shadow_bypass2 u_sequencer.shadow_bypass[2]
  shadow_bypass3 u_sequencer.shadow_bypass[3]
  prdata_d12_n u_apb_regs.prdata_d12_n
  prdata_d12 u_apb_regs.prdata_d12
  nor0 u_apb_regs.bypass_nor0
  prdata_d4_n u_apb_regs.prdata_d4_n
  prdata_d4 u_apb_regs.prdata_d4
  prdata_d7_n u_apb_regs.prdata_d7_n
  prdata_d7 u_apb_regs.prdata_d7
  prdata_d6_n u_apb_regs.prdata_d6_n
  prdata_d6 u_apb_regs.prdata_d6
  prdata_d5_n u_apb_regs.prdata_d5_n
  prdata_d5 u_apb_regs.prdata_d5
  mux0 u_sequencer.bypass_mux0
  mux1 u_sequencer.bypass_mux1
  mux2 u_sequencer.bypass_mux2
  mux3 u_sequencer.bypass_mux3
  mux4 u_sequencer.bypass_mux4
  mux5 u_sequencer.bypass_mux5
  mux6 u_sequencer.bypass_mux6
  start_enable_kept u_sequencer.start_enable_kept
  ctrl_bypass_load_n u_apb_regs.ctrl_bypass_load_n
  ctrl_bypass_load u_apb_regs.ctrl_bypass_load
}

set moves {
  prdata4 prdata_d4
  prdata5 prdata_d5
  prdata6 prdata_d6
  prdata7 prdata_d7
  prdata12 prdata_d12
  select0 start_enable_kept
  select1 start_enable_kept
}
