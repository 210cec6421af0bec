-- Parking pipeline, cycle by cycle

const
  QUEUES : 2;
  CONTEXTS : 2;
  BANKS : 2;
  ROWS : 3;
  LANES : 2;
  MAX_PACKET : 2;
  FLITS : 4;
  WRAP : 8;
  WB_DEPTH : 1;
  ARRIVAL : 2;
  RESPONSE : 2;
  OUT_DEPTH : 2;
  HELD_ROWS : 0;

  SLOTS : BANKS * ROWS;
  RESERVE : MAX_PACKET + LANES;
  ACTIONS : QUEUES * 4;
  READ_STAGES : 4;

  -- plan as first written, one switch per finding
  PLAN_PORT_WAIT : false;
  PLAN_HEAD_EARLY : false;

  -- deliberate bugs, set one at a time by the makefile
  BUG_COUNT_FOR_OWN : false;
  BUG_CREDIT_BEFORE_FALLBACK : false;
  BUG_CLOSE_AT_ISSUE : false;
  BUG_LIMIT_BEFORE_PARKS : false;

type
  queue_t : 0..QUEUES - 1;
  queue_or_none_t : 0..QUEUES;
  context_t : 0..CONTEXTS - 1;
  context_or_none_t : 0..CONTEXTS;
  bank_t : 0..BANKS - 1;
  bank_or_none_t : 0..BANKS;
  row_t : 0..ROWS - 1;
  slot_t : 0..SLOTS - 1;
  lane_t : 0..LANES - 1;
  flit_t : 0..FLITS - 1;
  flit_or_none_t : 0..FLITS;
  sent_t : 0..FLITS;
  count_t : 0..WRAP - 1;
  port_t : 0..1;
  action_t : 0..ACTIONS;

  flit_state_t : enum { UNSENT, ARRIVING, PARKED, READ, DIRECT, DELIVERED, REFUSED };
  flit_r : record
    state : flit_state_t;
    queue : queue_t;
    port : port_t;
    pending : boolean;
    last : boolean;
    answered : boolean;
    context : context_t;
    index : count_t;
    slot : slot_t;
    next : slot_t;
  end;

  context_r : record
    live : boolean;
    queue : queue_t;
    count : count_t;
    issued : count_t;
    accepted : count_t;
    limit : count_t;
    resolved : boolean;
    open : boolean;
    primed : boolean;
    queued : boolean;
    reserve : 0..RESERVE;
    tail_bank : array [lane_t] of bank_t;
    tail : array [lane_t] of slot_t;
    head : array [lane_t] of slot_t;
    link_out : array [lane_t] of boolean;
  end;

  allocation_r : record
    flit : flit_or_none_t;
    context : context_t;
    lane : lane_t;
    own : boolean;
    own_bank : bank_t;
    credit_bank : bank_t;
    tail_bank : bank_t;
  end;

  write_r : record
    flit : flit_or_none_t;
    slot : slot_t;
  end;

  read_r : record
    valid : boolean;
    slot : slot_t;
    context : context_t;
    index : count_t;
    flit : flit_t;
  end;

  output_r : record
    flit : flit_t;
    context : context_t;
    index : count_t;
  end;

  slot_r : record
    owned : boolean;
    sram : flit_or_none_t;
  end;

  buffer_r : record
    count : 0..WB_DEPTH;
    row : array [0..WB_DEPTH - 1] of row_t;
    flit : array [0..WB_DEPTH - 1] of flit_t;
  end;

var
  -- environment and reference
  flits : array [flit_t] of flit_r;
  sent : sent_t;
  quiet : boolean;
  packet_queue : array [port_t] of queue_or_none_t;
  packet_flits : array [port_t] of 0..MAX_PACKET;
  refusing : array [port_t] of array [queue_t] of boolean;

  -- arrival and lookup stages
  ready : array [port_t] of boolean;
  arrival : array [port_t] of array [0..ARRIVAL - 1] of flit_or_none_t;
  arrival_count : array [port_t] of 0..ARRIVAL;
  lookup : array [port_t] of flit_or_none_t;
  response : array [port_t] of array [0..RESPONSE - 1] of flit_or_none_t;
  resolve_1 : queue_or_none_t;
  resolve_2 : queue_or_none_t;

  -- tables
  contexts : array [context_t] of context_r;
  order : array [context_t] of context_t;
  order_count : 0..CONTEXTS;
  slots : array [slot_t] of slot_r;

  -- write path
  allocation : array [port_t] of allocation_r;
  write_command : array [port_t] of write_r;
  buffers : array [bank_t] of buffer_r;
  credits : array [bank_t] of 0..WB_DEPTH;
  retire : array [bank_t] of boolean;

  -- drain path
  reads : array [0..READ_STAGES - 1] of read_r;
  outputs : array [0..OUT_DEPTH - 1] of output_r;
  output_count : 0..OUT_DEPTH;

-- Helpers

-- Rows of the last bank held by other contexts for the whole run
function held(s : slot_t) : boolean;
begin
  return s / ROWS = BANKS - 1 & s % ROWS < HELD_ROWS;
end;

function bank_of(s : slot_t) : bank_t;
begin
  return s / ROWS;
end;

function row_of(s : slot_t) : row_t;
begin
  return s % ROWS;
end;

function action_queue(a : action_t) : queue_t;
begin
  return (a - 1) / 4;
end;

function action_fault(a : action_t) : boolean;
begin
  return ((a - 1) / 2) % 2 = 1;
end;

function action_last(a : action_t) : boolean;
begin
  return (a - 1) % 2 = 1;
end;

function find_context(q : queue_t) : context_or_none_t;
begin
  for c : context_t do
    if contexts[c].live & contexts[c].queue = q then
      return c;
    end;
  end;
  return CONTEXTS;
end;

function free_context() : context_or_none_t;
begin
  for c : context_t do
    if !contexts[c].live then
      return c;
    end;
  end;
  return CONTEXTS;
end;

function free_rows(b : bank_t) : 0..ROWS;
var n : 0..ROWS;
begin
  n := 0;
  for r : row_t do
    if !slots[b * ROWS + r].owned then
      n := n + 1;
    end;
  end;
  return n;
end;

function first_free_row(b : bank_t) : slot_t;
begin
  for r : row_t do
    if !slots[b * ROWS + r].owned then
      return b * ROWS + r;
    end;
  end;
  error "allocation stage finds no free row in a claimed bank";
end;

function fault_outstanding(q : queue_t) : boolean;
begin
  for f : flit_t do
    if flits[f].state != UNSENT & flits[f].state != DELIVERED then
      if flits[f].queue = q & flits[f].pending then
        return true;
      end;
    end;
  end;
  return false;
end;

function reads_in_flight() : 0..READ_STAGES;
var n : 0..READ_STAGES;
begin
  n := 0;
  for i : 0..READ_STAGES - 1 do
    if reads[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Environment

function port_open_after(p : port_t; a : action_t) : boolean;
begin
  if a = 0 then
    return packet_queue[p] != QUEUES;
  end;
  return !action_last(a);
end;

function quiet_action(p : port_t) : action_t;
begin
  if packet_queue[p] != QUEUES & ready[p] then
    return packet_queue[p] * 4 + 2;
  end;
  return 0;
end;

function quiet_resolve() : queue_or_none_t;
begin
  for q : queue_t do
    if fault_outstanding(q) then
      return q;
    end;
  end;
  return QUEUES;
end;

function port_allowed(p : port_t; a : action_t) : boolean;
begin
  if quiet then
    return a = quiet_action(p);
  end;
  if a = 0 then
    return true;
  end;
  if !ready[p] then
    return false;
  end;
  if packet_queue[p] != QUEUES then
    return packet_queue[p] = action_queue(a) & (action_last(a) | packet_flits[p] + 1 < MAX_PACKET);
  end;
  return true;
end;

function ports_allowed(a : action_t; b : action_t) : boolean;
var need : 0..4;
var open_a : queue_or_none_t;
begin
  if quiet then
    return true;
  end;

  -- Keep one flit of the budget for the end of every packet left open
  need := 0;
  if a != 0 then need := need + 1; end;
  if b != 0 then need := need + 1; end;
  if port_open_after(0, a) then need := need + 1; end;
  if port_open_after(1, b) then need := need + 1; end;
  if sent + need > FLITS then
    return false;
  end;

  -- Keep each queue's stream in order: a new packet may not start while one of its queue is open
  if a != 0 & packet_queue[0] = QUEUES then
    if packet_queue[1] = action_queue(a) then
      return false;
    end;
  end;
  if b != 0 & packet_queue[1] = QUEUES then
    open_a := packet_queue[0];
    if a != 0 then
      if action_last(a) then
        open_a := QUEUES;
      else
        open_a := action_queue(a);
      end;
    end;
    if open_a = action_queue(b) then
      return false;
    end;
  end;
  return true;
end;

function resolve_allowed(r : queue_or_none_t; a : action_t; b : action_t) : boolean;
begin
  if quiet then
    return r = quiet_resolve();
  end;
  if r = QUEUES then
    return true;
  end;
  return fault_outstanding(r)
         | (a != 0 & action_queue(a) = r & action_fault(a))
         | (b != 0 & action_queue(b) = r & action_fault(b));
end;

-- Host side: every earlier flit of the queue has reached the host or was refused
procedure deliver(f : flit_t);
begin
  for g : flit_t do
    if g < f & flits[g].state != UNSENT then
      if flits[g].queue = flits[f].queue & flits[g].state != DELIVERED & flits[g].state != REFUSED then
        error "host receives a flit ahead of an earlier flit of its queue";
      end;
    end;
  end;
  if flits[f].state = DELIVERED then
    error "host receives a flit twice";
  end;
  flits[f].state := DELIVERED;
  undefine flits[f].context;
  undefine flits[f].index;
  undefine flits[f].slot;
  undefine flits[f].next;
  undefine flits[f].pending;
end;

procedure refuse(f : flit_t);
begin
  refusing[flits[f].port][flits[f].queue] := !flits[f].last;
  flits[f].state := REFUSED;
  undefine flits[f].last;
end;

procedure remove_from_order(x : context_t);
var found : boolean;
begin
  found := false;
  for i : 0..CONTEXTS - 1 do
    if i < order_count then
      if order[i] = x then
        found := true;
      end;
      if found & i + 1 < order_count then
        order[i] := order[i + 1];
      end;
    end;
  end;
  assert found "context missing from the drain order";
  order_count := order_count - 1;
  undefine order[order_count];
  contexts[x].queued := false;
end;

-- Lookup: one read-modify-write of the context table per flit, port A first

function free_unreserved(claimed : 0..4) : 0..SLOTS;
var n : 0..SLOTS;
var r : 0..CONTEXTS * RESERVE;
begin
  n := 0;
  r := 0;
  for s : slot_t do
    if !slots[s].owned then
      n := n + 1;
    end;
  end;
  for c : context_t do
    if contexts[c].live & contexts[c].open then
      r := r + contexts[c].reserve;
    end;
  end;
  assert r + claimed <= n "reservations exceed the free slots";
  return n - claimed - r;
end;

-- Lane l of context c takes bank (c + l) mod BANKS, else the next bank with a row left
function choose_bank(c : context_t; l : lane_t; var claims : array [bank_t] of 0..4) : bank_or_none_t;
var b : bank_t;
begin
  for k : bank_t do
    b := (c + l + k) % BANKS;
    if free_rows(b) > claims[b] then
      return b;
    end;
  end;
  return BANKS;
end;

procedure decide(p : port_t;
                 var claims : array [bank_t] of 0..4;
                 var spent : array [bank_t] of 0..2;
                 var waits : boolean);
var f : flit_t;
var q : queue_t;
var c : context_or_none_t;
var fault : boolean;
var opens : boolean;
var i : count_t;
var l : lane_t;
var own : boolean;
var own_bank : bank_or_none_t;
var credit_bank : bank_t;
var tail_bank : bank_or_none_t;
var total : 0..4;
begin
  waits := false;
  f := lookup[p];
  q := flits[f].queue;
  fault := flits[f].pending;
  c := find_context(q);
  opens := false;
  total := 0;
  for b : bank_t do
    total := total + claims[b];
  end;

  if refusing[p][q] then
    refuse(f);
    response[p][0] := f;
    return;
  end;
  if c = CONTEXTS & !fault then
    flits[f].state := DIRECT;
    undefine flits[f].last;
    response[p][0] := f;
    return;
  end;
  if c = CONTEXTS then
    c := free_context();
    opens := true;
  end;
  if c = CONTEXTS then
    refuse(f);
    response[p][0] := f;
    return;
  end;
  if (opens | !contexts[c].open) & free_unreserved(total) < RESERVE then
    refuse(f);
    response[p][0] := f;
    return;
  end;

  -- Find the bank of the flit's slot and its credit
  if opens then
    i := 0;
    own := true;
  else
    i := contexts[c].count;
    if BUG_COUNT_FOR_OWN then
      own := i < LANES;
    else
      own := !contexts[c].primed;
    end;
  end;
  l := i % LANES;
  if own then
    own_bank := choose_bank(c, l, claims);
    if own_bank = BANKS then
      error "no free slot for a parked flit";
    end;
    credit_bank := own_bank;
    if BUG_CREDIT_BEFORE_FALLBACK then
      credit_bank := (c + l) % BANKS;
    end;
    claims[own_bank] := claims[own_bank] + 1;
  else
    if isundefined(contexts[c].tail_bank[l]) then
      error "lookup finds no slot allocated for the flit";
    end;
    credit_bank := contexts[c].tail_bank[l];
  end;

  -- Wait in the lookup stage while the bank has no credit
  if credits[credit_bank] <= spent[credit_bank] then
    if own then
      claims[own_bank] := claims[own_bank] - 1;
    end;
    waits := true;
    return;
  end;
  spent[credit_bank] := spent[credit_bank] + 1;

  tail_bank := choose_bank(c, l, claims);
  if tail_bank = BANKS then
    error "no free slot for the lane's next flit";
  end;
  claims[tail_bank] := claims[tail_bank] + 1;

  -- Update the context
  if opens then
    undefine contexts[c];
    contexts[c].live := true;
    contexts[c].queue := q;
    contexts[c].count := 0;
    contexts[c].issued := 0;
    contexts[c].accepted := 0;
    contexts[c].limit := 0;
    contexts[c].resolved := false;
    contexts[c].open := false;
    contexts[c].primed := false;
    contexts[c].queued := false;
    contexts[c].reserve := 0;
    for k : lane_t do
      contexts[c].link_out[k] := false;
    end;
  end;
  if !contexts[c].open then
    contexts[c].open := true;
    contexts[c].reserve := RESERVE;
  end;
  if own then
    assert contexts[c].reserve >= 2 "packet allocates beyond its reservation";
    contexts[c].reserve := contexts[c].reserve - 2;
  else
    assert contexts[c].reserve >= 1 "packet allocates beyond its reservation";
    contexts[c].reserve := contexts[c].reserve - 1;
  end;
  contexts[c].tail_bank[l] := tail_bank;
  contexts[c].count := (i + 1) % WRAP;
  if i = LANES - 1 then
    contexts[c].primed := true;
  end;
  if fault then
    contexts[c].resolved := false;
  elsif contexts[c].resolved then
    contexts[c].limit := (contexts[c].limit + 1) % WRAP;
  end;
  if flits[f].last then
    contexts[c].open := false;
    contexts[c].reserve := 0;
  end;

  flits[f].state := PARKED;
  flits[f].context := c;
  flits[f].index := i;
  undefine flits[f].last;
  response[p][0] := f;

  allocation[p].flit := f;
  allocation[p].context := c;
  allocation[p].lane := l;
  allocation[p].own := own;
  if own then
    allocation[p].own_bank := own_bank;
  end;
  allocation[p].credit_bank := credit_bank;
  allocation[p].tail_bank := tail_bank;
end;

-- One clock cycle

procedure clock(a : action_t; b : action_t; r : queue_or_none_t; d : boolean);
var issue : read_r;
var c : context_t;
var l : lane_t;
var s : slot_t;
var t : slot_t;
var f : flit_t;
var pulse : array [bank_t] of boolean;
var sram_busy : array [bank_t] of boolean;
var freed : array [slot_t] of boolean;
var claims : array [bank_t] of 0..4;
var spent : array [bank_t] of 0..2;
var done : array [port_t] of boolean;
var waits : boolean;
var pending : boolean;
var newest : flit_or_none_t;
var input : array [port_t] of action_t;
var newest_id : array [port_t] of flit_or_none_t;
var match : context_or_none_t;
var count_before : array [context_t] of count_t;
var k : 0..ARRIVAL;
begin
  for x : bank_t do
    pulse[x] := retire[x];
    sram_busy[x] := false;
    claims[x] := 0;
    spent[x] := 0;
  end;
  for x : slot_t do
    freed[x] := false;
  end;
  input[0] := a;
  input[1] := b;

  -- Decide the drain issue from the registered table
  undefine issue;
  issue.valid := false;
  if order_count > 0 then
    c := order[0];
    l := contexts[c].issued % LANES;
    if contexts[c].issued != contexts[c].limit & !contexts[c].link_out[l]
       & reads_in_flight() + output_count < OUT_DEPTH then
      if !isundefined(contexts[c].head[l]) then
        issue.valid := true;
        issue.slot := contexts[c].head[l];
        issue.context := c;
        issue.index := contexts[c].issued;
        undefine contexts[c].head[l];
        contexts[c].link_out[l] := true;
        contexts[c].issued := (contexts[c].issued + 1) % WRAP;
      elsif PLAN_HEAD_EARLY then
        error "drain issues a read before the lane slot field of the flit is written";
      end;
    end;
  end;

  -- Accept at the drain port
  if output_count > 0 & d then
    f := outputs[0].flit;
    c := outputs[0].context;
    if !contexts[c].live | flits[f].state != READ | flits[f].context != c
       | flits[f].index != outputs[0].index | contexts[c].queue != flits[f].queue then
      error "drained flit is not the one parked there";
    end;
    deliver(f);
    contexts[c].accepted := (contexts[c].accepted + 1) % WRAP;
    for i : 0..OUT_DEPTH - 1 do
      if i + 1 < output_count then
        outputs[i] := outputs[i + 1];
      end;
    end;
    output_count := output_count - 1;
    undefine outputs[output_count];
  end;

  -- Return stage: link back at the sequencer, flit into the output FIFO
  if reads[READ_STAGES - 1].valid then
    f := reads[READ_STAGES - 1].flit;
    c := reads[READ_STAGES - 1].context;
    if !contexts[c].live then
      error "read returns to a closed context";
    end;
    if flits[f].index != reads[READ_STAGES - 1].index then
      error "link sequence number differs from the read";
    end;
    l := reads[READ_STAGES - 1].index % LANES;
    contexts[c].head[l] := flits[f].next;
    contexts[c].link_out[l] := false;
    assert output_count < OUT_DEPTH "drain output FIFO overflow";
    outputs[output_count].flit := f;
    outputs[output_count].context := c;
    outputs[output_count].index := reads[READ_STAGES - 1].index;
    output_count := output_count + 1;
  end;

  -- SRAM read: the newest buffered write of the row wins over the SRAM
  if reads[2].valid then
    s := reads[2].slot;
    sram_busy[bank_of(s)] := true;
    newest := FLITS;
    for i : 0..WB_DEPTH - 1 do
      if i < buffers[bank_of(s)].count then
        if buffers[bank_of(s)].row[i] = row_of(s) then
          newest := buffers[bank_of(s)].flit[i];
        end;
      end;
    end;
    if newest = FLITS then
      newest := slots[s].sram;
    end;
    if newest = FLITS then
      error "read of a slot that holds no flit";
    end;
    f := newest;
    if flits[f].state != PARKED | flits[f].slot != s then
      error "read returns a flit that is not parked in the slot";
    end;
    reads[2].flit := f;
    flits[f].state := READ;
    undefine flits[f].slot;
    freed[s] := true;
  end;

  -- Shift the read pipeline
  for i := READ_STAGES - 1 to 1 by -1 do
    reads[i] := reads[i - 1];
  end;
  reads[0] := issue;

  -- Banks: retire one buffered write when the SRAM is idle, then take the new writes
  for x : bank_t do
    retire[x] := false;
    if !sram_busy[x] & buffers[x].count > 0 then
      s := x * ROWS + buffers[x].row[0];
      if slots[s].owned then
        slots[s].sram := buffers[x].flit[0];
      end;
      for i : 0..WB_DEPTH - 1 do
        if i + 1 < buffers[x].count then
          buffers[x].row[i] := buffers[x].row[i + 1];
          buffers[x].flit[i] := buffers[x].flit[i + 1];
        end;
      end;
      buffers[x].count := buffers[x].count - 1;
      undefine buffers[x].row[buffers[x].count];
      undefine buffers[x].flit[buffers[x].count];
      retire[x] := true;
    end;
  end;
  for p : port_t do
    if write_command[p].flit != FLITS then
      s := write_command[p].slot;
      if buffers[bank_of(s)].count >= WB_DEPTH then
        error "write buffer overflow";
      end;
      buffers[bank_of(s)].row[buffers[bank_of(s)].count] := row_of(s);
      buffers[bank_of(s)].flit[buffers[bank_of(s)].count] := write_command[p].flit;
      buffers[bank_of(s)].count := buffers[bank_of(s)].count + 1;
    end;
    undefine write_command[p];
    write_command[p].flit := FLITS;
  end;

  -- Allocation stage: take the rows claimed last cycle and write the lane slot fields
  for p : port_t do
    if allocation[p].flit != FLITS then
      f := allocation[p].flit;
      c := allocation[p].context;
      l := allocation[p].lane;
      if allocation[p].own then
        s := first_free_row(allocation[p].own_bank);
        slots[s].owned := true;
        contexts[c].head[l] := s;
      else
        s := contexts[c].tail[l];
      end;
      if bank_of(s) != allocation[p].credit_bank then
        error "write goes to a bank whose credit was not spent";
      end;
      t := first_free_row(allocation[p].tail_bank);
      slots[t].owned := true;
      contexts[c].tail[l] := t;
      flits[f].slot := s;
      flits[f].next := t;
      write_command[p].flit := f;
      write_command[p].slot := s;
    end;
    undefine allocation[p];
    allocation[p].flit := FLITS;
  end;

  -- Responses at the west edge, in transfer order on each port
  for p : port_t do
    if response[p][RESPONSE - 1] != FLITS then
      f := response[p][RESPONSE - 1];
      for g : flit_t do
        if g < f & flits[g].state != UNSENT then
          if !flits[g].answered & flits[g].port = p then
            error "response out of transfer order";
          end;
        end;
      end;
      if flits[f].answered then
        error "second response to one flit";
      end;
      flits[f].answered := true;
      undefine flits[f].port;
      if flits[f].state = DIRECT then
        deliver(f);
      end;
    end;
    for i := RESPONSE - 1 to 1 by -1 do
      response[p][i] := response[p][i - 1];
    end;
    response[p][0] := FLITS;
  end;

  -- Lookup stage for both ports, then the resolve of this cycle
  for x : context_t do
    if contexts[x].live then
      count_before[x] := contexts[x].count;
    else
      undefine count_before[x];
    end;
  end;
  for p : port_t do
    done[p] := lookup[p] = FLITS;
  end;
  for p : port_t do
    if lookup[p] != FLITS then
      if PLAN_PORT_WAIT | p = 0 | done[0] then
        decide(p, claims, spent, waits);
        done[p] := !waits;
      end;
    end;
  end;
  if resolve_2 != QUEUES then
    match := find_context(resolve_2);
    if match != CONTEXTS then
      contexts[match].resolved := true;
      if BUG_LIMIT_BEFORE_PARKS & !isundefined(count_before[match]) then
        contexts[match].limit := count_before[match];
      else
        contexts[match].limit := contexts[match].count;
      end;
    end;
  end;

  -- Close a context once every parked flit is accepted and no flit of its queue is in the lookup stage
  for x : context_t do
    if contexts[x].live then
      pending := false;
      for p : port_t do
        if lookup[p] != FLITS then
          if flits[lookup[p]].queue = contexts[x].queue then
            pending := true;
          end;
        end;
      end;
      if contexts[x].resolved & !contexts[x].open & !pending
         & (contexts[x].accepted = contexts[x].count
            | (BUG_CLOSE_AT_ISSUE & contexts[x].issued = contexts[x].count)) then
        for i : 0..READ_STAGES - 1 do
          if reads[i].valid & reads[i].context = x & !BUG_CLOSE_AT_ISSUE then
            error "context closes with a flit in the return pipeline";
          end;
        end;
        assert contexts[x].issued = contexts[x].count & contexts[x].limit = contexts[x].count
          "closing context still has reads to issue";
        for k2 : lane_t do
          if !isundefined(contexts[x].tail[k2]) then
            freed[contexts[x].tail[k2]] := true;
          end;
        end;
        if contexts[x].queued then
          remove_from_order(x);
        end;
        undefine contexts[x];
        contexts[x].live := false;
      end;
    end;
  end;

  -- Return credits, free slots
  for x : bank_t do
    if pulse[x] then
      credits[x] := credits[x] + 1;
    end;
    credits[x] := credits[x] - spent[x];
  end;
  for x : slot_t do
    if freed[x] then
      if !slots[x].owned then
        error "slot freed twice";
      end;
      undefine slots[x];
      slots[x].owned := false;
      slots[x].sram := FLITS;
    end;
  end;

  -- Keep the drain order: contexts join at the back when they become drainable
  for x : context_t do
    if contexts[x].live then
      if contexts[x].queued & contexts[x].limit = contexts[x].issued then
        remove_from_order(x);
      end;
    end;
  end;
  for x : context_t do
    if contexts[x].live then
      if !contexts[x].queued & contexts[x].limit != contexts[x].issued then
        order[order_count] := x;
        order_count := order_count + 1;
        contexts[x].queued := true;
      end;
    end;
  end;

  -- Advance the arrival stage into the lookup stage
  if PLAN_PORT_WAIT then
    for p : port_t do
      if done[p] then
        if arrival_count[p] > 0 then
          lookup[p] := arrival[p][0];
          for i : 0..ARRIVAL - 1 do
            if i + 1 < ARRIVAL then
              arrival[p][i] := arrival[p][i + 1];
            end;
          end;
          arrival_count[p] := arrival_count[p] - 1;
          arrival[p][arrival_count[p]] := FLITS;
        else
          lookup[p] := FLITS;
        end;
      end;
    end;
  else
    -- Both ports move together so that a lookup cycle holds flits of one transfer cycle
    for p : port_t do
      if done[p] then
        lookup[p] := FLITS;
      end;
    end;
    if done[0] & done[1] & arrival_count[0] > 0 then
      for p : port_t do
        lookup[p] := arrival[p][0];
        for i : 0..ARRIVAL - 1 do
          if i + 1 < ARRIVAL then
            arrival[p][i] := arrival[p][i + 1];
          end;
        end;
        arrival_count[p] := arrival_count[p] - 1;
        arrival[p][arrival_count[p]] := FLITS;
      end;
    end;
  end;

  -- Resolve pipeline; the resolve covers every flit of its queue not parked yet
  resolve_2 := resolve_1;
  resolve_1 := r;
  if r != QUEUES then
    for g : flit_t do
      if flits[g].state != UNSENT & flits[g].state != DELIVERED then
        if flits[g].queue = r then
          flits[g].pending := false;
        end;
      end;
    end;
  end;

  -- Transfers at the arrival ports
  for p : port_t do
    newest_id[p] := FLITS;
    if input[p] != 0 then
      f := sent;
      newest_id[p] := f;
      sent := sent + 1;
      flits[f].state := ARRIVING;
      flits[f].queue := action_queue(input[p]);
      flits[f].port := p;
      flits[f].pending := action_fault(input[p]) & r != flits[f].queue;
      flits[f].last := action_last(input[p]);
      flits[f].answered := false;
      if flits[f].last then
        packet_queue[p] := QUEUES;
        packet_flits[p] := 0;
      else
        packet_queue[p] := flits[f].queue;
        packet_flits[p] := packet_flits[p] + 1;
      end;
    end;
  end;
  if PLAN_PORT_WAIT then
    for p : port_t do
      if input[p] != 0 then
        if arrival_count[p] >= ARRIVAL then
          error "arrival stage overflow";
        end;
        arrival[p][arrival_count[p]] := newest_id[p];
        arrival_count[p] := arrival_count[p] + 1;
      end;
    end;
  elsif a != 0 | b != 0 then
    if arrival_count[0] >= ARRIVAL then
      error "arrival stage overflow";
    end;
    k := arrival_count[0];
    for p : port_t do
      arrival[p][k] := newest_id[p];
      arrival_count[p] := k + 1;
    end;
  end;

  -- Registered ready: the skid buffer must hold every flit that can still arrive
  if PLAN_PORT_WAIT then
    for p : port_t do
      ready[p] := arrival_count[p] < ARRIVAL;
    end;
  else
    for p : port_t do
      ready[p] := arrival_count[0] < ARRIVAL;
    end;
  end;
end;

procedure reset();
begin
  for f : flit_t do
    undefine flits[f];
    flits[f].state := UNSENT;
  end;
  sent := 0;
  quiet := false;
  for p : port_t do
    packet_queue[p] := QUEUES;
    packet_flits[p] := 0;
    for q : queue_t do
      refusing[p][q] := false;
    end;
    ready[p] := true;
    for i : 0..ARRIVAL - 1 do
      arrival[p][i] := FLITS;
    end;
    arrival_count[p] := 0;
    lookup[p] := FLITS;
    for i : 0..RESPONSE - 1 do
      response[p][i] := FLITS;
    end;
    undefine allocation[p];
    allocation[p].flit := FLITS;
    undefine write_command[p];
    write_command[p].flit := FLITS;
  end;
  resolve_1 := QUEUES;
  resolve_2 := QUEUES;
  for c : context_t do
    undefine contexts[c];
    contexts[c].live := false;
  end;
  undefine order;
  order_count := 0;
  for s : slot_t do
    slots[s].owned := held(s);
    slots[s].sram := FLITS;
  end;
  for x : bank_t do
    undefine buffers[x];
    buffers[x].count := 0;
    credits[x] := WB_DEPTH;
    retire[x] := false;
  end;
  for i : 0..READ_STAGES - 1 do
    undefine reads[i];
    reads[i].valid := false;
  end;
  undefine outputs;
  output_count := 0;
end;

startstate "reset"
begin
  reset();
end;

ruleset a : action_t; b : action_t; r : queue_or_none_t; d : boolean do
  rule "clock"
    (d | (output_count > 0 & !quiet))
    & port_allowed(0, a) & port_allowed(1, b)
    & ports_allowed(a, b) & resolve_allowed(r, a, b)
  ==>
  begin
    clock(a, b, r, d);
  end;
end;

rule "receive pipeline stops new packets"
  !quiet
==>
begin
  quiet := true;
end;

-- Properties

function holders(s : slot_t) : 0..CONTEXTS * LANES + FLITS;
var n : 0..CONTEXTS * LANES + FLITS;
begin
  n := 0;
  for c : context_t do
    if contexts[c].live then
      for l : lane_t do
        if !isundefined(contexts[c].tail[l]) then
          if contexts[c].tail[l] = s then
            n := n + 1;
          end;
        end;
      end;
    end;
  end;
  if held(s) then
    n := n + 1;
  end;
  for f : flit_t do
    if flits[f].state = PARKED then
      if !isundefined(flits[f].slot) then
        if flits[f].slot = s then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "a slot has at most one owner, and an owned slot is allocated"
  forall s : slot_t do
    holders(s) <= 1 & ((holders(s) = 1) = slots[s].owned)
  end;

function writes_to(x : bank_t) : 0..4;
var n : 0..4;
begin
  n := 0;
  for p : port_t do
    if allocation[p].flit != FLITS then
      if allocation[p].credit_bank = x then
        n := n + 1;
      end;
    end;
    if write_command[p].flit != FLITS then
      if bank_of(write_command[p].slot) = x then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function retire_count(x : bank_t) : 0..1;
begin
  if retire[x] then
    return 1;
  end;
  return 0;
end;

invariant "write credits are never lost"
  forall x : bank_t do
    credits[x] + writes_to(x) + buffers[x].count + retire_count(x) = WB_DEPTH
  end;

function in_flight(c : context_t) : 0..FLITS;
var n : 0..FLITS;
begin
  n := 0;
  for f : flit_t do
    if flits[f].state = PARKED | flits[f].state = READ then
      if flits[f].context = c then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- The wrapping counts are exact only while a context holds fewer than WRAP flits
invariant "model size: flits in flight per context stay below the count wrap"
  forall c : context_t do
    in_flight(c) < WRAP
  end;

function all_done() : boolean;
begin
  if !quiet | output_count != 0 | order_count != 0 | resolve_1 != QUEUES | resolve_2 != QUEUES then
    return false;
  end;
  for f : flit_t do
    if flits[f].state != UNSENT then
      if (flits[f].state != DELIVERED & flits[f].state != REFUSED) | !flits[f].answered then
        return false;
      end;
    end;
  end;
  for c : context_t do
    if contexts[c].live then
      return false;
    end;
  end;
  for s : slot_t do
    if slots[s].owned != held(s) then
      return false;
    end;
  end;
  for x : bank_t do
    if credits[x] != WB_DEPTH then
      return false;
    end;
  end;
  return true;
end;

-- After new packets stop, the drain must reach the idle state; any other fixed point is reported as a deadlock
rule "restart once everything has drained"
  all_done()
==>
begin
  reset();
end;
