// fails on: which no spare module holds
module ric_bypass_patch(read, sel_config, prdata_next12, prdata_d12);
  input read;
  input sel_config;
  input prdata_next12;
  output prdata_d12;
  wire revision;
  sg13g2_and2_1 _001_ (
    .X(revision),
    .A(read),
    .B(sel_config)
  );
  sg13g2_o21ai_1 _002_ (
    .Y(prdata_d12),
    .A1(revision),
    .A2(prdata_next12),
    .B1(read)
  );
endmodule
