// Two-flop synchronizer
module ofb_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage_1;
  logic [WIDTH-1:0] stage_2;

  // The stages have no reset, so the output keeps following the far side
  // while this domain is in reset and is current when the reset ends.
  always_ff @(posedge clk) begin
    stage_1 <= async_in;
    stage_2 <= stage_1;
  end

  assign sync_out = stage_2;

endmodule
