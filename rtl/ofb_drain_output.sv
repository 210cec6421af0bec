// Drain output stage
module ofb_drain_output #(
  parameter int OUTPUT_DEPTH = 8,
  parameter int CONTEXTS = 16
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,

  // Return register
  input  logic         return_valid,
  input  logic [255:0] return_data,
  input  logic [5:0]   return_bytes,
  input  logic         return_end,
  input  logic         return_poison,

  // Tag of the returned flit
  input  logic         tag_valid,
  input  logic [3:0]   tag_context,
  input  logic         tag_drop,
  input  logic         tag_final,

  // Context opened
  input  logic         open_valid,
  input  logic [3:0]   open_context,
  input  logic [15:0]  open_queue,
  input  logic [24:0]  open_offset,

  // Drain port
  output logic         drn_valid,
  input  logic         drn_ready,
  output logic [255:0] drn_data,
  output logic [15:0]  drn_queue,
  output logic [24:0]  drn_offset,
  output logic [5:0]   drn_bytes,
  output logic         drn_end,
  output logic         drn_poison,

  // Flit accepted
  output logic         accept_valid,
  output logic [3:0]   accept_context
);

  // Arm the checks at the first reset
  // Simulation may start from any state, which means nothing before a reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (rst_core_n === 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int BUFFER_DEPTH = OUTPUT_DEPTH - 1;
  localparam int COUNT_BITS   = $clog2(BUFFER_DEPTH + 1);

  typedef struct packed {
    logic [255:0] data;
    logic [15:0]  queue_id;
    logic [24:0]  offset;
    logic [5:0]   bytes;
    logic         end_of_packet;
    logic         poison;
    logic [3:0]   context_number;
  } flit_t;

  logic [15:0]             queue_table  [CONTEXTS];
  logic [24:0]             offset_table [CONTEXTS];
  logic [CONTEXTS-1:0]     table_clk;
  logic [CONTEXTS-1:0]     table_enable;

  logic                    enter;
  flit_t                   entering;
  flit_t                   buffer [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0] buffer_clk;
  logic [BUFFER_DEPTH-1:0] buffer_enable;
  logic [BUFFER_DEPTH-1:0] write_select;
  logic [BUFFER_DEPTH-1:0] read_select;
  logic [COUNT_BITS-1:0]   count;
  logic                    buffer_empty;
  flit_t                   head;
  flit_t                   next_out;
  logic                    load_out;
  logic [3:0]              out_context;
  logic                    out_free;
  logic                    bypass;
  logic                    push;
  logic                    pop;

  // Build the entering flit. The final flit of a link error carries no data.
  assign enter = tag_valid & ~tag_drop;

  always_comb begin
    entering.data           = tag_final ? '0 : return_data;
    entering.queue_id       = queue_table[tag_context];
    entering.offset         = offset_table[tag_context];
    entering.bytes          = tag_final ? '0 : return_bytes;
    entering.end_of_packet  = tag_final | return_end;
    entering.poison         = tag_final | return_poison;
    entering.context_number = tag_context;
  end

  // Keep each context's queue and next drain offset. An open never meets a
  // flit of its own context, which reopens only after its last flit is accepted.
  for (genvar k = 0; k < CONTEXTS; k++) begin : g_context
    assign table_enable[k] = (open_valid & (open_context == 4'(k))) | (enter & (tag_context == 4'(k)));

    ofb_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (table_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (table_clk[k])
    );

    logic [15:0] queue_entry;
    logic [24:0] offset_entry;

    always_ff @(posedge table_clk[k]) begin
      if (open_valid & (open_context == 4'(k))) begin
        queue_entry  <= open_queue;
        offset_entry <= open_offset;
      end else begin
        offset_entry <= entering.offset + 25'(entering.bytes);
      end
    end

    assign queue_table[k]  = queue_entry;
    assign offset_table[k] = offset_entry;
  end

  // Move flits through the buffer and the output register
  assign buffer_empty = (count == '0);
  assign out_free     = ~drn_valid | drn_ready;
  assign bypass       = out_free & buffer_empty & enter;
  assign push         = enter & ~bypass;
  assign pop          = out_free & ~buffer_empty;

  // Read the head through a one-hot select
  always_comb begin
    head = '0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      head = head | (buffer[i] & {$bits(flit_t){read_select[i]}});
    end
  end

  // Store the flits held back by drn_ready, each entry behind a clock gate
  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_buffer
    assign buffer_enable[i] = push & write_select[i];

    ofb_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (buffer_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk[i])
    );

    flit_t entry;

    always_ff @(posedge buffer_clk[i]) begin
      entry <= entering;
    end

    assign buffer[i] = entry;
  end

  // Step the pointers
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_select <= BUFFER_DEPTH'(1);
      read_select  <= BUFFER_DEPTH'(1);
      count        <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[BUFFER_DEPTH-2:0], write_select[BUFFER_DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[BUFFER_DEPTH-2:0], read_select[BUFFER_DEPTH-1]};
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // Load the output register from the buffer, or straight from the return
  // register when the buffer is empty. Only the data goes without reset.
  assign load_out = out_free & (~buffer_empty | enter);
  assign next_out = buffer_empty ? entering : head;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      drn_valid   <= 1'b0;
      drn_queue   <= '0;
      drn_offset  <= '0;
      drn_bytes   <= '0;
      drn_end     <= 1'b0;
      drn_poison  <= 1'b0;
      out_context <= '0;
    end else begin
      if (out_free) begin
        drn_valid <= ~buffer_empty | enter;
      end
      if (load_out) begin
        drn_queue   <= next_out.queue_id;
        drn_offset  <= next_out.offset;
        drn_bytes   <= next_out.bytes;
        drn_end     <= next_out.end_of_packet;
        drn_poison  <= next_out.poison;
        out_context <= next_out.context_number;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (load_out) begin
      drn_data <= next_out.data;
    end
  end

  // Report each accepted flit to the drain
  assign accept_valid   = drn_valid & drn_ready;
  assign accept_context = out_context;

  // Check that the drain never overfills the output and that a tagged read
  // comes with its flit
  assert property (@(posedge clk_core) disable iff (!checks_armed || rst_core_n !== 1'b1)
    push |-> (count < COUNT_BITS'(BUFFER_DEPTH)) | pop);

  assert property (@(posedge clk_core) disable iff (!checks_armed || rst_core_n !== 1'b1)
    tag_valid & ~tag_drop & ~tag_final |-> return_valid);

endmodule
