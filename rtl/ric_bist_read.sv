// Read data of the self-test's registers, an AND-OR of held words under the word decode
module ric_bist_read (
  input  logic [11:0] apb_paddr,
  input  logic        read,
  input  logic [31:0] status_word,
  input  logic [31:0] fail_address_word,
  input  logic [63:0] fail_bits,
  input  logic        irq_status,
  input  logic        irq_enable,
  output logic [31:0] rdata
);

  // word decode
  logic [9:0] word;
  logic       sel_irq_status;
  logic       sel_irq_enable;
  logic       sel_status;
  logic       sel_fail_address;
  logic       sel_fail_bits0;
  logic       sel_fail_bits1;

  assign word = apb_paddr[11:2];
  assign sel_irq_status = (word == 10'h002);
  assign sel_irq_enable = (word == 10'h003);
  assign sel_status = (word == 10'h015);
  assign sel_fail_address = (word == 10'h016);
  assign sel_fail_bits0 = (word == 10'h017);
  assign sel_fail_bits1 = (word == 10'h018);

  // selection
  logic [31:0] irq_word;
  logic [31:0] selected;

  assign irq_word = {28'd0, (sel_irq_status & irq_status) | (sel_irq_enable & irq_enable), 3'd0};

  assign selected = irq_word
                  | ({32{sel_status}} & status_word)
                  | ({32{sel_fail_address}} & fail_address_word)
                  | ({32{sel_fail_bits0}} & fail_bits[31:0])
                  | ({32{sel_fail_bits1}} & fail_bits[63:32]);

  assign rdata = {32{read}} & selected;

endmodule
