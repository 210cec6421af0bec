// Return OR stage at one bank
module ofb_return_tap #(
  parameter int CHAINS = 1
) (
  // Returns of the banks upstream on the channel
  input  logic [CHAINS-1:0][268:0] chain_in,

  // Return of this bank, all zero without rt_valid
  input  logic                     rt_valid,
  input  logic [255:0]             rt_data,
  input  logic [5:0]               rt_bytes,
  input  logic                     rt_end,
  input  logic                     rt_poison,
  input  logic [2:0]               st_corrected,
  input  logic                     st_uncorrectable,

  // Towards the elbow
  output logic [268:0]             chain_out
);

  logic [268:0] own;

  // Pack the return, valid at the top and data at the bottom
  assign own = {rt_valid, rt_end, rt_poison, st_uncorrectable, st_corrected, rt_bytes, rt_data};

  // OR it into the returns from upstream
  always_comb begin
    chain_out = own;
    for (int c = 0; c < CHAINS; c++) begin
      chain_out = chain_out | chain_in[c];
    end
  end

endmodule
