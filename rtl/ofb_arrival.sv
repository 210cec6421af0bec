// Arrival stage of one port
module ofb_arrival #(
  parameter int DEPTH = 6
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,

  // Arrival port
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_fault,
  input  logic [255:0] in_data,
  input  logic [15:0]  in_queue,
  input  logic [24:0]  in_offset,
  input  logic [5:0]   in_bytes,
  input  logic         in_end,
  output logic         in_done,
  output logic         in_hit,
  output logic         in_refuse,

  // Transfer on the other port, from its port register
  output logic         port_valid,
  input  logic         other_valid,

  // Resolve in its input register, which clears the fault of covered flits
  input  logic         clear_valid,
  input  logic [15:0]  clear_queue,

  // Lookup stage register
  output logic         look_valid,
  output logic         look_fault,
  output logic [15:0]  look_queue,
  output logic [24:0]  look_offset,
  output logic [15:0]  look_queue_copy,
  output logic [24:0]  look_offset_copy,
  output logic [24:0]  look_offset_end,
  output logic [5:0]   look_bytes,
  output logic         look_end,
  input  logic         look_leave,
  input  logic         look_advance,

  // Registered decision of the lookup stage
  input  logic         decided_done,
  input  logic         decided_hit,
  input  logic         decided_refuse,

  // Data of the decided flit, in the cycle after the decision
  output logic [255:0] write_data
);

  // Arm the checks at the first reset
  // Simulation may start from any state, which means nothing before a reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (rst_core_n === 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  typedef struct packed {
    logic [15:0] queue_id;
    logic [24:0] offset;
    logic [5:0]  bytes;
    logic        end_of_packet;
  } fields_t;

  // Port register at the west edge
  logic                  port_fault;
  logic [255:0]          port_data;
  fields_t               port_fields;
  logic [15:0]           port_queue;
  logic [24:0]           port_offset;
  logic [5:0]            port_bytes;
  logic                  port_end;
  logic                  cycle_valid;

  // Buffer with one entry for each transfer cycle of either port, so that both
  // lookup stages hold flits of one transfer cycle; the oldest entry is in
  // the lookup stage
  fields_t               buffer_fields [DEPTH];
  logic [255:0]          buffer_data [DEPTH];
  logic [DEPTH-1:0]      buffer_flit;
  logic [DEPTH-1:0]      buffer_fault;
  logic [DEPTH-1:0]      buffer_clk;
  logic [DEPTH-1:0]      buffer_enable;
  logic [DEPTH-1:0]      write_select;
  logic [DEPTH-1:0]      read_select;
  logic [DEPTH-1:0]      second_select;
  logic [COUNT_BITS-1:0] occupancy;

  // Candidate for the lookup stage
  fields_t               second_fields;
  logic                  second_flit;
  logic                  second_fault;
  fields_t               candidate_fields;
  logic                  candidate_flit;
  logic                  candidate_fault;
  fields_t               look_fields;
  logic                  look_clk;

  // Data and response pipeline
  logic [DEPTH-1:0]      data_select [8];
  logic                  response_done;
  logic                  response_hit;
  logic                  response_refuse;

  // Register the port every cycle; the valid bit qualifies the fields. Ready
  // reaches the port two cycles after the occupancy it is taken from, so three
  // more transfer cycles can arrive, and one entry more keeps a decided flit's
  // data for its write command. Both ports compute the same occupancy.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      port_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      port_valid <= in_valid & in_ready;
      in_ready   <= occupancy <= COUNT_BITS'(DEPTH - 4);
    end
  end

  always_ff @(posedge clk_core) begin
    port_fault  <= in_fault;
    port_data   <= in_data;
    port_queue  <= in_queue;
    port_offset <= in_offset;
    port_bytes  <= in_bytes;
    port_end    <= in_end;
  end

  assign port_fields.queue_id      = port_queue;
  assign port_fields.offset        = port_offset;
  assign port_fields.bytes         = port_bytes;
  assign port_fields.end_of_packet = port_end;
  assign cycle_valid               = port_valid | other_valid;

  // Write an entry for every transfer cycle, empty when this port had none
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    assign buffer_enable[e] = port_valid & write_select[e];

    ofb_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (buffer_enable[e]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk[e])
    );

    // Hold the data inverted, which the library's inverting flops give for free
    fields_t      entry_fields;
    logic [255:0] entry_data_n;

    always_ff @(posedge buffer_clk[e]) begin
      entry_fields <= port_fields;
      entry_data_n <= ~port_data;
    end

    assign buffer_fields[e] = entry_fields;
    assign buffer_data[e]   = ~entry_data_n;

    // Clear the fault of a flit that the resolve in its input register covers
    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        buffer_flit[e]  <= 1'b0;
        buffer_fault[e] <= 1'b0;
      end else if (cycle_valid & write_select[e]) begin
        buffer_flit[e]  <= port_valid;
        buffer_fault[e] <= port_fault & ~(clear_valid & (clear_queue == port_queue));
      end else if (clear_valid & (clear_queue == buffer_fields[e].queue_id)) begin
        buffer_fault[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      occupancy    <= '0;
    end else begin
      if (cycle_valid) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (look_advance & (occupancy != '0)) begin
        read_select <= second_select;
      end
      occupancy <= occupancy + COUNT_BITS'(cycle_valid) - COUNT_BITS'(look_advance & (occupancy != '0));
    end
  end

  // Pick the entry behind the lookup stage, or the port register when there is none
  assign second_select = {read_select[DEPTH-2:0], read_select[DEPTH-1]};

  always_comb begin
    second_fields = '0;
    second_flit   = 1'b0;
    second_fault  = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      second_fields = second_fields | ({$bits(fields_t){second_select[e]}} & buffer_fields[e]);
      second_flit   = second_flit | (second_select[e] & buffer_flit[e]);
      second_fault  = second_fault | (second_select[e] & buffer_fault[e]);
    end
  end

  assign candidate_flit   = (occupancy >= COUNT_BITS'(2)) ? second_flit : port_valid;
  assign candidate_fields = (occupancy >= COUNT_BITS'(2)) ? second_fields : port_fields;
  assign candidate_fault  = (occupancy >= COUNT_BITS'(2)) ? second_fault : port_fault;

  // Advance both lookup stages together once neither port's flit waits; a
  // decided flit leaves its stage empty until then
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      look_valid <= 1'b0;
      look_fault <= 1'b0;
    end else if (look_advance) begin
      look_valid <= candidate_flit & ((occupancy >= COUNT_BITS'(2)) | cycle_valid);
      look_fault <= candidate_fault & ~(clear_valid & (clear_queue == candidate_fields.queue_id));
    end else begin
      look_valid <= look_valid & ~look_leave;
      look_fault <= look_fault & ~(clear_valid & (clear_queue == look_fields.queue_id));
    end
  end

  // Load the fields on a gated clock, so that the late advance drives one
  // gate rather than every field. The queue and offset are registered twice,
  // each copy compared with half of the contexts.
  ofb_clock_gate u_look_gate (
    .clk         (clk_core),
    .enable      (look_advance),
    .test_enable (scan_en),
    .gated_clk   (look_clk)
  );

  always_ff @(posedge look_clk) begin
    look_fields      <= candidate_fields;
    look_offset_end  <= candidate_fields.offset + 25'(candidate_fields.bytes);
    look_queue_copy  <= candidate_fields.queue_id;
    look_offset_copy <= candidate_fields.offset;
  end

  assign look_queue  = look_fields.queue_id;
  assign look_offset = look_fields.offset;
  assign look_bytes  = look_fields.bytes;
  assign look_end    = look_fields.end_of_packet;

  // Point at the decided flit's data for the write command, with one copy of
  // the select for each 32 data bits to keep its fanout low
  // The copies load every cycle, because only a cycle after a flit leaves does a write
  // command read them. The late decision to leave then stays off the wire to the west edge.
  always_ff @(posedge clk_core) begin
    for (int g = 0; g < 8; g++) begin
      if (!rst_core_n) begin
        data_select[g] <= '0;
      end else begin
        data_select[g] <= read_select;
      end
    end
  end

  always_comb begin
    write_data = '0;
    for (int g = 0; g < 8; g++) begin
      for (int e = 0; e < DEPTH; e++) begin
        write_data[32*g +: 32] = write_data[32*g +: 32] | ({32{data_select[g][e]}} & buffer_data[e][32*g +: 32]);
      end
    end
  end

  // Return the response to the west edge in two stages
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      response_done   <= 1'b0;
      response_hit    <= 1'b0;
      response_refuse <= 1'b0;
      in_done         <= 1'b0;
      in_hit          <= 1'b0;
      in_refuse       <= 1'b0;
    end else begin
      response_done   <= decided_done;
      response_hit    <= decided_hit;
      response_refuse <= decided_refuse;
      in_done         <= response_done;
      in_hit          <= response_hit;
      in_refuse       <= response_refuse;
    end
  end

  // Check that the buffer never overfills
  assert property (@(posedge clk_core) disable iff (!checks_armed || rst_core_n !== 1'b1)
    occupancy <= COUNT_BITS'(DEPTH - 1));

  // Check that a flit in the lookup stage is the oldest entry
  assert property (@(posedge clk_core) disable iff (!checks_armed || rst_core_n !== 1'b1)
    look_valid |-> occupancy != '0);

endmodule
