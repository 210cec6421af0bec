// Return register
module ofb_return_merge #(
  parameter int BANKS = 8
) (
  input  logic                    clk_core,
  input  logic                    rst_core_n,

  // One-hot returns of the banks
  input  logic [BANKS-1:0]        rt_valid,
  input  logic [BANKS-1:0][255:0] rt_data,
  input  logic [BANKS-1:0][5:0]   rt_bytes,
  input  logic [BANKS-1:0]        rt_end,
  input  logic [BANKS-1:0]        rt_poison,
  input  logic [BANKS-1:0][2:0]   st_corrected,
  input  logic [BANKS-1:0]        st_uncorrectable,

  // Return register
  output logic                    return_valid,
  output logic [255:0]            return_data,
  output logic [5:0]              return_bytes,
  output logic                    return_end,
  output logic                    return_poison,
  output logic [2:0]              return_corrected,
  output logic                    return_uncorrectable
);

  logic [255:0] merged_data;
  logic [5:0]   merged_bytes;
  logic [2:0]   merged_corrected;

  // OR the returns. A bank that does not return drives zeros.
  always_comb begin
    merged_data      = '0;
    merged_bytes     = '0;
    merged_corrected = '0;
    for (int k = 0; k < BANKS; k++) begin
      merged_data      = merged_data | rt_data[k];
      merged_bytes     = merged_bytes | rt_bytes[k];
      merged_corrected = merged_corrected | st_corrected[k];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      return_valid         <= 1'b0;
      return_end           <= 1'b0;
      return_poison        <= 1'b0;
      return_corrected     <= '0;
      return_uncorrectable <= 1'b0;
    end else begin
      return_valid         <= |rt_valid;
      return_end           <= |rt_end;
      return_poison        <= |rt_poison;
      return_corrected     <= merged_corrected;
      return_uncorrectable <= |st_uncorrectable;
    end
  end

  always_ff @(posedge clk_core) begin
    return_data  <= merged_data;
    return_bytes <= merged_bytes;
  end

  // Check that at most one bank returns in a cycle
  assert property (@(posedge clk_core) disable iff (!rst_core_n)
    $onehot0(rt_valid));

endmodule
