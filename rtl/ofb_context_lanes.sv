// Lane head and tail slots of the contexts
module ofb_context_lanes (
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          scan_en,

  // Park writes of both ports, one cycle after the decision
  input  logic          a_write,
  input  logic [15:0]   a_context,
  input  logic [2:0]    a_lane,
  input  logic          a_own,
  input  logic [10:0]   a_own_slot,
  input  logic [10:0]   a_ahead_slot,
  input  logic          b_write,
  input  logic [15:0]   b_context,
  input  logic [2:0]    b_lane,
  input  logic          b_own,
  input  logic [10:0]   b_own_slot,
  input  logic [10:0]   b_ahead_slot,

  // Link back from the drain
  input  logic          link_write,
  input  logic [3:0]    link_context,
  input  logic [2:0]    link_lane,
  input  logic [10:0]   link_slot,

  // Lanes of a closed context after its tail slots are freed
  input  logic          clean_done,
  input  logic [3:0]    clean_context,

  // Context c lane l at [(8c + l) * 11 +: 11]
  output logic [1407:0] lane_head,
  output logic [1407:0] lane_tail,
  output logic [127:0]  lane_valid
);

  // Arm the checks at the first reset
  // Simulation may start from any state, which means nothing before a reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (rst_core_n === 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  for (genvar c = 0; c < 16; c++) begin : g_context
    for (genvar l = 0; l < 8; l++) begin : g_lane
      logic        a_here;
      logic        b_here;
      logic        link_here;
      logic        head_enable;
      logic        tail_enable;
      logic        head_clk;
      logic        tail_clk;
      logic [10:0] head_n;
      logic [10:0] tail_n;

      assign a_here    = a_write & a_context[c] & (a_lane == 3'(l));
      assign b_here    = b_write & b_context[c] & (b_lane == 3'(l));
      assign link_here = link_write & (link_context == 4'(c)) & (link_lane == 3'(l));

      // Gate each field on its own writes
      assign head_enable = (a_here & a_own) | (b_here & b_own) | link_here;
      assign tail_enable = a_here | b_here;

      ofb_clock_gate u_head_gate (
        .clk         (clk_core),
        .enable      (head_enable),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
      );

      ofb_clock_gate u_tail_gate (
        .clk         (clk_core),
        .enable      (tail_enable),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
      );

      // Write the own slot of a first flit, else the link's next slot. The
      // slots are held inverted: the library's flops have only an inverted
      // output, so this saves an inverter on every bit.
      always_ff @(posedge head_clk) begin
        if (a_here & a_own) begin
          head_n <= ~a_own_slot;
        end else if (b_here & b_own) begin
          head_n <= ~b_own_slot;
        end else begin
          head_n <= ~link_slot;
        end
      end

      always_ff @(posedge tail_clk) begin
        if (a_here) begin
          tail_n <= ~a_ahead_slot;
        end else begin
          tail_n <= ~b_ahead_slot;
        end
      end

      // Mark a lane whose head holds a parked flit's own slot
      always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
          lane_valid[8*c+l] <= 1'b0;
        end else if (clean_done & (clean_context == 4'(c))) begin
          lane_valid[8*c+l] <= 1'b0;
        end else if ((a_here & a_own) | (b_here & b_own)) begin
          lane_valid[8*c+l] <= 1'b1;
        end
      end

      assign lane_head[(8*c+l)*11 +: 11] = ~head_n;
      assign lane_tail[(8*c+l)*11 +: 11] = ~tail_n;

      // Check that no two writers meet on one lane
      assert property (@(posedge clk_core) disable iff (!checks_armed || rst_core_n !== 1'b1)
        !(a_here & b_here) && !(link_here & ((a_here & a_own) | (b_here & b_own))));
    end
  end

endmodule
