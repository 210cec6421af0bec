// Drain sequencer
module ofb_drain_sequencer #(
  parameter int OUTPUT_DEPTH = 8
) (
  input  logic          clk_core,
  input  logic          rst_core_n,

  // Context state, context c limit at [12c +: 12]
  input  logic [15:0]   context_live,
  input  logic [15:0]   context_stopped,
  input  logic [15:0]   context_announced,
  input  logic [15:0]   context_close,
  input  logic [15:0]   context_dirty,
  input  logic [191:0]  context_limit,
  input  logic [191:0]  context_check_base,
  input  logic [1407:0] lane_head,
  input  logic [127:0]  lane_valid,
  input  logic [10:0]   clean_slot,
  output logic [15:0]   context_drained,
  output logic [15:0]   context_final_done,

  // Updates to the context table
  output logic          head_write,
  output logic [3:0]    head_context,
  output logic [2:0]    head_lane,
  output logic [10:0]   head_slot,
  output logic          stop_valid,
  output logic [3:0]    stop_context,
  output logic          clean_done,
  output logic [3:0]    clean_context,
  output logic [2:0]    clean_lane,

  // Banks
  output logic [7:0]    read_valid,
  output logic [7:0]    read_row,
  output logic [7:0]    free_valid,
  output logic [7:0]    free_row,
  output logic [7:0]    read_free,
  input  logic [7:0]    link_valid,
  input  logic [87:0]   link_next,
  input  logic [95:0]   link_seq,
  input  logic [7:0]    link_error,

  // Drain output stage
  output logic          tag_valid,
  output logic [3:0]    tag_context,
  output logic          tag_drop,
  output logic          tag_final,
  input  logic          accept_valid,
  input  logic [3:0]    accept_context,

  output logic          count_link_error
);

  // Arm the checks at the first reset
  // Simulation may start from any state, which means nothing before a reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (rst_core_n === 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int CONTEXTS    = 16;
  localparam int CREDIT_BITS = $clog2(OUTPUT_DEPTH + 1);

  function automatic logic [15:0] lowest(input logic [15:0] bits);
    logic [15:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < 16; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
    return bits & ~below;
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] one_hot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      index = index | ({4{one_hot[i]}} & 4'(i));
    end
    return index;
  endfunction

  // Reads issued per context, and the order of drainable contexts
  logic [11:0]            issued [CONTEXTS];
  logic [15:0]            queued;
  logic [15:0]            ahead [CONTEXTS];
  logic [15:0]            final_pending;
  logic [15:0]            final_sent;
  logic [CREDIT_BITS-1:0] in_flight [CONTEXTS];
  logic                   accept_q;
  logic [3:0]             accept_context_q;
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_returned;

  // Issue register and the tag pipeline behind it
  logic                   issue_read;
  logic                   issue_final;
  logic [3:0]             issue_context;
  logic [2:0]             issue_lane;
  logic [11:0]            issue_seq;
  logic [7:0]             issue_bank;
  logic [7:0]             issue_row;
  logic [2:0]             issue_slot_bank;
  logic [3:0]             pipe_read;
  logic [3:0]             pipe_final;
  logic [3:0]             pipe_context [4];
  logic [2:0]             pipe_lane [4];
  logic [11:0]            pipe_seq [4];
  logic [2:0]             pipe_bank [4];

  // Link back register
  logic [10:0]            merged_next;
  logic [11:0]            merged_seq;
  logic                   back_valid;
  logic [10:0]            back_next;
  logic [11:0]            back_seq;
  logic                   back_error;

  // Selection
  logic [15:0]            pending;
  logic [15:0]            push_first;
  logic [15:0]            push_second;
  logic [15:0]            push_any;
  logic                   head_valid;
  logic [15:0]            head_one_hot;
  logic [15:0]            head_next;
  logic                   head_leaves;
  logic [15:0]            order_rest;
  logic [15:0]            rest_oldest;
  logic [15:0]            queued_next;
  logic [15:0]            select;
  logic                   select_valid;
  logic [11:0]            select_issued;
  logic [11:0]            select_seq;
  logic [11:0]            select_issued_next;
  logic [11:0]            select_limit;
  logic                   select_stopped;
  logic [2:0]             select_lane;
  logic                   select_ready;
  logic [10:0]            select_slot;
  logic [10:0]            next_slot [CONTEXTS];
  logic [15:0]            next_ready;
  logic                   select_more;
  logic                   select_last;
  logic                   credit_ok;
  logic [15:0]            final_select;
  logic                   do_final;
  logic                   do_read;
  logic                   pop;
  logic                   error_now;
  logic                   release_now;

  // Cleaning of closed contexts
  logic                   clean_active;
  logic                   clean_slot_valid;

  // Find the contexts that became drainable
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      pending[c] = context_live[c] & context_announced[c] & ~context_stopped[c] & ~queued[c]
                   & (context_limit[12*c +: 12] != issued[c]);
    end
  end

  // Take up to two of them a cycle in context order; a third that became
  // drainable in the same cycle follows a cycle later
  assign push_first  = lowest(pending);
  assign push_second = lowest(pending & ~push_first);
  assign push_any    = push_first | push_second;

  // Serve the head of the order, or the first new context when the order is empty
  assign head_valid   = |queued;
  assign select       = head_valid ? head_one_hot : push_first;
  assign select_valid = head_valid | (|pending);

  // The sequence number that the read's link entry must hold: the
  // context's base for this opening plus the flit index
  always_comb begin
    select_issued  = '0;
    select_seq     = '0;
    select_limit   = '0;
    select_stopped = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      select_issued  = select_issued | ({12{select[c]}} & issued[c]);
      select_seq     = select_seq | ({12{select[c]}} & (context_check_base[12*c +: 12] + issued[c]));
      select_limit   = select_limit | ({12{select[c]}} & context_limit[12*c +: 12]);
      select_stopped = select_stopped | (select[c] & context_stopped[c]);
    end
  end

  assign select_lane = select_issued[2:0];

  // Read every context's next lane head ahead of the selection, then pick
  // the selected context's
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      next_slot[c]  = lane_head[(8*c + int'(issued[c][2:0]))*11 +: 11];
      next_ready[c] = lane_valid[8*c + int'(issued[c][2:0])];
    end
  end

  always_comb begin
    select_slot  = '0;
    select_ready = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      select_slot  = select_slot | ({11{select[c]}} & next_slot[c]);
      select_ready = select_ready | (select[c] & next_ready[c]);
    end
  end

  assign select_issued_next = select_issued + 12'd1;
  assign select_more        = select_limit != select_issued;
  assign select_last        = select_limit == select_issued_next;

  // Issue a final flit first, else the next read of the selected context
  assign credit_ok    = credits != '0;
  assign final_select = lowest(final_pending);
  assign do_final     = (|final_pending) & credit_ok;
  assign do_read      = ~do_final & select_valid & ~select_stopped & select_more & select_ready & credit_ok;
  assign pop          = select_valid & (select_stopped | ~select_more | (do_read & select_last));

  // Keep the order of drainable contexts as an age matrix: ahead[c] marks
  // the queued contexts that became drainable before context c. A context
  // leaves the order when it is popped or when it closes, wherever it waits,
  // so a later context with its number joins at the back in its own turn.
  function automatic logic [15:0] oldest(input logic [15:0] members);
    logic [15:0] first;
    for (int c = 0; c < CONTEXTS; c++) begin
      first[c] = members[c] & ~|(members & ahead[c]);
    end
    return first;
  endfunction

  assign head_leaves = pop | (|(head_one_hot & context_close));
  assign order_rest  = queued & ~head_one_hot & ~context_close;
  assign rest_oldest = oldest(order_rest);
  assign queued_next = (queued | push_any) & ~(select & {16{pop}}) & ~context_close;

  // The head is the oldest queued context, or the first new one
  always_comb begin
    if (head_valid && !head_leaves) begin
      head_next = head_one_hot;
    end else if (head_valid && |order_rest) begin
      head_next = rest_oldest;
    end else if (!head_valid && pop) begin
      head_next = push_second;
    end else begin
      head_next = push_first;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      queued       <= '0;
      head_one_hot <= '0;
    end else begin
      head_one_hot <= head_next;
      queued       <= queued_next;
    end
  end

  // A new context is behind every queued one, and the second of two new
  // ones behind the first
  always_ff @(posedge clk_core) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (push_any[c]) begin
        ahead[c] <= queued | ({16{push_second[c]}} & push_first);
      end else begin
        ahead[c] <= ahead[c] & ~push_any;
      end
    end
  end

  // Count the issued reads; a closed context starts again from zero
  always_ff @(posedge clk_core) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (!rst_core_n || context_close[c]) begin
        issued[c] <= '0;
      end else if (do_read & select[c]) begin
        issued[c] <= select_issued_next;
      end
    end
  end

  // Hold one output place for every read or final flit in flight
  assign credits_returned = credits + CREDIT_BITS'(accept_valid) + CREDIT_BITS'(tag_valid & tag_drop);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      credits <= CREDIT_BITS'(OUTPUT_DEPTH);
    end else begin
      credits <= (do_read | do_final) ? credits_returned - CREDIT_BITS'(1) : credits_returned;
    end
  end

  // Count each context's flits between issue and the drain port; a dropped
  // flit leaves at its tag
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      accept_q         <= 1'b0;
      accept_context_q <= '0;
    end else begin
      accept_q         <= accept_valid;
      accept_context_q <= accept_context;
    end
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_in_flight
    logic issue_here;
    logic leave_here;
    logic drop_here;

    assign issue_here = (do_read & select[c]) | (do_final & final_select[c]);
    assign leave_here = accept_q & (accept_context_q == 4'(c));
    assign drop_here  = tag_valid & tag_drop & (tag_context == 4'(c));

    logic [CREDIT_BITS-1:0] settled;

    assign settled = in_flight[c] - CREDIT_BITS'(leave_here) - CREDIT_BITS'(drop_here);

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        in_flight[c]  <= '0;
        final_sent[c] <= 1'b0;
      end else begin
        in_flight[c]  <= issue_here ? settled + CREDIT_BITS'(1) : settled;
        final_sent[c] <= (final_sent[c] & ~context_close[c]) | (do_final & final_select[c]);
      end
    end

    assign context_drained[c]    = (in_flight[c] == '0) & (issued[c] == context_limit[12*c +: 12]);
    assign context_final_done[c] = (in_flight[c] == '0) & final_sent[c];

    assert property (@(posedge clk_core) disable iff (!checks_armed || rst_core_n !== 1'b1)
      !(in_flight[c] == '0 && (leave_here || drop_here)));
  end

  // Register the issue; the banks see it in this cycle
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      issue_read    <= 1'b0;
      issue_final   <= 1'b0;
      issue_context <= '0;
      issue_lane    <= '0;
      issue_seq     <= '0;
      issue_bank    <= '0;
      issue_row     <= '0;
      issue_slot_bank <= '0;
    end else begin
      issue_read    <= do_read;
      issue_final   <= do_final;
      issue_context <= do_final ? encode(final_select) : encode(select);
      issue_lane    <= select_lane;
      issue_seq     <= select_seq;
      issue_bank    <= 8'(1) << select_slot[10:8];
      issue_row     <= select_slot[7:0];
      issue_slot_bank <= select_slot[10:8];
    end
  end

  assign read_valid = issue_bank & {8{issue_read}};
  assign read_row   = issue_row;

  // Carry the tag to the cycle of the link back
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      pipe_read  <= '0;
      pipe_final <= '0;
      for (int s = 0; s < 4; s++) begin
        pipe_context[s] <= '0;
        pipe_lane[s]    <= '0;
        pipe_seq[s]     <= '0;
        pipe_bank[s]    <= '0;
      end
    end else begin
      pipe_read       <= {pipe_read[2:0], issue_read};
      pipe_final      <= {pipe_final[2:0], issue_final};
      pipe_context[0] <= issue_context;
      pipe_lane[0]    <= issue_lane;
      pipe_seq[0]     <= issue_seq;
      pipe_bank[0]    <= issue_slot_bank;
      for (int s = 1; s < 4; s++) begin
        pipe_context[s] <= pipe_context[s-1];
        pipe_lane[s]    <= pipe_lane[s-1];
        pipe_seq[s]     <= pipe_seq[s-1];
        pipe_bank[s]    <= pipe_bank[s-1];
      end
    end
  end

  // Merge the link entries of the banks; at most one bank returns a cycle
  always_comb begin
    merged_next = '0;
    merged_seq  = '0;
    for (int k = 0; k < 8; k++) begin
      merged_next = merged_next | ({11{link_valid[k]}} & link_next[11*k +: 11]);
      merged_seq  = merged_seq | ({12{link_valid[k]}} & link_seq[12*k +: 12]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      back_valid <= 1'b0;
      back_error <= 1'b0;
      back_next  <= '0;
      back_seq   <= '0;
    end else begin
      back_valid <= |link_valid;
      back_error <= |(link_valid & link_error);
      back_next  <= merged_next;
      back_seq   <= merged_seq;
    end
  end

  // Check the link entry against the expected sequence number
  assign error_now = pipe_read[3] & ~context_stopped[pipe_context[3]]
                     & (back_error | (back_seq != pipe_seq[3]));

  assign head_write   = pipe_read[3] & ~error_now & ~context_stopped[pipe_context[3]];
  assign head_context = pipe_context[3];
  assign head_lane    = pipe_lane[3];
  assign head_slot    = back_next;
  assign stop_valid   = error_now;
  assign stop_context = pipe_context[3];

  // Let the bank free a read's row only once the row's own link entry has
  // passed the parity and sequence checks. A next slot whose entry passed
  // parity with an even number of flipped bits can name a row that the
  // context does not own; the entry there was written by another context
  // number or by an earlier opening of this one, and its sequence number
  // differs from the expected one unless the two are a multiple of 4,096
  // apart, so the read of that row neither frees it nor moves the lane
  // head. The reads of a context that stopped after their issue are judged
  // alike.
  assign release_now = pipe_read[3] & ~back_error & (back_seq == pipe_seq[3]);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      read_free <= '0;
    end else begin
      read_free <= (8'(1) << pipe_bank[3]) & {8{release_now}};
    end
  end

  // Tag the return; drop the flits of a stopped context
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      tag_valid        <= 1'b0;
      tag_context      <= '0;
      tag_drop         <= 1'b0;
      tag_final        <= 1'b0;
      count_link_error <= 1'b0;
      final_pending    <= '0;
    end else begin
      tag_valid        <= pipe_read[3] | pipe_final[3];
      tag_context      <= pipe_context[3];
      tag_drop         <= pipe_read[3] & (error_now | context_stopped[pipe_context[3]]);
      tag_final        <= pipe_final[3];
      count_link_error <= error_now;
      final_pending    <= (final_pending & ~(final_select & {16{do_final}}))
                          | (16'(error_now) << pipe_context[3]);
    end
  end

  // Free the unused tail slots of a closed context, one lane a cycle; the
  // context table reads the tail of the lane being cleaned
  assign clean_slot_valid = lane_valid[8*clean_context + 32'(clean_lane)];
  assign clean_done       = clean_active & (clean_lane == 3'd7);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      clean_active  <= 1'b0;
      clean_context <= '0;
      clean_lane    <= '0;
      free_valid    <= '0;
      free_row      <= '0;
    end else begin
      if (clean_active) begin
        clean_lane <= clean_lane + 3'd1;
        if (clean_done) begin
          clean_active <= 1'b0;
        end
      end else if (|context_dirty) begin
        clean_active  <= 1'b1;
        clean_context <= encode(lowest(context_dirty));
        clean_lane    <= 3'd0;
      end
      free_valid <= (8'(1) << clean_slot[10:8]) & {8{clean_active & clean_slot_valid}};
      free_row   <= clean_slot[7:0];
    end
  end

  // Check the link back against the reads in flight and the credit bounds
  assert property (@(posedge clk_core) disable iff (!checks_armed || rst_core_n !== 1'b1)
    back_valid == pipe_read[3]);

  assert property (@(posedge clk_core) disable iff (!checks_armed || rst_core_n !== 1'b1)
    credits <= CREDIT_BITS'(OUTPUT_DEPTH));

  // The order holds live contexts only, and its head is the oldest of them
  assert property (@(posedge clk_core) disable iff (!checks_armed || rst_core_n !== 1'b1)
    (queued & ~context_live) == 16'd0);

  assert property (@(posedge clk_core) disable iff (!checks_armed || rst_core_n !== 1'b1)
    queued == 16'd0 || head_one_hot == oldest(queued));

  assert property (@(posedge clk_core) disable iff (!checks_armed || rst_core_n !== 1'b1)
    (push_any & context_close) == 16'd0);

  assert property (@(posedge clk_core) disable iff (!checks_armed || rst_core_n !== 1'b1)
    $onehot0(link_valid));

endmodule
