// Write command registers at one bank
module ofb_write_channel #(
  parameter int BANK = 0
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,

  // Broadcast write commands
  input  logic         write_a_valid,
  input  logic [2:0]   write_a_bank,
  input  logic [7:0]   write_a_row,
  input  logic [255:0] write_a_data,
  input  logic [29:0]  write_a_link,
  input  logic         write_a_inject,
  input  logic         write_b_valid,
  input  logic [2:0]   write_b_bank,
  input  logic [7:0]   write_b_row,
  input  logic [255:0] write_b_data,
  input  logic [29:0]  write_b_link,
  input  logic         write_b_inject,

  // Bank pins
  output logic         wa_valid,
  output logic [7:0]   wa_row,
  output logic [255:0] wa_data,
  output logic [29:0]  wa_link,
  output logic         wa_inject,
  output logic         wb_valid,
  output logic [7:0]   wb_row,
  output logic [255:0] wb_data,
  output logic [29:0]  wb_link,
  output logic         wb_inject
);

  logic select_a;
  logic select_b;
  logic clk_a;
  logic clk_b;

  // Pick the commands for this bank
  assign select_a = write_a_valid & (write_a_bank == 3'(BANK));
  assign select_b = write_b_valid & (write_b_bank == 3'(BANK));

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      wa_valid <= 1'b0;
      wb_valid <= 1'b0;
    end else begin
      wa_valid <= select_a;
      wb_valid <= select_b;
    end
  end

  // Clock the command fields only when a write comes to this bank, because
  // the broadcast changes every cycle and seven channels of eight ignore it.
  ofb_clock_gate u_gate_a (
    .clk         (clk_core),
    .enable      (select_a),
    .test_enable (scan_en),
    .gated_clk   (clk_a)
  );

  ofb_clock_gate u_gate_b (
    .clk         (clk_core),
    .enable      (select_b),
    .test_enable (scan_en),
    .gated_clk   (clk_b)
  );

  always_ff @(posedge clk_a) begin
    wa_row    <= write_a_row;
    wa_data   <= write_a_data;
    wa_link   <= write_a_link;
    wa_inject <= write_a_inject;
  end

  always_ff @(posedge clk_b) begin
    wb_row    <= write_b_row;
    wb_data   <= write_b_data;
    wb_link   <= write_b_link;
    wb_inject <= write_b_inject;
  end

endmodule
