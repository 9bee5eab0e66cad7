// fails on: input apb_pwrite is no base signal
module ric_bypass_patch(read, sel_config, prdata_next12, apb_pwrite, prdata_d12);
  input read;
  input sel_config;
  input prdata_next12;
  input apb_pwrite;
  output prdata_d12;
  wire revision_n;
  sg13g2_a21oi_1 _001_ (
    .Y(revision_n),
    .A1(sel_config),
    .A2(apb_pwrite),
    .B1(prdata_next12)
  );
  sg13g2_inv_2 _002_ (
    .Y(prdata_d12),
    .A(revision_n)
  );
endmodule
