// Free-row prefetch queues
module ofb_allocator (
  input  logic         clk_core,
  input  logic         rst_core_n,

  // Rows pushed by the banks, row 0 of bank k at [16k +: 8]
  input  logic [15:0]  alloc_valid,
  input  logic [127:0] alloc_row,
  input  logic [71:0]  alloc_free,

  // Rows taken, decided by the lookup stage a cycle ahead
  input  logic [23:0]  take_next,
  output logic [23:0]  alloc_take,

  // Banks that can give two or four rows to the next decision
  output logic [7:0]   rows_two,
  output logic [7:0]   rows_four,

  // Rows taken in this cycle: bank k place p of each row at bit 4k + p
  input  logic [7:0]   a_own_take,
  input  logic [31:0]  a_ahead_take,
  input  logic [31:0]  b_own_take,
  input  logic [31:0]  b_ahead_take,
  output logic [7:0]   a_own_row,
  output logic [7:0]   a_ahead_row,
  output logic [7:0]   b_own_row,
  output logic [7:0]   b_ahead_row,

  // Rows in the bank maps and the queues
  output logic [11:0]  free_slots
);

  // Arm the checks at the first reset
  // Simulation may start from any state, which means nothing before a reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (rst_core_n === 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int BANKS = 8;

  logic [7:0]  entry [BANKS][8];
  logic [3:0]  count [BANKS];
  logic [8:0]  map_free [BANKS];
  logic [3:0]  queue_count [BANKS];
  logic [11:0] free_sum;

  // Keep each queue in place order, the head in entry 0, and shift it by the
  // rows taken; the four head entries are read directly by the write commands
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic [2:0] take;
    logic [2:0] take_coming;
    logic       push_0;
    logic       push_1;
    logic [7:0] row_0;
    logic [7:0] row_1;
    logic [3:0] left;
    logic [3:0] count_next;
    logic [7:0] entry_n [8];

    assign take        = alloc_take[3*k +: 3];
    assign take_coming = take_next[3*k +: 3];
    assign push_0      = alloc_valid[2*k];
    assign push_1      = alloc_valid[2*k+1];
    assign row_0       = alloc_row[16*k +: 8];
    assign row_1       = alloc_row[16*k+8 +: 8];
    assign left        = count[k] - {1'b0, take};
    assign count_next  = left + 4'(push_0) + 4'(push_1);

    // Hold the rows inverted, which the library's inverting flops give for free
    for (genvar i = 0; i < 8; i++) begin : g_entry
      logic [7:0] shifted;

      always_comb begin
        shifted = entry[k][i];
        for (int t = 1; t <= 4; t++) begin
          if (int'(take) == t && i + t < 8) begin
            shifted = entry[k][(i + t) % 8];
          end
        end
      end

      always_ff @(posedge clk_core) begin
        if (4'(i) < left) begin
          entry_n[i] <= ~shifted;
        end else if (4'(i) == left) begin
          entry_n[i] <= ~row_0;
        end else begin
          entry_n[i] <= ~row_1;
        end
      end

      assign entry[k][i] = ~entry_n[i];
    end

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        count[k] <= 4'd0;
      end else begin
        count[k] <= count_next;
      end
    end

    // Register the rows left after the takes that the decision has just made;
    // rows pushed in the next cycle are not counted, which only delays their use
    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        rows_two[k]  <= 1'b0;
        rows_four[k] <= 1'b0;
      end else begin
        rows_two[k]  <= count_next >= 4'd2 + 4'(take_coming);
        rows_four[k] <= count_next >= 4'd4 + 4'(take_coming);
      end
    end

    // Check that a take never finds the queue short and a push never overfills it
    assert property (@(posedge clk_core) disable iff (!checks_armed || rst_core_n !== 1'b1)
      {1'b0, take} <= count[k]);

    assert property (@(posedge clk_core) disable iff (!checks_armed || rst_core_n !== 1'b1)
      count_next <= 4'd8);

    assert property (@(posedge clk_core) disable iff (!checks_armed || rst_core_n !== 1'b1)
      push_1 |-> push_0);

    // Check that a pushed row is not already queued
    for (genvar i = 0; i < 8; i++) begin : g_unique
      assert property (@(posedge clk_core) disable iff (!checks_armed || rst_core_n !== 1'b1)
        push_0 && (4'(i) < count[k]) |-> entry[k][i] != row_0);
    end
  end

  // Read each port's rows from the head entries of its bank
  always_comb begin
    a_own_row   = '0;
    a_ahead_row = '0;
    b_own_row   = '0;
    b_ahead_row = '0;
    for (int k = 0; k < BANKS; k++) begin
      a_own_row = a_own_row | ({8{a_own_take[k]}} & entry[k][0]);
      for (int p = 0; p < 4; p++) begin
        a_ahead_row = a_ahead_row | ({8{a_ahead_take[4*k+p]}} & entry[k][p]);
        b_own_row   = b_own_row | ({8{b_own_take[4*k+p]}} & entry[k][p]);
        b_ahead_row = b_ahead_row | ({8{b_ahead_take[4*k+p]}} & entry[k][p]);
      end
    end
  end

  // Take the rows decided in the lookup stage in the next cycle
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      alloc_take <= '0;
    end else begin
      alloc_take <= take_next;
    end
  end

  // Sum the free rows over two cycles
  always_ff @(posedge clk_core) begin
    for (int k = 0; k < BANKS; k++) begin
      if (!rst_core_n) begin
        map_free[k]    <= 9'd256;
        queue_count[k] <= 4'd0;
      end else begin
        map_free[k]    <= alloc_free[9*k +: 9];
        queue_count[k] <= count[k];
      end
    end
  end

  always_comb begin
    free_sum = '0;
    for (int k = 0; k < BANKS; k++) begin
      free_sum = free_sum + 12'(map_free[k]) + 12'(queue_count[k]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      free_slots <= 12'd2048;
    end else begin
      free_slots <= free_sum;
    end
  end

endmodule
