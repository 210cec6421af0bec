// Register port front end
module ofb_register_front (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:2] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        cross_req,
  output logic        cross_write,
  output logic [15:2] cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata
);

  // Arm the checks at the first reset
  // Simulation may start from any state, which means nothing before a reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk_reg) begin
    if (rst_reg_n === 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  typedef enum logic [1:0] {
    SETTLE  = 2'd0,
    IDLE    = 2'd1,
    REQUEST = 2'd2,
    RETURN  = 2'd3
  } front_state_t;

  front_state_t state;
  front_state_t state_next;
  logic [1:0]   settle;
  logic         req_port;
  logic         ack_seen;
  logic         start;
  logic         load_fields;

  ofb_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (clk_reg),
    .async_in (cross_ack),
    .sync_out (ack_seen)
  );

  // Sample the request level at the port
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      req_port <= 1'b0;
    end else begin
      req_port <= reg_req;
    end
  end

  // Sample the fields at the port only while the request level is low.
  // The core may still capture them for two clk_core cycles after the
  // level falls, and the next clk_reg edge comes later than that.
  assign start       = (state == IDLE) & req_port & ~ack_seen;
  assign load_fields = ~cross_req & ~start;

  always_ff @(posedge clk_reg) begin
    if (load_fields) begin
      cross_write <= reg_write;
      cross_addr  <= reg_addr;
      cross_wdata <= reg_wdata;
    end
  end

  // Wait two cycles after reset, so that an acknowledge still on its way
  // from an access cut short by the reset has been seen to fall.
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // Step the four-phase handshake. RETURN ends only after reg_ack has
  // fallen, because the port sample taken while reg_ack is high still shows
  // the old request, and a core reset can drop the acknowledge early.
  always_comb begin
    state_next = state;
    case (state)
      SETTLE:  if (settle[1] & ~ack_seen) state_next = IDLE;
      IDLE:    if (start) state_next = REQUEST;
      REQUEST: if (ack_seen) state_next = RETURN;
      RETURN:  if (~ack_seen & ~reg_ack) state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      state     <= SETTLE;
      cross_req <= 1'b0;
    end else begin
      state     <= state_next;
      cross_req <= (state_next == REQUEST);
    end
  end

  // Answer the port for one cycle with the core's held read data
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= (state == REQUEST) & ack_seen;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_rdata <= '0;
    end else if ((state == REQUEST) & ack_seen) begin
      reg_rdata <= cross_rdata;
    end
  end

  // Check the handshake
  assert property (@(posedge clk_reg) disable iff (!checks_armed || rst_reg_n !== 1'b1)
    reg_ack |=> !reg_ack);

  assert property (@(posedge clk_reg) disable iff (!checks_armed || rst_reg_n !== 1'b1)
    cross_req & !ack_seen |=> cross_req);

  assert property (@(posedge clk_reg) disable iff (!checks_armed || rst_reg_n !== 1'b1)
    $rose(cross_req) |-> $past(!ack_seen));

  assert property (@(posedge clk_reg) disable iff (!checks_armed || rst_reg_n !== 1'b1)
    cross_req |=> $stable({cross_write, cross_addr, cross_wdata}));

endmodule
