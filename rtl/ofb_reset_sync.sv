// Reset synchronizer
module ofb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic clear_n;
  logic stage_1;
  logic stage_2;
  logic released_n;

  // Hold released in test mode
  assign clear_n = rst_n | test_mode;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // These flops have no scan equivalent, so test mode overrides their output.
  assign released_n = stage_2 | test_mode;

  // The two stages assert asynchronously. Resample them, so that the
  // assertion, like the release, reaches the domain through a clocked flop
  // and never changes a synchronous reset inside its setup window.
  always_ff @(posedge clk) begin
    rst_sync_n <= released_n;
  end

endmodule
