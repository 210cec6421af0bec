// Top-level testbench of the overflow buffer
`timescale 1ns / 1ps

module ofb_tb;

  import ofb_tb_pkg::*;

  localparam logic [15:0] CONTROL        = 16'h0000;
  localparam logic [15:0] STATUS         = 16'h0004;
  localparam logic [15:0] ERROR_CLEAR    = 16'h0008;
  localparam logic [15:0] CONTEXTS       = 16'h000C;
  localparam logic [15:0] PARKS          = 16'h0010;
  localparam logic [15:0] REFUSALS       = 16'h0014;
  localparam logic [15:0] DRAINS         = 16'h0018;
  localparam logic [15:0] STRAY_RESOLVES = 16'h001C;
  localparam logic [15:0] OFFSET_ERRORS  = 16'h0020;
  localparam logic [15:0] CORRECTED      = 16'h0024;
  localparam logic [15:0] UNCORRECTABLE  = 16'h0028;
  localparam logic [15:0] LINK_ERRORS    = 16'h002C;
  localparam logic [15:0] INJECT         = 16'h0030;

  localparam logic [31:0] INJECT_FIELDS  = 32'hC1FF_01FF;
  localparam logic [31:0] STATUS_FIELDS  = 32'h0FFF_00F1;

  localparam int DRAIN_HIGH    = 0;
  localparam int DRAIN_LOW     = 1;
  localparam int DRAIN_RANDOM  = 2;
  localparam int DRAIN_QUARTER = 3;

  // Design under test
  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [47:0]  scan_in = '0;
  wire  [47:0]  scan_out;

  logic         arr_valid [2];
  wire          arr_ready [2];
  logic         arr_fault [2];
  logic [255:0] arr_data [2];
  logic [15:0]  arr_queue [2];
  logic [24:0]  arr_offset [2];
  logic [5:0]   arr_bytes [2];
  logic         arr_end [2];
  wire          arr_done [2];
  wire          arr_hit [2];
  wire          arr_refuse [2];

  wire          drn_valid;
  logic         drn_ready;
  wire  [255:0] drn_data;
  wire  [15:0]  drn_queue;
  wire  [24:0]  drn_offset;
  wire  [5:0]   drn_bytes;
  wire          drn_end;
  wire          drn_poison;

  logic         res_valid;
  logic [15:0]  res_queue;

  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  ofb_top dut (
    .clk_core     (clk_core),
    .clk_reg      (clk_reg),
    .rst_core_n   (rst_core_n),
    .rst_reg_n    (rst_reg_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .arr_a_valid  (arr_valid[0]),
    .arr_a_ready  (arr_ready[0]),
    .arr_a_fault  (arr_fault[0]),
    .arr_a_data   (arr_data[0]),
    .arr_a_queue  (arr_queue[0]),
    .arr_a_offset (arr_offset[0]),
    .arr_a_bytes  (arr_bytes[0]),
    .arr_a_end    (arr_end[0]),
    .arr_a_done   (arr_done[0]),
    .arr_a_hit    (arr_hit[0]),
    .arr_a_refuse (arr_refuse[0]),
    .arr_b_valid  (arr_valid[1]),
    .arr_b_ready  (arr_ready[1]),
    .arr_b_fault  (arr_fault[1]),
    .arr_b_data   (arr_data[1]),
    .arr_b_queue  (arr_queue[1]),
    .arr_b_offset (arr_offset[1]),
    .arr_b_bytes  (arr_bytes[1]),
    .arr_b_end    (arr_end[1]),
    .arr_b_done   (arr_done[1]),
    .arr_b_hit    (arr_hit[1]),
    .arr_b_refuse (arr_refuse[1]),
    .drn_valid    (drn_valid),
    .drn_ready    (drn_ready),
    .drn_data     (drn_data),
    .drn_queue    (drn_queue),
    .drn_offset   (drn_offset),
    .drn_bytes    (drn_bytes),
    .drn_end      (drn_end),
    .drn_poison   (drn_poison),
    .res_valid    (res_valid),
    .res_queue    (res_queue),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  // Bench state
  ofb_model     model;
  ofb_random    rng;
  longint       cycle;
  event         sampled;
  bit           checking;

  flit_t        send_q [2][$];
  flit_t        presented [2];
  bit           presenting [2];
  bit           port_hold [2];
  logic [15:0]  resolve_q [$];
  bit           res_driven;
  logic [15:0]  res_driven_queue;
  longint       resolve_cycle [int];
  int           drain_mode;
  int           drain_percent;
  bit           drn_ready_driven;

  bit           core_pin;
  int           core_edges;
  bit           core_down;
  int           core_resets;
  bit           reg_pin;
  int           reg_edges;
  bit           reg_down;
  int           core_down_reg_edges;
  bit           reg_req_driven;
  bit           reg_ack_before;

  bit           strict_timing;
  bit           strict_ready;
  bit           drain_stalled;
  flit_t        drain_held;

  longint       transfers [2];
  longint       ready_low [2];
  int           longest_wait [2];
  longint       drains_seen;
  bit           log_drains;
  longint       drain_at [$];
  logic [15:0]  drain_of [$];
  longint       window_start;
  longint       window_end;
  longint       window_parks;
  longint       window_drains;
  longint       watch_serial [int];
  int           overtaken [2];

  logic [15:0]  counter_address [8] = '{16'h0010, 16'h0014, 16'h0018, 16'h001C, 16'h0020, 16'h0024, 16'h0028, 16'h002C};
  longint       flushed_counter [8];

  longint       stream [int];
  bit           used_queue [int];
  int           serial;
  bit           debug;

  bit           traffic_on;
  bit           traffic_finish;
  int           traffic_max_packet;
  int           traffic_new_percent;
  int           resolve_delay_low;
  int           resolve_delay_high;
  bit           held [int];
  logic [15:0]  packet_queue [2];
  int           packet_left [2];
  int           generator_idle [2];
  logic [15:0]  aligned [16];
  bit           poll_on;
  bit           poll_busy;

  // Clocks
  real core_period;

  initial begin
    core_period = 0.914;
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  // Start the register clock at a phase that never lines up with the core clock
  initial begin
    #1.37;
    forever begin
      #2.0;
      clk_reg = ~clk_reg;
    end
  end

  // Sample the core ports at the rising edge
  always @(posedge clk_core) begin
    cycle++;
    bench_cycle = cycle;
    model.now = cycle;
    if (core_edges < 1000000) begin
      core_edges++;
    end
    core_down = !core_pin && core_edges >= 4;
    if (!core_pin && core_edges == 4) begin
      for (int i = 0; i < 8; i++) begin
        flushed_counter[i] = counter_value(counter_address[i], 1) + model.pending[0].size() + model.pending[1].size();
      end
      model.reset_core();
      drain_stalled = 0;
    end
    if (checking) begin
      monitor_core();
    end
    -> sampled;
  end

  // The fifth edge after the release is the first normal one
  function automatic bit lenient();
    return !core_pin || core_edges < 6;
  endfunction

  function automatic void monitor_core();
    if (core_down) begin
      for (int port = 0; port < 2; port++) begin
        if (arr_ready[port] !== 1'b0 || arr_done[port] !== 1'b0) begin
          bench_fail($sformatf("port %s: ready %b or done %b not low while the core reset is in effect",
                               model.port_name(port), arr_ready[port], arr_done[port]));
        end
      end
      if (drn_valid !== 1'b0) begin
        bench_fail("drn_valid not low while the core reset is in effect");
      end
      return;
    end
    model.strict = strict_timing && !lenient();

    // Responses
    for (int port = 0; port < 2; port++) begin
      if (arr_done[port] === 1'b1) begin
        flit_t f;
        if (arr_hit[port] === 1'b1 && arr_refuse[port] === 1'b1) begin
          bench_fail($sformatf("port %s: hit and refuse together", model.port_name(port)));
        end
        if ((arr_hit[port] !== 1'b0 && arr_hit[port] !== 1'b1) || (arr_refuse[port] !== 1'b0 && arr_refuse[port] !== 1'b1)) begin
          bench_fail($sformatf("port %s: hit or refuse unknown with done", model.port_name(port)));
        end
        if (debug) begin
          note($sformatf("debug: port %s response hit %b refuse %b for flit %0d", model.port_name(port), arr_hit[port],
                         arr_refuse[port], model.pending[port].size() > 0 ? model.pending[port][0].serial : -1));
        end
        f = model.response(port, arr_hit[port] === 1'b1, arr_refuse[port] === 1'b1);
        if (cycle - f.sent > longest_wait[port]) begin
          longest_wait[port] = int'(cycle - f.sent);
        end
        if (arr_hit[port] === 1'b1 && f.sent >= window_start && f.sent < window_end) begin
          window_parks++;
        end
        if (watch_serial.exists(f.serial)) begin
          if (cycle > watch_serial[f.serial] + 3) begin
            overtaken[port]++;
          end
          watch_serial.delete(f.serial);
        end
      end else if (arr_done[port] === 1'b0) begin
        if (arr_hit[port] !== 1'b0 || arr_refuse[port] !== 1'b0) begin
          bench_fail($sformatf("port %s: hit %b or refuse %b without done", model.port_name(port),
                               arr_hit[port], arr_refuse[port]));
        end
      end else begin
        bench_fail($sformatf("port %s: done unknown", model.port_name(port)));
      end
    end

    // Drain port
    if (drn_valid === 1'b1) begin
      flit_t d;
      d = '{default: 0};
      d.data = drn_data;
      d.queue = drn_queue;
      d.offset = drn_offset;
      d.bytes = drn_bytes;
      d.last = drn_end;
      d.poison = drn_poison;
      if (drain_stalled && !lenient()) begin
        if (d.data !== drain_held.data || d.queue !== drain_held.queue || d.offset !== drain_held.offset
            || d.bytes !== drain_held.bytes || d.last !== drain_held.last || d.poison !== drain_held.poison) begin
          bench_fail("drain port: outputs changed while drn_valid was high and drn_ready low");
        end
      end
      if (drn_ready_driven) begin
        model.drain(d);
        drains_seen++;
        drain_stalled = 0;
        if (cycle >= window_start && cycle < window_end) begin
          window_drains++;
        end
        if (log_drains) begin
          drain_at.push_back(cycle);
          drain_of.push_back(d.queue);
        end
      end else begin
        drain_stalled = 1;
        drain_held = d;
      end
    end else if (drn_valid === 1'b0) begin
      if (drain_stalled && !lenient()) begin
        bench_fail("drain port: drn_valid fell while drn_ready was low");
      end
      drain_stalled = 0;
    end else begin
      bench_fail("drain port: drn_valid unknown");
    end

    // Transfers
    for (int port = 0; port < 2; port++) begin
      if (arr_ready[port] !== 1'b0 && arr_ready[port] !== 1'b1) begin
        bench_fail($sformatf("port %s: ready unknown", model.port_name(port)));
      end
      if (presenting[port] && arr_ready[port] === 1'b1) begin
        model.transfer(port, presented[port]);
        if (send_q[port].size() > 0 && send_q[port][0].serial == presented[port].serial) begin
          void'(send_q[port].pop_front());
        end
        transfers[port]++;
      end
      if (arr_ready[port] !== 1'b1 && !lenient()) begin
        ready_low[port]++;
        if (strict_ready) begin
          bench_fail($sformatf("port %s: arr_%s_ready low while nothing waits", model.port_name(port),
                               port == 0 ? "a" : "b"));
        end
      end
    end

    // Resolve, after this cycle's transfers so that it sees the flits it covers
    if (res_driven) begin
      model.resolve(res_driven_queue);
      resolve_cycle[res_driven_queue] = cycle;
    end
    if (!lenient()) begin
      model.check_overdue();
    end
    model.sweep();
  endfunction

  // Drive the core inputs between rising edges
  always @(negedge clk_core) begin
    for (int port = 0; port < 2; port++) begin
      if (send_q[port].size() > 0 && !port_hold[port]) begin
        presented[port] = send_q[port][0];
        presenting[port] = 1;
        arr_valid[port] = 1'b1;
        arr_fault[port] = presented[port].fault;
        arr_data[port] = presented[port].data;
        arr_queue[port] = presented[port].queue;
        arr_offset[port] = presented[port].offset;
        arr_bytes[port] = presented[port].bytes;
        arr_end[port] = presented[port].last;
      end else begin
        presenting[port] = 0;
        arr_valid[port] = 1'b0;
        arr_fault[port] = rng.chance(50);
        arr_data[port] = rng.data();
        arr_queue[port] = rng.next();
        arr_offset[port] = rng.next();
        arr_bytes[port] = rng.next();
        arr_end[port] = rng.chance(50);
      end
    end
    if (resolve_q.size() > 0 && ((core_pin && core_edges >= 8) || (!core_pin && core_edges >= 6))) begin
      res_driven = 1;
      res_driven_queue = resolve_q.pop_front();
      res_valid = 1'b1;
      res_queue = res_driven_queue;
    end else begin
      res_driven = 0;
      res_valid = 1'b0;
      res_queue = rng.next();
    end
    case (drain_mode)
      DRAIN_HIGH: drn_ready_driven = 1;
      DRAIN_LOW: drn_ready_driven = 0;
      DRAIN_QUARTER: drn_ready_driven = cycle % 4 == 0;
      default: drn_ready_driven = rng.chance(drain_percent);
    endcase
    drn_ready = drn_ready_driven;
  end

  // Check the register port at its rising edge
  always @(posedge clk_reg) begin
    if (reg_edges < 1000000) begin
      reg_edges++;
    end
    reg_down = !reg_pin && reg_edges >= 4;
    if (!core_pin && core_edges >= 3) begin
      core_down_reg_edges++;
    end else begin
      core_down_reg_edges = 0;
    end
    if (checking && core_down_reg_edges > 3 && reg_ack !== 1'b0) begin
      bench_fail("reg_ack not low after the first three clk_reg cycles of the core reset");
    end
    if (checking && !reg_down && reg_pin && reg_edges >= 4) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
        bench_fail("reg_ack unknown");
      end
      if (reg_ack === 1'b1) begin
        if (!reg_req_driven) begin
          bench_fail("reg_ack without a request");
        end
        if (reg_ack_before) begin
          bench_fail("reg_ack high in two cycles for one request");
        end
      end
    end
    if (checking && reg_down && reg_ack !== 1'b0) begin
      bench_fail("reg_ack not low while the register reset is in effect");
    end
    if (debug && reg_ack === 1'b1) begin
      note($sformatf("debug: reg_ack, core pin %0b edges %0d down %0b, reg edges since core down %0d, rdata %h",
                     core_pin, core_edges, core_down, core_down_reg_edges, reg_rdata));
    end
    reg_ack_before = reg_ack === 1'b1;
    reg_req_driven = reg_req === 1'b1;
  end

  // Watchdog
  initial begin
    longint limit;
    limit = 40000;
    void'($value$plusargs("watchdog=%d", limit));
    forever begin
      @(sampled);
      if (cycle > limit) begin
        bench_fail($sformatf("watchdog: the run did not end within %0d cycles", limit));
      end
    end
  end

  // Helpers
  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(sampled);
  endtask

  function automatic logic [15:0] fresh_queue();
    logic [15:0] queue;
    do begin
      queue = rng.next();
    end while (used_queue.exists(queue));
    used_queue[queue] = 1;
    return queue;
  endfunction

  function automatic flit_t make_flit(logic [15:0] queue, bit fault, bit last, int bytes = 32);
    flit_t f;
    f = '{default: 0};
    if (!stream.exists(queue)) begin
      stream[queue] = longint'(rng.below(1 << 18)) * 32;
    end
    serial++;
    f.serial = serial;
    f.data = rng.data();
    f.queue = queue;
    f.offset = stream[queue];
    f.bytes = bytes;
    f.last = last;
    f.fault = fault;
    stream[queue] = stream[queue] + bytes;
    return f;
  endfunction

  function automatic void push_packet(int port, logic [15:0] queue, int count, bit fault_first, bit with_end = 1);
    for (int i = 0; i < count; i++) begin
      bit last = with_end && i == count - 1;
      send_q[port].push_back(make_flit(queue, fault_first && i == 0, last, last ? rng.range(1, 32) : 32));
    end
  endfunction

  function automatic bit ports_empty();
    return send_q[0].size() == 0 && send_q[1].size() == 0 && !presenting[0] && !presenting[1]
           && model.pending[0].size() == 0 && model.pending[1].size() == 0;
  endfunction

  task automatic wait_responses(int limit = 5000);
    int waited = 0;
    do begin
      @(sampled);
      waited++;
      if (waited > limit) begin
        bench_fail("flits still waiting to be sent or answered");
      end
    end while (!ports_empty());
  endtask

  task automatic wait_quiet(int limit = 20000);
    int waited = 0;
    do begin
      @(sampled);
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("released flits not drained: %0d parked flits outstanding", model.unaccepted_total()));
      end
    end while (!ports_empty() || resolve_q.size() > 0 || !model.quiet() || drain_stalled || drn_valid === 1'b1);
  endtask

  task automatic wait_idle(int limit = 20000);
    int waited = 0;
    wait_quiet(limit);
    do begin
      @(sampled);
      waited++;
      if (waited > 200) begin
        bench_fail($sformatf("%0d contexts did not close", model.live_contexts()));
      end
    end while (!model.idle());
  endtask

  function automatic void resolve_all();
    foreach (model.by_index[i]) begin
      ofb_context c = model.by_index[i];
      if (c != null) begin
        if (!c.stopped && (!c.resolved || c.limit != c.parked)) begin
          resolve_q.push_back(c.queue);
        end
      end
    end
  endfunction

  function automatic bit queue_unresolved(logic [15:0] queue);
    ofb_context c = model.find(queue);
    if (c == null) begin
      return 0;
    end
    return !c.resolved;
  endfunction

  // Register port
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output longint request_cycle, output longint ack_cycle,
                            output bit aborted);
    int waited = 0;
    aborted = 0;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    request_cycle = cycle;
    forever begin
      @(posedge clk_reg);
      if (!reg_pin) begin
        aborted = 1;
        break;
      end
      if (reg_ack === 1'b1) begin
        break;
      end
      waited++;
      if (!core_pin || core_edges < 8) begin
        waited = 0;
      end
      if (waited > 80) begin
        bench_fail($sformatf("register port: no reg_ack for %s of %h", write ? "write" : "read", address));
      end
    end
    rdata = reg_rdata;
    ack_cycle = cycle;
    @(negedge clk_reg);
    reg_req = 1'b0;
    reg_write = rng.chance(50);
    reg_addr = rng.next();
    reg_wdata = rng.next();
  endtask

  task automatic reg_write_value(logic [15:0] address, logic [31:0] value);
    logic [31:0] rdata;
    longint request_cycle;
    longint ack_cycle;
    bit aborted;
    reg_access(1, address, value, rdata, request_cycle, ack_cycle, aborted);
    note_write(address, value, request_cycle, ack_cycle);
  endtask

  function automatic void note_write(logic [15:0] address, logic [31:0] value, longint request_cycle, longint ack_cycle);
    case (address & 16'hFFFC)
      CONTROL: model.max_packet_flits = int'(value[10:0]);
      INJECT: model.inject = value & INJECT_FIELDS;
      ERROR_CLEAR: begin
        if (value[0]) begin
          model.error_clear(request_cycle, ack_cycle);
        end
      end
      default: ;
    endcase
  endfunction

  task automatic reg_read_value(logic [15:0] address, output logic [31:0] value);
    longint request_cycle;
    longint ack_cycle;
    bit aborted;
    reg_access(0, address, 32'h0, value, request_cycle, ack_cycle, aborted);
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string name);
    logic [31:0] value;
    reg_read_value(address, value);
    if ((value & mask) !== (expected & mask)) begin
      bench_fail($sformatf("register %s (%h) reads %h, expected %h under mask %h", name, address, value, expected, mask));
    end
  endtask

  // Read a counter in mid-traffic; it may have moved while the access crossed
  task automatic reg_counter_range(logic [15:0] address, string name);
    logic [31:0] value;
    longint request_cycle;
    longint ack_cycle;
    bit aborted;
    longint low;
    longint high;
    int resets = core_resets;
    low = counter_value(address, 0);
    reg_access(0, address, 32'h0, value, request_cycle, ack_cycle, aborted);
    if (aborted) begin
      return;
    end
    high = counter_value(address, 1) + model.pending[0].size() + model.pending[1].size() + 2;
    if (resets != core_resets) begin
      // An acknowledge in the first clk_reg cycles of the reset may carry the value from before it
      if (!core_pin) begin
        high = flushed_counter[(address - 16'h0010) / 4] + 2;
      end else begin
        low = 0;
      end
    end
    if (value < low || value > high) begin
      bench_fail($sformatf("counter %s reads %0d in mid-traffic, expected %0d to %0d", name, value, low, high));
    end
  endtask

  function automatic longint counter_value(logic [15:0] address, bit high);
    case (address)
      PARKS: return model.parks;
      REFUSALS: return model.refusals;
      DRAINS: return model.drains;
      STRAY_RESOLVES: return high ? model.stray_high : model.stray_low;
      OFFSET_ERRORS: return model.offset_errors;
      CORRECTED: return model.corrected;
      UNCORRECTABLE: return model.uncorrectable;
      LINK_ERRORS: return model.link_errors;
      default: return 0;
    endcase
  endfunction

  // Compare every register with the model while nothing moves
  task automatic check_registers();
    logic [31:0] value;
    logic [31:0] expected;
    bit exact;
    int stopped;
    logic [15:0] counters [8] = '{PARKS, REFUSALS, DRAINS, STRAY_RESOLVES, OFFSET_ERRORS, CORRECTED, UNCORRECTABLE, LINK_ERRORS};
    string names [8] = '{"PARKS", "REFUSALS", "DRAINS", "STRAY_RESOLVES", "OFFSET_ERRORS", "CORRECTED", "UNCORRECTABLE", "LINK_ERRORS"};
    reg_expect(CONTROL, 32'(model.max_packet_flits), 32'hFFFF_FFFF, "CONTROL");
    settle();
    reg_read_value(STATUS, value);
    stopped = model.stopped_index();
    if (value[0] !== (stopped >= 0) || (stopped >= 0 && value[7:4] !== stopped[3:0])) begin
      bench_fail($sformatf("STATUS reads %h, expected stopped %0b context %0d", value, stopped >= 0, stopped));
    end
    model.slot_reading(int'(value[27:16]));
    reg_read_value(CONTEXTS, value);
    model.contexts_register(expected, exact);
    if (exact ? value !== expected : $countones(value[15:0]) != $countones(expected[15:0])) begin
      bench_fail($sformatf("CONTEXTS reads %h, expected %h%s", value, expected, exact ? "" : " in its count of live contexts"));
    end
    foreach (counters[i]) begin
      longint low = counter_value(counters[i], 0);
      longint high = counter_value(counters[i], 1);
      reg_read_value(counters[i], value);
      if (value < low || value > high) begin
        bench_fail($sformatf("counter %s reads %0d, expected %0d%s", names[i], value, low,
                             high != low ? $sformatf(" to %0d", high) : ""));
      end
    end
    reg_expect(INJECT, model.inject, INJECT_FIELDS, "INJECT");
    reg_expect(ERROR_CLEAR, 32'h0, 32'hFFFF_FFFF, "ERROR_CLEAR");
  endtask

  task automatic check_reset_values();
    reg_expect(CONTROL, 32'h0000_0080, 32'hFFFF_FFFF, "CONTROL");
    reg_expect(STATUS, 32'h0800_0000, 32'hFFFF_FFFF, "STATUS");
    reg_expect(ERROR_CLEAR, 32'h0, 32'hFFFF_FFFF, "ERROR_CLEAR");
    reg_expect(CONTEXTS, 32'h0, 32'hFFFF_FFFF, "CONTEXTS");
    reg_expect(PARKS, 32'h0, 32'hFFFF_FFFF, "PARKS");
    reg_expect(REFUSALS, 32'h0, 32'hFFFF_FFFF, "REFUSALS");
    reg_expect(DRAINS, 32'h0, 32'hFFFF_FFFF, "DRAINS");
    reg_expect(STRAY_RESOLVES, 32'h0, 32'hFFFF_FFFF, "STRAY_RESOLVES");
    reg_expect(OFFSET_ERRORS, 32'h0, 32'hFFFF_FFFF, "OFFSET_ERRORS");
    reg_expect(CORRECTED, 32'h0, 32'hFFFF_FFFF, "CORRECTED");
    reg_expect(UNCORRECTABLE, 32'h0, 32'hFFFF_FFFF, "UNCORRECTABLE");
    reg_expect(LINK_ERRORS, 32'h0, 32'hFFFF_FFFF, "LINK_ERRORS");
    reg_expect(INJECT, 32'h0, 32'hFFFF_FFFF, "INJECT");
  endtask

  // Resets
  task automatic start_up();
    cycle = 0;
    checking = 0;
    core_resets = 0;
    core_down = 0;
    reg_down = 0;
    core_down_reg_edges = 0;
    reg_req_driven = 0;
    reg_ack_before = 0;
    drain_stalled = 0;
    drn_ready_driven = 1;
    res_driven = 0;
    log_drains = 0;
    drains_seen = 0;
    window_parks = 0;
    window_drains = 0;
    serial = 0;
    traffic_on = 0;
    traffic_finish = 0;
    poll_on = 0;
    poll_busy = 0;
    for (int port = 0; port < 2; port++) begin
      presenting[port] = 0;
      port_hold[port] = 0;
      transfers[port] = 0;
      ready_low[port] = 0;
      longest_wait[port] = 0;
      overtaken[port] = 0;
      packet_left[port] = 0;
      generator_idle[port] = 0;
      arr_valid[port] = 1'b0;
    end
    res_valid = 1'b0;
    drn_ready = 1'b1;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    core_pin = 0;
    reg_pin = 0;
    core_edges = 0;
    reg_edges = 0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    strict_timing = 1;
    strict_ready = 1;
    drain_mode = DRAIN_HIGH;
    drain_percent = 100;
    window_start = -1;
    window_end = -1;
    repeat (6) @(posedge clk_core);
    checking = 1;
    repeat (4) @(posedge clk_core);
    #0.29;
    rst_reg_n = 1'b1;
    reg_pin = 1;
    reg_edges = 0;
    #0.11;
    rst_core_n = 1'b1;
    core_pin = 1;
    core_edges = 0;
    cycles(12);
  endtask

  task automatic core_reset_assert(real phase);
    @(posedge clk_core);
    #(phase);
    if (debug) begin
      note("debug: rst_core_n falls");
    end
    rst_core_n = 1'b0;
    core_pin = 0;
    core_edges = 0;
    core_resets++;
  endtask

  task automatic core_reset_release(real phase);
    @(posedge clk_core);
    #(phase);
    rst_core_n = 1'b1;
    core_pin = 1;
    core_edges = 0;
  endtask

  task automatic reg_reset_assert(real phase);
    @(posedge clk_reg);
    #(phase);
    rst_reg_n = 1'b0;
    reg_pin = 0;
    reg_edges = 0;
  endtask

  task automatic reg_reset_release(real phase);
    @(posedge clk_reg);
    #(phase);
    rst_reg_n = 1'b1;
    reg_pin = 1;
    reg_edges = 0;
  endtask

  // Background traffic: every packet parks, and every outcome is certain

  function automatic int openings_in_flight();
    int count = 0;
    bit seen [int];
    for (int port = 0; port < 2; port++) begin
      for (int i = 0; i < model.pending[port].size(); i++) begin
        flit_t f = model.pending[port][i];
        if (f.fault && model.find(f.queue) == null && !seen.exists(f.queue)) begin
          seen[f.queue] = 1;
          count++;
        end
      end
      for (int i = 0; i < send_q[port].size(); i++) begin
        flit_t f = send_q[port][i];
        if (f.fault && model.find(f.queue) == null && !seen.exists(f.queue)) begin
          seen[f.queue] = 1;
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic bit queue_busy(int port, logic [15:0] queue);
    int other = 1 - port;
    if (packet_left[other] > 0 && packet_queue[other] == queue) begin
      return 1;
    end
    for (int i = 0; i < model.pending[other].size(); i++) begin
      if (model.pending[other][i].queue == queue) begin
        return 1;
      end
    end
    for (int i = 0; i < send_q[other].size(); i++) begin
      if (send_q[other][i].queue == queue) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit room_for_packet(int openings);
    int low;
    int high;
    model.slot_bounds(low, high);
    return low - (openings + 1) * (model.max_packet_flits + 8) - 16 >= model.max_packet_flits + 8 + 32;
  endfunction

  // Choose the queue of a new packet on a port
  function automatic bit choose_packet(int port, output logic [15:0] queue, output bit fault);
    logic [15:0] live [$];
    int openings = openings_in_flight();
    foreach (model.by_index[i]) begin
      ofb_context c = model.by_index[i];
      if (c != null) begin
        if (!held.exists(c.queue) && !c.stopped && !c.closable && c.damaged < 0
            && (!c.resolved || c.open_packet || c.parked - c.accepted >= 12)) begin
          if (!queue_busy(port, c.queue)) begin
            live.push_back(c.queue);
          end
        end
      end
    end
    if (!room_for_packet(openings)) begin
      return 0;
    end
    if ((live.size() == 0 || rng.chance(traffic_new_percent))
        && model.possibly_busy() + openings < 16) begin
      queue = fresh_queue();
      fault = 1;
      return 1;
    end
    if (live.size() == 0) begin
      return 0;
    end
    queue = live[rng.below(live.size())];
    fault = model.find(queue).resolved ? rng.chance(20) : rng.chance(50);
    return 1;
  endfunction

  task automatic traffic_port(int port);
    packet_left[port] = 0;
    while (traffic_on) begin
      @(sampled);
      if (send_q[port].size() == 0 && traffic_on) begin
        bit fault;
        if (packet_left[port] == 0) begin
          logic [15:0] queue;
          if (traffic_finish || !choose_packet(port, queue, fault)) begin
            generator_idle[port]++;
            continue;
          end
          packet_queue[port] = queue;
          packet_left[port] = rng.range(1, traffic_max_packet);
        end else begin
          fault = rng.chance(3);
        end
        send_q[port].push_back(make_flit(packet_queue[port], fault, packet_left[port] == 1,
                                         packet_left[port] == 1 ? rng.range(1, 32) : 32));
        packet_left[port]--;
      end
    end
  endtask

  task automatic traffic_resolver();
    while (traffic_on) begin
      @(sampled);
      if (resolve_q.size() == 0) begin
        foreach (model.by_index[i]) begin
          ofb_context c = model.by_index[i];
          if (c != null) begin
            if (!c.resolved && !c.stopped && !held.exists(c.queue)
                && cycle - c.fault_cycle >= resolve_delay_low + (int'(c.queue) % (resolve_delay_high - resolve_delay_low + 1))) begin
              resolve_q.push_back(c.queue);
              break;
            end
          end
        end
      end
    end
  endtask

  task automatic traffic_start(int max_packet, int new_percent, int delay_low, int delay_high);
    traffic_max_packet = max_packet;
    traffic_new_percent = new_percent;
    resolve_delay_low = delay_low;
    resolve_delay_high = delay_high;
    traffic_on = 1;
    traffic_finish = 0;
    fork
      traffic_port(0);
      traffic_port(1);
      traffic_resolver();
    join_none
  endtask

  // Let open packets end, stop, and drain everything
  task automatic traffic_stop();
    int waited = 0;
    traffic_finish = 1;
    while (packet_left[0] > 0 || packet_left[1] > 0) begin
      @(sampled);
      waited++;
      if (waited > 1000) begin
        bench_fail("traffic: packets did not end");
      end
    end
    traffic_on = 0;
    cycles(2);
    wait_responses();
    resolve_all();
    foreach (held[queue]) begin
      if (queue_unresolved(queue)) begin
        resolve_q.push_back(queue);
      end
    end
    held.delete();
    wait_idle(30000);
  endtask

  // Bank of a context's next flit
  function automatic int next_bank(ofb_context c);
    return (c.index + c.parked) % 8;
  endfunction

  // Wait until closed contexts can certainly be opened again
  task automatic settle();
    while (model.reuse_pending()) begin
      @(sampled);
    end
  endtask

  // Open sixteen contexts whose next flits all fall into one bank
  task automatic open_aligned(int bank, int backlog, bit open_packet_mask [16]);
    settle();
    for (int b = 0; b < 16; b++) begin
      int count = (bank - b) % 8;
      if (count <= 0) begin
        count += 8;
      end
      if (b == 0) begin
        count += backlog;
      end
      aligned[b] = fresh_queue();
      for (int sent = 0; sent < count; sent += 16) begin
        int size = count - sent < 16 ? count - sent : 16;
        push_packet(0, aligned[b], size, sent == 0, !(open_packet_mask[b] && sent + size == count));
      end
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

  // One round sends a flit to every context; the last of each port's round is its latest
  task automatic aligned_rounds(int rounds, int fault_round_step);
    int order [8] = '{0, 1, 2, 4, 5, 6, 7, 3};
    for (int round = 0; round < rounds; round++) begin
      for (int port = 0; port < 2; port++) begin
        foreach (order[i]) begin
          logic [15:0] queue = aligned[order[i] + 8 * port];
          bit fault = fault_round_step > 0 && order[i] == 3 && round > 0 && round % fault_round_step == 0;
          bit last = round == rounds - 1;
          send_q[port].push_back(make_flit(queue, fault, last, last ? rng.range(1, 32) : 32));
        end
      end
    end
  endtask

  `include "ofb_tb_top_tests.svh"
  `include "ofb_tb_tests.svh"
  `include "ofb_tb_bank_tests.svh"
  `include "ofb_tb_meet_tests.svh"
  `include "ofb_tb_drain_tests.svh"

  initial begin
    string test;
    longint seed;
    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    debug = $test$plusargs("debug");
    bench_test = test;
    model = new();
    rng = new(seed * 1000003 + test.len() * 7919 + test.getc(0));
    $display("ofb_tb: test %s, seed %0d", test, seed);
    start_up();
    note($sformatf("core clock %0.3f ns, register clock 4.000 ns", core_period));
    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "ordering": test_ordering();
      "bank_stress": test_bank_stress();
      "errors_and_waits": test_errors_and_waits();
      "refusals": test_refusals();
      "wrap": test_wrap();
      "resets": test_resets();
      "registers": test_registers();
      "bank_sweep": test_bank_sweep();
      "injection_sweep": test_injection_sweep();
      "meet_cases": test_meet_cases();
      "third_refusal": test_third_refusal();
      "drain_errors": test_drain_errors();
      default: bench_fail($sformatf("unknown test %s", test));
    endcase
    note("final register check");
    check_registers();
    note($sformatf("%0d flits sent on A, %0d on B, %0d drained, %0d parks, %0d refusals",
                   transfers[0], transfers[1], drains_seen, model.parks, model.refusals));
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
