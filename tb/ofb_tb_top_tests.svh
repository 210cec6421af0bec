// Corner tests of the top level

  logic [15:0] faulted [$];

  // Open a context whose next flit goes into the given bank, resolved and with its packet open
  task automatic open_on_bank(int bank, output logic [15:0] queue);
    ofb_context c;
    settle();
    queue = fresh_queue();
    send_q[0].push_back(make_flit(queue, 1, 0));
    wait_responses();
    c = model.find(queue);
    if (c == null || !c.index_known) begin
      bench_fail("stimulus: the sweep context did not open at a known index");
    end
    while (next_bank(c) != bank) begin
      send_q[0].push_back(make_flit(queue, 0, 0));
      wait_responses();
    end
    resolve_q.push_back(queue);
    wait_quiet();
  endtask

  // Inject one column pair on each of a run of flits written to one bank. Each
  // flit is followed by seven more of its queue, so that the next injected one
  // comes back to the bank; a packet ends and the next starts inside each group,
  // which keeps the context open across the register writes.
  task automatic injection_sweep(int bank, string what, logic [31:0] values [$]);
    logic [15:0] queue;
    longint corrected_before = model.corrected;
    longint poisoned_before = model.uncorrectable;
    note($sformatf("injection_sweep: %s on %0d flits in bank %0d", what, values.size(), bank));
    open_on_bank(bank, queue);
    foreach (values[i]) begin
      reg_write_value(INJECT, values[i]);
      for (int j = 0; j < 8; j++) begin
        bit last = j == 3 || (j == 7 && i == values.size() - 1);
        send_q[0].push_back(make_flit(queue, 0, last, last ? rng.range(1, 32) : 32));
      end
      wait_responses();
      if (model.inject[31]) begin
        bench_fail("injection_sweep: the injection was not taken by the flit after the write");
      end
    end
    wait_quiet();
    reg_expect(CORRECTED, 32'(model.corrected), 32'hFFFF_FFFF, "CORRECTED");
    reg_expect(UNCORRECTABLE, 32'(model.uncorrectable), 32'hFFFF_FFFF, "UNCORRECTABLE");
    reg_expect(INJECT, values[values.size() - 1] & 32'h7FFF_FFFF, INJECT_FIELDS, "INJECT");
    note($sformatf("injection_sweep: bank %0d, %0d words corrected, %0d flits poisoned", bank,
                   model.corrected - corrected_before, model.uncorrectable - poisoned_before));
    wait_idle();
  endtask

  // Sweep the injection columns on two banks
  task automatic test_injection_sweep();
    logic [31:0] values [$];
    int banks [2];
    banks[0] = 5;
    banks[1] = 6;

    // Every column once as a single error, in pairs of adjacent columns (two words)
    values.delete();
    for (int column = 0; column < 288; column += 2) begin
      values.push_back(32'hC000_0000 | ((column + 1) << 16) | column);
    end
    injection_sweep(banks[0], "every data and check column alone in its word", values);

    // Every column as the second of a double error in one word
    values.delete();
    for (int column = 0; column < 288; column++) begin
      values.push_back(32'hC000_0000 | (((column + 4) % 288) << 16) | column);
    end
    injection_sweep(banks[1], "every column as the second of two in one word", values);
  endtask

  // Open sixteen contexts of at least eight flits, so that every one parks
  // into a tail slot allocated ahead, all of them next in one bank
  task automatic open_primed(int bank);
    settle();
    for (int b = 0; b < 16; b++) begin
      int count = ((bank - b) % 8 + 8) % 8;
      if (count < 8) begin
        count += 8;
      end
      aligned[b] = fresh_queue();
      push_packet(0, aligned[b], count, 1, 0);
      if (b == 0) begin
        wait_responses();
      end
    end
    wait_responses();
    cycles(10);
    foreach (aligned[b]) begin
      if (!model.find(aligned[b]).index_known || next_bank(model.find(aligned[b])) != bank) begin
        bench_fail($sformatf("stimulus: context %0d does not point at bank %0d", b, bank));
      end
    end
  endtask

  // Rounds of one flit to each aligned context, A one cycle ahead of B, so
  // that each round's bank is left an odd number of credits before both ports
  // ask. B's order turns by one context each round, which puts each of its
  // contexts once at the point where the bank has one credit left.
  task automatic credit_rounds(int a_base, int b_base, int rounds);
    send_q[0].push_back(make_flit(aligned[a_base], 0, 0));
    while (send_q[0].size() > 0) begin
      @(sampled);
    end
    for (int round = 0; round < rounds; round++) begin
      for (int i = 0; i < 8; i++) begin
        if (round > 0 || i > 0) begin
          send_q[0].push_back(make_flit(aligned[a_base + i], 0, 0));
        end
        send_q[1].push_back(make_flit(aligned[b_base + (i + round) % 8], 0, 0));
      end
    end
    wait_responses();
  endtask

  // Port B's last credit of a bank while A parks there too
  task automatic credit_corner(int bank);
    note($sformatf("bank_stress: primed contexts, bank %0d's last write credit with both ports asking", bank));
    reg_write_value(CONTROL, 32'd40);
    open_primed(bank);
    check_contexts();
    strict_timing = 0;
    strict_ready = 0;
    ready_low[0] = 0;
    ready_low[1] = 0;
    credit_rounds(0, 8, 8);
    credit_rounds(8, 0, 8);
    note($sformatf("bank_stress: ready low %0d cycles on A and %0d on B", ready_low[0], ready_low[1]));
    if (ready_low[0] == 0 || ready_low[1] == 0) begin
      bench_fail("bank_stress: the rounds did not make both ports wait");
    end
    foreach (aligned[i]) begin
      send_q[i < 8 ? 0 : 1].push_back(make_flit(aligned[i], 0, 1));
    end
    wait_responses();
    strict_timing = 1;
    strict_ready = 1;
    resolve_all();
    wait_idle();
    reg_write_value(CONTROL, 32'd128);
  endtask

  // Like aligned_rounds, with faulting flits on B from its flit first on,
  // one every seventh flit, eight in all. They fall into different contexts
  // and, as the port waits, into every entry of B's arrival buffer.
  task automatic rounds_with_b_faults(int rounds, int first);
    int order [8] = '{0, 1, 2, 4, 5, 6, 7, 3};
    int sent = 0;
    for (int round = 0; round < rounds; round++) begin
      foreach (order[i]) begin
        bit last = round == rounds - 1;
        bit fault = sent >= first && (sent - first) % 7 == 0 && (sent - first) / 7 < 8;
        send_q[0].push_back(make_flit(aligned[order[i]], 0, last, last ? rng.range(1, 32) : 32));
        send_q[1].push_back(make_flit(aligned[8 + order[i]], fault, last, last ? rng.range(1, 32) : 32));
        if (fault) begin
          faulted.push_back(aligned[8 + order[i]]);
        end
        sent++;
      end
    end
  endtask

  // Test mode holds both reset synchronizers released, so a reset pin that
  // toggles in test mode must leave its domain running. The pin is released
  // just before test_mode falls, inside an open register access.
  task automatic test_mode_release();
    logic [31:0] value;
    longint request_cycle;
    longint ack_cycle;
    bit aborted;
    longint longest = 0;
    longint parks_before;

    note("resets: register reads without disturbance, for their longest latency");
    for (int i = 0; i < 6; i++) begin
      reg_access(0, CONTROL, 32'h0, value, request_cycle, ack_cycle, aborted);
      if (ack_cycle - request_cycle > longest) begin
        longest = ack_cycle - request_cycle;
      end
    end

    note("resets: rst_reg_n low in test mode, released just before test_mode falls during a read");
    @(negedge clk_reg);
    test_mode = 1'b1;
    @(posedge clk_reg);
    #0.9;
    rst_reg_n = 1'b0;
    repeat (3) @(posedge clk_reg);
    fork
      reg_access(0, CONTROL, 32'h0, value, request_cycle, ack_cycle, aborted);
      begin
        repeat (2) @(posedge clk_reg);
        #0.5;
        rst_reg_n = 1'b1;
        #0.6;
        test_mode = 1'b0;
      end
    join
    if (aborted || value !== 32'(model.max_packet_flits)) begin
      bench_fail($sformatf("resets: the read across the end of test mode returned %h, expected %h", value,
                           32'(model.max_packet_flits)));
    end
    if (ack_cycle - request_cycle > longest + 5) begin
      bench_fail($sformatf("resets: the read across the end of test mode took %0d cycles, undisturbed reads at most %0d",
                           ack_cycle - request_cycle, longest));
    end

    note("resets: rst_core_n low in test mode, released just before test_mode falls, traffic continues");
    parks_before = model.parks;
    @(negedge clk_core);
    test_mode = 1'b1;
    @(posedge clk_core);
    #0.3;
    rst_core_n = 1'b0;
    cycles(12);
    #0.2;
    rst_core_n = 1'b1;
    #0.2;
    test_mode = 1'b0;
    cycles(40);
    if (model.parks == parks_before) begin
      bench_fail("resets: no flit parked across the core reset pin's pulse in test mode");
    end
    reg_counter_range(PARKS, "PARKS");
  endtask
