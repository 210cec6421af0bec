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

  // These flops have no scan equivalent, so test mode overrides the output.
  assign rst_sync_n = stage_2 | test_mode;

endmodule
