// Behavioral model of the fakeram7_256x32 SRAM macro
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [31:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [31:0] memory [256];

  // Read the old contents, then write, on an enabled edge
  // Unknown controls spoil the output, and the whole array when a write is
  // possible, so that four-state runs show them.
  always_ff @(posedge clk) begin
    if (ce_in !== 1'b0 && ^{ce_in, we_in, addr_in} === 1'bx) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int i = 0; i < 256; i++) begin
          memory[i] <= 'x;
        end
      end
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
