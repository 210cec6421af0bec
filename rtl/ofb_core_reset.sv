// Core reset synchronizer and distribution
module ofb_core_reset #(
  parameter int BANKS = 8,
  parameter int TOP_COPIES = 3
) (
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  test_mode,
  output logic [BANKS-1:0]      rst_bank_n,
  output logic [TOP_COPIES-1:0] rst_top_n
);

  logic resampled_n;

  // The synchronizer's output is already resampled by a clocked flop
  ofb_reset_sync u_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (resampled_n)
  );

  // Drive each bank and each top cluster from a copy of its own
  always_ff @(posedge clk_core) begin
    rst_bank_n <= {BANKS{resampled_n}};
    rst_top_n  <= {TOP_COPIES{resampled_n}};
  end

endmodule
