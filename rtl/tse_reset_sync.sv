// Reset synchronizer

module tse_reset_sync (
  input  clk,
  input  rst_n_async,
  input  test_mode,
  output rst
);

  logic stage1;
  logic stage2;

  // Pass the pin through two stages
  // The raw reset feeds only the first stage, so it asserts and releases two clock edges after the pin.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  // Hold the output inactive in test mode
  // The stages are on no scan chain, so a tester could not control them. Held off, the reset reaches no register
  // while the chains shift and capture, and the raw pin still reaches nothing but the first stage.
  assign rst = ~stage2 & ~test_mode;

endmodule
