// Return register
module ofb_return_merge (
  input  logic         clk_core,
  input  logic         rst_core_n,

  // Return chains of the central and north channels
  input  logic [268:0] south_chain,
  input  logic [268:0] north_chain,

  // Return register
  output logic         return_valid,
  output logic [255:0] return_data,
  output logic [5:0]   return_bytes,
  output logic         return_end,
  output logic         return_poison,
  output logic [2:0]   return_corrected,
  output logic         return_uncorrectable
);

  logic [268:0] merged;

  // OR the two chains, which at most one bank drives in a cycle
  assign merged = south_chain | north_chain;

  // Unpack in the order of ofb_return_tap
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      return_valid         <= 1'b0;
      return_end           <= 1'b0;
      return_poison        <= 1'b0;
      return_uncorrectable <= 1'b0;
      return_corrected     <= '0;
    end else begin
      return_valid         <= merged[268];
      return_end           <= merged[267];
      return_poison        <= merged[266];
      return_uncorrectable <= merged[265];
      return_corrected     <= merged[264:262];
    end
  end

  always_ff @(posedge clk_core) begin
    return_bytes <= merged[261:256];
    return_data  <= merged[255:0];
  end

endmodule
