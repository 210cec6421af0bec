// SEC-DED word decoder
module ofb_bank_decode (
  input  logic [63:0] data_in,
  input  logic [7:0]  check_in,
  output logic [63:0] data_out,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [7:0]  syndrome;
  logic [63:0] data_error;
  logic [7:0]  check_error;

  // Compute the syndrome
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      syndrome[i] = ^(data_in & ofb_bank_hsiao_pkg::ROWS[i]) ^ check_in[i];
    end
  end

  // Locate a single error
  always_comb begin
    for (int j = 0; j < 64; j++) begin
      data_error[j] = syndrome == ofb_bank_hsiao_pkg::COLUMNS[j];
    end
    for (int i = 0; i < 8; i++) begin
      check_error[i] = syndrome == 8'(1 << i);
    end
  end

  assign data_out = data_in ^ data_error;
  assign corrected = |{data_error, check_error};
  assign uncorrectable = |syndrome & ~corrected;

endmodule
