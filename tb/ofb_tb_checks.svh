// Bank port and link stop checks of the top-level testbench

  // Free rows of each bank, kept from its own ports
  // The bank partition fixes which rows a bank pushes (the lowest free even
  // and odd rows, as many as the top's queue has places for), so a row that
  // drops out of a bank's free map shows at al_row_* long before the top
  // could miss it.
  bit         rows_armed [8];
  bit [255:0] rows_free [8];
  int         rows_count [8];
  int         rows_space [8];
  int         rows_queued [8];
  int         rows_deepest [8];
  bit [2:0]   rows_take_q [8];
  bit         rows_freed_q [8];
  bit [7:0]   rows_freed_row_q [8];
  bit         rows_read_q [8];
  bit [7:0]   rows_read_row_q [8];
  bit         rows_released [8];
  bit [7:0]   rows_released_row [8];
  bit [1:0]   rows_valid_next [8];
  bit [7:0]   rows_row_0_next [8];
  bit [7:0]   rows_row_1_next [8];

  function automatic int lowest_free_row(int bank, int parity);
    for (int row = parity; row < 256; row += 2) begin
      if (rows_free[bank][row]) begin
        return row;
      end
    end
    return -1;
  endfunction

  function automatic void return_row(int bank, bit [7:0] row, string how);
    if (rows_free[bank][row]) begin
      bench_fail($sformatf("bank %0d: row %0d %s while it is free", bank, row, how));
    end
    rows_free[bank][row] = 1'b1;
    rows_count[bank]++;
  endfunction

  function automatic void reset_bank_rows(int bank);
    rows_free[bank] = '1;
    rows_count[bank] = 256;
    rows_space[bank] = 8;
    rows_queued[bank] = 0;
    rows_take_q[bank] = 3'd0;
    rows_freed_q[bank] = 0;
    rows_read_q[bank] = 0;
    rows_released[bank] = 0;
    rows_valid_next[bank] = 2'b00;
    rows_row_0_next[bank] = 8'd0;
    rows_row_1_next[bank] = 8'd0;
  endfunction

  // Compare one bank's allocation ports with the model, then step the model
  function automatic void check_bank_rows(int bank, logic reset_n, logic [2:0] take, logic read, logic [7:0] read_row,
                                          logic freed, logic [7:0] freed_row, logic [1:0] valid, logic [7:0] row_0,
                                          logic [7:0] row_1, logic [8:0] free);
    int room;
    int even;
    int odd;
    bit push_even;
    bit push_odd;
    int pushes;

    // Check the outputs of this cycle
    if (rows_armed[bank]) begin
      if (valid !== rows_valid_next[bank]) begin
        bench_fail($sformatf("bank %0d: al_valid %b, expected %b (%0d free rows, %0d places in the queue)", bank, valid,
                             rows_valid_next[bank], rows_count[bank], rows_space[bank]));
      end
      if (valid[0] && row_0 !== rows_row_0_next[bank]) begin
        bench_fail($sformatf("bank %0d: al_row_0 %0d, expected row %0d, the lowest free row of its parity", bank,
                             row_0, rows_row_0_next[bank]));
      end
      if (valid[1] && row_1 !== rows_row_1_next[bank]) begin
        bench_fail($sformatf("bank %0d: al_row_1 %0d, expected row %0d, the lowest free odd row", bank, row_1,
                             rows_row_1_next[bank]));
      end
      if (free !== 9'(rows_count[bank])) begin
        bench_fail($sformatf("bank %0d: al_free %0d, expected %0d", bank, free, rows_count[bank]));
      end
    end

    // Restart at the bank's reset
    if (reset_n === 1'b0) begin
      if (!rows_armed[bank] && bank == 0) begin
        note("bank rows: checking the allocation ports of all eight banks against their free rows");
      end
      rows_armed[bank] = 1;
      reset_bank_rows(bank);
      return;
    end
    if (!rows_armed[bank]) begin
      return;
    end

    // Pop and fill the top's queue
    if (int'(take) > rows_queued[bank]) begin
      bench_fail($sformatf("bank %0d: al_take %0d with %0d rows in the queue", bank, take, rows_queued[bank]));
    end
    rows_queued[bank] += $countones(valid) - int'(take);
    if (rows_queued[bank] > 8) begin
      bench_fail($sformatf("bank %0d: %0d rows pushed into a queue of 8", bank, rows_queued[bank]));
    end

    // Push the lowest free rows into the free places
    room = rows_space[bank] + int'(rows_take_q[bank]);
    even = room > 0 ? lowest_free_row(bank, 0) : -1;
    odd = room > 0 ? lowest_free_row(bank, 1) : -1;
    push_even = even >= 0 && room > 0;
    push_odd = odd >= 0 && (room > 1 || (room == 1 && even < 0));
    pushes = int'(push_even) + int'(push_odd);
    rows_valid_next[bank] = {push_even && push_odd, push_even || push_odd};
    rows_row_0_next[bank] = push_even ? 8'(even) : 8'(odd);
    rows_row_1_next[bank] = 8'(odd);
    if (push_even) begin
      rows_free[bank][even] = 1'b0;
    end
    if (push_odd) begin
      rows_free[bank][odd] = 1'b0;
    end
    rows_count[bank] -= pushes;
    rows_space[bank] = room - pushes;
    if (256 - rows_count[bank] > rows_deepest[bank]) begin
      rows_deepest[bank] = 256 - rows_count[bank];
      if (rows_deepest[bank] % 32 == 0 && rows_deepest[bank] >= 192) begin
        note($sformatf("bank rows: bank %0d has %0d rows out of its free map", bank, rows_deepest[bank]));
      end
    end

    // Return read and freed rows
    if (rows_released[bank]) begin
      return_row(bank, rows_released_row[bank], "returned by a read");
    end
    if (rows_freed_q[bank]) begin
      return_row(bank, rows_freed_row_q[bank], "freed");
    end

    // Register the commands as the bank does
    rows_released[bank] = rows_read_q[bank];
    rows_released_row[bank] = rows_read_row_q[bank];
    rows_read_q[bank] = read === 1'b1;
    rows_read_row_q[bank] = read_row;
    rows_freed_q[bank] = freed === 1'b1;
    rows_freed_row_q[bank] = freed_row;
    rows_take_q[bank] = take;
  endfunction

  always @(posedge clk_core) begin
    check_bank_rows(0, dut.u_bank_0.rst_core_n, dut.u_bank_0.al_take, dut.u_bank_0.rd_valid, dut.u_bank_0.rd_row,
                    dut.u_bank_0.fr_valid, dut.u_bank_0.fr_row, dut.u_bank_0.al_valid, dut.u_bank_0.al_row_0,
                    dut.u_bank_0.al_row_1, dut.u_bank_0.al_free);
    check_bank_rows(1, dut.u_bank_1.rst_core_n, dut.u_bank_1.al_take, dut.u_bank_1.rd_valid, dut.u_bank_1.rd_row,
                    dut.u_bank_1.fr_valid, dut.u_bank_1.fr_row, dut.u_bank_1.al_valid, dut.u_bank_1.al_row_0,
                    dut.u_bank_1.al_row_1, dut.u_bank_1.al_free);
    check_bank_rows(2, dut.u_bank_2.rst_core_n, dut.u_bank_2.al_take, dut.u_bank_2.rd_valid, dut.u_bank_2.rd_row,
                    dut.u_bank_2.fr_valid, dut.u_bank_2.fr_row, dut.u_bank_2.al_valid, dut.u_bank_2.al_row_0,
                    dut.u_bank_2.al_row_1, dut.u_bank_2.al_free);
    check_bank_rows(3, dut.u_bank_3.rst_core_n, dut.u_bank_3.al_take, dut.u_bank_3.rd_valid, dut.u_bank_3.rd_row,
                    dut.u_bank_3.fr_valid, dut.u_bank_3.fr_row, dut.u_bank_3.al_valid, dut.u_bank_3.al_row_0,
                    dut.u_bank_3.al_row_1, dut.u_bank_3.al_free);
    check_bank_rows(4, dut.u_bank_4.rst_core_n, dut.u_bank_4.al_take, dut.u_bank_4.rd_valid, dut.u_bank_4.rd_row,
                    dut.u_bank_4.fr_valid, dut.u_bank_4.fr_row, dut.u_bank_4.al_valid, dut.u_bank_4.al_row_0,
                    dut.u_bank_4.al_row_1, dut.u_bank_4.al_free);
    check_bank_rows(5, dut.u_bank_5.rst_core_n, dut.u_bank_5.al_take, dut.u_bank_5.rd_valid, dut.u_bank_5.rd_row,
                    dut.u_bank_5.fr_valid, dut.u_bank_5.fr_row, dut.u_bank_5.al_valid, dut.u_bank_5.al_row_0,
                    dut.u_bank_5.al_row_1, dut.u_bank_5.al_free);
    check_bank_rows(6, dut.u_bank_6.rst_core_n, dut.u_bank_6.al_take, dut.u_bank_6.rd_valid, dut.u_bank_6.rd_row,
                    dut.u_bank_6.fr_valid, dut.u_bank_6.fr_row, dut.u_bank_6.al_valid, dut.u_bank_6.al_row_0,
                    dut.u_bank_6.al_row_1, dut.u_bank_6.al_free);
    check_bank_rows(7, dut.u_bank_7.rst_core_n, dut.u_bank_7.al_take, dut.u_bank_7.rd_valid, dut.u_bank_7.rd_row,
                    dut.u_bank_7.fr_valid, dut.u_bank_7.fr_row, dut.u_bank_7.al_valid, dut.u_bank_7.al_row_0,
                    dut.u_bank_7.al_row_1, dut.u_bank_7.al_free);
  end

  // Open a context with one flit whose link entry has a parity error
  task automatic open_damaged(logic [15:0] queue, int index);
    reg_write_value(INJECT, 32'h8000_0000 | 32'(288 + rng.below(31)));
    push_packet(0, queue, 1, 1);
    wait_responses();
    if (!model.find(queue).index_known || model.find(queue).index != index) begin
      bench_fail($sformatf("stimulus: context of queue %h opened as %0d, expected %0d", queue, model.find(queue).index,
                           index));
    end
  endtask

  // Stop contexts 9 and 1 in consecutive reads with no drain credit left
  // Context 1's final flit takes the first credit that comes back, so context
  // 9's final flit issues three cycles after its stop. An ERROR_CLEAR that
  // acts two cycles after the stop releases context 9 before that, and the
  // context must still stay live until its final flit is accepted. The reads
  // are let go by two drain acceptances timed from the clk_reg edge that
  // starts the write, so each attempt moves the write by exactly one cycle.
  task automatic clear_between_stops(int first_lead, int attempts);
    logic [15:0] holder = fresh_queue();
    logic [15:0] fillers [$];
    logic [15:0] lower;
    logic [15:0] target;
    logic [31:0] value;
    logic [31:0] shown;
    longint request_cycle;
    longint ack_cycle;
    bit aborted;
    int hits = 0;

    note("errors_and_waits: ERROR_CLEAR near the link error stops of contexts 9 and 1, their final flits held");
    settle();
    push_packet(0, holder, 1, 1, 0);
    wait_responses();
    if (model.find(holder).index != 0) begin
      bench_fail("stimulus: the holder of the drain credits is not context 0");
    end
    lower = fresh_queue();
    open_damaged(lower, 1);
    for (int i = 2; i < 9; i++) begin
      fillers.push_back(fresh_queue());
      push_packet(0, fillers[$], 1, 1);
    end
    wait_responses();
    target = fresh_queue();
    open_damaged(target, 9);
    resolve_q.push_back(holder);
    wait_quiet();

    for (int attempt = 0; attempt < attempts; attempt++) begin
      int lead = first_lead + attempt;
      int edges;
      longint start;
      real start_ns;
      string outcome;

      // Take all eight drain credits with the holder's flits
      drain_mode = DRAIN_LOW;
      push_packet(0, holder, 8, 0, 0);
      wait_responses();
      resolve_q.push_back(target);
      resolve_q.push_back(lower);
      cycles(16);

      // Write ERROR_CLEAR and accept two flits a set number of cycles ahead of its crossing
      // The core samples the request at its first edge after the second
      // clk_reg edge from here, 8 ns on.
      @(posedge clk_reg);
      start = cycle;
      start_ns = $realtime;
      edges = int'($floor((start_ns + 8.0) / core_period - 0.5)) - int'($floor(start_ns / core_period - 0.5));
      fork
        reg_access(1, ERROR_CLEAR, 32'h1, value, request_cycle, ack_cycle, aborted);
        begin
          while (cycle < start + edges + 1 - lead) begin
            @(sampled);
          end
          drain_mode = DRAIN_HIGH;
          cycles(2);
          drain_mode = DRAIN_LOW;
        end
      join
      cycles(12);
      reg_read_value(CONTEXTS, value);
      if (!value[9] || !value[1]) begin
        bench_fail($sformatf("errors_and_waits: context %0d closed before its final flit was accepted (CONTEXTS %h, lead %0d)",
                             value[9] ? 1 : 9, value, lead));
      end

      // Find the context that the first write released
      reg_read_value(STATUS, shown);
      reg_access(1, ERROR_CLEAR, 32'h1, value, request_cycle, ack_cycle, aborted);
      reg_read_value(STATUS, value);
      if (shown[0] !== 1'b1 || (shown[7:4] != 4'd1 && shown[7:4] != 4'd9)) begin
        bench_fail($sformatf("STATUS reads %h after two link errors, expected context 1 or 9 shown", shown));
      end
      if (shown[7:4] == 4'd9) begin
        outcome = "after both stops, released context 1";
      end else if (value[0] === 1'b0) begin
        outcome = "between the stops, released context 9";
        hits++;
      end else begin
        outcome = "before both stops, released neither";
        reg_access(1, ERROR_CLEAR, 32'h1, value, request_cycle, ack_cycle, aborted);
      end
      note($sformatf("errors_and_waits: reads let go %0d cycles ahead of the crossing: ERROR_CLEAR acted %s", lead,
                     outcome));

      // Drain, release both in the model, and let both close
      drain_mode = DRAIN_HIGH;
      wait_quiet();
      model.error_clear(cycle, cycle);
      model.error_clear(cycle, cycle);
      wait_closed(lower);
      wait_closed(target);
      if (attempt + 1 < attempts) begin
        settle();
        lower = fresh_queue();
        open_damaged(lower, 1);
        target = fresh_queue();
        open_damaged(target, 9);
      end
    end
    if (hits == 0) begin
      bench_fail("stimulus: no ERROR_CLEAR acted between the stops of contexts 9 and 1");
    end

    // Close the holder and the fillers
    push_packet(0, holder, 1, 0);
    foreach (fillers[i]) begin
      resolve_q.push_back(fillers[i]);
    end
    wait_idle();
  endtask
