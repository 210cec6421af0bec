// Reference model and scoreboard of the overflow buffer
class ofb_model;

  localparam int CONTEXTS = 16;
  localparam int SLOTS = 2048;
  localparam int HELD_BACK = 32;
  localparam int CLOSE_WINDOW = 16;
  localparam int WAIT_LIMIT = 256;
  localparam int REUSE_WINDOW = 100;

  longint      now;
  bit          strict;

  ofb_context  by_queue[int];
  ofb_context  by_index[CONTEXTS];
  longint      freed_at[CONTEXTS];
  longint      last_resolve[int];
  longint      open_resolve[int];
  flit_t       pending[2][$];
  bit          refusing[int];

  longint      parks;
  longint      refusals;
  longint      drains;
  longint      offset_errors;
  longint      corrected;
  longint      uncorrectable;
  longint      link_errors;
  longint      stray_low;
  longint      stray_high;
  int          max_packet_flits;
  logic [31:0] inject;
  int          lost_low;
  int          lost_high;

  bit          reading_valid;
  int          reading_low;
  int          reading_high;
  longint      release_cycle[$];
  int          release_low[$];
  int          release_high[$];

  int          closing_hits;
  int          closing_misses;
  int          early_opens;
  logic [15:0] drain_log[$];
  bit          log_drains;

  function new();
    reset_core();
  endfunction

  // Forget everything, as the core reset does
  function void reset_core();
    for (int i = 0; i < CONTEXTS; i++) begin
      by_index[i] = null;
      freed_at[i] = -1000000;
    end
    by_queue.delete();
    last_resolve.delete();
    open_resolve.delete();
    pending[0].delete();
    pending[1].delete();
    refusing.delete();
    parks = 0;
    refusals = 0;
    drains = 0;
    offset_errors = 0;
    corrected = 0;
    uncorrectable = 0;
    link_errors = 0;
    stray_low = 0;
    stray_high = 0;
    max_packet_flits = 128;
    inject = 0;
    lost_low = 0;
    lost_high = 0;
    reading_valid = 1;
    reading_low = SLOTS;
    reading_high = SLOTS;
    release_cycle.delete();
    release_low.delete();
    release_high.delete();
    drain_log.delete();
  endfunction

  function string port_name(int port);
    return port == 0 ? "A" : "B";
  endfunction

  function string describe(flit_t f);
    return $sformatf("flit %0d of queue %h (offset %h, bytes %0d, end %0b, fault %0b, sent in cycle %0d)",
                     f.serial, f.queue, f.offset, f.bytes, f.last, f.fault, f.sent);
  endfunction

  function ofb_context find(logic [15:0] queue);
    if (by_queue.exists(queue)) begin
      return by_queue[queue];
    end
    return null;
  endfunction

  // Refuse the rest of a packet after a refusal of a flit without end
  function void refuse_rest(int port, flit_t f);
    int count = 0;
    if (f.last) begin
      return;
    end
    foreach (refusing[key]) begin
      if (key / 65536 == port) begin
        count++;
      end
    end
    if (count >= 2) begin
      bench_fail($sformatf("stimulus: a third refused packet open on port %s", port_name(port)));
    end
    refusing[port * 65536 + int'(f.queue)] = 1;
  endfunction

  function bit covered(flit_t f);
    return last_resolve.exists(f.queue) && last_resolve[f.queue] >= f.sent;
  endfunction

  function bit in_flight(logic [15:0] queue, longint sent_by);
    for (int port = 0; port < 2; port++) begin
      for (int i = 0; i < pending[port].size(); i++) begin
        if (pending[port][i].queue == queue && pending[port][i].sent <= sent_by) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function int live_contexts();
    return by_queue.num();
  endfunction

  // A closed context may take a while before it can be opened again
  function bit recently_freed(int index);
    return by_index[index] == null && now - freed_at[index] < REUSE_WINDOW;
  endfunction

  function int possibly_busy();
    int count = live_contexts();
    for (int i = 0; i < CONTEXTS; i++) begin
      if (recently_freed(i)) begin
        count++;
      end
    end
    return count;
  endfunction

  function bit reuse_pending();
    for (int i = 0; i < CONTEXTS; i++) begin
      if (recently_freed(i)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function int certain_contexts();
    int count = 0;
    foreach (by_index[i]) begin
      if (by_index[i] != null && !by_index[i].closable) begin
        count++;
      end
    end
    return count;
  endfunction

  // Record a transfer at an arrival port
  function void transfer(int port, flit_t f);
    f.sent = now;
    f.port = port;
    pending[port].push_back(f);
  endfunction

  // Check one response against the model
  function flit_t response(int port, bit hit, bit refuse);
    flit_t f;
    longint latency;
    if (pending[port].size() == 0) begin
      bench_fail($sformatf("port %s: response (hit %0b, refuse %0b) with no flit waiting for one",
                           port_name(port), hit, refuse));
      return f;
    end
    f = pending[port].pop_front();
    latency = now - f.sent;
    if (latency < 5 || (strict && latency != 5)) begin
      bench_fail($sformatf("port %s: response %0d cycles after the transfer of %s, expected 5",
                           port_name(port), latency, describe(f)));
    end
    decide(port, f, hit, refuse);
    return f;
  endfunction

  // Fail when a flit is overdue for its response
  function void check_overdue();
    for (int port = 0; port < 2; port++) begin
      if (pending[port].size() > 0) begin
        longint latency = now - pending[port][0].sent;
        if ((strict && latency >= 5) || latency > WAIT_LIMIT) begin
          bench_fail($sformatf("port %s: no response %0d cycles after the transfer of %s",
                               port_name(port), latency, describe(pending[port][0])));
        end
      end
    end
  endfunction

  function void expect_outcome(int port, flit_t f, int seen, int expected, string reason);
    string names[3] = '{"neither hit nor refuse", "hit", "refuse"};
    if (seen != expected) begin
      bench_fail($sformatf("port %s: %s answered with %s, expected %s (%s)",
                           port_name(port), describe(f), names[seen], names[expected], reason));
    end
  endfunction

  // Decide the response of one flit in lookup order
  function void decide(int port, flit_t f, bit hit, bit refuse);
    int key = port * 65536 + int'(f.queue);
    bit fault = f.fault && !covered(f);
    int seen = hit ? 1 : (refuse ? 2 : 0);
    ofb_context c = find(f.queue);
    int verdict;

    // Catch a direct delivery ahead of parked flits
    if (seen == 0 && c != null) begin
      if (c.parked != c.accepted) begin
        bench_fail($sformatf("port %s: %s delivered directly ahead of %0d parked flits of its queue",
                             port_name(port), describe(f), c.parked - c.accepted));
      end
    end

    // Refuse the rest of a refused packet
    if (refusing.exists(key)) begin
      expect_outcome(port, f, seen, 2, "rest of a refused packet");
      refusals++;
      if (f.last) begin
        refusing.delete(key);
      end
      return;
    end

    // Settle a context that may have closed before this lookup
    if (c != null && c.closable) begin
      if (f.sent > c.close_high + CLOSE_WINDOW) begin
        close(c);
        c = null;
      end else if (!fault && seen == 0) begin
        close(c);
        c = null;
        closing_misses++;
      end else if (seen == 1 && fault && f.offset != c.next_park) begin
        close(c);
        c = null;
      end else if (seen == 1) begin
        closing_hits++;
      end
    end

    if (c != null) begin
      if (c.stopped) begin
        expect_outcome(port, f, seen, 2, "context stopped by a link error");
        refusals++;
        refuse_rest(port, f);
        return;
      end
      if (c.damaged >= 0 && c.limit > c.damaged) begin
        if (!c.stop_uncertain) begin
          bench_fail($sformatf("stimulus: %s looked up while the link error of its context may be under way",
                               describe(f)));
        end

        // Park until the stop shows, then refuse every flit of the queue
        if (seen == 2 || c.stop_refused) begin
          expect_outcome(port, f, seen, 2, "context stopping on a link error");
          c.stop_refused = 1;
          refusals++;
          refuse_rest(port, f);
          return;
        end
      end
      if (f.offset != c.next_park) begin
        expect_outcome(port, f, seen, 2, $sformatf("offset differs from the next park offset %h", c.next_park));
        refusals++;
        offset_errors++;
        refuse_rest(port, f);
        if (c.open_packet) begin
          end_packet(c);
          settle_closable(c, f.sent + 1, now);
        end
        return;
      end
      if (!c.open_packet) begin
        verdict = admit(0);
        if (verdict != 0) begin
          expect_outcome(port, f, seen, 2, "no slots for a new packet");
          refusals++;
          refuse_rest(port, f);
          return;
        end
      end
      expect_outcome(port, f, seen, 1, "queue hits a live context");
      park(c, f, fault);
      return;
    end

    if (!fault) begin
      // A faulting flit may have opened a context before a resolve that covers it
      if (f.fault && open_resolve.exists(f.queue) && f.sent < open_resolve[f.queue]) begin
        open_resolve.delete(f.queue);
        if (seen == 1) begin
          if (admit(1) != 0) begin
            bench_fail($sformatf("stimulus: %s may open a context without room", describe(f)));
          end
          c = open_context(f);
          park(c, f, 1);
          c.resolved = 1;
          c.limit = c.parked;
          early_opens++;
          return;
        end
        stray_low++;
      end
      expect_outcome(port, f, seen, 0, "queue has no context and the flit no fault");
      return;
    end

    verdict = admit(1);
    if (verdict != 0) begin
      expect_outcome(port, f, seen, 2, verdict == 1 ? "no free context" : "no slots for a new packet");
      refusals++;
      refuse_rest(port, f);
      return;
    end
    expect_outcome(port, f, seen, 1, "faulting flit opens a context");
    c = open_context(f);
    park(c, f, 1);
  endfunction

  // Admission of a new packet: 0 passes, 1 fails for a context, 2 fails for slots
  function int admit(bit new_context);
    int need = max_packet_flits + 8 + HELD_BACK;
    int low;
    int high;
    if (new_context) begin
      if (certain_contexts() >= CONTEXTS) begin
        return 1;
      end
      if (possibly_busy() >= CONTEXTS) begin
        bench_fail("stimulus: whether a context is free depends on a close in progress");
      end
    end
    slot_bounds(low, high);
    if (low >= need) begin
      return 0;
    end
    if (high < need) begin
      return 2;
    end
    bench_fail($sformatf("stimulus: admission uncertain, %0d to %0d free slots against %0d", low, high, need));
    return 0;
  endfunction

  // Bound the slots that are neither owned nor reserved
  function void slot_bounds(output int low, output int high);
    int used_high = lost_high;
    int used_low = lost_low;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (recently_freed(i)) begin
        used_high += 16;
      end
    end
    foreach (by_index[i]) begin
      ofb_context c = by_index[i];
      if (c != null) begin
        used_high += c.unaccepted() + 16 + (c.open_packet ? c.reservation : 0);
        if (!c.closable) begin
          int unread = c.parked - c.limit;
          int reserved = c.open_packet ? c.reservation : 0;
          used_low += unread > reserved ? unread : reserved;
        end
      end
    end
    low = SLOTS - used_high;
    high = SLOTS - used_low;
    foreach (release_cycle[i]) begin
      if (now < release_cycle[i] + 2) begin
        low -= release_high[i];
        high -= release_low[i];
      end
    end
    if (reading_valid) begin
      int seen_low = reading_low;
      int seen_high = reading_high;
      foreach (release_cycle[i]) begin
        if (now < release_cycle[i] + 2) begin
          seen_low -= release_low[i];
          seen_high -= release_high[i];
        end
      end
      if (seen_low > low) begin
        low = seen_low;
      end
      if (seen_high < high) begin
        high = seen_high;
      end
    end
  endfunction

  function ofb_context open_context(flit_t f);
    ofb_context c;
    int index = -1;
    bit known = 1;
    foreach (by_index[i]) begin
      if (by_index[i] == null && index < 0) begin
        index = i;
      end
    end
    foreach (by_index[i]) begin
      if (by_index[i] != null && (!by_index[i].index_known || (by_index[i].closable && i < index))) begin
        known = 0;
      end
    end
    if (index >= 0 && recently_freed(index)) begin
      known = 0;
    end
    if (index < 0) begin
      bench_fail("model: no free context index");
    end
    c = new(index, known, f.queue, f.offset, now);
    by_queue[f.queue] = c;
    by_index[index] = c;
    return c;
  endfunction

  function void close(ofb_context c);
    by_queue.delete(c.queue);
    if (by_index[c.index] == c) begin
      by_index[c.index] = null;
      freed_at[c.index] = now;
    end
    reading_valid = 0;
  endfunction

  // Release a packet's reservation at its end or cut; admission sees it two cycles later
  function void end_packet(ofb_context c);
    int released_low = c.reservation - 2 * c.packet_flits;
    int released_high = c.reservation - c.packet_flits;
    reading_low += released_low;
    reading_high += released_high;
    while (release_cycle.size() > 0 && release_cycle[0] + 2 <= now) begin
      void'(release_cycle.pop_front());
      void'(release_low.pop_front());
      void'(release_high.pop_front());
    end
    release_cycle.push_back(now);
    release_low.push_back(released_low);
    release_high.push_back(released_high);
    c.open_packet = 0;
    c.reservation = 0;
  endfunction

  // Park a flit into its context
  function void park(ofb_context c, flit_t f, bit fault);
    if (!c.open_packet) begin
      c.reservation = max_packet_flits + 8;
      c.packet_flits = 0;
      reading_low -= c.reservation;
      reading_high -= c.reservation;
      c.open_packet = 1;
    end
    c.packet_flits++;
    if (c.packet_flits > c.reservation - 8) begin
      bench_fail($sformatf("stimulus: packet of queue %h longer than max_packet_flits", c.queue));
    end
    apply_inject(f);
    f.index = c.parked;
    if (f.damaged && c.damaged < 0) begin
      c.damaged = f.index;
    end

    // A wrong next slot sends the read of the lane's next flit, 8 on, to another row
    if (f.misdirected && (c.damaged < 0 || f.index + 8 < c.damaged)) begin
      c.damaged = f.index + 8;
    end
    c.flits.push_back(f);
    c.parked++;
    c.next_park = c.next_park + f.bytes;
    if (fault) begin
      c.resolved = 0;
      c.fault_cycle = now;
    end else if (c.resolved) begin
      c.limit = c.parked;
      reading_valid = 0;
    end
    if (f.last) begin
      end_packet(c);
    end
    c.closable = 0;
    parks++;
  endfunction

  // Apply an armed error injection to the flit that parks
  function void apply_inject(ref flit_t f);
    int errors[4];
    int link_columns[$];
    int columns[$];
    if (!inject[31]) begin
      return;
    end
    columns.push_back(int'(inject[8:0]));
    if (inject[30]) begin
      columns.push_back(int'(inject[24:16]));
      if (inject[24:16] == inject[8:0]) begin
        bench_fail("stimulus: both injection columns are the same");
      end
    end
    foreach (errors[w]) begin
      errors[w] = 0;
    end
    foreach (columns[i]) begin
      int column = columns[i];
      if (column < 256) begin
        errors[column % 4]++;
      end else if (column < 288) begin
        errors[(column - 256) % 4]++;
      end else if (column < 319) begin
        link_columns.push_back(column - 288);
      end else begin
        bench_fail($sformatf("stimulus: injection column %0d is not defined", column));
      end
    end
    foreach (errors[w]) begin
      if (errors[w] == 1) begin
        f.corrected++;
      end else if (errors[w] > 1) begin
        f.poison = 1;
      end
    end
    if (link_columns.size() == 1 || (link_columns.size() == 2 && link_columns[1] == 30 &&
                                     link_columns[0] >= 18 && link_columns[0] <= 29)) begin
      f.damaged = 1;
    end else if (link_columns.size() == 2 && link_columns[0] <= 10 && link_columns[1] <= 10) begin
      // Two next-slot bits pass the parity, so the lane's next flit is read
      // from another row. The model expects that row's sequence number to
      // differ, which the ports do not show. A row that matched would fail
      // the run at the drain port.
      f.misdirected = 1;
    end else if (link_columns.size() != 0) begin
      bench_fail("stimulus: link injection that parity and sequence checks may not see");
    end
    if ((f.damaged || f.misdirected) && columns.size() != link_columns.size()) begin
      bench_fail("stimulus: link and data injection on one flit");
    end
    inject[31] = 0;
  endfunction

  // Track when a context may close
  function void settle_closable(ofb_context c, longint low, longint high);
    bit closable = c.resolved && !c.open_packet && c.flits.size() == 0 && !c.stopped && c.damaged < 0;
    if (closable && !c.closable) begin
      c.close_low = low;
      c.close_high = high;
    end
    c.closable = closable;
  endfunction

  // Close contexts whose close is certain by now
  function void sweep();
    foreach (by_index[i]) begin
      ofb_context c = by_index[i];
      if (c != null && c.closable && now > c.close_high + CLOSE_WINDOW) begin
        if (!in_flight(c.queue, c.close_high + CLOSE_WINDOW)) begin
          close(c);
        end
      end
    end
  endfunction

  // Apply a resolve in its transfer cycle
  function void resolve(logic [15:0] queue);
    ofb_context c = find(queue);
    last_resolve[queue] = now;
    if (c != null && c.closable) begin
      stray_high++;
      return;
    end
    if (c != null) begin
      if (c.limit != c.parked) begin
        reading_valid = 0;
      end
      c.resolved = 1;
      c.limit = c.parked;
      settle_closable(c, now, now + 2);
      return;
    end
    begin
      bit waiting = 0;
      bit faulting = 0;
      for (int port = 0; port < 2; port++) begin
        for (int i = 0; i < pending[port].size(); i++) begin
          if (pending[port][i].queue == queue) begin
            waiting = 1;
            if (pending[port][i].fault && pending[port][i].sent < now) begin
              faulting = 1;
            end
          end
        end
      end
      if (faulting) begin
        open_resolve[queue] = now;
      end
      stray_high++;
      if (!waiting) begin
        stray_low++;
      end
    end
  endfunction

  // Check a flit accepted at the drain port
  function void drain(flit_t d);
    ofb_context c = find(d.queue);
    flit_t f;
    if (log_drains) begin
      drain_log.push_back(d.queue);
    end
    if (c == null) begin
      bench_fail($sformatf("drain port: flit of queue %h (offset %h) with no parked flit waiting",
                           d.queue, d.offset));
      return;
    end
    if (c.flits.size() == 0) begin
      bench_fail($sformatf("drain port: flit of queue %h (offset %h) with no parked flit waiting",
                           d.queue, d.offset));
      return;
    end
    if (c.accepted >= c.limit) begin
      bench_fail($sformatf("drain port: flit %0d of queue %h left before its resolve (limit %0d)",
                           c.accepted, d.queue, c.limit));
    end
    if (c.damaged >= 0 && c.accepted == c.damaged) begin
      if (d.poison !== 1 || d.last !== 1 || d.bytes !== 0 || d.data !== '0 || d.offset !== c.flits[0].offset) begin
        bench_fail($sformatf("drain port: final flit of a link error on queue %h seen as poison %0b end %0b bytes %0d offset %h, expected poison, end, 0 bytes, data 0, offset %h",
                             d.queue, d.poison, d.last, d.bytes, d.offset, c.flits[0].offset));
      end
      // The slot read at the damaged entry never comes back
      lost_high += c.flits.size();
      lost_low += c.flits.size() > 8 ? c.flits.size() - 8 : 1;
      c.flits.delete();
      c.accepted = c.parked;
      c.stopped = 1;
      link_errors++;
      drains++;
      reading_valid = 0;
      return;
    end
    f = c.flits.pop_front();
    if (d.offset !== f.offset || d.bytes !== f.bytes || d.last !== f.last || d.poison !== f.poison
        || (!f.poison && d.data !== f.data)) begin
      bench_fail($sformatf("drain port: queue %h flit %0d seen offset %h bytes %0d end %0b poison %0b data %h, expected %s poison %0b data %h",
                           d.queue, f.index, d.offset, d.bytes, d.last, d.poison, d.data, describe(f), f.poison, f.data));
    end
    corrected += f.corrected;
    if (f.poison) begin
      uncorrectable++;
    end
    c.accepted++;
    drains++;
    reading_valid = 0;
    settle_closable(c, now, now);
  endfunction

  // Release a context stopped by a link error
  function void error_clear(longint low, longint high);
    int index = stopped_index();
    ofb_context c;
    if (index < 0) begin
      return;
    end
    c = by_index[index];
    c.stopped = 0;
    c.damaged = -1;
    c.open_packet = 0;
    c.resolved = 1;
    c.limit = c.parked;
    c.closable = 0;
    settle_closable(c, low, high);
  endfunction

  // Accept a reading of the free-slot count taken while nothing moves
  function void slot_reading(int value);
    int low;
    int high;
    slot_bounds(low, high);
    if (value < low || value > high) begin
      bench_fail($sformatf("STATUS shows %0d free slots, expected %0d to %0d", value, low, high));
    end
    reading_valid = 1;
    reading_low = value;
    reading_high = value;
  endfunction

  function int stopped_index();
    foreach (by_index[i]) begin
      if (by_index[i] != null && by_index[i].stopped) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Expected CONTEXTS; exact is clear when context numbers are uncertain
  function void contexts_register(output logic [31:0] value, output bit exact);
    value = 0;
    exact = 1;
    foreach (by_index[i]) begin
      ofb_context c = by_index[i];
      if (c != null) begin
        value[i] = 1;
        value[16 + i] = c.resolved;
        if (!c.index_known || c.closable || c.stopped) begin
          exact = 0;
        end
      end
    end
  endfunction

  // Quiet: no response due, nothing released left to drain
  function bit quiet();
    if (pending[0].size() != 0 || pending[1].size() != 0) begin
      return 0;
    end
    foreach (by_index[i]) begin
      ofb_context c = by_index[i];
      if (c != null) begin
        if (c.limit > c.accepted && !c.stopped) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  // Idle: quiet, and every context closed
  function bit idle();
    return quiet() && live_contexts() == 0;
  endfunction

  function int unaccepted_total();
    int total = 0;
    foreach (by_index[i]) begin
      if (by_index[i] != null) begin
        total += by_index[i].unaccepted();
      end
    end
    return total;
  endfunction

endclass
