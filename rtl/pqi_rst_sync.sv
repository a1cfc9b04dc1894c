// Two-flop reset synchronizer, bypassed in test mode
module pqi_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  // Both edges of the reset go through the flops, so they have no asynchronous
  // clear. Every register behind them resets synchronously.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Scan drives the reset straight from the pin. The bypass is written as two
  // kept terms, because synthesis otherwise folds it into one gate with a
  // redundant term through which the pin reaches the logic in functional mode.
  (* keep *) logic pin_path;
  (* keep *) logic sync_path;

  assign pin_path = test_mode & rst_n_in;
  assign sync_path = ~test_mode & stage2;
  assign rst_n_out = pin_path | sync_path;

endmodule
