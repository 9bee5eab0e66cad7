// Reset synchronizer, asserted asynchronously and released on clk
module ric_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage0;
  logic stage1;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage0 <= 1'b0;
      stage1 <= 1'b0;
    end else begin
      stage0 <= 1'b1;
      stage1 <= stage0;
    end
  end

  // test_mode hands the reset port to the scan flops directly
  assign rst_out_n = test_mode ? rst_in_n : stage1;

endmodule
