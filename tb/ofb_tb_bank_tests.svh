// Bank 0 test sequences of the top-level testbench

  // Send flits of a held context until its next flit falls into bank 0
  task automatic align_bank_zero(logic [15:0] queue, bit with_end);
    ofb_context c = model.find(queue);
    int count;
    if (c == null || !c.index_known) begin
      bench_fail($sformatf("stimulus: context of queue %h has no known number", queue));
    end
    count = (8 - next_bank(c)) % 8;
    if (count > 0) begin
      push_packet(0, queue, count, 0, with_end);
      wait_responses();
    end
    if (next_bank(c) != 0) begin
      bench_fail($sformatf("stimulus: next flit of queue %h does not point at bank 0", queue));
    end
  endtask

  // Each injection is armed, then taken by one flit written to bank 0
  task automatic inject_batch(string what, logic [31:0] values [$]);
    logic [15:0] queue;
    longint corrected_before = model.corrected;
    longint poisoned_before = model.uncorrectable;
    settle();
    queue = fresh_queue();
    push_packet(0, queue, 1, 1);
    wait_responses();
    foreach (values[i]) begin
      align_bank_zero(queue, 1);
      reg_write_value(INJECT, values[i]);
      send_q[i % 2].push_back(make_flit(queue, 0, 1));
      wait_responses();
      if (model.inject[31]) begin
        bench_fail($sformatf("bank_sweep: INJECT %h was not taken by the flit in bank 0", values[i]));
      end
    end
    reg_expect(INJECT, model.inject, INJECT_FIELDS, "INJECT");
    resolve_q.push_back(queue);
    wait_idle();
    reg_expect(CORRECTED, 32'(model.corrected), 32'hFFFF_FFFF, "CORRECTED");
    reg_expect(UNCORRECTABLE, 32'(model.uncorrectable), 32'hFFFF_FFFF, "UNCORRECTABLE");
    note($sformatf("bank_sweep: %s, %0d injections, %0d words corrected, %0d flits poisoned", what, values.size(),
                   model.corrected - corrected_before, model.uncorrectable - poisoned_before));
  endtask

  // A link error on a flit in bank 0 stops its context until ERROR_CLEAR
  task automatic bank_link_case(int column);
    logic [15:0] queue;
    int index;
    settle();
    queue = fresh_queue();
    push_packet(0, queue, 1, 1, 0);
    wait_responses();
    index = model.find(queue).index;
    align_bank_zero(queue, 0);
    reg_write_value(INJECT, 32'h8000_0000 | 32'(column));
    push_packet(0, queue, 3, 0);
    wait_responses();
    resolve_q.push_back(queue);
    wait_quiet();
    if (model.stopped_index() != index) begin
      bench_fail($sformatf("bank_sweep: link column %0d in bank 0 did not stop context %0d", column, index));
    end
    reg_expect(LINK_ERRORS, 32'(model.link_errors), 32'hFFFF_FFFF, "LINK_ERRORS");
    reg_expect(STATUS, {20'h0, 4'(index), 4'h1}, 32'h0000_00F1, "STATUS");
    reg_write_value(ERROR_CLEAR, 32'h1);
    cycles(ofb_model::CLOSE_WINDOW + 8);
    wait_closed(queue);
  endtask

  // Hold one context's flits while short contexts open and close around them
  // A short context's unused tail slots go back through the free input of
  // the bank, so rows freed that way sit between rows that are still held.
  task automatic free_map_pass(int rounds);
    logic [15:0] holder = fresh_queue();
    int free;
    push_packet(0, holder, 8, 1);
    wait_responses();
    for (int round = 0; round < rounds; round++) begin
      logic [15:0] passing = fresh_queue();
      push_packet(0, holder, round % 3 == 1 ? 16 : 8, 0);
      push_packet(1, passing, round % 4 == 2 ? 16 : 8, 1);
      wait_responses();
      resolve_q.push_back(passing);
    end
    wait_quiet();
    read_free_slots(free);
    note($sformatf("bank_sweep: %0d flits held in one context, %0d free slots", model.find(holder).parked, free));
    resolve_q.push_back(holder);
    wait_idle();
    read_free_slots(free);
  endtask

  // Free-slot map and SEC-DED columns of bank 0
  task automatic test_bank_sweep();
    logic [31:0] values [$];
    int column;

    note("bank_sweep: max_packet_flits 16");
    reg_write_value(CONTROL, 32'd16);

    note("bank_sweep: hold most rows of bank 0 while short contexts take and free rows between them, drain, then again");
    free_map_pass(150);
    free_map_pass(60);

    note("bank_sweep: every data and check column in bank 0, each with its neighbour of another word");
    for (int start = 0; start < 288; start += 48) begin
      values.delete();
      for (int c = start; c < start + 48; c++) begin
        values.push_back(32'hC000_0000 | (32'(c ^ 1) << 16) | 32'(c));
      end
      inject_batch($sformatf("columns %0d to %0d", start, start + 47), values);
    end

    note("bank_sweep: two columns of one word, and single columns with the second column field set");
    values.delete();
    for (int c = 0; c < 288; c += 9) begin
      values.push_back(32'hC000_0000 | (32'(c ^ 4) << 16) | 32'(c));
    end
    for (int i = 0; i < 16; i++) begin
      column = rng.below(288);
      values.push_back(32'h8000_0000 | (32'(rng.below(288)) << 16) | 32'(column));
    end
    inject_batch("double errors in one word and single errors", values);

    note("bank_sweep: link columns in bank 0");
    bank_link_case(318);
    bank_link_case(288 + rng.below(11));
    bank_link_case(299 + rng.below(6));
    bank_link_case(305);
    bank_link_case(306 + rng.below(12));
    for (int i = 0; i < 3; i++) begin
      bank_link_case(288 + rng.below(30));
    end
    reg_write_value(CONTROL, 32'd128);
  endtask
