// Four-state check of the top after reset
`timescale 1ns / 1ps

module xcheck_tb;

  localparam logic [15:0] PARKS = 16'h0010;
  localparam int RESET_REG_CYCLES = 16;
  localparam int IDLE_CYCLES = 40;
  localparam int WATCHDOG_CYCLES = 4000;

  typedef struct {
    logic         fault;
    logic [255:0] data;
    logic [15:0]  queue;
    logic [24:0]  offset;
    logic [5:0]   bytes;
    logic         last;
  } flit_t;

  // Design under test
  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n;
  logic         rst_reg_n;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [47:0]  scan_in = 'x;
  wire  [47:0]  scan_out;

  logic         arr_a_valid = 1'b0;
  wire          arr_a_ready;
  logic         arr_a_fault = 'x;
  logic [255:0] arr_a_data = 'x;
  logic [15:0]  arr_a_queue = 'x;
  logic [24:0]  arr_a_offset = 'x;
  logic [5:0]   arr_a_bytes = 'x;
  logic         arr_a_end = 'x;
  wire          arr_a_done;
  wire          arr_a_hit;
  wire          arr_a_refuse;

  logic         arr_b_valid = 1'b0;
  wire          arr_b_ready;
  logic         arr_b_fault = 'x;
  logic [255:0] arr_b_data = 'x;
  logic [15:0]  arr_b_queue = 'x;
  logic [24:0]  arr_b_offset = 'x;
  logic [5:0]   arr_b_bytes = 'x;
  logic         arr_b_end = 'x;
  wire          arr_b_done;
  wire          arr_b_hit;
  wire          arr_b_refuse;

  wire          drn_valid;
  logic         drn_ready = 1'b1;
  wire  [255:0] drn_data;
  wire  [15:0]  drn_queue;
  wire  [24:0]  drn_offset;
  wire  [5:0]   drn_bytes;
  wire          drn_end;
  wire          drn_poison;

  logic         res_valid = 1'b0;
  logic [15:0]  res_queue = 'x;

  logic         reg_req = 1'b0;
  logic         reg_write = 'x;
  logic [15:0]  reg_addr = 'x;
  logic [31:0]  reg_wdata = 'x;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  ofb_top dut (.*);

  // Bench state
  string        skip_reset = "";
  real          core_period = 0.914;
  int           cycle;
  bit           checking_core;
  bit           checking_reg;
  int           unknowns;
  int           mismatches;
  int           responses;
  int           hits;
  int           refusals;
  int           drained;
  flit_t        send_a [$];
  flit_t        send_b [$];
  logic [15:0]  resolve_q [$];

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // Count an unknown output and report the first twenty
  function automatic void unknown(string name);
    unknowns++;
    if (unknowns <= 20) begin
      note($sformatf("xcheck: %s unknown", name));
    end
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #1.37;
    forever begin
      #2.0;
      clk_reg = ~clk_reg;
    end
  end

  // Check the core outputs at each rising edge
  always @(posedge clk_core) begin
    cycle++;
    if (checking_core) begin
      if ($isunknown(arr_a_ready)) unknown("arr_a_ready");
      if ($isunknown(arr_b_ready)) unknown("arr_b_ready");
      if ($isunknown(arr_a_done)) unknown("arr_a_done");
      if ($isunknown(arr_a_hit)) unknown("arr_a_hit");
      if ($isunknown(arr_a_refuse)) unknown("arr_a_refuse");
      if ($isunknown(arr_b_done)) unknown("arr_b_done");
      if ($isunknown(arr_b_hit)) unknown("arr_b_hit");
      if ($isunknown(arr_b_refuse)) unknown("arr_b_refuse");
      if ($isunknown(drn_valid)) unknown("drn_valid");
      if (drn_valid === 1'b1) begin
        if ($isunknown(drn_data)) unknown("drn_data");
        if ($isunknown(drn_queue)) unknown("drn_queue");
        if ($isunknown(drn_offset)) unknown("drn_offset");
        if ($isunknown(drn_bytes)) unknown("drn_bytes");
        if ($isunknown(drn_end)) unknown("drn_end");
        if ($isunknown(drn_poison)) unknown("drn_poison");
        if (drn_ready === 1'b1) begin
          drained++;
        end
      end
      responses += (arr_a_done === 1'b1) + (arr_b_done === 1'b1);
      hits += (arr_a_done === 1'b1 && arr_a_hit === 1'b1) + (arr_b_done === 1'b1 && arr_b_hit === 1'b1);
      refusals += (arr_a_done === 1'b1 && arr_a_refuse === 1'b1) + (arr_b_done === 1'b1 && arr_b_refuse === 1'b1);
    end
    if (cycle > WATCHDOG_CYCLES) begin
      note("xcheck: watchdog");
      mismatches++;
      finish();
    end
  end

  // Check the register port at its rising edge
  always @(posedge clk_reg) begin
    if (checking_reg) begin
      if ($isunknown(reg_ack)) unknown("reg_ack");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) unknown("reg_rdata");
    end
  end

  // Drive the arrival ports between rising edges, every unused input unknown
  always @(negedge clk_core) begin
    if (arr_a_valid === 1'b1 && arr_a_ready === 1'b1) begin
      void'(send_a.pop_front());
    end
    if (arr_b_valid === 1'b1 && arr_b_ready === 1'b1) begin
      void'(send_b.pop_front());
    end
    if (send_a.size() > 0) begin
      {arr_a_fault, arr_a_data, arr_a_queue, arr_a_offset, arr_a_bytes, arr_a_end} =
        {send_a[0].fault, send_a[0].data, send_a[0].queue, send_a[0].offset, send_a[0].bytes, send_a[0].last};
      arr_a_valid = 1'b1;
    end else begin
      {arr_a_fault, arr_a_data, arr_a_queue, arr_a_offset, arr_a_bytes, arr_a_end} = 'x;
      arr_a_valid = 1'b0;
    end
    if (send_b.size() > 0) begin
      {arr_b_fault, arr_b_data, arr_b_queue, arr_b_offset, arr_b_bytes, arr_b_end} =
        {send_b[0].fault, send_b[0].data, send_b[0].queue, send_b[0].offset, send_b[0].bytes, send_b[0].last};
      arr_b_valid = 1'b1;
    end else begin
      {arr_b_fault, arr_b_data, arr_b_queue, arr_b_offset, arr_b_bytes, arr_b_end} = 'x;
      arr_b_valid = 1'b0;
    end
    if (resolve_q.size() > 0) begin
      res_valid = 1'b1;
      res_queue = resolve_q.pop_front();
    end else begin
      res_valid = 1'b0;
      res_queue = 'x;
    end
  end

  function automatic flit_t flit(logic [15:0] queue, logic [24:0] offset, int bytes, bit fault, bit last);
    flit_t f;
    f.fault = fault;
    f.data = {8{queue, offset[15:0]}};
    f.queue = queue;
    f.offset = offset;
    f.bytes = 6'(bytes);
    f.last = last;
    return f;
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_for(ref int count, input int target, input string what);
    int waited = 0;
    while (count < target) begin
      @(posedge clk_core);
      waited++;
      if (waited > 400) begin
        note($sformatf("xcheck: %s: %0d of %0d seen", what, count, target));
        mismatches++;
        finish();
      end
    end
  endtask

  // Read a register, the ignored address bits and the write data unknown
  task automatic register_read(logic [15:0] address, output logic [31:0] value);
    int waited = 0;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = {address[15:2], 2'bxx};
    do begin
      @(posedge clk_reg);
      waited++;
      if (waited > 100) begin
        note($sformatf("xcheck: no reg_ack for a read of %h", address));
        mismatches++;
        finish();
      end
    end while (reg_ack !== 1'b1);
    value = reg_rdata;
    @(negedge clk_reg);
    reg_req = 1'b0;
    reg_write = 'x;
    reg_addr = 'x;
  endtask

  function automatic void finish();
    note($sformatf("xcheck: %0d responses (%0d hit, %0d refused), %0d flits drained", responses, hits, refusals, drained));
    if (unknowns > 0 || mismatches > 0) begin
      note($sformatf("xcheck: %0d unknown output values, %0d other faults", unknowns, mismatches));
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  endfunction

  // Reset, idle, traffic, resolve, drain, register read
  initial begin
    logic [31:0] value;
    void'($value$plusargs("skip_reset=%s", skip_reset));
    rst_core_n = skip_reset == "core" ? 1'b1 : 1'b0;
    rst_reg_n = skip_reset == "reg" ? 1'b1 : 1'b0;
    note($sformatf("xcheck: start from unknown state, core clock %.3f ns%s", core_period,
                   skip_reset != "" ? $sformatf(", %s reset never asserted", skip_reset) : ""));

    // Check from the time the resets have acted, while still asserted
    repeat (8) @(posedge clk_reg);
    checking_core = 1;
    checking_reg = 1;
    note("xcheck: resets in effect, checking outputs");
    repeat (RESET_REG_CYCLES - 8) @(posedge clk_reg);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    note("xcheck: resets released");

    core_cycles(IDLE_CYCLES);
    note("xcheck: idle inputs with unknown data");

    // Park two packets that fault, and send a flit that misses
    send_a.push_back(flit(16'h0101, 25'h1000, 32, 1, 0));
    send_a.push_back(flit(16'h0101, 25'h1020, 32, 0, 0));
    send_a.push_back(flit(16'h0101, 25'h1040, 17, 0, 1));
    send_a.push_back(flit(16'h0303, 25'h0000, 32, 0, 1));
    send_b.push_back(flit(16'h0202, 25'h0040, 32, 1, 0));
    send_b.push_back(flit(16'h0202, 25'h0060, 9, 0, 1));
    wait_for(responses, 6, "responses");
    note($sformatf("xcheck: 6 flits sent, %0d parked, %0d refused", hits, refusals));

    // Resolve both queues and drain them
    resolve_q.push_back(16'h0101);
    resolve_q.push_back(16'h0202);
    wait_for(drained, hits, "drained flits");
    note($sformatf("xcheck: %0d flits drained", drained));

    register_read(PARKS, value);
    note($sformatf("xcheck: PARKS reads %h", value));
    if (value !== 32'(hits)) begin
      note($sformatf("xcheck: PARKS reads %h, expected %0d", value, hits));
      mismatches++;
    end

    core_cycles(IDLE_CYCLES);
    if (hits != 5 || refusals != 0) begin
      note($sformatf("xcheck: expected 5 parks and no refusal, saw %0d and %0d", hits, refusals));
      mismatches++;
    end
    finish();
  end

endmodule
