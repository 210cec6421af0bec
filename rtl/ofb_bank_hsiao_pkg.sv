// Hsiao (72,64) code of the bank
package ofb_bank_hsiao_pkg;

  // Count the ones of a byte
  function automatic int unsigned byte_weight(input logic [7:0] value);
    int unsigned weight;
    weight = 0;
    for (int unsigned i = 0; i < 8; i++) begin
      weight = weight + int'(value[i]);
    end
    return weight;
  endfunction

  // Build the check-bit pattern of every data bit
  // Data bits 0 to 55 take the 56 weight-3 bytes in ascending order. Data bits
  // 56 to 63 take 8'h1f rotated left by 0 to 7, which gives every check bit
  // 26 data bits.
  function automatic logic [63:0][7:0] data_columns();
    logic [63:0][7:0] columns;
    int unsigned next;
    columns = '0;
    next = 0;
    for (int unsigned value = 0; value < 256; value++) begin
      if (byte_weight(8'(value)) == 3) begin
        columns[next] = 8'(value);
        next = next + 1;
      end
    end
    for (int unsigned k = 0; k < 8; k++) begin
      for (int unsigned i = 0; i < 5; i++) begin
        columns[56 + k][(k + i) % 8] = 1'b1;
      end
    end
    return columns;
  endfunction

  localparam logic [63:0][7:0] COLUMNS = data_columns();

  // Transpose the columns into the data mask of each check bit
  function automatic logic [7:0][63:0] check_rows();
    logic [7:0][63:0] rows;
    for (int unsigned i = 0; i < 8; i++) begin
      for (int unsigned j = 0; j < 64; j++) begin
        rows[i][j] = COLUMNS[j][i];
      end
    end
    return rows;
  endfunction

  localparam logic [7:0][63:0] ROWS = check_rows();

endpackage
