// Reset synchronizer with asynchronous assertion and synchronous release.
module afu_reset_sync (
  input  clk,
  input  rst_n_pin,
  input  test_mode,
  output rst_n_out
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Test mode hands the pin straight to the domain so that the tester controls the reset.
  assign rst_n_out = test_mode ? rst_n_pin : stage2;

endmodule
