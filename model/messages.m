-- Parking protocol, messages

const
  QUEUES : 2;
  CONTEXTS : 2;
  BANKS : 2;
  ROWS : 3;
  LANES : 2;
  MAX_PACKET : 2;
  FLITS : 4;
  OUT_DEPTH : 2;
  OFFSET_ERRORS : true;

  SLOTS : BANKS * ROWS;
  RESERVE : MAX_PACKET + LANES;
  ENTRIES : FLITS + FLITS;
  COMMANDS : OUT_DEPTH + CONTEXTS * LANES;

  -- deliberate bugs, set one at a time by the makefile
  BUG_CLOSE_AT_ISSUE : false;
  BUG_NO_COVER : false;

type
  queue_t : scalarset(QUEUES);
  context_t : 0..CONTEXTS - 1;
  context_or_none_t : 0..CONTEXTS;
  bank_t : 0..BANKS - 1;
  slot_t : 0..SLOTS - 1;
  slot_or_none_t : 0..SLOTS;
  lane_t : 0..LANES - 1;
  flit_t : 0..FLITS - 1;
  count_t : 0..FLITS;
  port_t : enum { PORT_A, PORT_B };

  flit_state_t : enum { UNSENT, ARRIVING, PARKED, READ, DELIVERED, REFUSED };
  flit_r : record
    state : flit_state_t;
    queue : queue_t;
    port : port_t;
    fault : boolean;
    last : boolean;
    bad_offset : boolean;
    covered : boolean;
    cleared : boolean;
    context : context_t;
    index : count_t;
    slot : slot_t;
  end;

  entry_kind_t : enum { E_FLIT, E_RESOLVE };
  entry_r : record
    kind : entry_kind_t;
    flit : flit_t;
    queue : queue_t;
  end;

  command_kind_t : enum { C_READ, C_FREE };
  command_r : record
    kind : command_kind_t;
    slot : slot_t;
    context : context_t;
    index : count_t;
  end;

  output_r : record
    flit : flit_t;
    context : context_t;
    index : count_t;
  end;

  slot_state_t : enum { FREE, TAIL, FULL, FREEING };
  slot_r : record
    state : slot_state_t;
    context : context_t;
    flit : flit_t;
    next : slot_t;
    index : count_t;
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
    queued : boolean;
    reserve : 0..RESERVE;
    tail : array [lane_t] of slot_t;
    head : array [lane_t] of slot_t;
  end;

var
  flits : array [flit_t] of flit_r;
  sent : count_t;
  quiet : boolean;
  offset_error_used : boolean;
  packet_queue : array [port_t] of queue_t;
  packet_flits : array [port_t] of 0..MAX_PACKET;
  queue_busy : array [queue_t] of boolean;
  refusing : array [port_t] of array [queue_t] of boolean;

  entries : array [0..ENTRIES - 1] of entry_r;
  entry_count : 0..ENTRIES;

  contexts : array [context_t] of context_r;
  order : array [context_t] of context_t;
  order_count : 0..CONTEXTS;
  slots : array [slot_t] of slot_r;

  commands : array [0..COMMANDS - 1] of command_r;
  command_count : 0..COMMANDS;
  reads_in_flight : 0..OUT_DEPTH;
  outputs : array [0..OUT_DEPTH - 1] of output_r;
  output_count : 0..OUT_DEPTH;

-- Helpers

function bank_of(s : slot_t) : bank_t;
begin
  return s / ROWS;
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

function free_unreserved() : 0..SLOTS;
var n : 0..SLOTS;
var r : 0..CONTEXTS * RESERVE;
begin
  n := 0;
  r := 0;
  for s : slot_t do
    if slots[s].state = FREE then
      n := n + 1;
    end;
  end;
  for c : context_t do
    if contexts[c].live & contexts[c].open then
      r := r + contexts[c].reserve;
    end;
  end;
  assert r <= n "reservations exceed the free slots";
  return n - r;
end;

-- Lane l of context c takes its slot from bank (c + l) mod BANKS, else the next bank with a free slot
function choose_slot(c : context_t; l : lane_t) : slot_or_none_t;
var b : bank_t;
begin
  for k : bank_t do
    b := (c + l + k) % BANKS;
    for r : 0..ROWS - 1 do
      if slots[b * ROWS + r].state = FREE then
        return b * ROWS + r;
      end;
    end;
  end;
  return SLOTS;
end;

procedure take_slot(c : context_t; l : lane_t; var s : slot_t);
var t : slot_or_none_t;
begin
  t := choose_slot(c, l);
  if t = SLOTS then
    error "no free slot for a parked flit";
  end;
  s := t;
  slots[s].state := TAIL;
  slots[s].context := c;
  assert contexts[c].reserve > 0 "packet allocates beyond its reservation";
  contexts[c].reserve := contexts[c].reserve - 1;
end;

procedure send_command(k : command_kind_t; s : slot_t; c : context_t; i : count_t);
begin
  assert command_count < COMMANDS "bank command channel overflow";
  undefine commands[command_count];
  commands[command_count].kind := k;
  commands[command_count].slot := s;
  commands[command_count].context := c;
  if k = C_READ then
    commands[command_count].index := i;
  end;
  command_count := command_count + 1;
end;

procedure pop_command();
begin
  for i : 0..COMMANDS - 1 do
    if i + 1 < command_count then
      commands[i] := commands[i + 1];
    end;
  end;
  command_count := command_count - 1;
  undefine commands[command_count];
end;

procedure remove_entry(k : 0..ENTRIES - 1);
begin
  for i : 0..ENTRIES - 1 do
    if i >= k & i + 1 < entry_count then
      entries[i] := entries[i + 1];
    end;
  end;
  entry_count := entry_count - 1;
  undefine entries[entry_count];
end;

procedure make_drainable(c : context_t);
begin
  if contexts[c].limit != contexts[c].issued & !contexts[c].queued then
    order[order_count] := c;
    order_count := order_count + 1;
    contexts[c].queued := true;
  end;
end;

-- Host side: every earlier flit of the queue has reached the host or was refused
procedure deliver(f : flit_t);
var q : queue_t;
begin
  q := flits[f].queue;
  for g : flit_t do
    if g < f & flits[g].state != UNSENT then
      if flits[g].queue = q & flits[g].state != DELIVERED & flits[g].state != REFUSED then
        error "host receives a flit ahead of an earlier flit of its queue";
      end;
    end;
  end;
  if flits[f].state = DELIVERED then
    error "host receives a flit twice";
  end;
  flits[f].state := DELIVERED;
  undefine flits[f].port;
  undefine flits[f].last;
  undefine flits[f].bad_offset;
  undefine flits[f].covered;
  undefine flits[f].context;
  undefine flits[f].index;
  undefine flits[f].slot;
  undefine flits[f].fault;
  undefine flits[f].cleared;
end;

procedure refuse(f : flit_t);
var p : port_t;
begin
  p := flits[f].port;
  refusing[p][flits[f].queue] := !flits[f].last;
  flits[f].state := REFUSED;
  undefine flits[f].port;
  undefine flits[f].last;
  undefine flits[f].bad_offset;
  undefine flits[f].covered;
end;

procedure park(c : context_t; f : flit_t; fault : boolean);
var i : count_t;
var l : lane_t;
var s : slot_t;
var t : slot_t;
begin
  i := contexts[c].count;
  l := i % LANES;
  if !contexts[c].open then
    contexts[c].open := true;
    contexts[c].reserve := RESERVE;
  end;

  -- Take the own slot for the first flits of a lane, then the slot of flit i + LANES
  if i < LANES then
    take_slot(c, l, s);
    contexts[c].head[l] := s;
  else
    s := contexts[c].tail[l];
  end;
  take_slot(c, l, t);
  contexts[c].tail[l] := t;

  -- Write data and link entry into the own or tail slot
  if !(slots[s].state = TAIL & slots[s].context = c) then
    error "park writes a slot that is not the context's unwritten slot";
  end;
  slots[s].state := FULL;
  slots[s].flit := f;
  slots[s].next := t;
  slots[s].index := i;

  flits[f].state := PARKED;
  flits[f].context := c;
  flits[f].index := i;
  flits[f].slot := s;
  undefine flits[f].covered;

  contexts[c].count := i + 1;
  if fault then
    contexts[c].resolved := false;
  elsif contexts[c].resolved then
    contexts[c].limit := contexts[c].limit + 1;
    make_drainable(c);
  end;
  if flits[f].last then
    contexts[c].open := false;
    contexts[c].reserve := 0;
  end;
end;

procedure lookup(f : flit_t);
var q : queue_t;
var p : port_t;
var c : context_or_none_t;
var fault : boolean;
begin
  q := flits[f].queue;
  p := flits[f].port;
  fault := flits[f].fault & !flits[f].covered;
  c := find_context(q);
  if refusing[p][q] then
    refuse(f);
  elsif c != CONTEXTS then
    if flits[f].bad_offset then
      -- Cut the open packet: the rest of it on this port is refused
      if contexts[c].open then
        contexts[c].open := false;
        contexts[c].reserve := 0;
      end;
      refuse(f);
    elsif !contexts[c].open & free_unreserved() < RESERVE then
      refuse(f);
    else
      park(c, f, fault);
    end;
  elsif fault then
    c := free_context();
    if c = CONTEXTS | free_unreserved() < RESERVE then
      refuse(f);
    else
      undefine contexts[c];
      contexts[c].live := true;
      contexts[c].queue := q;
      contexts[c].count := 0;
      contexts[c].issued := 0;
      contexts[c].accepted := 0;
      contexts[c].limit := 0;
      contexts[c].resolved := false;
      contexts[c].open := false;
      contexts[c].queued := false;
      contexts[c].reserve := 0;
      park(c, f, fault);
    end;
  else
    deliver(f);
  end;
end;

function fault_outstanding(q : queue_t) : boolean;
begin
  for f : flit_t do
    if flits[f].state != UNSENT & flits[f].state != DELIVERED then
      if flits[f].queue = q & flits[f].fault & !flits[f].cleared then
        return true;
      end;
    end;
  end;
  return false;
end;

function can_issue() : boolean;
var c : context_t;
begin
  if order_count = 0 | reads_in_flight + output_count >= OUT_DEPTH then
    return false;
  end;
  c := order[0];
  return !isundefined(contexts[c].head[contexts[c].issued % LANES]);
end;

startstate "reset"
begin
  for f : flit_t do
    undefine flits[f];
    flits[f].state := UNSENT;
  end;
  sent := 0;
  quiet := false;
  offset_error_used := false;
  for p : port_t do
    undefine packet_queue[p];
    packet_flits[p] := 0;
    for q : queue_t do
      refusing[p][q] := false;
    end;
  end;
  for q : queue_t do
    queue_busy[q] := false;
  end;
  undefine entries;
  entry_count := 0;
  for c : context_t do
    undefine contexts[c];
    contexts[c].live := false;
  end;
  undefine order;
  order_count := 0;
  for s : slot_t do
    undefine slots[s];
    slots[s].state := FREE;
  end;
  undefine commands;
  command_count := 0;
  reads_in_flight := 0;
  undefine outputs;
  output_count := 0;
end;

-- Keep one flit of the budget for the end of every open packet
function budget_allows(p : port_t; last : boolean) : boolean;
var need : 0..FLITS + 2;
begin
  need := 1;
  if !last then
    need := need + 1;
  end;
  for o : port_t do
    if o != p & !isundefined(packet_queue[o]) then
      need := need + 1;
    end;
  end;
  return sent + need <= FLITS;
end;

-- Receive pipeline

ruleset p : port_t; q : queue_t; fault : boolean; last : boolean; bad : boolean do
  rule "port: transfer"
    sent < FLITS
    & (!bad | (OFFSET_ERRORS & !offset_error_used))
    & budget_allows(p, last)
    & ((isundefined(packet_queue[p]) & !quiet & !queue_busy[q])
       | (!isundefined(packet_queue[p]) & packet_queue[p] = q & (last | packet_flits[p] + 1 < MAX_PACKET)))
  ==>
  var f : flit_t;
  begin
    f := sent;
    flits[f].state := ARRIVING;
    flits[f].queue := q;
    flits[f].port := p;
    flits[f].fault := fault;
    flits[f].last := last;
    flits[f].bad_offset := bad;
    flits[f].covered := false;
    flits[f].cleared := false;
    entries[entry_count].kind := E_FLIT;
    entries[entry_count].flit := f;
    entry_count := entry_count + 1;
    sent := sent + 1;
    if bad then
      offset_error_used := true;
    end;
    if last then
      undefine packet_queue[p];
      packet_flits[p] := 0;
      queue_busy[q] := false;
    else
      packet_queue[p] := q;
      packet_flits[p] := packet_flits[p] + 1;
      queue_busy[q] := true;
    end;
  end;
end;

rule "port: stop new packets"
  !quiet
==>
begin
  quiet := true;
end;

-- Address translation

ruleset q : queue_t do
  rule "translation: resolve"
    fault_outstanding(q) & entry_count < ENTRIES
  ==>
  begin
    for f : flit_t do
      if flits[f].state != UNSENT & flits[f].state != DELIVERED then
        if flits[f].queue = q & flits[f].fault then
          flits[f].cleared := true;
          if flits[f].state = ARRIVING & !BUG_NO_COVER then
            flits[f].covered := true;
          end;
        end;
      end;
    end;
    entries[entry_count].kind := E_RESOLVE;
    entries[entry_count].queue := q;
    entry_count := entry_count + 1;
  end;
end;

-- Lookup stage

rule "lookup: flit"
  entry_count > 0 & entries[0].kind = E_FLIT
==>
begin
  lookup(entries[0].flit);
  remove_entry(0);
end;

-- A resolve may pass flits transferred before it, never one transferred after it
rule "lookup: resolve"
  exists i : 0..ENTRIES - 1 do i < entry_count & entries[i].kind = E_RESOLVE end
==>
var k : 0..ENTRIES - 1;
var c : context_or_none_t;
var found : boolean;
begin
  found := false;
  for i : 0..ENTRIES - 1 do
    if !found & i < entry_count then
      if entries[i].kind = E_RESOLVE then
        k := i;
        found := true;
      end;
    end;
  end;
  c := find_context(entries[k].queue);
  if c != CONTEXTS then
    contexts[c].resolved := true;
    contexts[c].limit := contexts[c].count;
    make_drainable(c);
  end;
  remove_entry(k);
end;

ruleset c : context_t do
  rule "lookup: close"
    contexts[c].live & contexts[c].resolved & !contexts[c].open
    & (contexts[c].accepted = contexts[c].count
       | (BUG_CLOSE_AT_ISSUE & contexts[c].issued = contexts[c].count))
  ==>
  begin
    assert contexts[c].limit = contexts[c].count & !contexts[c].queued "closing context still has reads to issue";

    -- Free the unused tail slot of every lane that has one
    for l : lane_t do
      if !isundefined(contexts[c].tail[l]) then
        slots[contexts[c].tail[l]].state := FREEING;
        send_command(C_FREE, contexts[c].tail[l], c, 0);
      end;
    end;
    undefine contexts[c];
    contexts[c].live := false;
  end;
end;

-- Drain sequencer

rule "drain: issue read"
  can_issue()
==>
var c : context_t;
var l : lane_t;
begin
  c := order[0];
  l := contexts[c].issued % LANES;
  send_command(C_READ, contexts[c].head[l], c, contexts[c].issued);
  undefine contexts[c].head[l];
  reads_in_flight := reads_in_flight + 1;
  contexts[c].issued := contexts[c].issued + 1;
  if contexts[c].issued = contexts[c].limit then
    for i : 0..CONTEXTS - 1 do
      if i + 1 < order_count then
        order[i] := order[i + 1];
      end;
    end;
    order_count := order_count - 1;
    undefine order[order_count];
    contexts[c].queued := false;
  end;
end;

-- Banks

rule "bank: read"
  command_count > 0 & commands[0].kind = C_READ
  & slots[commands[0].slot].state = FULL & slots[commands[0].slot].context = commands[0].context
==>
var s : slot_t;
var c : context_t;
var f : flit_t;
begin
  s := commands[0].slot;
  c := commands[0].context;
  f := slots[s].flit;
  assert slots[s].index = commands[0].index "link sequence number differs from the read";
  if !contexts[c].live then
    error "read returns to a closed context";
  end;

  -- Return the link to the sequencer and the flit to the output FIFO
  contexts[c].head[commands[0].index % LANES] := slots[s].next;
  outputs[output_count].flit := f;
  outputs[output_count].context := c;
  outputs[output_count].index := commands[0].index;
  output_count := output_count + 1;
  reads_in_flight := reads_in_flight - 1;
  flits[f].state := READ;
  undefine flits[f].slot;

  -- Free the slot once its read has passed the SRAM
  undefine slots[s];
  slots[s].state := FREE;
  pop_command();
end;

rule "bank: read of a slot without the context's flit"
  command_count > 0 & commands[0].kind = C_READ
  & !(slots[commands[0].slot].state = FULL & slots[commands[0].slot].context = commands[0].context)
==>
begin
  error "read of a slot that holds no flit of the context";
end;

rule "bank: free"
  command_count > 0 & commands[0].kind = C_FREE & slots[commands[0].slot].state = FREEING
==>
var s : slot_t;
begin
  s := commands[0].slot;
  undefine slots[s];
  slots[s].state := FREE;
  pop_command();
end;

rule "bank: free of a slot not being freed"
  command_count > 0 & commands[0].kind = C_FREE & slots[commands[0].slot].state != FREEING
==>
begin
  error "free of a slot that is not an unused tail";
end;

-- Drain port

rule "drain port: accept"
  output_count > 0 & contexts[outputs[0].context].live
==>
var f : flit_t;
var c : context_t;
begin
  f := outputs[0].flit;
  c := outputs[0].context;
  if flits[f].state != READ | flits[f].context != c | flits[f].index != outputs[0].index
     | contexts[c].queue != flits[f].queue then
    error "drained flit is not the one parked there";
  end;
  deliver(f);
  contexts[c].accepted := contexts[c].accepted + 1;
  for i : 0..OUT_DEPTH - 1 do
    if i + 1 < output_count then
      outputs[i] := outputs[i + 1];
    end;
  end;
  output_count := output_count - 1;
  undefine outputs[output_count];
end;

rule "drain port: flit of a closed context"
  output_count > 0 & !contexts[outputs[0].context].live
==>
begin
  error "flit leaves the drain port after its context closed";
end;

-- Properties

function owners(s : slot_t) : 0..CONTEXTS * LANES + FLITS;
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
  for f : flit_t do
    if flits[f].state = PARKED then
      if flits[f].slot = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "a slot has at most one owner, and an owned slot is allocated"
  forall s : slot_t do
    owners(s) <= 1
    & ((owners(s) = 1) = (slots[s].state = TAIL | slots[s].state = FULL))
  end;

function all_done() : boolean;
begin
  if !quiet | entry_count != 0 | command_count != 0 | output_count != 0 then
    return false;
  end;
  for f : flit_t do
    if flits[f].state != UNSENT & flits[f].state != DELIVERED & flits[f].state != REFUSED then
      return false;
    end;
  end;
  for c : context_t do
    if contexts[c].live then
      return false;
    end;
  end;
  for s : slot_t do
    if slots[s].state != FREE then
      return false;
    end;
  end;
  return true;
end;

-- Once new packets stop, every flit reaches the host or is refused, every context closes and every slot is free
liveness "every flit drains and every slot returns" all_done();
