// fails on: input _001_/B1 is unconnected
module ric_bypass_patch(read, sel_config, prdata_next12, prdata_d12);
  input read;
  input sel_config;
  input prdata_next12;
  output prdata_d12;
  wire revision_n;
  sg13g2_a21oi_1 _001_ (
    .Y(revision_n),
    .A1(sel_config),
    .A2(read)
  );
  sg13g2_inv_2 _002_ (
    .Y(prdata_d12),
    .A(revision_n)
  );
endmodule
