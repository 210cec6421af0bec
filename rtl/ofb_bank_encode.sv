// Bank write encoder
module ofb_bank_encode (
  input  logic [255:0] data,
  input  logic [29:0]  link,
  input  logic [319:0] flip,
  output logic [319:0] word
);

  logic [3:0][7:0] check;
  logic [255:0]    data_columns;
  logic [31:0]     check_columns;
  logic [31:0]     link_entry;

  // Encode each 64-bit word
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      for (int i = 0; i < 8; i++) begin
        check[w][i] = ^(data[64 * w +: 64] & ofb_bank_hsiao_pkg::ROWS[i]);
      end
    end
  end

  // Interleave the words across columns
  always_comb begin
    for (int c = 0; c < 256; c++) begin
      data_columns[c] = data[64 * (c % 4) + c / 4];
    end
    for (int c = 0; c < 32; c++) begin
      check_columns[c] = check[c % 4][c / 4];
    end
  end

  // Add even parity to the link entry
  assign link_entry = {1'b0, ^link, link};

  // Flip the injected columns
  assign word = {link_entry, check_columns, data_columns} ^ flip;

endmodule
