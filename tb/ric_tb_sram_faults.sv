// SRAM faults for the self-test runs, written into the kit's SRAM models of the RTL
`timescale 1ns/1ps
module ric_tb_sram_faults;
  import ric_tb_pkg::*;

  // The fault is kept in the model's own array. After each rising edge, the falling edge copies
  // one word over another and may then set one bit, which covers the three faults:
  // - stuck: the cell is set to its value at every falling edge, so every read sees it,
  // - alias: a write to either word is copied to the other, so both read the last one written,
  // - ignored mask bit: a write with that mask bit clear still writes its data bit.
  typedef struct {
    bit due;
    int target;
    int source;
    bit bit_due;
    int bit_index;
    bit bit_value;
  } repair_t;

  repair_t repair[BIST_SRAMS];

  initial faults_present = 1;

  function automatic repair_t after_edge(int sram, bit write, int address, logic [63:0] data, logic [63:0] mask);
    repair_t step;
    step = '{due: 0, target: 0, source: 0, bit_due: 0, bit_index: 0, bit_value: 0};
    if (sram_fault.sram != sram)
      return step;
    case (sram_fault.kind)
      FAULT_STUCK: begin
        step = '{due: 1, target: sram_fault.address, source: sram_fault.address, bit_due: 1,
                 bit_index: sram_fault.bit_index, bit_value: sram_fault.value};
      end
      FAULT_ALIAS: begin
        if (write && address == sram_fault.address)
          step = '{due: 1, target: sram_fault.other_address, source: address, bit_due: 0, bit_index: 0, bit_value: 0};
        else if (write && address == sram_fault.other_address)
          step = '{due: 1, target: sram_fault.address, source: address, bit_due: 0, bit_index: 0, bit_value: 0};
      end
      FAULT_MASK: begin
        if (write && !mask[sram_fault.bit_index])
          step = '{due: 1, target: address, source: address, bit_due: 1, bit_index: sram_fault.bit_index,
                   bit_value: data[sram_fault.bit_index]};
      end
      default: ;
    endcase
    return step;
  endfunction

  // one SRAM: its model's selected pins at the rising edge, its array at the falling edge
  `define RIC_TB_FAULT_SITE(INDEX, MODEL) \
    always @(posedge MODEL.CLK_MUX) \
      repair[INDEX] = after_edge(INDEX, MODEL.MEN_MUX && MODEL.WEN_MUX, int'(MODEL.ADDR_MUX), \
                                 64'(MODEL.DIN_MUX), 64'(MODEL.BM_MUX)); \
    always @(negedge MODEL.CLK_MUX) \
      if (repair[INDEX].due) begin \
        MODEL.memory[repair[INDEX].target] = MODEL.memory[repair[INDEX].source]; \
        if (repair[INDEX].bit_due) \
          MODEL.memory[repair[INDEX].target][repair[INDEX].bit_index] = repair[INDEX].bit_value; \
      end

  `RIC_TB_FAULT_SITE(0, fenite_ric_tb.dut.u_tone_buffer.u_tb0.u_macro.i_SRAM_1P_behavioral_bm_bist)
  `RIC_TB_FAULT_SITE(1, fenite_ric_tb.dut.u_tone_buffer.u_tb1.u_macro.i_SRAM_1P_behavioral_bm_bist)
  `RIC_TB_FAULT_SITE(2, fenite_ric_tb.dut.u_tone_buffer.u_tb2.u_macro.i_SRAM_1P_behavioral_bm_bist)
  `RIC_TB_FAULT_SITE(3, fenite_ric_tb.dut.u_tone_buffer.u_tb3.u_macro.i_SRAM_1P_behavioral_bm_bist)
  `RIC_TB_FAULT_SITE(4, fenite_ric_tb.dut.u_table.u_state.u_macro.i_SRAM_1P_behavioral_bm_bist)
  `RIC_TB_FAULT_SITE(5, fenite_ric_tb.dut.gen_lane[0].u_lane.u_kernel.u_macro.i_SRAM_1P_behavioral_bm_bist)

  `undef RIC_TB_FAULT_SITE

endmodule

bind fenite_ric_tb ric_tb_sram_faults sram_faults ();
