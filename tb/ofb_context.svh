// Parking context of the reference model
class ofb_context;

  int          index;
  bit          index_known;
  logic [15:0] queue;
  bit          resolved;
  bit          open_packet;
  int          packet_flits;
  int          reservation;
  logic [24:0] next_park;
  int          parked;
  int          limit;
  int          accepted;
  flit_t       flits[$];
  int          damaged;
  bit          stopped;
  bit          stop_uncertain;
  bit          stop_refused;
  bit          closable;
  longint      close_low;
  longint      close_high;
  longint      fault_cycle;

  function new(int index, bit index_known, logic [15:0] queue, logic [24:0] offset, longint now);
    this.index = index;
    this.index_known = index_known;
    this.queue = queue;
    this.next_park = offset;
    this.resolved = 0;
    this.open_packet = 0;
    this.packet_flits = 0;
    this.reservation = 0;
    this.parked = 0;
    this.limit = 0;
    this.accepted = 0;
    this.damaged = -1;
    this.stopped = 0;
    this.stop_uncertain = 0;
    this.stop_refused = 0;
    this.closable = 0;
    this.close_low = 0;
    this.close_high = 0;
    this.fault_cycle = now;
  endfunction

  function int unaccepted();
    return parked - accepted;
  endfunction

  function int released_unaccepted();
    return limit - accepted;
  endfunction

endclass
