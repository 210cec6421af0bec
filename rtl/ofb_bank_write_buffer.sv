// Bank write buffer
module ofb_bank_write_buffer #(
  parameter int WB_DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         a_valid,
  input  logic [7:0]   a_row,
  input  logic [319:0] a_word,
  input  logic         b_valid,
  input  logic [7:0]   b_row,
  input  logic [319:0] b_word,

  input  logic         read_valid,
  input  logic [7:0]   read_row,
  output logic         forward_hit,
  output logic [319:0] forward_word,

  output logic         retire,
  output logic [7:0]   retire_row,
  output logic [319:0] retire_word,
  output logic         retire_done
);

  // Arm the checks at the first reset
  // Simulation may start from any state, which means nothing before a reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n === 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  localparam logic [2:0] LAST = 3'(WB_DEPTH - 1);

  logic [2:0]          head;
  logic [2:0]          tail;
  logic [2:0]          count;
  logic [2:0]          b_slot;
  logic [WB_DEPTH-1:0] entry_valid;
  logic [WB_DEPTH-1:0] entry_live;
  logic [7:0]          entry_row [WB_DEPTH];
  logic [319:0]        entry_word [WB_DEPTH];
  logic [WB_DEPTH-1:0] load_a;
  logic [WB_DEPTH-1:0] load_b;
  logic [WB_DEPTH-1:0] older_a;
  logic [WB_DEPTH-1:0] older_b;
  logic                same_row;
  logic                match_a;
  logic                match_b;
  logic [WB_DEPTH-1:0] match_entry;
  logic [WB_DEPTH-1:0] select_next;
  logic [WB_DEPTH-1:0] select;

  // Step a ring index
  function automatic logic [2:0] next_index(input logic [2:0] index);
    return index == LAST ? 3'd0 : index + 3'd1;
  endfunction

  // Count the valid entries
  function automatic logic [2:0] valid_count(input logic [WB_DEPTH-1:0] valid);
    logic [2:0] total;
    total = 3'd0;
    for (int i = 0; i < WB_DEPTH; i++) begin
      total = total + 3'(valid[i]);
    end
    return total;
  endfunction

  // Place port A at the tail and port B behind it
  assign b_slot = a_valid ? next_index(tail) : tail;
  assign same_row = a_valid & b_valid & a_row == b_row;

  always_comb begin
    for (int i = 0; i < WB_DEPTH; i++) begin
      load_a[i] = a_valid & tail == 3'(i);
      load_b[i] = b_valid & b_slot == 3'(i);
      older_a[i] = a_valid & entry_row[i] == a_row;
      older_b[i] = b_valid & entry_row[i] == b_row;
    end
  end

  // Store each entry on its own gated clock
  for (genvar i = 0; i < WB_DEPTH; i++) begin : g_entry
    logic         gated_clk;
    logic [7:0]   row;
    logic [319:0] word;

    ofb_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load_a[i] | load_b[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (load_b[i]) begin
        row <= b_row;
        word <= b_word;
      end else begin
        row <= a_row;
        word <= a_word;
      end
    end

    assign entry_row[i] = row;
    assign entry_word[i] = word;
  end

  // Retire the oldest entry when the SRAMs are free
  assign retire = count != 3'd0 & ~read_valid;

  always_comb begin
    retire_row = '0;
    retire_word = '0;
    for (int i = 0; i < WB_DEPTH; i++) begin
      if (head == 3'(i)) begin
        retire_row = entry_row[i];
        retire_word = entry_word[i];
      end
    end
  end

  // Track occupancy and order
  // An entry stays in the ring after a younger write of its row arrives, so
  // retirement keeps write order, but only the youngest one stays live.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      count <= 3'd0;
      entry_valid <= '0;
      entry_live <= '0;
      retire_done <= 1'b0;
    end else begin
      if (retire) begin
        head <= next_index(head);
      end
      if (b_valid) begin
        tail <= next_index(b_slot);
      end else if (a_valid) begin
        tail <= b_slot;
      end
      count <= count + 3'(a_valid) + 3'(b_valid) - 3'(retire);
      for (int i = 0; i < WB_DEPTH; i++) begin
        if (load_a[i]) begin
          entry_valid[i] <= 1'b1;
          entry_live[i] <= ~same_row;
        end else if (load_b[i]) begin
          entry_valid[i] <= 1'b1;
          entry_live[i] <= 1'b1;
        end else begin
          if (retire && head == 3'(i)) begin
            entry_valid[i] <= 1'b0;
          end
          if (older_a[i] | older_b[i]) begin
            entry_live[i] <= 1'b0;
          end
        end
      end
      retire_done <= retire;
    end
  end

  // Find the youngest copy of the read row
  // A write still in the input register lands in its slot at this edge, so
  // the selection points at the slot it will occupy in the next cycle.
  assign match_a = a_valid & a_row == read_row;
  assign match_b = b_valid & b_row == read_row;

  always_comb begin
    for (int i = 0; i < WB_DEPTH; i++) begin
      match_entry[i] = entry_valid[i] & entry_live[i] & entry_row[i] == read_row;
      if (match_b) begin
        select_next[i] = load_b[i];
      end else if (match_a) begin
        select_next[i] = load_a[i];
      end else begin
        select_next[i] = match_entry[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
      forward_hit <= 1'b0;
    end else begin
      select <= read_valid ? select_next : '0;
      forward_hit <= read_valid & |select_next;
    end
  end

  // Forward the selected entry
  always_comb begin
    forward_word = '0;
    for (int i = 0; i < WB_DEPTH; i++) begin
      forward_word = forward_word | (entry_word[i] & {320{select[i]}});
    end
  end

  // Check the credit loop and the ring
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    {1'b0, count} + 4'(a_valid) + 4'(b_valid) <= 4'(WB_DEPTH));

  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    ((load_a | load_b) & entry_valid) == '0);

  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    (load_a & load_b) == '0);

  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    $onehot0(select_next));

  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    count == valid_count(entry_valid) && head <= LAST && tail <= LAST);

endmodule
