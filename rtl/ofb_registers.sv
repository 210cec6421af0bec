// Register map
module ofb_registers (
  input  logic        clk_core,
  input  logic        rst_core_n,

  // Handshake with the register front end
  input  logic        cross_req,
  input  logic        cross_write,
  input  logic [15:2] cross_addr,
  input  logic [31:0] cross_wdata,
  output logic        cross_ack,
  output logic [31:0] cross_rdata,

  // Events
  input  logic [1:0]  count_park,
  input  logic [1:0]  count_refuse,
  input  logic        count_drain,
  input  logic        count_stray,
  input  logic [1:0]  count_offset_error,
  input  logic [2:0]  count_corrected,
  input  logic        count_uncorrectable,
  input  logic        count_link_error,

  // Status
  input  logic        status_link_stop,
  input  logic [3:0]  status_link_context,
  input  logic [11:0] status_free_slots,
  input  logic [15:0] status_live,
  input  logic [15:0] status_resolved,

  // Control and error injection
  output logic [10:0] config_max_packet_flits,
  output logic        config_error_clear,
  output logic        inject_armed,
  input  logic        inject_taken,
  output logic [8:0]  inject_column_0,
  output logic [8:0]  inject_column_1,
  output logic        inject_double
);

  // Arm the checks at the first reset
  // Simulation may start from any state, which means nothing before a reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (rst_core_n === 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  localparam logic [15:2] ADDR_CONTROL        = 14'h0000;
  localparam logic [15:2] ADDR_STATUS         = 14'h0001;
  localparam logic [15:2] ADDR_ERROR_CLEAR    = 14'h0002;
  localparam logic [15:2] ADDR_CONTEXTS       = 14'h0003;
  localparam logic [15:2] ADDR_FIRST_COUNTER  = 14'h0004;
  localparam logic [15:2] ADDR_LAST_COUNTER   = 14'h000B;
  localparam logic [15:2] ADDR_INJECT         = 14'h000C;

  localparam int PARKS         = 0;
  localparam int REFUSALS      = 1;
  localparam int DRAINS        = 2;
  localparam int STRAYS        = 3;
  localparam int OFFSET_ERRORS = 4;
  localparam int CORRECTED     = 5;
  localparam int UNCORRECTABLE = 6;
  localparam int LINK_ERRORS   = 7;

  typedef enum logic [1:0] {
    SETTLE = 2'd0,
    IDLE   = 2'd1,
    ACCESS = 2'd2,
    ACK    = 2'd3
  } core_state_t;

  core_state_t      state;
  logic [3:0]       settle_count;
  logic             req_seen;
  logic             access_write;
  logic [15:2]      access_addr;
  logic [31:0]      access_wdata;
  logic             write_control;
  logic             write_inject;
  logic [31:0]      read_data;
  logic [1:0]       park_event;
  logic [1:0]       refuse_event;
  logic             drain_event;
  logic             stray_event;
  logic [1:0]       offset_error_event;
  logic [2:0]       corrected_event;
  logic             uncorrectable_event;
  logic             link_error_event;
  logic [7:0][2:0]  step;
  logic [7:0][31:0] counter;
  logic             unused_wdata;

  ofb_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk      (clk_core),
    .async_in (cross_req),
    .sync_out (req_seen)
  );

  // Run the far side of the handshake. After a core reset, wait 16 cycles
  // (14.6 ns, over two clk_reg cycles and the synchronizer) before taking a
  // request: an acknowledge that was crossing when the reset took effect is
  // then either taken, and its request has fallen, or lost, and the request
  // is performed again. Its read data stays held meanwhile.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      state        <= SETTLE;
      settle_count <= '0;
      cross_ack    <= 1'b0;
    end else begin
      case (state)
        SETTLE: begin
          settle_count <= settle_count + 4'd1;
          if (&settle_count) state <= IDLE;
        end
        IDLE: begin
          if (req_seen) state <= ACCESS;
        end
        ACCESS: begin
          state     <= ACK;
          cross_ack <= 1'b1;
        end
        ACK: begin
          if (!req_seen) begin
            state     <= IDLE;
            cross_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Capture the held request once it is seen
  always_ff @(posedge clk_core) begin
    if ((state == IDLE) & req_seen) begin
      access_write <= cross_write;
      access_addr  <= cross_addr;
      access_wdata <= cross_wdata;
    end
  end

  // Mark the write bits that no register implements
  assign unused_wdata = ^{access_wdata[29:25], access_wdata[15:11]};

  // Decode writes
  assign write_control = (state == ACCESS) & access_write & (access_addr == ADDR_CONTROL);
  assign write_inject  = (state == ACCESS) & access_write & (access_addr == ADDR_INJECT);

  // Select the read data
  always_comb begin
    read_data = '0;
    if (access_addr == ADDR_CONTROL) begin
      read_data[10:0] = config_max_packet_flits;
    end
    if (access_addr == ADDR_STATUS) begin
      read_data[0]     = status_link_stop;
      read_data[7:4]   = status_link_context;
      read_data[27:16] = status_free_slots;
    end
    if (access_addr == ADDR_CONTEXTS) begin
      read_data[15:0]  = status_live;
      read_data[31:16] = status_resolved;
    end
    if ((access_addr >= ADDR_FIRST_COUNTER) & (access_addr <= ADDR_LAST_COUNTER)) begin
      read_data = counter[3'(access_addr[5:2] - 4'd4)];
    end
    if (access_addr == ADDR_INJECT) begin
      read_data[8:0]   = inject_column_0;
      read_data[24:16] = inject_column_1;
      read_data[30]    = inject_double;
      read_data[31]    = inject_armed;
    end
  end

  // Hold the read data until the next access. A write returns 0. The data
  // has no reset, so a core reset leaves it stable for a front end that is
  // still taking an earlier acknowledge.
  always_ff @(posedge clk_core) begin
    if (state == ACCESS) begin
      cross_rdata <= access_write ? 32'd0 : read_data;
    end
  end

  // Update CONTROL
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      config_max_packet_flits <= 11'd128;
    end else if (write_control) begin
      config_max_packet_flits <= access_wdata[10:0];
    end
  end

  // Pulse ERROR_CLEAR
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      config_error_clear <= 1'b0;
    end else begin
      config_error_clear <= (state == ACCESS) & access_write & (access_addr == ADDR_ERROR_CLEAR) & access_wdata[0];
    end
  end

  // Update INJECT. A write wins over a take in the same cycle.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      inject_column_0 <= '0;
      inject_column_1 <= '0;
      inject_double   <= 1'b0;
      inject_armed    <= 1'b0;
    end else if (write_inject) begin
      inject_column_0 <= access_wdata[8:0];
      inject_column_1 <= access_wdata[24:16];
      inject_double   <= access_wdata[30];
      inject_armed    <= access_wdata[31];
    end else if (inject_taken) begin
      inject_armed    <= 1'b0;
    end
  end

  // Register the events
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      park_event          <= '0;
      refuse_event        <= '0;
      drain_event         <= 1'b0;
      stray_event         <= 1'b0;
      offset_error_event  <= '0;
      corrected_event     <= '0;
      uncorrectable_event <= 1'b0;
      link_error_event    <= 1'b0;
    end else begin
      park_event          <= count_park;
      refuse_event        <= count_refuse;
      drain_event         <= count_drain;
      stray_event         <= count_stray;
      offset_error_event  <= count_offset_error;
      corrected_event     <= count_corrected;
      uncorrectable_event <= count_uncorrectable;
      link_error_event    <= count_link_error;
    end
  end

  // Add up each counter's step
  assign step[PARKS]         = 3'(park_event[0]) + 3'(park_event[1]);
  assign step[REFUSALS]      = 3'(refuse_event[0]) + 3'(refuse_event[1]);
  assign step[DRAINS]        = 3'(drain_event);
  assign step[STRAYS]        = 3'(stray_event);
  assign step[OFFSET_ERRORS] = 3'(offset_error_event[0]) + 3'(offset_error_event[1]);
  assign step[CORRECTED]     = corrected_event;
  assign step[UNCORRECTABLE] = 3'(uncorrectable_event);
  assign step[LINK_ERRORS]   = 3'(link_error_event);

  // Advance the wrapping counters
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      counter <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        counter[k] <= counter[k] + 32'(step[k]);
      end
    end
  end

  // Check the handshake
  assert property (@(posedge clk_core) disable iff (!checks_armed || rst_core_n !== 1'b1)
    $rose(cross_ack) |-> $past(state == ACCESS));

  assert property (@(posedge clk_core) disable iff (!checks_armed || rst_core_n !== 1'b1)
    cross_ack & req_seen |=> cross_ack);

  assert property (@(posedge clk_core) disable iff (!checks_armed || rst_core_n !== 1'b1)
    cross_ack |=> $stable(cross_rdata));

  assert property (@(posedge clk_core) disable iff (!checks_armed || rst_core_n !== 1'b1)
    (state == ACCESS) |-> $past(state == IDLE) & $past(req_seen));

endmodule
