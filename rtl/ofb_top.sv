// Receive overflow buffer top level
module ofb_top (
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [47:0]  scan_in,
  output logic [47:0]  scan_out,

  // Arrival port A
  input  logic         arr_a_valid,
  output logic         arr_a_ready,
  input  logic         arr_a_fault,
  input  logic [255:0] arr_a_data,
  input  logic [15:0]  arr_a_queue,
  input  logic [24:0]  arr_a_offset,
  input  logic [5:0]   arr_a_bytes,
  input  logic         arr_a_end,
  output logic         arr_a_done,
  output logic         arr_a_hit,
  output logic         arr_a_refuse,

  // Arrival port B
  input  logic         arr_b_valid,
  output logic         arr_b_ready,
  input  logic         arr_b_fault,
  input  logic [255:0] arr_b_data,
  input  logic [15:0]  arr_b_queue,
  input  logic [24:0]  arr_b_offset,
  input  logic [5:0]   arr_b_bytes,
  input  logic         arr_b_end,
  output logic         arr_b_done,
  output logic         arr_b_hit,
  output logic         arr_b_refuse,

  // Drain port
  output logic         drn_valid,
  input  logic         drn_ready,
  output logic [255:0] drn_data,
  output logic [15:0]  drn_queue,
  output logic [24:0]  drn_offset,
  output logic [5:0]   drn_bytes,
  output logic         drn_end,
  output logic         drn_poison,

  // Fault resolve
  input  logic         res_valid,
  input  logic [15:0]  res_queue,

  // Register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  // Arm the checks at the first reset
  // Simulation may start from any state, which means nothing before a reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (top_rst_n[2] === 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int BANKS = 8;

  // Resets
  logic [BANKS-1:0]        bank_rst_n;
  logic [2:0]              top_rst_n;
  logic                    reg_rst_n;

  // Register handshake
  logic                    cross_req;
  logic                    cross_write;
  logic [15:2]             cross_addr;
  logic [31:0]             cross_wdata;
  logic                    cross_ack;
  logic [31:0]             cross_rdata;

  // Control and registers
  logic [1:0]              count_park;
  logic [1:0]              count_refuse;
  logic [1:0]              count_offset_error;
  logic                    count_stray;
  logic                    count_link_error;
  logic                    status_link_stop;
  logic [3:0]              status_link_context;
  logic [11:0]             status_free_slots;
  logic [15:0]             status_live;
  logic [15:0]             status_resolved;
  logic [10:0]             config_max_packet_flits;
  logic                    config_error_clear;
  logic                    inject_armed;
  logic                    inject_taken;
  logic [8:0]              inject_column_0;
  logic [8:0]              inject_column_1;
  logic                    inject_double;

  // Write commands
  logic                    write_a_valid;
  logic [2:0]              write_a_bank;
  logic [7:0]              write_a_row;
  logic [255:0]            write_a_data;
  logic [29:0]             write_a_link;
  logic                    write_a_inject;
  logic                    write_b_valid;
  logic [2:0]              write_b_bank;
  logic [7:0]              write_b_row;
  logic [255:0]            write_b_data;
  logic [29:0]             write_b_link;
  logic                    write_b_inject;
  logic                    next_write_a_valid;
  logic [2:0]              next_write_a_bank;
  logic [7:0]              next_write_a_row;
  logic [255:0]            next_write_a_data;
  logic [29:0]             next_write_a_link;
  logic                    next_write_a_inject;
  logic                    next_write_b_valid;
  logic [2:0]              next_write_b_bank;
  logic [7:0]              next_write_b_row;
  logic [255:0]            next_write_b_data;
  logic [29:0]             next_write_b_link;
  logic                    next_write_b_inject;

  // Bank pins
  logic [BANKS-1:0]        wa_valid;
  logic [BANKS-1:0]        wb_valid;
  logic [BANKS-1:0]        read_valid;
  logic [7:0]              read_row;
  logic [BANKS-1:0]        free_valid;
  logic [7:0]              free_row;
  logic [BANKS-1:0]        read_free;
  logic [BANKS-1:0][2:0]   alloc_take;
  logic [BANKS-1:0][1:0]   alloc_valid;
  logic [BANKS-1:0][7:0]   alloc_row_0;
  logic [BANKS-1:0][7:0]   alloc_row_1;
  logic [BANKS-1:0][15:0]  alloc_row;
  logic [BANKS-1:0][8:0]   alloc_free;
  logic [BANKS-1:0]        credit_retire;
  logic [BANKS-1:0]        link_valid;
  logic [BANKS-1:0][10:0]  link_next;
  logic [BANKS-1:0][11:0]  link_seq;
  logic [BANKS-1:0]        link_error;
  logic [BANKS-1:0]        rt_valid;
  logic [BANKS-1:0][255:0] rt_data;
  logic [BANKS-1:0][5:0]   rt_bytes;
  logic [BANKS-1:0]        rt_end;
  logic [BANKS-1:0]        rt_poison;
  logic [BANKS-1:0][2:0]   st_corrected;
  logic [BANKS-1:0]        st_uncorrectable;
  logic [BANKS-1:0][268:0] return_chain;

  // Return register and drain output
  logic                    return_valid;
  logic [255:0]            return_data;
  logic [5:0]              return_bytes;
  logic                    return_end;
  logic                    return_poison;
  logic [2:0]              return_corrected;
  logic                    return_uncorrectable;
  logic                    tag_valid;
  logic [3:0]              tag_context;
  logic                    tag_drop;
  logic                    tag_final;
  logic                    open_valid;
  logic [3:0]              open_context;
  logic [15:0]             open_queue;
  logic [24:0]             open_offset;
  logic                    accept_valid;
  logic [3:0]              accept_context;

  // Tie the top's own chains, which are stitched in the layout
  assign scan_out[47:32] = '0;

  // Mark the inputs that only the layout's scan chains read, and the ignored address bits
  logic unused_inputs;
  assign unused_inputs = ^{scan_in[47:32], reg_addr[1:0]};

  // Synchronize the resets
  ofb_core_reset #(
    .BANKS      (BANKS),
    .TOP_COPIES (3)
  ) u_core_reset (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .rst_bank_n (bank_rst_n),
    .rst_top_n  (top_rst_n)
  );

  ofb_reset_sync u_reg_reset (
    .clk        (clk_reg),
    .rst_n      (rst_reg_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_rst_n)
  );

  // Register port
  ofb_register_front u_register_front (
    .clk_reg     (clk_reg),
    .rst_reg_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr[15:2]),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .cross_req   (cross_req),
    .cross_write (cross_write),
    .cross_addr  (cross_addr),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_rdata (cross_rdata)
  );

  ofb_registers u_registers (
    .clk_core                (clk_core),
    .rst_core_n              (top_rst_n[1]),
    .cross_req               (cross_req),
    .cross_write             (cross_write),
    .cross_addr              (cross_addr),
    .cross_wdata             (cross_wdata),
    .cross_ack               (cross_ack),
    .cross_rdata             (cross_rdata),
    .count_park              (count_park),
    .count_refuse            (count_refuse),
    .count_drain             (accept_valid),
    .count_stray             (count_stray),
    .count_offset_error      (count_offset_error),
    .count_corrected         (return_corrected),
    .count_uncorrectable     (return_uncorrectable),
    .count_link_error        (count_link_error),
    .status_link_stop        (status_link_stop),
    .status_link_context     (status_link_context),
    .status_free_slots       (status_free_slots),
    .status_live             (status_live),
    .status_resolved         (status_resolved),
    .config_max_packet_flits (config_max_packet_flits),
    .config_error_clear      (config_error_clear),
    .inject_armed            (inject_armed),
    .inject_taken            (inject_taken),
    .inject_column_0         (inject_column_0),
    .inject_column_1         (inject_column_1),
    .inject_double           (inject_double)
  );

  // Contexts, allocator and drain sequencer
  ofb_control u_control (
    .clk_core                (clk_core),
    .rst_core_n              (top_rst_n[0]),
    .scan_en                 (scan_en),
    .arr_a_valid             (arr_a_valid),
    .arr_a_ready             (arr_a_ready),
    .arr_a_fault             (arr_a_fault),
    .arr_a_data              (arr_a_data),
    .arr_a_queue             (arr_a_queue),
    .arr_a_offset            (arr_a_offset),
    .arr_a_bytes             (arr_a_bytes),
    .arr_a_end               (arr_a_end),
    .arr_a_done              (arr_a_done),
    .arr_a_hit               (arr_a_hit),
    .arr_a_refuse            (arr_a_refuse),
    .arr_b_valid             (arr_b_valid),
    .arr_b_ready             (arr_b_ready),
    .arr_b_fault             (arr_b_fault),
    .arr_b_data              (arr_b_data),
    .arr_b_queue             (arr_b_queue),
    .arr_b_offset            (arr_b_offset),
    .arr_b_bytes             (arr_b_bytes),
    .arr_b_end               (arr_b_end),
    .arr_b_done              (arr_b_done),
    .arr_b_hit               (arr_b_hit),
    .arr_b_refuse            (arr_b_refuse),
    .res_valid               (res_valid),
    .res_queue               (res_queue),
    .write_a_valid           (next_write_a_valid),
    .write_a_bank            (next_write_a_bank),
    .write_a_row             (next_write_a_row),
    .write_a_data            (next_write_a_data),
    .write_a_link            (next_write_a_link),
    .write_a_inject          (next_write_a_inject),
    .write_b_valid           (next_write_b_valid),
    .write_b_bank            (next_write_b_bank),
    .write_b_row             (next_write_b_row),
    .write_b_data            (next_write_b_data),
    .write_b_link            (next_write_b_link),
    .write_b_inject          (next_write_b_inject),
    .credit_retire           (credit_retire),
    .alloc_valid             (alloc_valid),
    .alloc_row               (alloc_row),
    .alloc_free              (alloc_free),
    .alloc_take              (alloc_take),
    .read_valid              (read_valid),
    .read_row                (read_row),
    .free_valid              (free_valid),
    .free_row                (free_row),
    .read_free               (read_free),
    .link_valid              (link_valid),
    .link_next               (link_next),
    .link_seq                (link_seq),
    .link_error              (link_error),
    .tag_valid               (tag_valid),
    .tag_context             (tag_context),
    .tag_drop                (tag_drop),
    .tag_final               (tag_final),
    .open_valid              (open_valid),
    .open_context            (open_context),
    .open_queue              (open_queue),
    .open_offset             (open_offset),
    .accept_valid            (accept_valid),
    .accept_context          (accept_context),
    .count_park              (count_park),
    .count_refuse            (count_refuse),
    .count_offset_error      (count_offset_error),
    .count_stray             (count_stray),
    .count_link_error        (count_link_error),
    .status_link_stop        (status_link_stop),
    .status_link_context     (status_link_context),
    .status_free_slots       (status_free_slots),
    .status_live             (status_live),
    .status_resolved         (status_resolved),
    .config_max_packet_flits (config_max_packet_flits),
    .config_error_clear      (config_error_clear),
    .inject_armed            (inject_armed),
    .inject_taken            (inject_taken)
  );

  // Pack the allocation rows, row 0 of bank k at bits 16k to 16k + 7
  for (genvar k = 0; k < BANKS; k++) begin : g_alloc_row
    assign alloc_row[k] = {alloc_row_1[k], alloc_row_0[k]};
  end

  // Register the write commands at the elbow
  // The row and link leave the control late in the cycle, after the prefetch
  // queue pop, so one register for each port sits between the control and
  // the broadcast to the eight banks.
  ofb_write_register u_write_register_a (
    .clk_core    (clk_core),
    .rst_core_n  (top_rst_n[0]),
    .scan_en     (scan_en),
    .next_valid  (next_write_a_valid),
    .next_bank   (next_write_a_bank),
    .next_row    (next_write_a_row),
    .next_data   (next_write_a_data),
    .next_link   (next_write_a_link),
    .next_inject (next_write_a_inject),
    .valid       (write_a_valid),
    .bank        (write_a_bank),
    .row         (write_a_row),
    .data        (write_a_data),
    .link        (write_a_link),
    .inject      (write_a_inject)
  );

  ofb_write_register u_write_register_b (
    .clk_core    (clk_core),
    .rst_core_n  (top_rst_n[0]),
    .scan_en     (scan_en),
    .next_valid  (next_write_b_valid),
    .next_bank   (next_write_b_bank),
    .next_row    (next_write_b_row),
    .next_data   (next_write_b_data),
    .next_link   (next_write_b_link),
    .next_inject (next_write_b_inject),
    .valid       (write_b_valid),
    .bank        (write_b_bank),
    .row         (write_b_row),
    .data        (write_b_data),
    .link        (write_b_link),
    .inject      (write_b_inject)
  );

  // Decode each bank's write valid
  // The command fields are broadcast, and each bank's input registers hold the
  // command. The decodes and the return taps stay modules of their own, so that
  // each is placed at its bank and synthesis keeps the return ORs as chains.
  (* keep_hierarchy *)
  ofb_write_channel #(
    .BANK (0)
  ) u_write_channel_0 (
    .write_a_valid (write_a_valid),
    .write_a_bank  (write_a_bank),
    .write_b_valid (write_b_valid),
    .write_b_bank  (write_b_bank),
    .wa_valid      (wa_valid[0]),
    .wb_valid      (wb_valid[0])
  );

  (* keep_hierarchy *)
  ofb_write_channel #(
    .BANK (1)
  ) u_write_channel_1 (
    .write_a_valid (write_a_valid),
    .write_a_bank  (write_a_bank),
    .write_b_valid (write_b_valid),
    .write_b_bank  (write_b_bank),
    .wa_valid      (wa_valid[1]),
    .wb_valid      (wb_valid[1])
  );

  (* keep_hierarchy *)
  ofb_write_channel #(
    .BANK (2)
  ) u_write_channel_2 (
    .write_a_valid (write_a_valid),
    .write_a_bank  (write_a_bank),
    .write_b_valid (write_b_valid),
    .write_b_bank  (write_b_bank),
    .wa_valid      (wa_valid[2]),
    .wb_valid      (wb_valid[2])
  );

  (* keep_hierarchy *)
  ofb_write_channel #(
    .BANK (3)
  ) u_write_channel_3 (
    .write_a_valid (write_a_valid),
    .write_a_bank  (write_a_bank),
    .write_b_valid (write_b_valid),
    .write_b_bank  (write_b_bank),
    .wa_valid      (wa_valid[3]),
    .wb_valid      (wb_valid[3])
  );

  (* keep_hierarchy *)
  ofb_write_channel #(
    .BANK (4)
  ) u_write_channel_4 (
    .write_a_valid (write_a_valid),
    .write_a_bank  (write_a_bank),
    .write_b_valid (write_b_valid),
    .write_b_bank  (write_b_bank),
    .wa_valid      (wa_valid[4]),
    .wb_valid      (wb_valid[4])
  );

  (* keep_hierarchy *)
  ofb_write_channel #(
    .BANK (5)
  ) u_write_channel_5 (
    .write_a_valid (write_a_valid),
    .write_a_bank  (write_a_bank),
    .write_b_valid (write_b_valid),
    .write_b_bank  (write_b_bank),
    .wa_valid      (wa_valid[5]),
    .wb_valid      (wb_valid[5])
  );

  (* keep_hierarchy *)
  ofb_write_channel #(
    .BANK (6)
  ) u_write_channel_6 (
    .write_a_valid (write_a_valid),
    .write_a_bank  (write_a_bank),
    .write_b_valid (write_b_valid),
    .write_b_bank  (write_b_bank),
    .wa_valid      (wa_valid[6]),
    .wb_valid      (wb_valid[6])
  );

  (* keep_hierarchy *)
  ofb_write_channel #(
    .BANK (7)
  ) u_write_channel_7 (
    .write_a_valid (write_a_valid),
    .write_a_bank  (write_a_bank),
    .write_b_valid (write_b_valid),
    .write_b_bank  (write_b_bank),
    .wa_valid      (wa_valid[7]),
    .wb_valid      (wb_valid[7])
  );

  // Banks
  ofb_bank u_bank_0 (
    .clk_core         (clk_core),
    .rst_core_n       (bank_rst_n[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0]),
    .wa_valid         (wa_valid[0]),
    .wa_row           (write_a_row),
    .wa_data          (write_a_data),
    .wa_link          (write_a_link),
    .wa_inject        (write_a_inject),
    .wb_valid         (wb_valid[0]),
    .wb_row           (write_b_row),
    .wb_data          (write_b_data),
    .wb_link          (write_b_link),
    .wb_inject        (write_b_inject),
    .ij_column_0      (inject_column_0),
    .ij_column_1      (inject_column_1),
    .ij_double        (inject_double),
    .rd_valid         (read_valid[0]),
    .rd_row           (read_row),
    .fr_valid         (free_valid[0]),
    .fr_row           (free_row),
    .fr_read          (read_free[0]),
    .al_take          (alloc_take[0]),
    .al_valid         (alloc_valid[0]),
    .al_row_0         (alloc_row_0[0]),
    .al_row_1         (alloc_row_1[0]),
    .al_free          (alloc_free[0]),
    .cr_retire        (credit_retire[0]),
    .rt_link_valid    (link_valid[0]),
    .rt_link_next     (link_next[0]),
    .rt_link_seq      (link_seq[0]),
    .rt_link_error    (link_error[0]),
    .rt_valid         (rt_valid[0]),
    .rt_data          (rt_data[0]),
    .rt_bytes         (rt_bytes[0]),
    .rt_end           (rt_end[0]),
    .rt_poison        (rt_poison[0]),
    .st_corrected     (st_corrected[0]),
    .st_uncorrectable (st_uncorrectable[0])
  );

  ofb_bank u_bank_1 (
    .clk_core         (clk_core),
    .rst_core_n       (bank_rst_n[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .wa_valid         (wa_valid[1]),
    .wa_row           (write_a_row),
    .wa_data          (write_a_data),
    .wa_link          (write_a_link),
    .wa_inject        (write_a_inject),
    .wb_valid         (wb_valid[1]),
    .wb_row           (write_b_row),
    .wb_data          (write_b_data),
    .wb_link          (write_b_link),
    .wb_inject        (write_b_inject),
    .ij_column_0      (inject_column_0),
    .ij_column_1      (inject_column_1),
    .ij_double        (inject_double),
    .rd_valid         (read_valid[1]),
    .rd_row           (read_row),
    .fr_valid         (free_valid[1]),
    .fr_row           (free_row),
    .fr_read          (read_free[1]),
    .al_take          (alloc_take[1]),
    .al_valid         (alloc_valid[1]),
    .al_row_0         (alloc_row_0[1]),
    .al_row_1         (alloc_row_1[1]),
    .al_free          (alloc_free[1]),
    .cr_retire        (credit_retire[1]),
    .rt_link_valid    (link_valid[1]),
    .rt_link_next     (link_next[1]),
    .rt_link_seq      (link_seq[1]),
    .rt_link_error    (link_error[1]),
    .rt_valid         (rt_valid[1]),
    .rt_data          (rt_data[1]),
    .rt_bytes         (rt_bytes[1]),
    .rt_end           (rt_end[1]),
    .rt_poison        (rt_poison[1]),
    .st_corrected     (st_corrected[1]),
    .st_uncorrectable (st_uncorrectable[1])
  );

  ofb_bank u_bank_2 (
    .clk_core         (clk_core),
    .rst_core_n       (bank_rst_n[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .wa_valid         (wa_valid[2]),
    .wa_row           (write_a_row),
    .wa_data          (write_a_data),
    .wa_link          (write_a_link),
    .wa_inject        (write_a_inject),
    .wb_valid         (wb_valid[2]),
    .wb_row           (write_b_row),
    .wb_data          (write_b_data),
    .wb_link          (write_b_link),
    .wb_inject        (write_b_inject),
    .ij_column_0      (inject_column_0),
    .ij_column_1      (inject_column_1),
    .ij_double        (inject_double),
    .rd_valid         (read_valid[2]),
    .rd_row           (read_row),
    .fr_valid         (free_valid[2]),
    .fr_row           (free_row),
    .fr_read          (read_free[2]),
    .al_take          (alloc_take[2]),
    .al_valid         (alloc_valid[2]),
    .al_row_0         (alloc_row_0[2]),
    .al_row_1         (alloc_row_1[2]),
    .al_free          (alloc_free[2]),
    .cr_retire        (credit_retire[2]),
    .rt_link_valid    (link_valid[2]),
    .rt_link_next     (link_next[2]),
    .rt_link_seq      (link_seq[2]),
    .rt_link_error    (link_error[2]),
    .rt_valid         (rt_valid[2]),
    .rt_data          (rt_data[2]),
    .rt_bytes         (rt_bytes[2]),
    .rt_end           (rt_end[2]),
    .rt_poison        (rt_poison[2]),
    .st_corrected     (st_corrected[2]),
    .st_uncorrectable (st_uncorrectable[2])
  );

  ofb_bank u_bank_3 (
    .clk_core         (clk_core),
    .rst_core_n       (bank_rst_n[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .wa_valid         (wa_valid[3]),
    .wa_row           (write_a_row),
    .wa_data          (write_a_data),
    .wa_link          (write_a_link),
    .wa_inject        (write_a_inject),
    .wb_valid         (wb_valid[3]),
    .wb_row           (write_b_row),
    .wb_data          (write_b_data),
    .wb_link          (write_b_link),
    .wb_inject        (write_b_inject),
    .ij_column_0      (inject_column_0),
    .ij_column_1      (inject_column_1),
    .ij_double        (inject_double),
    .rd_valid         (read_valid[3]),
    .rd_row           (read_row),
    .fr_valid         (free_valid[3]),
    .fr_row           (free_row),
    .fr_read          (read_free[3]),
    .al_take          (alloc_take[3]),
    .al_valid         (alloc_valid[3]),
    .al_row_0         (alloc_row_0[3]),
    .al_row_1         (alloc_row_1[3]),
    .al_free          (alloc_free[3]),
    .cr_retire        (credit_retire[3]),
    .rt_link_valid    (link_valid[3]),
    .rt_link_next     (link_next[3]),
    .rt_link_seq      (link_seq[3]),
    .rt_link_error    (link_error[3]),
    .rt_valid         (rt_valid[3]),
    .rt_data          (rt_data[3]),
    .rt_bytes         (rt_bytes[3]),
    .rt_end           (rt_end[3]),
    .rt_poison        (rt_poison[3]),
    .st_corrected     (st_corrected[3]),
    .st_uncorrectable (st_uncorrectable[3])
  );

  ofb_bank u_bank_4 (
    .clk_core         (clk_core),
    .rst_core_n       (bank_rst_n[4]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16]),
    .wa_valid         (wa_valid[4]),
    .wa_row           (write_a_row),
    .wa_data          (write_a_data),
    .wa_link          (write_a_link),
    .wa_inject        (write_a_inject),
    .wb_valid         (wb_valid[4]),
    .wb_row           (write_b_row),
    .wb_data          (write_b_data),
    .wb_link          (write_b_link),
    .wb_inject        (write_b_inject),
    .ij_column_0      (inject_column_0),
    .ij_column_1      (inject_column_1),
    .ij_double        (inject_double),
    .rd_valid         (read_valid[4]),
    .rd_row           (read_row),
    .fr_valid         (free_valid[4]),
    .fr_row           (free_row),
    .fr_read          (read_free[4]),
    .al_take          (alloc_take[4]),
    .al_valid         (alloc_valid[4]),
    .al_row_0         (alloc_row_0[4]),
    .al_row_1         (alloc_row_1[4]),
    .al_free          (alloc_free[4]),
    .cr_retire        (credit_retire[4]),
    .rt_link_valid    (link_valid[4]),
    .rt_link_next     (link_next[4]),
    .rt_link_seq      (link_seq[4]),
    .rt_link_error    (link_error[4]),
    .rt_valid         (rt_valid[4]),
    .rt_data          (rt_data[4]),
    .rt_bytes         (rt_bytes[4]),
    .rt_end           (rt_end[4]),
    .rt_poison        (rt_poison[4]),
    .st_corrected     (st_corrected[4]),
    .st_uncorrectable (st_uncorrectable[4])
  );

  ofb_bank u_bank_5 (
    .clk_core         (clk_core),
    .rst_core_n       (bank_rst_n[5]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:20]),
    .scan_out         (scan_out[23:20]),
    .wa_valid         (wa_valid[5]),
    .wa_row           (write_a_row),
    .wa_data          (write_a_data),
    .wa_link          (write_a_link),
    .wa_inject        (write_a_inject),
    .wb_valid         (wb_valid[5]),
    .wb_row           (write_b_row),
    .wb_data          (write_b_data),
    .wb_link          (write_b_link),
    .wb_inject        (write_b_inject),
    .ij_column_0      (inject_column_0),
    .ij_column_1      (inject_column_1),
    .ij_double        (inject_double),
    .rd_valid         (read_valid[5]),
    .rd_row           (read_row),
    .fr_valid         (free_valid[5]),
    .fr_row           (free_row),
    .fr_read          (read_free[5]),
    .al_take          (alloc_take[5]),
    .al_valid         (alloc_valid[5]),
    .al_row_0         (alloc_row_0[5]),
    .al_row_1         (alloc_row_1[5]),
    .al_free          (alloc_free[5]),
    .cr_retire        (credit_retire[5]),
    .rt_link_valid    (link_valid[5]),
    .rt_link_next     (link_next[5]),
    .rt_link_seq      (link_seq[5]),
    .rt_link_error    (link_error[5]),
    .rt_valid         (rt_valid[5]),
    .rt_data          (rt_data[5]),
    .rt_bytes         (rt_bytes[5]),
    .rt_end           (rt_end[5]),
    .rt_poison        (rt_poison[5]),
    .st_corrected     (st_corrected[5]),
    .st_uncorrectable (st_uncorrectable[5])
  );

  ofb_bank u_bank_6 (
    .clk_core         (clk_core),
    .rst_core_n       (bank_rst_n[6]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[27:24]),
    .scan_out         (scan_out[27:24]),
    .wa_valid         (wa_valid[6]),
    .wa_row           (write_a_row),
    .wa_data          (write_a_data),
    .wa_link          (write_a_link),
    .wa_inject        (write_a_inject),
    .wb_valid         (wb_valid[6]),
    .wb_row           (write_b_row),
    .wb_data          (write_b_data),
    .wb_link          (write_b_link),
    .wb_inject        (write_b_inject),
    .ij_column_0      (inject_column_0),
    .ij_column_1      (inject_column_1),
    .ij_double        (inject_double),
    .rd_valid         (read_valid[6]),
    .rd_row           (read_row),
    .fr_valid         (free_valid[6]),
    .fr_row           (free_row),
    .fr_read          (read_free[6]),
    .al_take          (alloc_take[6]),
    .al_valid         (alloc_valid[6]),
    .al_row_0         (alloc_row_0[6]),
    .al_row_1         (alloc_row_1[6]),
    .al_free          (alloc_free[6]),
    .cr_retire        (credit_retire[6]),
    .rt_link_valid    (link_valid[6]),
    .rt_link_next     (link_next[6]),
    .rt_link_seq      (link_seq[6]),
    .rt_link_error    (link_error[6]),
    .rt_valid         (rt_valid[6]),
    .rt_data          (rt_data[6]),
    .rt_bytes         (rt_bytes[6]),
    .rt_end           (rt_end[6]),
    .rt_poison        (rt_poison[6]),
    .st_corrected     (st_corrected[6]),
    .st_uncorrectable (st_uncorrectable[6])
  );

  ofb_bank u_bank_7 (
    .clk_core         (clk_core),
    .rst_core_n       (bank_rst_n[7]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:28]),
    .scan_out         (scan_out[31:28]),
    .wa_valid         (wa_valid[7]),
    .wa_row           (write_a_row),
    .wa_data          (write_a_data),
    .wa_link          (write_a_link),
    .wa_inject        (write_a_inject),
    .wb_valid         (wb_valid[7]),
    .wb_row           (write_b_row),
    .wb_data          (write_b_data),
    .wb_link          (write_b_link),
    .wb_inject        (write_b_inject),
    .ij_column_0      (inject_column_0),
    .ij_column_1      (inject_column_1),
    .ij_double        (inject_double),
    .rd_valid         (read_valid[7]),
    .rd_row           (read_row),
    .fr_valid         (free_valid[7]),
    .fr_row           (free_row),
    .fr_read          (read_free[7]),
    .al_take          (alloc_take[7]),
    .al_valid         (alloc_valid[7]),
    .al_row_0         (alloc_row_0[7]),
    .al_row_1         (alloc_row_1[7]),
    .al_free          (alloc_free[7]),
    .cr_retire        (credit_retire[7]),
    .rt_link_valid    (link_valid[7]),
    .rt_link_next     (link_next[7]),
    .rt_link_seq      (link_seq[7]),
    .rt_link_error    (link_error[7]),
    .rt_valid         (rt_valid[7]),
    .rt_data          (rt_data[7]),
    .rt_bytes         (rt_bytes[7]),
    .rt_end           (rt_end[7]),
    .rt_poison        (rt_poison[7]),
    .st_corrected     (st_corrected[7]),
    .st_uncorrectable (st_uncorrectable[7])
  );

  // OR the returns along each channel towards the elbow
  // Banks 0 to 2 join from the west and bank 4 from the east at u_return_tap_3,
  // below the elbow. Banks 5 to 7 run along the north channel.
  (* keep_hierarchy *)
  ofb_return_tap #(
    .CHAINS (1)
  ) u_return_tap_0 (
    .chain_in         ('0),
    .rt_valid         (rt_valid[0]),
    .rt_data          (rt_data[0]),
    .rt_bytes         (rt_bytes[0]),
    .rt_end           (rt_end[0]),
    .rt_poison        (rt_poison[0]),
    .st_corrected     (st_corrected[0]),
    .st_uncorrectable (st_uncorrectable[0]),
    .chain_out        (return_chain[0])
  );

  (* keep_hierarchy *)
  ofb_return_tap #(
    .CHAINS (1)
  ) u_return_tap_1 (
    .chain_in         (return_chain[0]),
    .rt_valid         (rt_valid[1]),
    .rt_data          (rt_data[1]),
    .rt_bytes         (rt_bytes[1]),
    .rt_end           (rt_end[1]),
    .rt_poison        (rt_poison[1]),
    .st_corrected     (st_corrected[1]),
    .st_uncorrectable (st_uncorrectable[1]),
    .chain_out        (return_chain[1])
  );

  (* keep_hierarchy *)
  ofb_return_tap #(
    .CHAINS (1)
  ) u_return_tap_2 (
    .chain_in         (return_chain[1]),
    .rt_valid         (rt_valid[2]),
    .rt_data          (rt_data[2]),
    .rt_bytes         (rt_bytes[2]),
    .rt_end           (rt_end[2]),
    .rt_poison        (rt_poison[2]),
    .st_corrected     (st_corrected[2]),
    .st_uncorrectable (st_uncorrectable[2]),
    .chain_out        (return_chain[2])
  );

  (* keep_hierarchy *)
  ofb_return_tap #(
    .CHAINS (2)
  ) u_return_tap_3 (
    .chain_in         ({return_chain[4], return_chain[2]}),
    .rt_valid         (rt_valid[3]),
    .rt_data          (rt_data[3]),
    .rt_bytes         (rt_bytes[3]),
    .rt_end           (rt_end[3]),
    .rt_poison        (rt_poison[3]),
    .st_corrected     (st_corrected[3]),
    .st_uncorrectable (st_uncorrectable[3]),
    .chain_out        (return_chain[3])
  );

  (* keep_hierarchy *)
  ofb_return_tap #(
    .CHAINS (1)
  ) u_return_tap_4 (
    .chain_in         ('0),
    .rt_valid         (rt_valid[4]),
    .rt_data          (rt_data[4]),
    .rt_bytes         (rt_bytes[4]),
    .rt_end           (rt_end[4]),
    .rt_poison        (rt_poison[4]),
    .st_corrected     (st_corrected[4]),
    .st_uncorrectable (st_uncorrectable[4]),
    .chain_out        (return_chain[4])
  );

  (* keep_hierarchy *)
  ofb_return_tap #(
    .CHAINS (1)
  ) u_return_tap_5 (
    .chain_in         ('0),
    .rt_valid         (rt_valid[5]),
    .rt_data          (rt_data[5]),
    .rt_bytes         (rt_bytes[5]),
    .rt_end           (rt_end[5]),
    .rt_poison        (rt_poison[5]),
    .st_corrected     (st_corrected[5]),
    .st_uncorrectable (st_uncorrectable[5]),
    .chain_out        (return_chain[5])
  );

  (* keep_hierarchy *)
  ofb_return_tap #(
    .CHAINS (1)
  ) u_return_tap_6 (
    .chain_in         (return_chain[5]),
    .rt_valid         (rt_valid[6]),
    .rt_data          (rt_data[6]),
    .rt_bytes         (rt_bytes[6]),
    .rt_end           (rt_end[6]),
    .rt_poison        (rt_poison[6]),
    .st_corrected     (st_corrected[6]),
    .st_uncorrectable (st_uncorrectable[6]),
    .chain_out        (return_chain[6])
  );

  (* keep_hierarchy *)
  ofb_return_tap #(
    .CHAINS (1)
  ) u_return_tap_7 (
    .chain_in         (return_chain[6]),
    .rt_valid         (rt_valid[7]),
    .rt_data          (rt_data[7]),
    .rt_bytes         (rt_bytes[7]),
    .rt_end           (rt_end[7]),
    .rt_poison        (rt_poison[7]),
    .st_corrected     (st_corrected[7]),
    .st_uncorrectable (st_uncorrectable[7]),
    .chain_out        (return_chain[7])
  );

  // Check that at most one bank returns in a cycle
  assert property (@(posedge clk_core) disable iff (!checks_armed || top_rst_n[2] !== 1'b1)
    $onehot0(rt_valid));

  // Merge the two chains into the return register at the elbow
  ofb_return_merge u_return (
    .clk_core             (clk_core),
    .rst_core_n           (top_rst_n[2]),
    .south_chain          (return_chain[3]),
    .north_chain          (return_chain[7]),
    .return_valid         (return_valid),
    .return_data          (return_data),
    .return_bytes         (return_bytes),
    .return_end           (return_end),
    .return_poison        (return_poison),
    .return_corrected     (return_corrected),
    .return_uncorrectable (return_uncorrectable)
  );

  // Drain output
  ofb_drain_output #(
    .OUTPUT_DEPTH (8)
  ) u_drain_output (
    .clk_core       (clk_core),
    .rst_core_n     (top_rst_n[2]),
    .scan_en        (scan_en),
    .return_valid   (return_valid),
    .return_data    (return_data),
    .return_bytes   (return_bytes),
    .return_end     (return_end),
    .return_poison  (return_poison),
    .tag_valid      (tag_valid),
    .tag_context    (tag_context),
    .tag_drop       (tag_drop),
    .tag_final      (tag_final),
    .open_valid     (open_valid),
    .open_context   (open_context),
    .open_queue     (open_queue),
    .open_offset    (open_offset),
    .drn_valid      (drn_valid),
    .drn_ready      (drn_ready),
    .drn_data       (drn_data),
    .drn_queue      (drn_queue),
    .drn_offset     (drn_offset),
    .drn_bytes      (drn_bytes),
    .drn_end        (drn_end),
    .drn_poison     (drn_poison),
    .accept_valid   (accept_valid),
    .accept_context (accept_context)
  );

endmodule
