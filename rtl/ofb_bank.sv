// Bank partition
module ofb_bank #(
  parameter int WB_DEPTH = 6
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         wa_valid,
  input  logic [7:0]   wa_row,
  input  logic [255:0] wa_data,
  input  logic [29:0]  wa_link,
  input  logic         wa_inject,

  input  logic         wb_valid,
  input  logic [7:0]   wb_row,
  input  logic [255:0] wb_data,
  input  logic [29:0]  wb_link,
  input  logic         wb_inject,

  input  logic [8:0]   ij_column_0,
  input  logic [8:0]   ij_column_1,
  input  logic         ij_double,

  input  logic         rd_valid,
  input  logic [7:0]   rd_row,

  input  logic         fr_valid,
  input  logic [7:0]   fr_row,
  input  logic         fr_read,

  input  logic [2:0]   al_take,
  output logic [1:0]   al_valid,
  output logic [7:0]   al_row_0,
  output logic [7:0]   al_row_1,
  output logic [8:0]   al_free,

  output logic         cr_retire,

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

  logic         wa_valid_q;
  logic [7:0]   wa_row_q;
  logic [255:0] wa_data_q;
  logic [29:0]  wa_link_q;
  logic         wa_inject_q;
  logic         wb_valid_q;
  logic [7:0]   wb_row_q;
  logic [255:0] wb_data_q;
  logic [29:0]  wb_link_q;
  logic         wb_inject_q;
  logic [8:0]   ij_column_0_q;
  logic [8:0]   ij_column_1_q;
  logic         ij_double_q;
  logic         rd_valid_q;
  logic [7:0]   rd_row_q;
  logic         fr_valid_q;
  logic [7:0]   fr_row_q;
  logic         fr_read_q;
  logic [7:0]   read_rows [5];
  logic [2:0]   al_take_q;

  logic [319:0] flip;
  logic [319:0] wa_word;
  logic [319:0] wb_word;
  logic         forward_hit;
  logic [319:0] forward_word;
  logic         retire;
  logic [7:0]   retire_row;
  logic [319:0] retire_word;
  logic         sram_enable;
  logic [7:0]   sram_row;
  logic [319:0] sram_word;
  logic         unused_scan;

  // Tie off scan until the chains are stitched
  assign scan_out = 4'd0;
  assign unused_scan = ^scan_in;

  // Register the commands at the ports
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      wa_valid_q <= 1'b0;
      wb_valid_q <= 1'b0;
      rd_valid_q <= 1'b0;
      fr_valid_q <= 1'b0;
      fr_read_q <= 1'b0;
      al_take_q <= 3'd0;
    end else begin
      wa_valid_q <= wa_valid;
      wb_valid_q <= wb_valid;
      rd_valid_q <= rd_valid;
      fr_valid_q <= fr_valid;
      fr_read_q <= fr_read;
      al_take_q <= al_take;
    end
  end

  always_ff @(posedge clk_core) begin
    wa_row_q <= wa_row;
    wa_data_q <= wa_data;
    wa_link_q <= wa_link;
    wa_inject_q <= wa_inject;
    wb_row_q <= wb_row;
    wb_data_q <= wb_data;
    wb_link_q <= wb_link;
    wb_inject_q <= wb_inject;
    ij_column_0_q <= ij_column_0;
    ij_column_1_q <= ij_column_1;
    ij_double_q <= ij_double;
    rd_row_q <= rd_row;
    fr_row_q <= fr_row;
  end

  // Hold each read's row until the top has checked its link entry
  always_ff @(posedge clk_core) begin
    read_rows[0] <= rd_row_q;
    for (int s = 1; s < 5; s++) begin
      read_rows[s] <= read_rows[s-1];
    end
  end

  // Decode the injected columns
  always_comb begin
    for (int c = 0; c < 320; c++) begin
      flip[c] = ij_column_0_q == 9'(c) | (ij_double_q & ij_column_1_q == 9'(c));
    end
  end

  // Encode both writes
  ofb_bank_encode u_encode_a (
    .data (wa_data_q),
    .link (wa_link_q),
    .flip (flip & {320{wa_inject_q}}),
    .word (wa_word)
  );

  ofb_bank_encode u_encode_b (
    .data (wb_data_q),
    .link (wb_link_q),
    .flip (flip & {320{wb_inject_q}}),
    .word (wb_word)
  );

  // Buffer the writes
  ofb_bank_write_buffer #(
    .WB_DEPTH (WB_DEPTH)
  ) u_write_buffer (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .a_valid      (wa_valid_q),
    .a_row        (wa_row_q),
    .a_word       (wa_word),
    .b_valid      (wb_valid_q),
    .b_row        (wb_row_q),
    .b_word       (wb_word),
    .read_valid   (rd_valid_q),
    .read_row     (rd_row_q),
    .forward_hit  (forward_hit),
    .forward_word (forward_word),
    .retire       (retire),
    .retire_row   (retire_row),
    .retire_word  (retire_word),
    .retire_done  (cr_retire)
  );

  // Share one address between the read and the retiring write
  assign sram_enable = rd_valid_q | retire;
  assign sram_row = rd_valid_q ? rd_row_q : retire_row;

  ofb_sram_256x128 u_data_0 (
    .rd_out  (sram_word[127:0]),
    .addr_in (sram_row),
    .we_in   (retire),
    .wd_in   (retire_word[127:0]),
    .clk     (clk_core),
    .ce_in   (sram_enable)
  );

  ofb_sram_256x128 u_data_1 (
    .rd_out  (sram_word[255:128]),
    .addr_in (sram_row),
    .we_in   (retire),
    .wd_in   (retire_word[255:128]),
    .clk     (clk_core),
    .ce_in   (sram_enable)
  );

  ofb_sram_256x32 u_check (
    .rd_out  (sram_word[287:256]),
    .addr_in (sram_row),
    .we_in   (retire),
    .wd_in   (retire_word[287:256]),
    .clk     (clk_core),
    .ce_in   (sram_enable)
  );

  ofb_sram_256x32 u_link (
    .rd_out  (sram_word[319:288]),
    .addr_in (sram_row),
    .we_in   (retire),
    .wd_in   (retire_word[319:288]),
    .clk     (clk_core),
    .ce_in   (sram_enable)
  );

  // Correct and return the read
  ofb_bank_read_path u_read_path (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .request_valid    (rd_valid_q),
    .sram_word        (sram_word),
    .forward_hit      (forward_hit),
    .forward_word     (forward_word),
    .rt_link_valid    (rt_link_valid),
    .rt_link_next     (rt_link_next),
    .rt_link_seq      (rt_link_seq),
    .rt_link_error    (rt_link_error),
    .rt_valid         (rt_valid),
    .rt_data          (rt_data),
    .rt_bytes         (rt_bytes),
    .rt_end           (rt_end),
    .rt_poison        (rt_poison),
    .st_corrected     (st_corrected),
    .st_uncorrectable (st_uncorrectable)
  );

  // Allocate and free rows
  ofb_bank_free_map u_free_map (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .release_valid (fr_read_q),
    .release_row   (read_rows[4]),
    .free_valid    (fr_valid_q),
    .free_row      (fr_row_q),
    .take          (al_take_q),
    .push_valid    (al_valid),
    .push_row_0    (al_row_0),
    .push_row_1    (al_row_1),
    .free_count    (al_free)
  );

  // Check the parameter range
  assert property (@(posedge clk_core) WB_DEPTH >= 4 && WB_DEPTH <= 6);

endmodule
