// Write command register at the elbow
module ofb_write_register (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,

  input  logic         next_valid,
  input  logic [2:0]   next_bank,
  input  logic [7:0]   next_row,
  input  logic [255:0] next_data,
  input  logic [29:0]  next_link,
  input  logic         next_inject,

  output logic         valid,
  output logic [2:0]   bank,
  output logic [7:0]   row,
  output logic [255:0] data,
  output logic [29:0]  link,
  output logic         inject
);

  logic command_clk;

  // Gate the command fields by the valid
  ofb_clock_gate u_gate (
    .clk         (clk_core),
    .enable      (next_valid),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  // Register the valid
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      valid <= 1'b0;
    end else begin
      valid <= next_valid;
    end
  end

  // Register the fields
  // They need no reset, because every bank ignores them while valid is low.
  always_ff @(posedge command_clk) begin
    bank   <= next_bank;
    row    <= next_row;
    data   <= next_data;
    link   <= next_link;
    inject <= next_inject;
  end

endmodule
