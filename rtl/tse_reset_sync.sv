// Reset synchronizer

module tse_reset_sync (
  input  clk,
  input  rst_n_async,
  input  test_mode,
  output rst
);

  logic stage1;
  logic stage2;

  // Release through two stages; the raw reset also clears both at once.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1 & rst_n_async;
  end

  // Assert at once from the pin, and bypass the stages in test mode.
  assign rst = test_mode ? ~rst_n_async : (~rst_n_async | ~stage2);

endmodule
