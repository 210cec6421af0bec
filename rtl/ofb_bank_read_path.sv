// Bank read path
module ofb_bank_read_path (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         request_valid,
  input  logic [319:0] sram_word,
  input  logic         forward_hit,
  input  logic [319:0] forward_word,

  output logic         rt_link_valid,
  output logic [10:0]  rt_link_next,
  output logic [11:0]  rt_link_seq,
  output logic         rt_link_error,

  output logic         rt_valid,
  output logic [255:0] rt_data,
  output logic [5:0]   rt_bytes,
  output logic         rt_end,
  output logic         rt_poison,
  output logic [2:0]   st_corrected,
  output logic         st_uncorrectable
);

  logic         read_valid;
  logic [319:0] read_word;
  logic         parity_error;
  logic         check_valid;
  logic [29:0]  check_link;
  logic [287:0] check_columns;
  logic [3:0][63:0] stored_data;
  logic [3:0][7:0]  stored_check;
  logic [3:0][63:0] corrected_data;
  logic [3:0]   word_corrected;
  logic [3:0]   word_uncorrectable;

  // Hold the request while the SRAMs read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= request_valid;
    end
  end

  // Take the buffered copy over the SRAM output
  assign read_word = forward_hit ? forward_word : sram_word;
  assign parity_error = ^read_word[319:288];

  // Register the SRAM output and the link fields
  // Link fields are zero outside a read because the top ORs the returns of
  // all banks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_link <= '0;
      rt_link_error <= 1'b0;
    end else begin
      check_valid <= read_valid;
      check_link <= read_valid ? read_word[317:288] : '0;
      rt_link_error <= read_valid & parity_error;
    end
  end

  always_ff @(posedge clk) begin
    check_columns <= read_word[287:0];
  end

  assign rt_link_valid = check_valid;
  assign rt_link_next = check_link[10:0];
  assign rt_link_seq = check_link[29:18];

  // Undo the column interleave
  always_comb begin
    for (int c = 0; c < 256; c++) begin
      stored_data[c % 4][c / 4] = check_columns[c];
    end
    for (int c = 0; c < 32; c++) begin
      stored_check[c % 4][c / 4] = check_columns[256 + c];
    end
  end

  // Correct each word
  for (genvar w = 0; w < 4; w++) begin : g_word
    ofb_bank_decode u_decode (
      .data_in       (stored_data[w]),
      .check_in      (stored_check[w]),
      .data_out      (corrected_data[w]),
      .corrected     (word_corrected[w]),
      .uncorrectable (word_uncorrectable[w])
    );
  end

  // Register the returned flit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rt_valid <= 1'b0;
      rt_bytes <= 6'd0;
      rt_end <= 1'b0;
      st_corrected <= 3'd0;
      st_uncorrectable <= 1'b0;
    end else begin
      rt_valid <= check_valid;
      rt_bytes <= check_link[16:11];
      rt_end <= check_link[17];
      st_corrected <= check_valid ? 3'(word_corrected[0]) + 3'(word_corrected[1]) + 3'(word_corrected[2]) + 3'(word_corrected[3]) : 3'd0;
      st_uncorrectable <= check_valid & |word_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    rt_data <= check_valid ? corrected_data : '0;
  end

  assign rt_poison = st_uncorrectable;

endmodule
