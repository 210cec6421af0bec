// Requests that meet

  typedef struct {
    longint cycle;
    longint sent;
    int     outcome;
  } answer_t;

  localparam int MEET_CASES = 10;
  localparam int INJECT_FIRST = 2;
  localparam int INJECT_LAST = 10;

  string        meet_names [MEET_CASES + 1] = '{"",
    "both ports open a context, one context free",
    "both ports open a packet, room for one reservation",
    "port A's refused flit counted for port B",
    "third refused packet on one port",
    "resolve in its context's closing cycle",
    "resolve of a context stopped by a link error",
    "ERROR_CLEAR before the final flit is accepted",
    "ERROR_CLEAR during traffic",
    "INJECT written as an armed injection is taken",
    "resolve at the first normal edge after the core reset"};
  int           meet_seen [MEET_CASES + 1];
  string        meet_invert;
  answer_t      answers [2][$];
  string        outcome_names [3] = '{"neither", "hit", "refuse"};

  // Record every response at the falling edge, where the registered outputs are settled
  task automatic watch_answers();
    forever begin
      @(negedge clk_core);
      for (int port = 0; port < 2; port++) begin
        if (arr_done[port] === 1'b1 && model.pending[port].size() > 0) begin
          answers[port].push_back('{cycle + 1, model.pending[port][0].sent,
                                    arr_hit[port] === 1'b1 ? 1 : (arr_refuse[port] === 1'b1 ? 2 : 0)});
        end
      end
    end
  endtask

  function automatic void clear_answers();
    answers[0].delete();
    answers[1].delete();
  endfunction

  function automatic string answer_text(int port);
    string text = "";
    foreach (answers[port][i]) begin
      text = {text, i > 0 ? ", " : "", outcome_names[answers[port][i].outcome]};
    end
    return text == "" ? "none" : text;
  endfunction

  // A directed check; +meet_invert=NAME expects the opposite, to show that the check can fail
  function automatic void meet_check(string name, bit good, string what);
    if (meet_invert == name) begin
      good = !good;
      note($sformatf("meet_cases: check %s inverted by +meet_invert", name));
    end
    if (!good) begin
      bench_fail($sformatf("meet_cases: check %s failed: %s", name, what));
    end
    note($sformatf("meet_cases: check %s passed: %s", name, what));
  endfunction

  function automatic void meet_event(int number, string what);
    meet_seen[number]++;
    note($sformatf("meet_cases: case %0d met (%s): %s", number, meet_names[number], what));
  endfunction

  function automatic bit answers_are(int port, int expected [$]);
    if (answers[port].size() != expected.size()) begin
      return 0;
    end
    foreach (expected[i]) begin
      if (answers[port][i].outcome != expected[i]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic read_counter(logic [15:0] address, output longint value);
    logic [31:0] data;
    reg_read_value(address, data);
    value = longint'(data);
  endtask

  // Wait until both ports' queued flits are transferred and port A's are answered
  task automatic wait_port_a_answered();
    do begin
      @(sampled);
    end while (send_q[0].size() > 0 || send_q[1].size() > 0 || presenting[0] || presenting[1]
               || model.pending[0].size() > 0);
  endtask

  // Refuse a flit of a live context for its offset, opening a refused packet on the port
  task automatic refuse_for_offset(int port, logic [15:0] queue, output logic [24:0] rest);
    flit_t f;
    ofb_context c = model.find(queue);
    f = make_flit(queue, 0, 0);
    f.offset = c.next_park + 25'h40;
    rest = f.offset + 25'd32;
    send_q[port].push_back(f);
    wait_responses();
  endtask

  function automatic flit_t flit_at(logic [15:0] queue, logic [24:0] offset, bit fault, bit last);
    flit_t f;
    f = make_flit(queue, fault, last);
    f.offset = offset;
    return f;
  endfunction

  // The model fails a third refused packet as stimulus; drop the older one from it, as the port does
  function automatic void forget_refused(int port, logic [15:0] queue);
    int key = port * 65536 + int'(queue);
    if (!model.refusing.exists(key)) begin
      bench_fail($sformatf("meet_cases: queue %h is not a refused packet of port %s", queue, model.port_name(port)));
    end
    model.refusing.delete(key);
  endfunction

  // Case 1: both ports open a context in one cycle
  task automatic meet_both_open();
    logic [15:0] fillers [$];
    logic [15:0] x;
    logic [15:0] y;
    logic [15:0] u;
    logic [15:0] v;
    logic [31:0] value;

    settle();
    note("meet_cases: fourteen contexts live, both ports open a context in one cycle");
    for (int i = 0; i < 14; i++) begin
      fillers.push_back(fresh_queue());
      push_packet(i % 2, fillers[i], 1, 1);
    end
    wait_responses();
    x = fresh_queue();
    y = fresh_queue();
    push_packet(0, x, 2, 1, 0);
    push_packet(1, y, 2, 1);
    wait_responses();
    resolve_q.push_back(x);
    cycles(4);
    reg_read_value(CONTEXTS, value);
    meet_check("lower_number", value == 32'h4000_FFFF,
               $sformatf("CONTEXTS reads %h with port A's new context resolved, expected 4000ffff (A took context 14, B 15)", value));
    check_contexts();

    note("meet_cases: fifteen contexts live, both ports open a context in one cycle");
    resolve_q.push_back(y);
    wait_quiet();
    wait_closed(y);
    settle();
    clear_answers();
    u = fresh_queue();
    v = fresh_queue();
    push_packet(0, u, 2, 1);
    push_packet(1, v, 2, 1);
    wait_responses();
    meet_check("both_open", answers_are(0, '{1, 1}) && answers_are(1, '{2, 2}),
               $sformatf("port A answered %s, port B %s; expected A hit, hit and B refuse, refuse",
                         answer_text(0), answer_text(1)));
    if (answers[0].size() > 0 && answers[1].size() > 0 && answers[0][0].cycle == answers[1][0].cycle
        && answers[0][0].outcome == 1 && answers[1][0].outcome == 2) begin
      meet_event(1, $sformatf("A opened the last free context and B was refused in cycle %0d", answers[1][0].cycle));
    end
    reg_read_value(CONTEXTS, value);
    meet_check("both_open_contexts", value[15:0] == 16'hFFFF,
               $sformatf("CONTEXTS reads %h, expected all sixteen live", value));

    send_q[0].push_back(make_flit(x, 0, 1));
    wait_responses();
    resolve_all();
    wait_idle();
  endtask

  // Case 2: both ports open a packet with room for one reservation
  task automatic meet_one_reservation();
    logic [15:0] x;
    logic [15:0] y;
    int free;
    int limit;

    settle();
    note("meet_cases: both ports open a packet in one cycle with room for one reservation");
    x = fresh_queue();
    y = fresh_queue();
    push_packet(0, x, 1, 1);
    push_packet(1, y, 1, 1);
    wait_responses();
    read_free_slots(free);
    limit = free - 60;
    reg_write_value(CONTROL, 32'(limit));
    note($sformatf("meet_cases: %0d free slots, max_packet_flits %0d: one packet needs %0d, two need %0d",
                   free, limit, limit + 40, 2 * limit + 48));
    clear_answers();
    push_packet(0, x, 2, 0);
    push_packet(1, y, 2, 0);
    wait_responses();
    meet_check("one_reservation", answers_are(0, '{1, 1}) && answers_are(1, '{2, 2}),
               $sformatf("port A answered %s, port B %s; expected A hit, hit and B refuse, refuse",
                         answer_text(0), answer_text(1)));
    if (answers[0].size() > 0 && answers[1].size() > 0 && answers[0][0].cycle == answers[1][0].cycle
        && answers[0][0].outcome == 1 && answers[1][0].outcome == 2) begin
      meet_event(2, $sformatf("A's packet admitted and B's refused in cycle %0d", answers[1][0].cycle));
    end
    reg_write_value(CONTROL, 32'd128);
    resync_streams();
    resolve_all();
    wait_idle();
  endtask

  // Case 3: port A refuses the rest of a packet with a flit that could park
  task automatic meet_counted_refusal();
    logic [15:0] q;
    logic [15:0] r;
    logic [24:0] rest;
    logic [24:0] start;
    int free;
    int later;
    int limit;

    settle();
    note("meet_cases: port A's flit refused as the rest of a packet while it could park, B opens a packet");
    q = fresh_queue();
    r = fresh_queue();
    push_packet(0, q, 1, 1);
    push_packet(1, r, 1, 1);
    wait_responses();
    read_free_slots(free);
    limit = free - 60;
    reg_write_value(CONTROL, 32'(limit));
    start = model.find(q).next_park;
    refuse_for_offset(0, q, rest);

    // A's flit at the next park offset opens a packet, so B needs room for two
    // reservations. The model does not count a refused flit for the other port,
    // so A's reservation is held in its slot reading until both are decided.
    clear_answers();
    send_q[0].push_back(flit_at(q, start, 0, 1));
    push_packet(1, r, 2, 0);
    model.reading_low -= limit + 8;
    model.reading_high -= limit + 8;
    wait_port_a_answered();
    model.reading_low += limit + 8;
    model.reading_high += limit + 8;
    wait_responses();
    meet_check("counted_refusal", answers_are(0, '{2}) && answers_are(1, '{2, 2}),
               $sformatf("port A answered %s, port B %s; expected A refuse and B refuse, refuse",
                         answer_text(0), answer_text(1)));
    if (answers[0].size() > 0 && answers[1].size() > 0 && answers[0][0].cycle == answers[1][0].cycle
        && answers[0][0].outcome == 2 && answers[1][0].outcome == 2) begin
      meet_event(3, $sformatf("A's flit at the next park offset refused and B refused for room in cycle %0d",
                              answers[1][0].cycle));
    end
    read_free_slots(later);
    meet_check("counted_refusal_slots", later == free,
               $sformatf("STATUS shows %0d free slots after both refusals, %0d before", later, free));

    reg_write_value(CONTROL, 32'd128);
    resync_streams();
    resolve_all();
    wait_idle();
  endtask

  // One round of eight flits a port into the aligned contexts' bank, both
  // ports in every cycle. A's flit at position j is sent as it is
  // (variant 0), as the rest of a refused packet at its context's next park
  // offset (1), or as a flit of a new queue that is delivered directly (2).
  // Returns the cycles by which the answer to B's flit transferred with A's
  // flit j came after A's answer, which is B's wait in the lookup.
  task automatic credit_round(int j, int variant, output longint waited);
    logic [24:0] unused;
    longint answer = -1;
    int free;

    // Read the free slots, so that the model is certain of the admission of the packet that follows the cut
    if (variant == 1) begin
      read_free_slots(free);
      refuse_for_offset(0, aligned[j], unused);
    end
    clear_answers();
    for (int i = 0; i < 8; i++) begin
      if (i != j || variant == 0) begin
        send_q[0].push_back(make_flit(aligned[i], 0, 0));
      end else if (variant == 1) begin
        send_q[0].push_back(flit_at(aligned[i], model.find(aligned[i]).next_park, 0, 1));
      end else begin
        send_q[0].push_back(make_flit(fresh_queue(), 0, 1));
      end
    end
    for (int i = 0; i < 8; i++) begin
      send_q[1].push_back(make_flit(aligned[8 + i], 0, 0));
    end
    wait_responses(2000);
    if (answers[0].size() != 8 || answers[1].size() != 8) begin
      bench_fail($sformatf("meet_cases: %0d and %0d answers in a credit round, expected 8 and 8", answers[0].size(),
                           answers[1].size()));
    end
    foreach (answers[1][i]) begin
      if (answers[1][i].sent == answers[0][j].sent) begin
        answer = answers[1][i].cycle;
      end
    end
    if (answer < 0) begin
      bench_fail($sformatf("meet_cases: no flit of port B transferred with port A's flit %0d", j));
    end
    waited = answer - answers[0][j].cycle;

    // Bring A's context back in line with the others when its flit did not park
    resync_streams();
    if (variant != 0) begin
      send_q[0].push_back(make_flit(aligned[j], 0, 0));
      wait_responses();
    end
    cycles(12);
  endtask

  // Case 3 for write credits. B needs two credits in the cycle in which it is
  // decided with A's refused flit, and one once A's flit has left, so beside
  // the refused flit B waits as beside a parking one when a lone B would not
  // wait, and as beside a direct delivery when it would.
  task automatic meet_counted_credit();
    int bank;
    longint waited [3];
    longint expected;
    int differ = 0;

    note("meet_cases: port A's refused flit at its context's next park offset, B on the same bank's last credits");
    reg_write_value(CONTROL, 32'd64);
    bank = rng.range(0, 7);
    open_primed(bank);
    strict_timing = 0;
    strict_ready = 0;
    for (int j = 0; j < 8; j++) begin
      for (int variant = 0; variant < 3; variant++) begin
        credit_round(j, variant, waited[variant]);
      end
      note($sformatf("meet_cases: position %0d: B waited %0d cycles beside A's parking flit, %0d beside A's refused flit, %0d beside a direct delivery",
                     j, waited[0], waited[1], waited[2]));
      expected = waited[2] > 0 ? waited[2] : waited[0];
      meet_check("counted_credit", waited[1] == expected,
                 $sformatf("B waited %0d cycles beside A's refused flit, expected %0d", waited[1], expected));
      if (waited[2] == 0 && waited[1] > 0) begin
        differ++;
        meet_event(3, $sformatf("B's flit waited %0d cycle beside A's refused flit at position %0d, none beside a direct delivery",
                                waited[1], j));
      end
    end
    meet_check("counted_credit_seen", differ > 0,
               $sformatf("B's flit waited at %0d positions because A's refused flit counted", differ));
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

  // Case 4 in live contexts: the forgotten packet's next flit is an offset error
  task automatic forgotten_in_context(int port);
    logic [15:0] c [3];
    logic [24:0] rest [3];
    longint earlier;
    longint later;
    string suffix = port == 0 ? "" : "_b";

    note($sformatf("third_refusal: three refused packets on port %s in live contexts", model.port_name(port)));
    foreach (c[i]) begin
      c[i] = fresh_queue();
      push_packet(port, c[i], 1, 1);
    end
    wait_responses();
    foreach (c[i]) begin
      if (i == 2) begin
        forget_refused(port, c[0]);
      end
      refuse_for_offset(port, c[i], rest[i]);
    end
    read_counter(OFFSET_ERRORS, earlier);
    clear_answers();
    send_q[port].push_back(flit_at(c[0], rest[0], 0, 1));
    wait_responses();
    read_counter(OFFSET_ERRORS, later);
    meet_check({"forgotten_live", suffix}, answers_are(port, '{2}) && later == earlier + 1,
               $sformatf("the forgotten packet's next flit answered %s, OFFSET_ERRORS %0d to %0d; expected refuse and one more offset error",
                         answer_text(port), earlier, later));
    if (answers_are(port, '{2}) && later == earlier + 1) begin
      meet_event(4, $sformatf("the rest of the forgotten packet of queue %h on port %s was an offset error", c[0],
                              model.port_name(port)));
    end
    clear_answers();
    for (int i = 1; i < 3; i++) begin
      send_q[port].push_back(flit_at(c[i], rest[i], 0, 1));
    end
    wait_responses();
    meet_check({"remembered_rest", suffix}, answers_are(port, '{2, 2}),
               $sformatf("the two remembered packets' end flits answered %s, expected refuse, refuse", answer_text(port)));
    read_counter(OFFSET_ERRORS, earlier);
    meet_check({"remembered_rest_count", suffix}, earlier == later,
               $sformatf("OFFSET_ERRORS %0d after the remembered packets' end flits, %0d before", earlier, later));
  endtask

  // Case 4: a third refused packet on one port forgets the older remembered one
  task automatic third_refusal();
    logic [15:0] n [3];
    logic [15:0] m [3];
    logic [24:0] rest [3];
    int drained;
    ofb_context opened;

    settle();
    forgotten_in_context(0);
    forgotten_in_context(1);

    note("third_refusal: three new packets refused for slots; the forgotten one's rest is delivered directly");
    reg_write_value(CONTROL, 32'd2047);
    foreach (n[i]) begin
      flit_t f;
      n[i] = fresh_queue();
      if (i == 2) begin
        forget_refused(0, n[0]);
      end
      f = make_flit(n[i], 1, 0);
      rest[i] = f.offset + 25'd32;
      send_q[0].push_back(f);
      wait_responses();
    end
    clear_answers();
    send_q[0].push_back(flit_at(n[0], rest[0], 0, 1));
    wait_responses();
    meet_check("forgotten_direct", answers_are(0, '{0}),
               $sformatf("the forgotten packet's next flit without fault answered %s, expected neither", answer_text(0)));
    if (answers_are(0, '{0})) begin
      meet_event(4, $sformatf("the rest of the forgotten packet of queue %h was delivered directly", n[0]));
    end
    clear_answers();
    for (int i = 1; i < 3; i++) begin
      send_q[0].push_back(flit_at(n[i], rest[i], 0, 1));
    end
    wait_responses();
    meet_check("remembered_rest_direct", answers_are(0, '{2, 2}),
               $sformatf("the two remembered packets' end flits answered %s, expected refuse, refuse", answer_text(0)));

    note("third_refusal: the forgotten packet's rest with fault opens a context in mid-packet");
    foreach (m[i]) begin
      flit_t f;
      m[i] = fresh_queue();
      if (i == 2) begin
        forget_refused(0, m[0]);
      end
      f = make_flit(m[i], 1, 0);
      rest[i] = f.offset + 25'd32;
      send_q[0].push_back(f);
      wait_responses();
    end
    reg_write_value(CONTROL, 32'd128);
    clear_answers();
    send_q[0].push_back(flit_at(m[0], rest[0], 1, 0));
    send_q[0].push_back(flit_at(m[0], rest[0] + 25'd32, 0, 1));
    for (int i = 1; i < 3; i++) begin
      send_q[0].push_back(flit_at(m[i], rest[i], 0, 1));
    end
    wait_responses();
    opened = model.find(m[0]);
    meet_check("forgotten_opens", answers_are(0, '{1, 1, 2, 2}) && opened != null && opened.flits[0].offset == rest[0],
               $sformatf("the forgotten packet's next two flits, then the remembered end flits, answered %s; expected hit, hit, refuse, refuse",
                         answer_text(0)));
    if (answers[0].size() > 0 && answers[0][0].outcome == 1) begin
      meet_event(4, $sformatf("the rest of the forgotten packet of queue %h opened a context at offset %h", m[0], rest[0]));
    end
    log_drains = 1;
    drain_of.delete();
    drain_at.delete();
    resync_streams();
    resolve_all();
    wait_idle();
    log_drains = 0;
    drained = 0;
    foreach (drain_of[i]) begin
      if (drain_of[i] == m[0]) begin
        drained++;
      end
    end
    meet_check("forgotten_opens_drain", drained == 2,
               $sformatf("%0d flits of the context opened in mid-packet drained, expected 2", drained));
  endtask

  // Case 5: a resolve swept over its context's closing cycle
  task automatic meet_closing_resolve();
    logic [15:0] queue;
    longint resolved;
    longint second;
    longint last;
    longint earlier;
    longint later;

    note("meet_cases: a second resolve swept over its context's closing cycle");
    log_drains = 1;
    for (int delta = -2; delta <= 2; delta++) begin
      read_counter(STRAY_RESOLVES, earlier);
      queue = fresh_queue();
      push_packet(0, queue, 4, 1);
      wait_responses();
      cycles(6);
      drain_at.delete();
      drain_of.delete();
      resolve_q.push_back(queue);
      @(sampled);
      resolved = resolve_cycle[queue];
      while (cycle < resolved + 13 + delta - 1) begin
        @(sampled);
      end
      resolve_q.push_back(queue);
      @(sampled);
      second = resolve_cycle[queue];
      wait_quiet();
      wait_closed(queue);
      last = drain_at[drain_at.size() - 1];
      read_counter(STRAY_RESOLVES, later);
      meet_check("closing_resolve", later - earlier == (second > last ? 1 : 0),
                 $sformatf("resolve %0d cycles after the last acceptance: STRAY_RESOLVES rose by %0d, expected %0d",
                           second - last, later - earlier, second > last ? 1 : 0));
      if (second == last) begin
        meet_event(5, $sformatf("resolve in cycle %0d, the cycle of the last acceptance, not counted", second));
      end
    end
    log_drains = 0;
    check_contexts();
  endtask

  // Stop a context by a link error on flit 5 of 12, with its drain held or running
  task automatic stop_context(logic [15:0] queue, bit hold_drain);
    note($sformatf("meet_cases: link parity error on flit 5 of 12 of queue %h", queue));
    push_packet(0, queue, 5, 1, 0);
    wait_responses();
    reg_write_value(INJECT, 32'h8000_0000 | (288 + 30));
    for (int i = 5; i < 12; i++) begin
      send_q[0].push_back(make_flit(queue, 0, i == 11, i == 11 ? 5 : 32));
    end
    wait_responses();
    if (hold_drain) begin
      drain_mode = DRAIN_LOW;
    end
    resolve_q.push_back(queue);
    if (hold_drain) begin
      cycles(40);
    end else begin
      wait_quiet();
      if (model.find(queue) == null || !model.find(queue).stopped) begin
        bench_fail($sformatf("meet_cases: the link error did not stop the context of queue %h", queue));
      end
    end
  endtask

  // Case 6: a resolve of a stopped context
  task automatic meet_stopped_resolve();
    logic [15:0] queue;
    logic [31:0] status;
    logic [31:0] contexts_before;
    logic [31:0] contexts_after;
    longint earlier;
    longint later;
    int index;

    settle();
    queue = fresh_queue();
    stop_context(queue, 0);
    index = model.find(queue).index;
    read_counter(STRAY_RESOLVES, earlier);
    reg_read_value(CONTEXTS, contexts_before);
    note("meet_cases: resolve of the stopped context");
    resolve_q.push_back(queue);
    cycles(2);
    if (model.find(queue).stopped) begin
      meet_event(6, $sformatf("resolve of queue %h in cycle %0d while its context %0d is stopped", queue,
                              resolve_cycle[queue], index));
    end
    cycles(10);
    read_counter(STRAY_RESOLVES, later);
    reg_read_value(CONTEXTS, contexts_after);
    reg_read_value(STATUS, status);
    meet_check("stopped_resolve", later == earlier && contexts_after == contexts_before
               && status[0] == 1'b1 && status[7:4] == 4'(index),
               $sformatf("STRAY_RESOLVES %0d to %0d, CONTEXTS %h to %h, STATUS %h; expected no change and context %0d stopped",
                         earlier, later, contexts_before, contexts_after, status, index));
    clear_answers();
    send_q[0].push_back(make_flit(queue, 0, 1));
    wait_responses();
    meet_check("stopped_resolve_refuse", answers_are(0, '{2}),
               $sformatf("a flit of the queue after the resolve answered %s, expected refuse", answer_text(0)));
    reg_write_value(ERROR_CLEAR, 32'h1);
    wait_closed(queue);
    wait_idle();
  endtask

  // Case 7: ERROR_CLEAR while the final flit waits at the drain port
  task automatic meet_clear_before_final();
    logic [15:0] queue;
    logic [31:0] status;
    longint drains_before;
    int index;

    settle();
    queue = fresh_queue();
    stop_context(queue, 1);
    index = model.find(queue).index;
    reg_read_value(STATUS, status);
    meet_check("clear_before_final_status", status[0] == 1'b1 && status[7:4] == 4'(index),
               $sformatf("STATUS reads %h with the final flit held at the drain port, expected context %0d stopped",
                         status, index));
    drains_before = drains_seen;
    note("meet_cases: ERROR_CLEAR while the final flit waits at the drain port");
    reg_write_value(ERROR_CLEAR, 32'h1);
    if (drains_seen == drains_before && !model.find(queue).stopped) begin
      meet_event(7, $sformatf("ERROR_CLEAR performed by cycle %0d, before the final flit of queue %h was accepted",
                              cycle, queue));
    end
    reg_read_value(STATUS, status);
    meet_check("clear_before_final", status[0] == 1'b0,
               $sformatf("STATUS reads %h after ERROR_CLEAR, expected no stopped context", status));
    drain_mode = DRAIN_HIGH;

    // The model takes ERROR_CLEAR only for a context stopped at the drain port, so apply it once the final flit is accepted
    while (!model.find(queue).stopped) begin
      @(sampled);
    end
    model.error_clear(cycle, cycle);
    wait_closed(queue);
    check_contexts();
    clear_answers();
    send_q[0].push_back(make_flit(queue, 0, 1));
    wait_responses();
    meet_check("clear_before_final_closed", answers_are(0, '{0}),
               $sformatf("a flit of the queue after the close answered %s, expected neither", answer_text(0)));
    wait_idle();
  endtask

  // Case 8: ERROR_CLEAR during traffic with two stopped contexts
  task automatic meet_clear_in_traffic();
    logic [15:0] queues [2];
    int index [2];
    logic [31:0] status;
    logic [31:0] rdata;
    longint request_cycle;
    longint ack_cycle;
    longint parks_before;
    bit aborted;

    settle();
    foreach (queues[i]) begin
      queues[i] = fresh_queue();
      stop_context(queues[i], 0);
      index[i] = model.find(queues[i]).index;
    end
    note($sformatf("meet_cases: contexts %0d and %0d stopped, ERROR_CLEAR during traffic", index[0], index[1]));
    drain_mode = DRAIN_RANDOM;
    drain_percent = 85;
    traffic_start(8, 30, 20, 80);
    cycles(200);
    for (int i = 0; i < 3; i++) begin
      reg_read_value(STATUS, status);
      meet_check("clear_in_traffic_status", i < 2 ? status[0] == 1'b1 && status[7:4] == 4'(index[i]) : status[0] == 1'b0,
                 $sformatf("STATUS reads %h before write %0d, expected %s", status, i + 1,
                           i < 2 ? $sformatf("context %0d stopped", index[i]) : "no stopped context"));
      parks_before = model.parks;
      reg_access(1, ERROR_CLEAR, 32'h1, rdata, request_cycle, ack_cycle, aborted);
      note_write(ERROR_CLEAR, 32'h1, request_cycle, ack_cycle);
      if (model.parks > parks_before) begin
        meet_event(8, $sformatf("ERROR_CLEAR from cycle %0d to %0d, %0d flits parked meanwhile, %s", request_cycle,
                                ack_cycle, model.parks - parks_before,
                                i < 2 ? $sformatf("context %0d shown", index[i]) : "no context shown"));
      end
      reg_read_value(STATUS, status);
      meet_check("clear_in_traffic", i == 0 ? status[0] == 1'b1 && status[7:4] == 4'(index[1]) : status[0] == 1'b0,
                 $sformatf("STATUS reads %h after write %0d, expected %s", status, i + 1,
                           i == 0 ? $sformatf("context %0d stopped", index[1]) : "no stopped context"));
      if (i < 2) begin
        wait_closed(queues[i]);
      end
      cycles(100);
    end
    traffic_stop();
    drain_mode = DRAIN_HIGH;
  endtask

  // Rank an outcome by when the flit was taken against the write: before, in its cycle, after
  function automatic int take_rank(byte outcome);
    case (outcome)
      "a": return 0;
      "c": return 1;
      "b": return 2;
      default: return 3;
    endcase
  endfunction

  // Case 9: INJECT written around the cycle in which an armed injection is taken
  task automatic meet_inject_write();
    logic [15:0] queue;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] rdata;
    logic [31:0] inject;
    longint request_cycle;
    longint ack_cycle;
    longint earlier;
    longint later;
    bit aborted;
    int column;

    // One column in the armed value and two in the written one, so CORRECTED
    // tells which columns the flit was stored with
    column = 2 * rng.below(127);
    first = 32'h8000_0000 | 32'(rng.below(256));
    second = 32'hC000_0000 | (32'(column + 1) << 16) | 32'(column);
    note($sformatf("meet_cases: INJECT armed with %h, then written with %h around the take of a flit", first, second));
    settle();
    queue = fresh_queue();
    send_q[0].push_back(make_flit(queue, 1, 0));
    wait_responses();
    resolve_q.push_back(queue);
    wait_quiet();
    read_counter(CORRECTED, earlier);

    // Sweep again while the write's cycle in the core has not met a take, since it shifts with the clocks' phase
    for (int sweep = 0; sweep < 3 && meet_seen[9] == 0; sweep++) begin
      string classes = "";
      for (int delay = INJECT_FIRST; delay <= INJECT_LAST; delay++) begin
        string result;
        reg_write_value(INJECT, first);
        fork
          reg_access(1, INJECT, second, rdata, request_cycle, ack_cycle, aborted);
          begin
            while (reg_req !== 1'b1) begin
              @(sampled);
            end
            cycles(delay);
            send_q[0].push_back(make_flit(queue, 0, 0));
          end
        join
        wait_responses();
        wait_quiet();
        read_counter(CORRECTED, later);
        reg_read_value(INJECT, inject);
        if (later - earlier == 1 && inject[31] && (inject & INJECT_FIELDS) == second) begin
          result = "took the armed columns, the write stays armed";
          classes = {classes, "a"};
        end else if (later - earlier == 2 && !inject[31] && (inject & INJECT_FIELDS) == (second & 32'h7FFF_FFFF)) begin
          result = "took the written columns after the write";
          classes = {classes, "b"};
        end else if (later - earlier == 2 && inject[31] && (inject & INJECT_FIELDS) == second) begin
          result = "took the written columns in the write's cycle, the write stays armed";
          classes = {classes, "c"};
          meet_event(9, $sformatf("flit sent %0d cycles into the write, stored with the written columns, INJECT %h",
                                  delay, inject));
        end else begin
          result = "none of the specified outcomes";
          classes = {classes, "x"};
        end
        note($sformatf("meet_cases: flit sent %0d cycles into the INJECT write: %0d words corrected, INJECT %h: %s",
                       delay, later - earlier, inject, result));
        meet_check("inject_write", classes[classes.len() - 1] != "x",
                   $sformatf("flit sent %0d cycles into the write: %0d corrected words, INJECT %h", delay,
                             later - earlier, inject));

        // Take the outcome into the model, which cannot know the write's cycle in the core
        model.corrected = later;
        model.inject = inject & INJECT_FIELDS;
        earlier = later;
        if (inject[31]) begin
          reg_write_value(INJECT, 32'h0);
        end
      end
      note($sformatf("meet_cases: outcomes by delay from %0d to %0d: %s", INJECT_FIRST, INJECT_LAST, classes));

      // Check that the take moves from before the write to after it as the flit comes later
      for (int i = 1; i < classes.len(); i++) begin
        meet_check("inject_write_order", take_rank(classes[i]) >= take_rank(classes[i - 1]),
                   $sformatf("outcome %s at delay %0d follows %s", classes.substr(i, i), INJECT_FIRST + i,
                             classes.substr(i - 1, i - 1)));
      end
    end
    send_q[0].push_back(make_flit(queue, 0, 1));
    wait_responses();
    wait_idle();
  endtask

  // Case 10: a resolve at the fourth or the fifth edge after the core reset
  task automatic reset_with_resolve(int edge_number, logic [15:0] queue);
    core_reset_assert(0.31);
    cycles(8);
    core_reset_release(0.57);
    while (core_edges < edge_number - 1) begin
      @(sampled);
    end

    // Drive the resolve after the bench's own driver, which sends none before the eighth edge
    @(negedge clk_core);
    #0.05;
    res_valid = 1'b1;
    res_queue = queue;
    @(sampled);
    if (core_edges != edge_number || !core_pin) begin
      bench_fail($sformatf("meet_cases: resolve sampled at edge %0d after the release, expected %0d", core_edges,
                           edge_number));
    end
  endtask

  task automatic meet_reset_resolve();
    logic [15:0] queue;
    longint strays;

    note("meet_cases: core reset, then a resolve at the fourth edge after the release, which is ignored");
    reset_with_resolve(4, fresh_queue());
    read_counter(STRAY_RESOLVES, strays);
    meet_check("reset_resolve_early", strays == 0,
               $sformatf("STRAY_RESOLVES reads %0d after a resolve at the fourth edge, expected 0", strays));

    note("meet_cases: core reset, then a resolve at the fifth edge, the first normal one");
    queue = fresh_queue();
    reset_with_resolve(5, queue);
    model.resolve(queue);
    meet_event(10, $sformatf("resolve of queue %h at the fifth edge after the release, cycle %0d", queue, cycle));
    read_counter(STRAY_RESOLVES, strays);
    meet_check("reset_resolve", strays == 1,
               $sformatf("STRAY_RESOLVES reads %0d after a resolve at the fifth edge, expected 1", strays));
  endtask

  task automatic meet_summary(int numbers [$]);
    foreach (numbers[i]) begin
      note($sformatf("meet_cases: case %0d (%s) met %0d times", numbers[i], meet_names[numbers[i]],
                     meet_seen[numbers[i]]));
    end
    foreach (numbers[i]) begin
      meet_check($sformatf("met_%0d", numbers[i]), meet_seen[numbers[i]] > 0,
                 $sformatf("case %0d (%s) occurred %0d times", numbers[i], meet_names[numbers[i]], meet_seen[numbers[i]]));
    end
  endtask

  task automatic meet_start();
    meet_invert = "";
    void'($value$plusargs("meet_invert=%s", meet_invert));
    foreach (meet_seen[i]) begin
      meet_seen[i] = 0;
    end
    fork
      watch_answers();
    join_none
  endtask

  task automatic test_meet_cases();
    meet_start();
    meet_reset_resolve();
    meet_both_open();
    meet_one_reservation();
    meet_counted_refusal();
    meet_counted_credit();
    third_refusal();
    meet_closing_resolve();
    meet_stopped_resolve();
    meet_clear_before_final();
    meet_inject_write();
    meet_clear_in_traffic();
    meet_summary('{1, 2, 3, 4, 5, 6, 7, 8, 9, 10});
  endtask

  task automatic test_third_refusal();
    meet_start();
    third_refusal();
    meet_summary('{4});
  endtask
