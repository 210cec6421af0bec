// Write valid decode at one bank
module ofb_write_channel #(
  parameter int BANK = 0
) (
  input  logic       write_a_valid,
  input  logic [2:0] write_a_bank,
  input  logic       write_b_valid,
  input  logic [2:0] write_b_bank,

  // Bank pins
  output logic       wa_valid,
  output logic       wb_valid
);

  // Pick the commands for this bank
  assign wa_valid = write_a_valid & (write_a_bank == 3'(BANK));
  assign wb_valid = write_b_valid & (write_b_bank == 3'(BANK));

endmodule
