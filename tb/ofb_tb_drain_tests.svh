// Drain error sequences

  localparam int ORDER_ROUNDS = 40;

  int           order_released_behind;

  // Wait until a context has accepted a number of flits at the drain port
  task automatic wait_accepted(logic [15:0] queue, int count);
    int waited = 0;
    while (model.find(queue) == null || model.find(queue).accepted < count) begin
      @(sampled);
      waited++;
      if (waited > 2000) begin
        bench_fail($sformatf("errors_and_waits: queue %h did not drain %0d flits", queue, count));
      end
    end
  endtask

  task automatic wait_stopped(logic [15:0] queue);
    int waited = 0;
    while (model.find(queue) == null || !model.find(queue).stopped) begin
      @(sampled);
      waited++;
      if (waited > 2000) begin
        bench_fail($sformatf("errors_and_waits: the final flit of queue %h did not leave the drain port", queue));
      end
    end
  endtask

  // Take the slots lost to link errors from STATUS while no context is live
  // Which dropped flits were read before a stop does not show at the ports,
  // so the model's bounds on the lost slots widen with every link error.
  task automatic take_lost_slots();
    int free;
    read_free_slots(free);
    if (model.live_contexts() != 0) begin
      bench_fail("errors_and_waits: lost slots taken while a context is live");
    end
    model.lost_low = ofb_model::SLOTS - free;
    model.lost_high = ofb_model::SLOTS - free;
    note($sformatf("errors_and_waits: %0d free slots, %0d lost to link errors", free, ofb_model::SLOTS - free));
  endtask

  // Eight new queues park a 40-flit packet each, are resolved and drain
  task automatic packet_round();
    logic [15:0] batch [8];
    foreach (batch[i]) begin
      batch[i] = fresh_queue();
      push_packet(i / 4, batch[i], 40, 1);
    end
    wait_responses();
    foreach (batch[i]) begin
      resolve_q.push_back(batch[i]);
    end
    wait_idle();
  endtask

  // Flip two next-slot bits in one link entry, then run queues that took no injection
  task automatic misdirected_link(int low_column, int high_column, int rounds);
    logic [15:0] holders [6];
    logic [15:0] queue;
    int index;

    note($sformatf("errors_and_waits: link columns %0d and %0d flipped on flit 2 of 14, six contexts parked around it",
                   low_column, high_column));
    settle();
    foreach (holders[i]) begin
      holders[i] = fresh_queue();
      push_packet(0, holders[i], 12, 1);
    end
    wait_responses();
    queue = fresh_queue();
    push_packet(0, queue, 2, 1, 0);
    wait_responses();
    index = model.find(queue).index;
    if (!model.find(queue).index_known || index != 6) begin
      bench_fail($sformatf("stimulus: queue %h opened context %0d, expected 6", queue, index));
    end
    reg_write_value(INJECT, 32'hC000_0000 | (32'(high_column) << 16) | 32'(low_column));
    for (int i = 2; i < 14; i++) begin
      send_q[0].push_back(make_flit(queue, 0, i == 13));
    end
    wait_responses();
    if (model.find(queue).damaged != 10) begin
      bench_fail($sformatf("errors_and_waits: the model expects the stop at flit %0d, not 10", model.find(queue).damaged));
    end

    // Stop at flit 10 with the final flit, then release the context
    resolve_q.push_back(queue);
    wait_stopped(queue);
    wait_quiet();
    reg_expect(LINK_ERRORS, 32'(model.link_errors), 32'hFFFF_FFFF, "LINK_ERRORS");
    reg_expect(STATUS, {20'h0, 4'(index), 4'h1}, 32'h0000_00F1, "STATUS");
    reg_write_value(ERROR_CLEAR, 32'h1);
    wait_closed(queue);
    reg_expect(STATUS, 32'h0, 32'h0000_0001, "STATUS");

    // Drain the six, then rounds of eight new 40-flit packets
    foreach (holders[i]) begin
      resolve_q.push_back(holders[i]);
    end
    wait_idle();
    for (int round = 0; round < rounds; round++) begin
      packet_round();
      note($sformatf("errors_and_waits: round %0d of eight 40-flit packets drained whole", round + 1));
    end
    take_lost_slots();
    check_registers();
  endtask

  // Release a stopped context while it waits behind another in the drain order
  // B, C and A open contexts 0, 1 and 2. A is resolved and drained, then its
  // flits come one a cycle on port B with a link error on one of them, and B
  // is resolved as the flit behind the damaged one is sent. A rejoins the
  // order behind B before its stop shows, and is released while B drains
  // slowly. D then opens context 2 after C has been resolved, and every flit
  // of C must leave before D's.
  task automatic order_round(int round);
    logic [15:0] a;
    logic [15:0] b;
    logic [15:0] c;
    logic [15:0] d;
    logic [31:0] live;
    int ahead = rng.range(0, 6);
    int column = rng.range(0, 30);
    int behind = rng.range(1, 6);
    int behind_serial;
    int last_c;
    int first_d;
    bit released_behind;

    settle();
    b = fresh_queue();
    c = fresh_queue();
    a = fresh_queue();
    push_packet(0, b, 40, 1);
    push_packet(0, c, 4, 1);
    push_packet(0, a, 3, 1, 0);
    wait_responses();
    if (!model.find(a).index_known || model.find(b).index != 0 || model.find(c).index != 1
        || model.find(a).index != 2) begin
      bench_fail("stimulus: queues B, C and A did not open contexts 0, 1 and 2");
    end
    resolve_q.push_back(a);
    wait_accepted(a, 3);

    // The ports do not show the cycle of the stop, so the model lets A's flits
    // behind the damaged one park until the first refusal
    model.find(a).stop_uncertain = 1;
    push_packet(1, a, ahead, 0, 0);
    wait_responses();
    reg_write_value(INJECT, 32'h8000_0000 | 32'(288 + column));
    push_packet(1, a, behind + 1, 0);
    behind_serial = send_q[1][1].serial;
    while (send_q[1].size() == 0 || send_q[1][0].serial != behind_serial) begin
      @(sampled);
    end
    resolve_q.push_back(b);
    wait_responses();
    wait_stopped(a);

    // Release A while B drains at one flit in four
    drain_mode = DRAIN_QUARTER;
    reg_write_value(ERROR_CLEAR, 32'h1);
    released_behind = model.find(b).accepted < 40;
    if (released_behind) begin
      order_released_behind++;
    end
    wait_closed(a);

    // Open D in A's old number while C waits behind B
    log_drains = 1;
    drain_of.delete();
    drain_at.delete();
    resolve_q.push_back(c);
    cycles(30);
    d = fresh_queue();
    push_packet(0, d, 4, 1);
    wait_responses();
    resolve_q.push_back(d);
    reg_read_value(CONTEXTS, live);
    if (live[15:0] != 16'h0007) begin
      bench_fail($sformatf("stimulus: CONTEXTS reads %h with D open, expected B, C and D in contexts 0 to 2", live));
    end
    wait_idle();
    drain_mode = DRAIN_HIGH;
    log_drains = 0;

    last_c = -1;
    first_d = -1;
    foreach (drain_of[i]) begin
      if (drain_of[i] == c) begin
        last_c = i;
      end
      if (drain_of[i] == d && first_d < 0) begin
        first_d = i;
      end
    end
    note($sformatf("errors_and_waits: round %0d: link column %0d on A's flit %0d of %0d, A released %s B drained, C's last flit %0d and D's first %0d in drain order",
                   round, 288 + column, 3 + ahead, 4 + ahead + behind, released_behind ? "before" : "after",
                   last_c, first_d));
    if (last_c < 0 || first_d < 0 || first_d < last_c) begin
      bench_fail($sformatf("errors_and_waits: D's flit %0d left before C's flit %0d, though C became drainable first",
                           first_d, last_c));
    end
    take_lost_slots();
  endtask

  // A damaged next slot that names the row of an earlier opening's flit of the same index
  // From a core reset, P opens context 0 and stores its flit 10 in bank 2,
  // row 1; after P has drained and context 0 is cleaned, Q opens context 0
  // again and stores its flit 10 in bank 2, row 4. Columns 288 and 290 (next
  // slot bits 0 and 2) on Q's flit 2 turn row 4 into row 1, where P's link
  // entry for the same flit index still stands; its parity passes. Q must
  // stop at flit 10 with its final flit, and queues that took no injection
  // must drain whole afterwards.
  task automatic stale_link(int rounds);
    logic [15:0] p;
    logic [15:0] q;

    note("errors_and_waits: core reset, then a damaged next slot that names an earlier opening's row of the same flit index");
    settle();
    core_reset_assert(0.31);
    cycles(8);
    core_reset_release(0.57);
    cycles(16);
    if (model.live_contexts() != 0) begin
      bench_fail("stimulus: a context is live after the core reset");
    end

    p = fresh_queue();
    push_packet(0, p, 16, 1);
    wait_responses();
    if (!model.find(p).index_known || model.find(p).index != 0) begin
      bench_fail($sformatf("stimulus: queue %h opened context %0d, expected 0", p, model.find(p).index));
    end
    resolve_q.push_back(p);
    wait_idle();
    cycles(120);

    q = fresh_queue();
    push_packet(0, q, 2, 1, 0);
    wait_responses();
    if (!model.find(q).index_known || model.find(q).index != 0) begin
      bench_fail($sformatf("stimulus: queue %h opened context %0d, expected 0", q, model.find(q).index));
    end
    reg_write_value(INJECT, 32'hC122_0120);
    for (int i = 2; i < 16; i++) begin
      send_q[0].push_back(make_flit(q, 0, i == 15));
    end
    wait_responses();
    if (model.find(q).damaged != 10) begin
      bench_fail($sformatf("errors_and_waits: the model expects the stop at flit %0d, not 10", model.find(q).damaged));
    end

    // Stop at flit 10 with the final flit, then release the context
    resolve_q.push_back(q);
    wait_stopped(q);
    wait_quiet();
    reg_expect(LINK_ERRORS, 32'd1, 32'hFFFF_FFFF, "LINK_ERRORS");
    reg_expect(STATUS, 32'h0000_0001, 32'h0000_00F1, "STATUS");
    reg_write_value(ERROR_CLEAR, 32'h1);
    wait_closed(q);

    for (int round = 0; round < rounds; round++) begin
      packet_round();
      note($sformatf("errors_and_waits: round %0d of eight 40-flit packets drained whole", round + 1));
    end
    take_lost_slots();
    check_registers();
  endtask

  // A damaged next slot that names a live row of a context eight numbers away
  // From a core reset, Q opens context 0 with flits 0 and 1, seven one-flit
  // queues take contexts 1 to 7, and R parks 16 flits in context 8, whose
  // flit 10 stands in bank 2, row 3, like Q's flit 10 in the home bank of
  // the same lane. Q's flit 10 then goes to bank 2, row 6, and columns 288
  // and 290 on Q's flit 2 turn row 6 into row 3. Q must stop at flit 10
  // without taking R's flit or freeing its row, and R and the seven must
  // drain whole.
  task automatic cross_link(int rounds);
    logic [15:0] q;
    logic [15:0] r;
    logic [15:0] fill [7];

    note("errors_and_waits: core reset, then a damaged next slot that names a live row of context 8 for the same flit index");
    settle();
    core_reset_assert(0.31);
    cycles(8);
    core_reset_release(0.57);
    cycles(16);
    if (model.live_contexts() != 0) begin
      bench_fail("stimulus: a context is live after the core reset");
    end

    q = fresh_queue();
    push_packet(0, q, 2, 1, 0);
    wait_responses();
    foreach (fill[i]) begin
      fill[i] = fresh_queue();
      push_packet(0, fill[i], 1, 1);
    end
    wait_responses();
    r = fresh_queue();
    push_packet(0, r, 16, 1);
    wait_responses();
    if (!model.find(q).index_known || model.find(q).index != 0 || !model.find(r).index_known
        || model.find(r).index != 8) begin
      bench_fail($sformatf("stimulus: queues %h and %h opened contexts %0d and %0d, expected 0 and 8", q, r,
                           model.find(q).index, model.find(r).index));
    end
    reg_write_value(INJECT, 32'hC122_0120);
    for (int i = 2; i < 16; i++) begin
      send_q[0].push_back(make_flit(q, 0, i == 15));
    end
    wait_responses();
    if (model.find(q).damaged != 10) begin
      bench_fail($sformatf("errors_and_waits: the model expects the stop at flit %0d, not 10", model.find(q).damaged));
    end

    // Stop at flit 10 with the final flit, then release the context
    resolve_q.push_back(q);
    wait_stopped(q);
    wait_quiet();
    reg_expect(LINK_ERRORS, 32'd1, 32'hFFFF_FFFF, "LINK_ERRORS");
    reg_expect(STATUS, 32'h0000_0001, 32'h0000_00F1, "STATUS");
    reg_write_value(ERROR_CLEAR, 32'h1);
    wait_closed(q);

    // R and the seven drain whole, then rounds of eight new packets
    resolve_q.push_back(r);
    foreach (fill[i]) begin
      resolve_q.push_back(fill[i]);
    end
    wait_idle();
    for (int round = 0; round < rounds; round++) begin
      packet_round();
      note($sformatf("errors_and_waits: round %0d of eight 40-flit packets drained whole", round + 1));
    end
    take_lost_slots();
    check_registers();
  endtask

  // Link errors that reach other contexts through the drain
  task automatic drain_errors();

    // Write the low rows of every bank first
    // A row that was never written reads as unknown in a four-state run, and
    // the misdirected reads below go to low rows that the six contexts may
    // not hold.
    note("errors_and_waits: eight 40-flit packets to write the low rows of every bank");
    packet_round();

    note("errors_and_waits: two next-slot bits of one bank, then two that name another bank");
    misdirected_link(289, 290, 4);
    misdirected_link(297, 298, 2);

    note($sformatf("errors_and_waits: %0d rounds of a stopped context released behind another in the drain order",
                   ORDER_ROUNDS));
    order_released_behind = 0;
    for (int round = 0; round < ORDER_ROUNDS; round++) begin
      order_round(round);
    end
    note($sformatf("errors_and_waits: A released while B drained in %0d of %0d rounds", order_released_behind,
                   ORDER_ROUNDS));
    if (order_released_behind == 0) begin
      bench_fail("stimulus: no stopped context was released while B drained");
    end

    stale_link(4);
    cross_link(2);
  endtask

  task automatic test_drain_errors();
    drain_errors();
  endtask
