// Test sequences of the top-level testbench

  task automatic poll_counters(int period);
    poll_busy = 1;
    while (poll_on) begin
      cycles(period);
      if (!poll_on) begin
        break;
      end
      reg_counter_range(PARKS, "PARKS");
      reg_counter_range(DRAINS, "DRAINS");
      reg_counter_range(REFUSALS, "REFUSALS");
    end
    poll_busy = 0;
  endtask

  task automatic poll_stop();
    poll_on = 0;
    while (poll_busy) begin
      @(sampled);
    end
  endtask

  task automatic check_contexts();
    logic [31:0] value;
    logic [31:0] expected;
    bit exact;
    reg_read_value(CONTEXTS, value);
    model.contexts_register(expected, exact);
    if (exact ? value !== expected : $countones(value[15:0]) != $countones(expected[15:0])) begin
      bench_fail($sformatf("CONTEXTS reads %h, expected %h%s", value, expected, exact ? "" : " in its count of live contexts"));
    end
  endtask

  task automatic read_free_slots(output int free);
    logic [31:0] value;
    settle();
    reg_read_value(STATUS, value);
    free = int'(value[27:16]);
    if (debug) note($sformatf("debug: STATUS free %0d, parks %0d, refusals %0d, sent %0d", free, model.parks, model.refusals, transfers[0] + transfers[1]));
    model.slot_reading(free);
  endtask

  task automatic wait_closed(logic [15:0] queue);
    int waited = 0;
    while (model.find(queue) != null) begin
      @(sampled);
      waited++;
      if (waited > 2000) begin
        bench_fail($sformatf("context of queue %h did not close", queue));
      end
    end
  endtask

  // Continue every queue at its context's next park offset
  function automatic void resync_streams();
    foreach (model.by_index[i]) begin
      if (model.by_index[i] != null) begin
        stream[model.by_index[i].queue] = model.by_index[i].next_park;
      end
    end
  endfunction

  // Put a refused packet's offsets back, as the sender retransmits it
  function automatic void rewind(logic [15:0] queue, logic [24:0] offset);
    stream[queue] = offset;
  endfunction

  // Sustained traffic of the workload's window: seven queues a port, every flit faulting
  logic [15:0] sustained_queue [2][7];
  bit          sustained_on;
  int          sustained_waiting_min;
  longint      sustained_waiting_min_cycle;
  longint      sustained_refusals;
  longint      sustained_ready_low;
  longint      sustained_resolves;
  int          sustained_free_min;

  // One flit a cycle on a port: 16-flit packets of 32 bytes, each of a queue drawn among the port's seven
  task automatic sustained_port(int port);
    int left = 0;
    logic [15:0] queue;
    forever begin
      if (send_q[port].size() == 0) begin
        if (left == 0) begin
          if (!sustained_on) begin
            break;
          end
          queue = sustained_queue[port][rng.below(7)];
          left = 16;
        end
        send_q[port].push_back(make_flit(queue, 1, left == 1, 32));
        left--;
      end
      @(sampled);
    end
  endtask

  // From traffic cycle 21, one of the fourteen queues resolved every cycle, in turn among those with a live
  // context that cannot close before the resolve: as from a translation unit, which resolves faults that it
  // has seen. A resolve of a queue whose context has closed, or closes as it comes, would send the queue's
  // next faulting flits past the buffer unparked (the resolve's rules 1 and 4). A context closes only when it
  // is resolved, has no open packet and every parked flit has been accepted, one a cycle at most.
  task automatic sustained_resolver(longint first_cycle);
    int turn = 0;
    while (cycle < first_cycle + 20) begin
      @(sampled);
    end
    while (sustained_on) begin
      for (int tries = 0; tries < 14; tries++) begin
        logic [15:0] queue = sustained_queue[turn % 2][(turn / 2) % 7];
        ofb_context c = model.find(queue);
        turn = (turn + 1) % 14;
        if (c != null && !c.stopped && !c.closable
            && (c.open_packet || c.parked > c.limit || c.parked - c.accepted >= 4)) begin
          resolve_q.push_back(queue);
          break;
        end
      end
      @(sampled);
    end
  endtask

  // Released flits that wait for the drain port: resolved and not yet accepted
  function automatic int released_waiting();
    int total = 0;
    foreach (model.by_index[i]) begin
      if (model.by_index[i] != null && !model.by_index[i].stopped) begin
        total += model.by_index[i].released_unaccepted();
      end
    end
    return total;
  endfunction

  // Every cycle of the window: released flits wait beyond the drain's 8 read-ahead places, and no port refuses or waits
  task automatic sustained_watch();
    longint refusals_before = -1;
    sustained_waiting_min = 1 << 30;
    sustained_ready_low = 0;
    sustained_resolves = 0;
    sustained_free_min = 1 << 30;
    while (cycle < window_start) begin
      @(sampled);
    end
    refusals_before = model.refusals;
    while (cycle < window_end) begin
      int waiting = released_waiting();
      if (waiting < sustained_waiting_min) begin
        sustained_waiting_min = waiting;
        sustained_waiting_min_cycle = cycle;
      end
      for (int port = 0; port < 2; port++) begin
        if (arr_ready[port] !== 1'b1) begin
          sustained_ready_low++;
        end
      end
      if (res_driven) begin
        sustained_resolves++;
      end
      begin
        int low;
        int high;
        model.slot_bounds(low, high);
        if (low < sustained_free_min) begin
          sustained_free_min = low;
        end
      end
      @(sampled);
    end
    sustained_refusals = model.refusals - refusals_before;
  endtask

  // Sustained two parks and one drain a cycle, measured over a window in which released flits wait throughout
  task automatic test_workload();
    logic [15:0] prefill [8];
    longint first_cycle;
    int window = 1000;
    real park_rate;
    real drain_rate;

    note("workload: from reset, max_packet_flits 16, the longest packet of this traffic, and drn_ready high");
    reg_write_value(CONTROL, 32'd16);
    note("workload: both ports send a faulting flit every cycle, 16-flit packets of seven queues a port");
    for (int port = 0; port < 2; port++) begin
      for (int i = 0; i < 7; i++) begin
        sustained_queue[port][i] = (port == 0 ? 16'h1100 : 16'h1180) + 16'(i);
        used_queue[sustained_queue[port][i]] = 1;
      end
    end
    // Traffic cycle 0 is the cycle in which the first flits transfer
    first_cycle = cycle + 1;
    window_start = first_cycle + 150;
    window_end = window_start + window;
    sustained_on = 1;
    fork
      sustained_port(0);
      sustained_port(1);
      sustained_resolver(first_cycle);
      sustained_watch();
    join_none
    poll_on = 1;
    fork
      poll_counters(250);
    join_none
    while (cycle < window_end + 6) begin
      @(sampled);
    end
    park_rate = real'(window_parks) / window;
    drain_rate = real'(window_drains) / window;
    note($sformatf("workload: window of %0d cycles from traffic cycle %0d (bench cycle %0d): %0d parks, %0d drains, %0d resolves",
                   window, window_start - first_cycle, window_start, window_parks, window_drains, sustained_resolves));
    note($sformatf("workload: in the window, at least %0d released flits waited (traffic cycle %0d), %0d refusals, %0d port cycles with ready low, at least %0d free slots by the model's bound",
                   sustained_waiting_min, sustained_waiting_min_cycle - first_cycle, sustained_refusals, sustained_ready_low, sustained_free_min));
    if (sustained_waiting_min <= 8) begin
      bench_fail($sformatf("workload: only %0d released flits waited in traffic cycle %0d, within the drain's 8 read-ahead places; the window does not measure the drain",
                           sustained_waiting_min, sustained_waiting_min_cycle - first_cycle));
    end
    poll_stop();
    note("workload: end the packets, stop resolving, then resolve everything and drain");
    sustained_on = 0;
    while (send_q[0].size() > 0 || send_q[1].size() > 0 || presenting[0] || presenting[1]) begin
      @(sampled);
    end
    cycles(4);
    wait_responses();
    resolve_all();
    wait_idle(30000);
    check_registers();

    note("workload: leave bank 0 empty and banks 1 to 7 partly full");
    for (int b = 0; b < 8; b++) begin
      prefill[b] = fresh_queue();
      push_packet(0, prefill[b], b == 0 ? 1 : 8 - b, 1);
    end
    wait_responses();
    for (int b = 1; b < 8; b++) begin
      held[prefill[b]] = 1;
    end
    resolve_q.push_back(prefill[0]);
    wait_quiet();
    wait_closed(prefill[0]);
    check_registers();

    note("workload: both ports park while queues fault, resolve after 40 to 160 cycles and drain");
    traffic_start(16, 25, 40, 160);
    cycles(300);
    poll_on = 1;
    fork
      poll_counters(250);
    join_none
    cycles(500);
    note("workload: resolve the contexts that kept bank 0 empty");
    for (int b = 1; b < 8; b++) begin
      resolve_q.push_back(prefill[b]);
      held.delete(prefill[b]);
    end
    cycles(500);
    poll_stop();

    note("workload: end the packets, resolve everything and drain with drn_ready at 70%");
    drain_mode = DRAIN_RANDOM;
    drain_percent = 70;
    traffic_stop();
    drain_mode = DRAIN_HIGH;
    $display("FIGURE park_rate %0.3f", park_rate);
    $display("FIGURE drain_rate %0.3f", drain_rate);
  endtask

  // Drain latency from every bank, and one queue at one flit a cycle
  task automatic check_run(logic [15:0] queue, int count, longint resolved, bit timed, output int latency);
    int seen = 0;
    longint first = -1;
    foreach (drain_of[i]) begin
      if (drain_of[i] == queue) begin
        if (first < 0) begin
          first = drain_at[i];
        end
        if (drain_at[i] != first + seen) begin
          bench_fail($sformatf("queue %h: flit %0d drained in cycle %0d, expected one flit a cycle from %0d",
                               queue, seen, drain_at[i], first));
        end
        seen++;
      end
    end
    if (seen != count) begin
      bench_fail($sformatf("queue %h: %0d flits drained, expected %0d", queue, seen, count));
    end
    latency = int'(first - resolved) - 4;
    if (timed && first != resolved + 10) begin
      bench_fail($sformatf("queue %h: first flit valid in cycle c+%0d after the resolve in cycle c, expected c+10",
                           queue, first - resolved));
    end
  endtask

  task automatic test_latency();
    logic [15:0] queues [8];
    int latency [8];
    int worst = -1000;
    int best = 1000;
    logic [15:0] single;
    logic [15:0] x;
    logic [15:0] y;
    logic [15:0] z;
    logic [15:0] expected_queue [4];
    int expected_count [4];
    int run;
    int length;

    note("latency: open contexts 0 to 7, 16 flits each, first flit of context k in bank k");
    for (int b = 0; b < 8; b++) begin
      queues[b] = fresh_queue();
      push_packet(b % 2, queues[b], 16, 1);
    end
    wait_responses();
    cycles(20);
    check_contexts();
    log_drains = 1;
    for (int k = 0; k < 8; k++) begin
      wait_quiet();
      cycles(8);
      drain_at.delete();
      drain_of.delete();
      resolve_q.push_back(queues[k]);
      wait_quiet();
      check_run(queues[k], 16, resolve_cycle[queues[k]], 1, latency[k]);
      note($sformatf("latency: bank %0d drain latency %0d cycles, 16 flits at one a cycle", k, latency[k]));
      if (latency[k] > worst) begin
        worst = latency[k];
      end
      if (latency[k] < best) begin
        best = latency[k];
      end
    end
    $display("FIGURE drain_latency_max %0d", worst);
    $display("FIGURE drain_latency_spread %0d", worst - best);
    wait_idle();

    note("latency: one queue of 64 flits drains at one flit a cycle through every bank");
    single = fresh_queue();
    push_packet(0, single, 64, 1);
    wait_responses();
    cycles(20);
    drain_at.delete();
    drain_of.delete();
    resolve_q.push_back(single);
    wait_quiet();
    check_run(single, 64, resolve_cycle[single], 1, length);
    wait_idle();

    note("latency: contexts drain one at a time, in the order they became drainable");
    x = fresh_queue();
    y = fresh_queue();
    z = fresh_queue();
    push_packet(0, x, 16, 1, 0);
    push_packet(1, y, 16, 1);
    wait_responses();
    push_packet(0, z, 8, 1);
    wait_responses();
    cycles(20);
    drain_at.delete();
    drain_of.delete();
    resolve_q.push_back(z);
    resolve_q.push_back(x);
    resolve_q.push_back(y);
    cycles(1);
    while (cycle < resolve_cycle[z] + 31) begin
      @(sampled);
    end
    push_packet(0, x, 1, 0);
    wait_quiet();
    expected_queue = '{z, x, y, x};
    expected_count = '{8, 16, 16, 1};
    run = 0;
    length = 0;
    foreach (drain_of[i]) begin
      if (i > 0 && drain_of[i] != drain_of[i - 1]) begin
        run++;
        length = 0;
      end
      length++;
      if (run > 3 || drain_of[i] != expected_queue[run] || length > expected_count[run]) begin
        bench_fail($sformatf("drain order: flit %0d of the sequence is from queue %h, expected %0d from %h, %0d from %h, %0d from %h, then %0d from %h",
                             i, drain_of[i], expected_count[0], z, expected_count[1], x, expected_count[2], y, expected_count[3], x));
      end
    end
    if (run != 3) begin
      bench_fail("drain order: the late flit of the first-resolved long context did not drain last");
    end
    log_drains = 0;
    wait_idle();
  endtask

  // Flits of one queue on one port and across ports, closes, resolves
  task automatic test_ordering();
    logic [15:0] queue;
    flit_t f;
    flit_t g;
    int outcome [int];
    longint relative [int];
    bit direct_seen;
    longint resolved;
    longint target;
    longint parks_before;

    note("ordering: back-to-back flits of a new queue on port A, first faulting");
    queue = fresh_queue();
    push_packet(0, queue, 4, 1);
    wait_responses();
    check_contexts();
    resolve_q.push_back(queue);
    wait_idle();

    note("ordering: back-to-back faulting flits of a new queue on port B");
    queue = fresh_queue();
    for (int i = 0; i < 4; i++) begin
      send_q[1].push_back(make_flit(queue, 1, i == 3));
    end
    wait_responses();
    check_contexts();
    resolve_q.push_back(queue);
    wait_idle();

    note("ordering: a new queue on both ports in one cycle, then alternating, then one cycle apart");
    queue = fresh_queue();
    send_q[0].push_back(make_flit(queue, 1, 0));
    send_q[1].push_back(make_flit(queue, 1, 0));
    send_q[0].push_back(make_flit(queue, 0, 0));
    send_q[1].push_back(make_flit(queue, 0, 0));
    wait_responses();
    send_q[1].push_back(make_flit(queue, 0, 0));
    @(sampled);
    send_q[0].push_back(make_flit(queue, 0, 0));
    @(sampled);
    send_q[0].push_back(make_flit(queue, 0, 0));
    send_q[1].push_back(make_flit(queue, 0, 1, 7));
    wait_responses();
    check_contexts();
    resolve_q.push_back(queue);
    wait_idle();

    note("ordering: a queue's flits on both ports in the same cycles, past the first row of each lane");
    // From the ninth flit on, port B's flit in a cycle goes to the tail row of
    // the lane after port A's, in whichever of the eight banks that row lies.
    queue = fresh_queue();
    for (int i = 0; i < 16; i++) begin
      send_q[0].push_back(make_flit(queue, i == 0, 0));
      send_q[1].push_back(make_flit(queue, i == 0, i == 15));
    end
    wait_responses();
    check_contexts();
    resolve_q.push_back(queue);
    wait_idle();

    note("ordering: one cycle, A ends a packet and B opens the queue's next one");
    queue = fresh_queue();
    send_q[0].push_back(make_flit(queue, 1, 1));
    wait_responses();
    send_q[0].push_back(make_flit(queue, 0, 1));
    send_q[1].push_back(make_flit(queue, 0, 1));
    send_q[0].push_back(make_flit(queue, 0, 0));
    send_q[1].push_back(make_flit(queue, 0, 0));
    send_q[0].push_back(make_flit(queue, 0, 1));
    send_q[1].push_back(make_flit(queue, 0, 1));
    wait_responses();
    resolve_q.push_back(queue);
    wait_idle();

    note("ordering: port B opens a queue and port A follows a cycle later without fault");
    queue = fresh_queue();
    send_q[1].push_back(make_flit(queue, 1, 0));
    @(sampled);
    send_q[0].push_back(make_flit(queue, 0, 1, 9));
    wait_responses();
    resolve_q.push_back(queue);
    wait_idle();

    note("ordering: one cycle, A without fault misses and B with fault opens");
    queue = fresh_queue();
    send_q[0].push_back(make_flit(queue, 0, 1));
    send_q[1].push_back(make_flit(queue, 1, 1));
    wait_responses();
    resolve_q.push_back(queue);
    wait_idle();

    note("ordering: one cycle, B's flit carries A's offset and is refused");
    queue = fresh_queue();
    send_q[0].push_back(make_flit(queue, 1, 1));
    wait_responses();
    f = make_flit(queue, 0, 1, 32);
    g = make_flit(queue, 0, 1, 32);
    g.offset = f.offset;
    rewind(queue, f.offset + 32);
    send_q[0].push_back(f);
    send_q[1].push_back(g);
    wait_responses();
    resolve_q.push_back(queue);
    wait_idle();

    note("ordering: a flit of the queue around its context's close, swept over the closing cycle");
    log_drains = 1;
    direct_seen = 0;
    for (int delta = -6; delta <= 12; delta++) begin
      queue = fresh_queue();
      push_packet(0, queue, 4, 1);
      wait_responses();
      cycles(6);
      drain_at.delete();
      drain_of.delete();
      resolve_q.push_back(queue);
      resolved = cycle + 1;
      target = resolved + 13 + delta;
      while (cycle < target - 1) begin
        @(sampled);
      end
      parks_before = model.parks;
      send_q[0].push_back(make_flit(queue, 0, 1));
      wait_responses();
      outcome[delta] = model.parks > parks_before;
      wait_quiet();
      relative[delta] = target - drain_at[3];
      if (!outcome[delta]) begin
        direct_seen = 1;
      end else if (direct_seen) begin
        bench_fail($sformatf("ordering: flit %0d cycles after the last drain parked, one sent earlier was delivered directly",
                             relative[delta]));
      end
      wait_idle();
    end
    for (int delta = -6; delta <= 12; delta++) begin
      string result = "delivered directly, context closed";
      if (outcome[delta]) begin
        result = "parked and drained after the others";
      end
      note($sformatf("ordering: flit sent %0d cycles after the last accepted flit: %s", relative[delta], result));
    end
    log_drains = 0;

    note("ordering: faulting flits around the close park and wait for the next resolve");
    for (int delta = 0; delta <= 6; delta += 3) begin
      queue = fresh_queue();
      push_packet(0, queue, 4, 1);
      wait_responses();
      cycles(6);
      resolve_q.push_back(queue);
      target = cycle + 1 + 13 + delta;
      while (cycle < target - 1) begin
        @(sampled);
      end
      send_q[0].push_back(make_flit(queue, 1, 1));
      wait_responses();
      wait_quiet();
      if (!queue_unresolved(queue)) begin
        bench_fail("ordering: faulting flit around the close did not leave its context waiting");
      end
      resolve_q.push_back(queue);
      wait_idle();
    end

    note("ordering: drn_ready held low across the close, then flits of the same queue");
    for (int i = 0; i < 2; i++) begin
      int count = i == 0 ? 6 : 12;
      queue = fresh_queue();
      push_packet(0, queue, count, 1);
      wait_responses();
      cycles(10);
      drain_mode = DRAIN_LOW;
      resolve_q.push_back(queue);
      cycles(40);
      send_q[0].push_back(make_flit(queue, 0, 1));
      wait_responses();
      check_contexts();
      send_q[0].push_back(make_flit(queue, 1, 1));
      wait_responses();
      check_contexts();
      cycles(10);
      drain_mode = DRAIN_HIGH;
      wait_quiet();
      if (!queue_unresolved(queue)) begin
        bench_fail("ordering: the faulting flit behind the held drain did not leave its context waiting");
      end
      if (model.find(queue).unaccepted() != 1) begin
        bench_fail("ordering: the faulting flit behind the held drain is not the only one waiting");
      end
      resolve_q.push_back(queue);
      wait_idle();
    end

    note("ordering: resolve in the cycle of the end flit, and around it");
    for (int delta = -3; delta <= 2; delta++) begin
      for (int fault = 0; fault < 2; fault++) begin
        longint base;
        queue = fresh_queue();
        push_packet(0, queue, 3, 1, 0);
        wait_responses();
        cycles(4);
        base = cycle;
        for (longint t = base + 1; t <= base + 8; t++) begin
          if (t == base + 4) begin
            resolve_q.push_back(queue);
          end
          if (t == base + 4 + delta) begin
            send_q[0].push_back(make_flit(queue, fault, 1));
          end
          @(sampled);
        end
        wait_quiet();
        if (queue_unresolved(queue) != (fault && delta > 0)) begin
          bench_fail($sformatf("ordering: end flit %0d cycles after the resolve, fault %0d: context %s",
                               delta, fault, queue_unresolved(queue) ? "still waits" : "resolved"));
        end
        if (queue_unresolved(queue)) begin
          resolve_q.push_back(queue);
        end
        wait_idle();
      end
    end

    note("ordering: faulting flits in the cycle of their queue's resolve are delivered directly");
    queue = fresh_queue();
    send_q[0].push_back(make_flit(queue, 1, 1));
    send_q[1].push_back(make_flit(queue, 1, 1));
    resolve_q.push_back(queue);
    @(sampled);
    send_q[0].push_back(make_flit(queue, 1, 1));
    wait_responses();
    if (!queue_unresolved(queue)) begin
      bench_fail("ordering: the faulting flit after the resolve did not open a waiting context");
    end
    resolve_q.push_back(queue);
    wait_idle();

    note("ordering: stray resolves in consecutive cycles");
    for (int i = 0; i < 3; i++) begin
      resolve_q.push_back(fresh_queue());
    end
    cycles(4);
    wait_idle();
  endtask

  // Both ports on one bank; bursts onto a bank being drained
  task automatic test_bank_stress();
    bit open_mask [16];
    logic [15:0] first;
    logic [15:0] eighth;
    logic [15:0] fillers [7];
    longint start;
    longint sent_before;
    int bank;

    note("bank_stress: contexts 0 and 8, whose flits land in the same bank in the same cycle");
    first = fresh_queue();
    push_packet(0, first, 1, 1);
    foreach (fillers[i]) begin
      fillers[i] = fresh_queue();
      push_packet(0, fillers[i], 1, 1);
    end
    eighth = fresh_queue();
    push_packet(0, eighth, 1, 1);
    wait_responses();
    cycles(10);
    check_contexts();
    if (next_bank(model.find(first)) != next_bank(model.find(eighth))) begin
      bench_fail("stimulus: contexts 0 and 8 do not share their next bank");
    end

    note("bank_stress: 320 cycles of both ports on one bank each cycle, context 0 draining");
    for (int i = 0; i < 20; i++) begin
      push_packet(0, first, 16, 0);
      push_packet(1, eighth, 16, 0);
    end
    sent_before = transfers[0] + transfers[1];
    start = cycle + 1;
    cycles(24);
    resolve_q.push_back(first);
    while (send_q[0].size() > 0 || send_q[1].size() > 0) begin
      @(sampled);
    end
    note($sformatf("bank_stress: park rate %0.3f flits a cycle over %0d cycles",
                   real'(transfers[0] + transfers[1] - sent_before) / real'(cycle - start + 1), cycle - start + 1));
    if (transfers[0] + transfers[1] - sent_before != 2 * (cycle - start + 1)) begin
      bench_fail("bank_stress: parking fell below two flits a cycle with both ports on one bank");
    end
    wait_responses();
    resolve_all();
    wait_idle();

    note("bank_stress: sixteen contexts aimed at one bank, bursts of two writes a cycle while it is drained, some faulting");
    reg_write_value(CONTROL, 32'd40);
    bank = rng.range(0, 7);
    foreach (open_mask[i]) begin
      open_mask[i] = 1;
    end
    open_aligned(bank, 80, open_mask);
    check_contexts();
    foreach (aligned[i]) begin
      resolve_q.push_back(aligned[i]);
    end
    cycles(20);
    strict_timing = 0;
    strict_ready = 0;
    ready_low[0] = 0;
    ready_low[1] = 0;
    longest_wait[0] = 0;
    longest_wait[1] = 0;
    faulted.delete();
    rounds_with_b_faults(16, 16);
    wait_responses(20000);
    note($sformatf("bank_stress: ready low %0d cycles on A and %0d on B; longest response %0d and %0d cycles",
                   ready_low[0], ready_low[1], longest_wait[0], longest_wait[1]));
    if (ready_low[0] == 0 || ready_low[1] == 0) begin
      bench_fail("bank_stress: the burst did not make both ports wait");
    end
    wait_quiet();
    foreach (faulted[i]) begin
      if (!queue_unresolved(faulted[i])) begin
        bench_fail($sformatf("bank_stress: the faulting flit of queue %h, which waited in the burst, left its context resolved",
                             faulted[i]));
      end
    end
    strict_timing = 1;
    strict_ready = 1;
    resolve_all();
    wait_idle();
    reg_write_value(CONTROL, 32'd128);

    credit_corner(rng.range(0, 7));
  endtask

  // Injected data and link errors; a resolve that overtakes a waiting flit
  task automatic ecc_case(string what, logic [31:0] value, bit pair, int port = 0);
    logic [15:0] queue = fresh_queue();
    logic [15:0] other = fresh_queue();
    logic [15:0] partner = fresh_queue();
    longint corrected_before = model.corrected;
    longint poisoned_before = model.uncorrectable;
    note($sformatf("errors_and_waits: %s (INJECT %h)", what, value));
    push_packet(port, queue, 1, 1, 0);
    wait_responses();
    reg_write_value(INJECT, value);
    reg_expect(INJECT, value, INJECT_FIELDS, "INJECT");
    send_q[port].push_back(make_flit(other, 0, 1));
    wait_responses();
    send_q[port].push_back(make_flit(queue, 0, 0));
    if (pair) begin
      send_q[1].push_back(make_flit(partner, 1, 1));
    end
    send_q[port].push_back(make_flit(queue, 0, 1, 17));
    wait_responses();
    reg_expect(INJECT, value & 32'h7FFF_FFFF, INJECT_FIELDS, "INJECT");
    resolve_q.push_back(queue);
    if (pair) begin
      resolve_q.push_back(partner);
    end
    wait_idle();
    reg_expect(CORRECTED, 32'(model.corrected), 32'hFFFF_FFFF, "CORRECTED");
    reg_expect(UNCORRECTABLE, 32'(model.uncorrectable), 32'hFFFF_FFFF, "UNCORRECTABLE");
    note($sformatf("errors_and_waits: %0d words corrected, %0d flits poisoned", model.corrected - corrected_before,
                   model.uncorrectable - poisoned_before));
  endtask

  task automatic link_case(string what, logic [31:0] value, int fillers);
    logic [15:0] queue = fresh_queue();
    logic [15:0] others [$];
    logic [31:0] status;
    int index;
    note($sformatf("errors_and_waits: %s (INJECT %h) on flit 5 of 12, context %0d", what, value, fillers));
    settle();
    for (int i = 0; i < fillers; i++) begin
      others.push_back(fresh_queue());
      push_packet(1, others[i], 1, 1);
    end
    wait_responses();
    push_packet(0, queue, 5, 1, 0);
    wait_responses();
    index = model.find(queue).index;
    check_contexts();
    reg_write_value(INJECT, value);
    for (int i = 5; i < 12; i++) begin
      send_q[0].push_back(make_flit(queue, 0, i == 11, i == 11 ? 5 : 32));
    end
    wait_responses();
    resolve_q.push_back(queue);
    wait_quiet();
    if (model.stopped_index() != index) begin
      bench_fail("errors_and_waits: link error did not stop its context");
    end
    reg_expect(LINK_ERRORS, 32'(model.link_errors), 32'hFFFF_FFFF, "LINK_ERRORS");
    reg_expect(STATUS, {20'h0, 4'(index), 4'h1}, 32'h0000_00F1, "STATUS");
    send_q[0].push_back(make_flit(queue, 0, 1));
    send_q[1].push_back(make_flit(queue, 1, 1));
    wait_responses();
    cycles(20);
    reg_expect(STATUS, 32'h1, 32'h0000_0001, "STATUS");
    reg_write_value(ERROR_CLEAR, 32'h1);
    cycles(ofb_model::CLOSE_WINDOW + 8);
    wait_closed(queue);
    reg_expect(STATUS, 32'h0, 32'h0000_0001, "STATUS");
    send_q[0].push_back(make_flit(queue, 0, 1));
    wait_responses();
    check_contexts();
    foreach (others[i]) begin
      resolve_q.push_back(others[i]);
    end
    wait_idle();
  endtask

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

  task automatic test_errors_and_waits();
    bit open_mask [16];
    int column;
    int bank;
    bit watching;

    column = rng.below(256);
    ecc_case("one data column", 32'h8000_0000 | column, 0);
    column = rng.below(255);
    ecc_case("two adjacent data columns", 32'hC000_0000 | ((column + 1) << 16) | column, 0);
    column = rng.below(32);
    ecc_case("one check column", 32'h8000_0000 | (256 + column), 0);
    column = rng.below(252);
    ecc_case("two data columns of one word", 32'hC000_0000 | ((column + 4) << 16) | column, 0);
    column = rng.below(28);
    ecc_case("two check columns of one word", 32'hC000_0000 | ((256 + column + 4) << 16) | (256 + column), 0);
    column = rng.below(64) * 4 + 1;
    ecc_case("a data and a check column of one word", 32'hC000_0000 | ((256 + 4 * rng.below(8) + 1) << 16) | column, 0);
    column = rng.below(252);
    ecc_case("double error with flits on both ports in one cycle", 32'hC000_0000 | ((column + 4) << 16) | column, 1);
    column = rng.below(64) * 4 + 2;
    ecc_case("double error on a flit of port B", 32'hC000_0000 | ((column - 1) << 16) | column, 0, 1);
    column = rng.below(256);
    ecc_case("one data column on a flit of port B", 32'h8000_0000 | column, 0, 1);
    ecc_case("columns written without the arm bit", 32'h4003_0002, 0);

    link_case("link entry parity", 32'h8000_0000 | (288 + rng.below(31)), 9);
    link_case("link sequence number", 32'hC000_0000 | ((288 + 30) << 16) | (288 + 18 + rng.below(12)), 6);
    reg_expect(LINK_ERRORS, 32'd2, 32'hFFFF_FFFF, "LINK_ERRORS");

    note("errors_and_waits: resolves that overtake faulting flits waiting for a write credit");
    reg_write_value(CONTROL, 32'd40);
    bank = rng.range(0, 7);
    foreach (open_mask[i]) begin
      open_mask[i] = i == 0 || i == 3 || i == 11;
    end
    open_aligned(bank, 40, open_mask);
    resolve_q.push_back(aligned[0]);
    resolve_q.push_back(aligned[3]);
    resolve_q.push_back(aligned[11]);
    wait_quiet();
    strict_timing = 0;
    strict_ready = 0;
    overtaken[0] = 0;
    overtaken[1] = 0;
    watching = 1;
    fork
      begin
        bit watched [int];
        while (watching) begin
          @(sampled);
          for (int port = 0; port < 2; port++) begin
            for (int i = 0; i < model.pending[port].size(); i++) begin
              flit_t f = model.pending[port][i];
              if (f.fault && (f.queue == aligned[3] || f.queue == aligned[11]) && !watched.exists(f.serial)) begin
                watched[f.serial] = 1;
                watch_serial[f.serial] = cycle + 1;
                resolve_q.push_back(f.queue);
              end
            end
          end
        end
      end
    join_none
    aligned_rounds(16, 3);
    wait_responses(20000);
    watching = 0;
    cycles(2);
    note($sformatf("errors_and_waits: %0d resolves on A and %0d on B came while their faulting flit waited",
                   overtaken[0], overtaken[1]));
    if (overtaken[0] + overtaken[1] == 0) begin
      bench_fail("errors_and_waits: no resolve came while a faulting flit waited");
    end
    wait_quiet();
    if (queue_unresolved(aligned[3]) || queue_unresolved(aligned[11])) begin
      bench_fail("errors_and_waits: a context was left waiting after its resolve");
    end
    strict_timing = 1;
    strict_ready = 1;
    resolve_all();
    wait_idle();
    reg_write_value(CONTROL, 32'd128);
    clear_between_stops(4, 3);
    drain_errors();
  endtask

  // Refusals for contexts and slots, offset errors, stray resolves
  task automatic test_refusals();
    logic [15:0] queues [16];
    logic [15:0] interleaved [2];
    logic [24:0] starts [2];
    logic [15:0] extra;
    logic [15:0] x;
    logic [15:0] y;
    logic [15:0] z;
    logic [15:0] w;
    logic [24:0] start;
    flit_t f;
    int free;
    int flits;

    note("refusals: sixteen contexts live, a seventeenth faulting queue is refused");
    foreach (queues[i]) begin
      queues[i] = fresh_queue();
      push_packet(i % 2, queues[i], 1 + i % 3, 1);
    end
    wait_responses();
    extra = fresh_queue();
    start = make_flit(extra, 0, 0).offset;
    rewind(extra, start);
    push_packet(0, extra, 3, 1);
    wait_responses();
    rewind(extra, start);
    push_packet(1, extra, 1, 0);
    wait_responses();
    check_contexts();
    resolve_q.push_back(queues[5]);
    wait_quiet();
    wait_closed(queues[5]);
    settle();
    push_packet(0, extra, 2, 1);
    wait_responses();
    check_contexts();
    resolve_all();
    wait_idle();

    settle();
    note("refusals: max_packet_flits 2047, so no packet can open");
    x = fresh_queue();
    y = fresh_queue();
    z = fresh_queue();
    push_packet(0, x, 2, 1, 0);
    push_packet(1, y, 1, 1);
    wait_responses();
    reg_write_value(CONTROL, 32'd2047);
    push_packet(0, x, 2, 0);
    start = make_flit(y, 0, 0).offset;
    rewind(y, start);
    push_packet(1, y, 3, 0);
    wait_responses();
    f = make_flit(z, 0, 0);
    rewind(z, f.offset);
    push_packet(0, z, 2, 1);
    wait_responses();
    note("refusals: two refused packets interleaved flit by flit on port A");
    for (int i = 0; i < 2; i++) begin
      interleaved[i] = fresh_queue();
      starts[i] = make_flit(interleaved[i], 0, 0).offset;
      rewind(interleaved[i], starts[i]);
    end
    for (int j = 0; j < 3; j++) begin
      for (int i = 0; i < 2; i++) begin
        send_q[0].push_back(make_flit(interleaved[i], j == 0, j == 2));
      end
    end
    wait_responses();
    reg_write_value(CONTROL, 32'd128);
    rewind(y, start);
    push_packet(1, y, 3, 0);
    rewind(z, f.offset);
    push_packet(0, z, 2, 1);
    for (int i = 0; i < 2; i++) begin
      rewind(interleaved[i], starts[i]);
      push_packet(0, interleaved[i], 3, 1);
    end
    wait_responses();
    resolve_all();
    wait_idle();

    note("refusals: admission at its exact limit, read from STATUS");
    read_free_slots(free);
    reg_write_value(CONTROL, 32'((free - 48) / 2));
    x = fresh_queue();
    push_packet(0, x, 1, 1, 0);
    wait_responses();
    read_free_slots(free);
    reg_write_value(CONTROL, 32'(free - 39));
    y = fresh_queue();
    f = make_flit(y, 0, 0);
    rewind(y, f.offset);
    push_packet(0, y, 2, 1);
    wait_responses();
    reg_write_value(CONTROL, 32'(free - 40));
    z = fresh_queue();
    push_packet(1, z, 1, 1, 0);
    wait_responses();
    read_free_slots(free);
    w = fresh_queue();
    push_packet(0, w, 1, 1);
    wait_responses();
    send_q[0].push_back(make_flit(x, 0, 1));
    send_q[1].push_back(make_flit(z, 0, 1));
    wait_responses();
    reg_write_value(CONTROL, 32'd128);
    resolve_all();
    wait_idle();
    read_free_slots(free);

    settle();
    note("refusals: fill the slots with one-flit packets until admission fails, one bank fuller than the rest");
    reg_write_value(CONTROL, 32'd1);
    strict_timing = 0;
    strict_ready = 0;
    ready_low[0] = 0;
    ready_low[1] = 0;
    longest_wait[0] = 0;
    longest_wait[1] = 0;
    foreach (queues[i]) begin
      queues[i] = fresh_queue();
    end
    for (int i = 0; i < 15; i++) begin
      push_packet(0, queues[i], 1, 1);
    end
    wait_responses();
    read_free_slots(free);
    while (free - 2 * 120 >= 41 + 2 * 120 + 2 * 16 + 8) begin
      for (int round = 0; round < 8; round++) begin
        for (int i = 0; i < 8; i++) begin
          push_packet(0, queues[i], 1, 0);
          if (i < 7) begin
            push_packet(1, queues[8 + i], 1, 0);
          end
        end
      end
      wait_responses();
      read_free_slots(free);
    end
    flits = 0;
    for (int i = 0; i < 15; i++) begin
      ofb_context c = model.find(queues[i]);
      int extras = (8 - next_bank(c)) % 8 + 1;
      for (int j = 0; j < extras; j++) begin
        push_packet(i < 8 ? 0 : 1, queues[i], 1, 0);
      end
      flits += extras;
    end
    wait_responses();
    read_free_slots(free);
    note($sformatf("refusals: %0d free slots after %0d flits that favour bank 0; a new context's own slots fall back", free, flits));
    queues[15] = fresh_queue();
    push_packet(0, queues[15], 1, 1);
    for (int i = 0; i < 8 && free - 2 * (i + 2) >= 41; i++) begin
      push_packet(0, queues[15], 1, 0);
    end
    wait_responses();
    read_free_slots(free);
    while (free >= 41 + 48) begin
      for (int i = 0; i <= (free - 41 - 48) / 2; i++) begin
        push_packet(i % 2, queues[8 * (i % 2) + rng.below(8)], 1, 0);
      end
      wait_responses();
      read_free_slots(free);
    end
    while (free >= 56) begin
      for (int i = 0; i <= (free - 56) / 2; i++) begin
        push_packet(1, queues[8 + rng.below(8)], 1, 0);
        wait_responses();
      end
      read_free_slots(free);
    end
    note($sformatf("refusals: %0d free slots; one-flit packets back to back on both ports, released slots count two cycles later", free));
    for (int i = 0; i < 4; i++) begin
      push_packet(0, queues[i], 1, 0);
      push_packet(1, queues[8 + i], 1, 0);
    end
    wait_responses();
    resync_streams();
    read_free_slots(free);
    note("refusals: packets a few cycles apart up to the admission limit");
    while (free >= 41) begin
      for (int i = 0; i <= (free - 41) / 2; i++) begin
        push_packet(1, queues[8 + rng.below(8)], 1, 0);
        wait_responses();
      end
      read_free_slots(free);
    end
    note($sformatf("refusals: %0d free slots, below max_packet_flits + 40, so the next packet is refused", free));
    f = make_flit(queues[3], 0, 0);
    rewind(queues[3], f.offset);
    push_packet(0, queues[3], 1, 0);
    wait_responses();
    rewind(queues[3], f.offset);
    note($sformatf("refusals: near full, ready low %0d cycles on A and %0d on B; longest response %0d and %0d cycles",
                   ready_low[0], ready_low[1], longest_wait[0], longest_wait[1]));
    strict_timing = 1;
    strict_ready = 1;
    drain_mode = DRAIN_RANDOM;
    drain_percent = 80;
    resolve_all();
    wait_idle(30000);
    drain_mode = DRAIN_HIGH;
    read_free_slots(free);
    reg_write_value(CONTROL, 32'd128);

    note("refusals: offset error in mid-packet cuts the packet, the rest is refused, the context drains and closes");
    x = fresh_queue();
    push_packet(0, x, 2, 1, 0);
    wait_responses();
    start = make_flit(x, 0, 0).offset;
    rewind(x, start);
    f = make_flit(x, 0, 0);
    f.offset = f.offset + 32;
    send_q[0].push_back(f);
    rewind(x, start);
    send_q[0].push_back(make_flit(x, 0, 0));
    send_q[0].push_back(make_flit(x, 0, 1, 20));
    wait_responses();
    resolve_q.push_back(x);
    wait_quiet();
    wait_closed(x);
    rewind(x, start - 64);
    push_packet(0, x, 4, 1);
    wait_responses();
    resolve_q.push_back(x);
    wait_idle();

    note("refusals: offset error on a packet's first flit, then the packet at the right offset");
    y = fresh_queue();
    push_packet(1, y, 1, 1);
    wait_responses();
    start = make_flit(y, 0, 0).offset;
    f = make_flit(y, 0, 1, 12);
    f.offset = start + 25'h100;
    send_q[1].push_back(f);
    wait_responses();
    rewind(y, start);
    push_packet(1, y, 2, 0);
    wait_responses();

    note("refusals: a cut packet restarted at the next park offset");
    z = fresh_queue();
    push_packet(0, z, 3, 1, 0);
    wait_responses();
    start = make_flit(z, 0, 0).offset;
    f = make_flit(z, 0, 1, 32);
    f.offset = start - 32;
    send_q[0].push_back(f);
    wait_responses();
    rewind(z, start);
    push_packet(0, z, 2, 0);
    wait_responses();
    resolve_all();
    wait_idle();

    note("refusals: stray resolves");
    resolve_q.push_back(fresh_queue());
    resolve_q.push_back(fresh_queue());
    cycles(4);
  endtask

  // A context kept open past 4096 parked flits
  task automatic test_wrap();
    logic [15:0] queue = fresh_queue();
    int total = 0;
    int step = 1000;
    ofb_context live;
    note("wrap: build a backlog of 128 flits, resolve, then keep parking while the drain runs at about 92%");
    for (int i = 0; i < 8; i++) begin
      push_packet(0, queue, 16, i == 0);
      total += 16;
    end
    wait_responses();
    resolve_q.push_back(queue);
    drain_mode = DRAIN_RANDOM;
    drain_percent = 92;
    while (total < 4400) begin
      @(sampled);
      if (send_q[0].size() < 2) begin
        int count = rng.range(1, 32);
        push_packet(0, queue, count, 0);
        total += count;
      end
      live = model.find(queue);
      if (live == null) begin
        bench_fail("wrap: the context closed");
      end
      if (live.closable) begin
        bench_fail("wrap: the context could close, the backlog ran dry");
      end
      if (live.parked >= step) begin
        note($sformatf("wrap: %0d flits parked, %0d drained, %0d waiting", live.parked,
                       live.accepted, live.unaccepted()));
        step += 1000;
      end
    end
    wait_responses();
    drain_mode = DRAIN_HIGH;
    wait_quiet();
    note($sformatf("wrap: %0d flits of one context parked and drained in order", live.parked));
    wait_idle();
  endtask

  // Each reset alone in mid-traffic
  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] again;
    longint request_cycle;
    longint ack_cycle;
    bit aborted;
    bit done;
    string outcome;
    logic [15:0] earlier [$];

    reg_write_value(CONTROL, 32'd48);
    reg_write_value(INJECT, 32'h0005_0003);
    drain_mode = DRAIN_RANDOM;
    drain_percent = 85;
    traffic_start(12, 30, 20, 80);
    cycles(400);

    note("resets: core reset in mid-traffic, resolves and flits offered while it is held");
    foreach (model.by_index[i]) begin
      if (model.by_index[i] != null) begin
        earlier.push_back(model.by_index[i].queue);
      end
    end
    core_reset_assert(0.31);
    cycles(8);
    foreach (earlier[i]) begin
      resolve_q.push_back(earlier[i]);
    end
    cycles(16);
    resolve_q.delete();
    core_reset_release(0.57);
    note("resets: registers after the core reset, the first read presented at once");
    reg_expect(CONTROL, 32'h0000_0080, 32'hFFFF_FFFF, "CONTROL");
    reg_expect(INJECT, 32'h0, 32'hFFFF_FFFF, "INJECT");
    reg_counter_range(STRAY_RESOLVES, "STRAY_RESOLVES");
    reg_counter_range(PARKS, "PARKS");
    cycles(300);

    note("resets: register reset in mid-traffic with a write under way");
    reg_expect(CONTROL, 32'h0000_0080, 32'hFFFF_FFFF, "CONTROL");
    done = 0;
    fork
      begin
        reg_access(1, CONTROL, 32'h0000_0044, value, request_cycle, ack_cycle, aborted);
        done = 1;
      end
      begin
        repeat (3) @(posedge clk_reg);
        if (!done) begin
          reg_reset_assert(0.7);
        end
      end
    join
    if (!aborted) begin
      bench_fail("stimulus: the write finished before the register reset");
    end
    repeat (8) @(posedge clk_reg);
    reg_reset_release(1.1);
    reg_read_value(CONTROL, value);
    if (value !== 32'h80 && value !== 32'h44) begin
      bench_fail($sformatf("CONTROL reads %h after the register reset, expected the old 00000080 or the written 00000044", value));
    end
    model.max_packet_flits = int'(value[10:0]);
    reg_read_value(CONTROL, again);
    if (again !== value) begin
      bench_fail("CONTROL changed between two reads after the register reset");
    end
    outcome = value == 32'h44 ? "took effect" : "did not reach the core";
    note({"resets: the interrupted write ", outcome});

    note("resets: register reset with a read under way, then a read in the first cycle after release");
    done = 0;
    fork
      begin
        reg_access(0, PARKS, 32'h0, value, request_cycle, ack_cycle, aborted);
        done = 1;
      end
      begin
        repeat (4) @(posedge clk_reg);
        if (!done) begin
          reg_reset_assert(1.9);
        end
      end
    join
    repeat (5) @(posedge clk_reg);
    reg_reset_release(0.3);
    reg_counter_range(PARKS, "PARKS");
    reg_write_value(CONTROL, 32'd64);
    reg_expect(CONTROL, 32'd64, 32'hFFFF_FFFF, "CONTROL");
    cycles(200);

    note("resets: a register write presented during a core reset is served after it");
    core_reset_assert(0.62);
    cycles(8);
    fork
      reg_write_value(CONTROL, 32'h0000_0123);
      begin
        cycles(30);
        core_reset_release(0.18);
      end
    join
    reg_expect(CONTROL, 32'h0000_0123, 32'hFFFF_FFFF, "CONTROL");
    cycles(200);

    note("resets: a read under way when the core reset takes effect is performed after it");
    fork
      reg_counter_range(PARKS, "PARKS");
      begin
        repeat (3) @(posedge clk_reg);
        core_reset_assert(0.45);
        cycles(20);
        core_reset_release(0.72);
      end
    join
    reg_expect(CONTROL, 32'h0000_0080, 32'hFFFF_FFFF, "CONTROL");
    cycles(200);

    test_mode_release();
    cycles(100);

    note("resets: end the traffic and drain");
    traffic_stop();
    drain_mode = DRAIN_HIGH;
  endtask

  // Every register's reset value and access type
  task automatic reg_chain(logic [15:0] addresses [$], bit writes [$], logic [31:0] values [$], output logic [31:0] results [$]);
    int waited;
    results.delete();
    @(negedge clk_reg);
    foreach (addresses[i]) begin
      reg_req = 1'b1;
      reg_write = writes[i];
      reg_addr = addresses[i];
      reg_wdata = values[i];
      waited = 0;
      do begin
        @(posedge clk_reg);
        waited++;
        if (waited > 80) begin
          bench_fail("register port: no reg_ack in a chain of requests");
        end
      end while (reg_ack !== 1'b1);
      results.push_back(reg_rdata);
      if (writes[i]) begin
        note_write(addresses[i], values[i], cycle, cycle);
      end
      @(negedge clk_reg);
    end
    reg_req = 1'b0;
  endtask

  task automatic test_registers();
    logic [15:0] read_only [10] = '{STATUS, CONTEXTS, PARKS, REFUSALS, DRAINS, STRAY_RESOLVES, OFFSET_ERRORS,
                                    CORRECTED, UNCORRECTABLE, LINK_ERRORS};
    logic [15:0] unlisted [6] = '{16'h0034, 16'h0040, 16'h0100, 16'h1000, 16'h8000, 16'hFFFC};
    logic [15:0] addresses [$];
    bit writes [$];
    logic [31:0] values [$];
    logic [31:0] results [$];
    logic [15:0] queue;
    logic [15:0] other;
    flit_t f;

    note("registers: reset values");
    check_reset_values();
    foreach (unlisted[i]) begin
      reg_expect(unlisted[i], 32'h0, 32'hFFFF_FFFF, "unlisted");
    end

    note("registers: CONTROL holds max_packet_flits only");
    reg_write_value(CONTROL, 32'hFFFF_FFFF);
    reg_expect(CONTROL, 32'h0000_07FF, 32'hFFFF_FFFF, "CONTROL");
    reg_write_value(CONTROL, 32'h0000_0555);
    reg_expect(CONTROL, 32'h0000_0555, 32'hFFFF_FFFF, "CONTROL");

    note("registers: address bits 1 and 0 are ignored");
    reg_write_value(CONTROL | 16'h3, 32'h0000_02AA);
    reg_expect(CONTROL | 16'h2, 32'h0000_02AA, 32'hFFFF_FFFF, "CONTROL");
    reg_expect(CONTROL | 16'h1, 32'h0000_02AA, 32'hFFFF_FFFF, "CONTROL");
    reg_write_value(CONTROL, 32'h0000_0080);

    note("registers: INJECT fields, written without the arm bit");
    reg_write_value(INJECT, 32'h7FFF_FFFF);
    reg_expect(INJECT, 32'h41FF_01FF, INJECT_FIELDS, "INJECT");
    reg_write_value(INJECT, 32'h4123_0145);
    reg_expect(INJECT, 32'h4123_0145, INJECT_FIELDS, "INJECT");
    reg_write_value(INJECT, 32'h0000_0000);
    reg_expect(INJECT, 32'h0, 32'hFFFF_FFFF, "INJECT");

    note("registers: read-only, write-only and unlisted addresses ignore writes");
    foreach (read_only[i]) begin
      reg_write_value(read_only[i], 32'hFFFF_FFFF);
    end
    reg_write_value(ERROR_CLEAR, 32'hFFFF_FFFF);
    foreach (unlisted[i]) begin
      reg_write_value(unlisted[i], 32'hFFFF_FFFF);
    end
    check_reset_values();
    foreach (unlisted[i]) begin
      reg_expect(unlisted[i], 32'h0, 32'hFFFF_FFFF, "unlisted");
    end

    note("registers: back-to-back requests");
    addresses = '{CONTROL, CONTROL, STATUS, INJECT, INJECT, CONTROL, 16'h0044};
    writes = '{1, 0, 0, 1, 0, 1, 0};
    values = '{32'h0000_0033, 0, 0, 32'h0007_0009, 0, 32'h0000_0080, 0};
    reg_chain(addresses, writes, values, results);
    if (results[1] !== 32'h33 || results[2] !== 32'h0800_0000 || (results[4] & INJECT_FIELDS) !== 32'h0007_0009
        || results[6] !== 32'h0) begin
      bench_fail($sformatf("register port: back-to-back reads gave %h %h %h %h", results[1], results[2], results[4], results[6]));
    end
    reg_write_value(INJECT, 32'h0);

    note("registers: counters after parks, refusals, drains, stray resolves and an offset error");
    queue = fresh_queue();
    other = fresh_queue();
    push_packet(0, queue, 5, 1);
    push_packet(1, other, 2, 0);
    wait_responses();
    f = make_flit(queue, 0, 1);
    f.offset = f.offset + 32;
    send_q[0].push_back(f);
    wait_responses();
    resolve_q.push_back(queue);
    resolve_q.push_back(fresh_queue());
    wait_idle();
    check_registers();
    foreach (read_only[i]) begin
      reg_write_value(read_only[i], 32'h0);
    end
    check_registers();
  endtask
