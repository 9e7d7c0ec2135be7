// Clock selection between the functional and the test clock.
module afu_clock_mux (
  input  clk_func,
  input  clk_test,
  input  test_mode,
  output clk_out
);

  // A kit cell keeps synthesis from folding the select into the clock network.
  sg13g2_mux2_1 u_cell (
    .A0 (clk_func),
    .A1 (clk_test),
    .S  (test_mode),
    .X  (clk_out)
  );

endmodule
