// Parking and drain control
module ofb_control #(
  parameter int WB_DEPTH     = 6,
  parameter int OUTPUT_DEPTH = 8
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,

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

  // Fault resolve
  input  logic         res_valid,
  input  logic [15:0]  res_queue,

  // Write commands to the bank channels
  output logic         write_a_valid,
  output logic [2:0]   write_a_bank,
  output logic [7:0]   write_a_row,
  output logic [255:0] write_a_data,
  output logic [29:0]  write_a_link,
  output logic         write_a_inject,
  output logic         write_b_valid,
  output logic [2:0]   write_b_bank,
  output logic [7:0]   write_b_row,
  output logic [255:0] write_b_data,
  output logic [29:0]  write_b_link,
  output logic         write_b_inject,

  // Bank write credits and free rows
  input  logic [7:0]   credit_retire,
  input  logic [15:0]  alloc_valid,
  input  logic [127:0] alloc_row,
  input  logic [71:0]  alloc_free,
  output logic [23:0]  alloc_take,

  // Bank reads, frees and link entries
  output logic [7:0]   read_valid,
  output logic [7:0]   read_row,
  output logic [7:0]   free_valid,
  output logic [7:0]   free_row,
  output logic [7:0]   read_free,
  input  logic [7:0]   link_valid,
  input  logic [87:0]  link_next,
  input  logic [95:0]  link_seq,
  input  logic [7:0]   link_error,

  // Drain output stage
  output logic         tag_valid,
  output logic [3:0]   tag_context,
  output logic         tag_drop,
  output logic         tag_final,
  output logic         open_valid,
  output logic [3:0]   open_context,
  output logic [15:0]  open_queue,
  output logic [24:0]  open_offset,
  input  logic         accept_valid,
  input  logic [3:0]   accept_context,

  // Register block
  output logic [1:0]   count_park,
  output logic [1:0]   count_refuse,
  output logic [1:0]   count_offset_error,
  output logic         count_stray,
  output logic         count_link_error,
  output logic         status_link_stop,
  output logic [3:0]   status_link_context,
  output logic [11:0]  status_free_slots,
  output logic [15:0]  status_live,
  output logic [15:0]  status_resolved,
  input  logic [10:0]  config_max_packet_flits,
  input  logic         config_error_clear,
  input  logic         inject_armed,
  output logic         inject_taken
);

  // Lookup stage registers
  logic          a_look_valid;
  logic          a_look_fault;
  logic [15:0]   a_look_queue;
  logic [24:0]   a_look_offset;
  logic [15:0]   a_look_queue_copy;
  logic [24:0]   a_look_offset_copy;
  logic [24:0]   a_look_offset_end;
  logic [5:0]    a_look_bytes;
  logic          a_look_end;
  logic          a_look_leave;
  logic          b_look_valid;
  logic          b_look_fault;
  logic [15:0]   b_look_queue;
  logic [24:0]   b_look_offset;
  logic [15:0]   b_look_queue_copy;
  logic [24:0]   b_look_offset_copy;
  logic [24:0]   b_look_offset_end;
  logic [5:0]    b_look_bytes;
  logic          b_look_end;
  logic          b_look_leave;
  logic          look_advance;
  logic          a_port_valid;
  logic          b_port_valid;

  // Resolve in its input register, and the registered decisions
  logic          clear_valid;
  logic [15:0]   clear_queue;
  logic          a_decided_done;
  logic          a_decided_hit;
  logic          a_decided_refuse;
  logic          b_decided_done;
  logic          b_decided_hit;
  logic          b_decided_refuse;

  // Allocator
  logic [7:0]    rows_two;
  logic [7:0]    rows_four;
  logic [11:0]   free_slots;
  logic [23:0]   take_next;
  logic [7:0]    a_own_take;
  logic [31:0]   a_ahead_take;
  logic [31:0]   b_own_take;
  logic [31:0]   b_ahead_take;
  logic [7:0]    a_own_row;
  logic [7:0]    a_ahead_row;
  logic [7:0]    b_own_row;
  logic [7:0]    b_ahead_row;

  // Context state for the drain
  logic [15:0]   context_live;
  logic [15:0]   context_stopped;
  logic [15:0]   context_announced;
  logic [15:0]   context_close;
  logic [15:0]   context_dirty;
  logic [191:0]  context_limit;
  logic [191:0]  context_check_base;
  logic [1407:0] lane_head;
  logic [127:0]  lane_valid;
  logic [10:0]   clean_slot;
  logic [15:0]   context_drained;
  logic [15:0]   context_final_done;
  logic          head_write;
  logic [3:0]    head_context;
  logic [2:0]    head_lane;
  logic [10:0]   head_slot;
  logic          stop_valid;
  logic [3:0]    stop_context;
  logic          clean_done;
  logic [3:0]    clean_context;
  logic [2:0]    clean_lane;

  // Arrival stages
  ofb_arrival u_arrival_a (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .scan_en          (scan_en),
    .in_valid         (arr_a_valid),
    .in_ready         (arr_a_ready),
    .in_fault         (arr_a_fault),
    .in_data          (arr_a_data),
    .in_queue         (arr_a_queue),
    .in_offset        (arr_a_offset),
    .in_bytes         (arr_a_bytes),
    .in_end           (arr_a_end),
    .in_done          (arr_a_done),
    .in_hit           (arr_a_hit),
    .in_refuse        (arr_a_refuse),
    .port_valid       (a_port_valid),
    .other_valid      (b_port_valid),
    .clear_valid      (clear_valid),
    .clear_queue      (clear_queue),
    .look_valid       (a_look_valid),
    .look_fault       (a_look_fault),
    .look_queue       (a_look_queue),
    .look_offset      (a_look_offset),
    .look_queue_copy  (a_look_queue_copy),
    .look_offset_copy (a_look_offset_copy),
    .look_offset_end  (a_look_offset_end),
    .look_bytes       (a_look_bytes),
    .look_end         (a_look_end),
    .look_leave       (a_look_leave),
    .look_advance     (look_advance),
    .decided_done     (a_decided_done),
    .decided_hit      (a_decided_hit),
    .decided_refuse   (a_decided_refuse),
    .write_data       (write_a_data)
  );

  ofb_arrival u_arrival_b (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .scan_en          (scan_en),
    .in_valid         (arr_b_valid),
    .in_ready         (arr_b_ready),
    .in_fault         (arr_b_fault),
    .in_data          (arr_b_data),
    .in_queue         (arr_b_queue),
    .in_offset        (arr_b_offset),
    .in_bytes         (arr_b_bytes),
    .in_end           (arr_b_end),
    .in_done          (arr_b_done),
    .in_hit           (arr_b_hit),
    .in_refuse        (arr_b_refuse),
    .port_valid       (b_port_valid),
    .other_valid      (a_port_valid),
    .clear_valid      (clear_valid),
    .clear_queue      (clear_queue),
    .look_valid       (b_look_valid),
    .look_fault       (b_look_fault),
    .look_queue       (b_look_queue),
    .look_offset      (b_look_offset),
    .look_queue_copy  (b_look_queue_copy),
    .look_offset_copy (b_look_offset_copy),
    .look_offset_end  (b_look_offset_end),
    .look_bytes       (b_look_bytes),
    .look_end         (b_look_end),
    .look_leave       (b_look_leave),
    .look_advance     (look_advance),
    .decided_done     (b_decided_done),
    .decided_hit      (b_decided_hit),
    .decided_refuse   (b_decided_refuse),
    .write_data       (write_b_data)
  );

  // Contexts and the lookup stage
  ofb_context_table #(
    .WB_DEPTH (WB_DEPTH)
  ) u_context_table (
    .clk_core                (clk_core),
    .rst_core_n              (rst_core_n),
    .scan_en                 (scan_en),
    .a_valid                 (a_look_valid),
    .a_fault_in              (a_look_fault),
    .a_queue                 (a_look_queue),
    .a_offset                (a_look_offset),
    .a_queue_copy            (a_look_queue_copy),
    .a_offset_copy           (a_look_offset_copy),
    .a_offset_end            (a_look_offset_end),
    .a_bytes                 (a_look_bytes),
    .a_end                   (a_look_end),
    .a_leave                 (a_look_leave),
    .b_valid                 (b_look_valid),
    .b_fault_in              (b_look_fault),
    .b_queue                 (b_look_queue),
    .b_offset                (b_look_offset),
    .b_queue_copy            (b_look_queue_copy),
    .b_offset_copy           (b_look_offset_copy),
    .b_offset_end            (b_look_offset_end),
    .b_bytes                 (b_look_bytes),
    .b_end                   (b_look_end),
    .b_leave                 (b_look_leave),
    .advance                 (look_advance),
    .res_valid               (res_valid),
    .res_queue               (res_queue),
    .clear_valid             (clear_valid),
    .clear_queue             (clear_queue),
    .a_done                  (a_decided_done),
    .a_hit                   (a_decided_hit),
    .a_refuse                (a_decided_refuse),
    .b_done                  (b_decided_done),
    .b_hit                   (b_decided_hit),
    .b_refuse                (b_decided_refuse),
    .write_a_valid           (write_a_valid),
    .write_a_bank            (write_a_bank),
    .write_a_row             (write_a_row),
    .write_a_link            (write_a_link),
    .write_a_inject          (write_a_inject),
    .write_b_valid           (write_b_valid),
    .write_b_bank            (write_b_bank),
    .write_b_row             (write_b_row),
    .write_b_link            (write_b_link),
    .write_b_inject          (write_b_inject),
    .inject_armed            (inject_armed),
    .inject_taken            (inject_taken),
    .rows_two                (rows_two),
    .rows_four               (rows_four),
    .free_slots              (free_slots),
    .take_next               (take_next),
    .a_own_take              (a_own_take),
    .a_ahead_take            (a_ahead_take),
    .b_own_take              (b_own_take),
    .b_ahead_take            (b_ahead_take),
    .a_own_row               (a_own_row),
    .a_ahead_row             (a_ahead_row),
    .b_own_row               (b_own_row),
    .b_ahead_row             (b_ahead_row),
    .credit_retire           (credit_retire),
    .context_live            (context_live),
    .context_stopped         (context_stopped),
    .context_announced       (context_announced),
    .context_close           (context_close),
    .context_dirty           (context_dirty),
    .context_limit           (context_limit),
    .context_check_base      (context_check_base),
    .lane_head               (lane_head),
    .lane_valid              (lane_valid),
    .clean_slot              (clean_slot),
    .context_drained         (context_drained),
    .context_final_done      (context_final_done),
    .head_write              (head_write),
    .head_context            (head_context),
    .head_lane               (head_lane),
    .head_slot               (head_slot),
    .stop_valid              (stop_valid),
    .stop_context            (stop_context),
    .clean_done              (clean_done),
    .clean_context           (clean_context),
    .clean_lane              (clean_lane),
    .open_valid              (open_valid),
    .open_context            (open_context),
    .open_queue              (open_queue),
    .open_offset             (open_offset),
    .count_park              (count_park),
    .count_refuse            (count_refuse),
    .count_offset_error      (count_offset_error),
    .count_stray             (count_stray),
    .status_link_stop        (status_link_stop),
    .status_link_context     (status_link_context),
    .status_free_slots       (status_free_slots),
    .status_live             (status_live),
    .status_resolved         (status_resolved),
    .config_max_packet_flits (config_max_packet_flits),
    .config_error_clear      (config_error_clear)
  );

  // Free-row queues of the banks
  ofb_allocator u_allocator (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .alloc_valid      (alloc_valid),
    .alloc_row        (alloc_row),
    .alloc_free       (alloc_free),
    .take_next        (take_next),
    .alloc_take       (alloc_take),
    .rows_two         (rows_two),
    .rows_four        (rows_four),
    .a_own_take       (a_own_take),
    .a_ahead_take     (a_ahead_take),
    .b_own_take       (b_own_take),
    .b_ahead_take     (b_ahead_take),
    .a_own_row        (a_own_row),
    .a_ahead_row      (a_ahead_row),
    .b_own_row        (b_own_row),
    .b_ahead_row      (b_ahead_row),
    .free_slots       (free_slots)
  );

  // Drain
  ofb_drain_sequencer #(
    .OUTPUT_DEPTH (OUTPUT_DEPTH)
  ) u_drain_sequencer (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .context_live       (context_live),
    .context_stopped    (context_stopped),
    .context_announced  (context_announced),
    .context_close      (context_close),
    .context_dirty      (context_dirty),
    .context_limit      (context_limit),
    .context_check_base (context_check_base),
    .lane_head          (lane_head),
    .lane_valid         (lane_valid),
    .clean_slot         (clean_slot),
    .context_drained    (context_drained),
    .context_final_done (context_final_done),
    .head_write         (head_write),
    .head_context       (head_context),
    .head_lane          (head_lane),
    .head_slot          (head_slot),
    .stop_valid         (stop_valid),
    .stop_context       (stop_context),
    .clean_done         (clean_done),
    .clean_context      (clean_context),
    .clean_lane         (clean_lane),
    .read_valid         (read_valid),
    .read_row           (read_row),
    .free_valid         (free_valid),
    .free_row           (free_row),
    .read_free          (read_free),
    .link_valid         (link_valid),
    .link_next          (link_next),
    .link_seq           (link_seq),
    .link_error         (link_error),
    .tag_valid          (tag_valid),
    .tag_context        (tag_context),
    .tag_drop           (tag_drop),
    .tag_final          (tag_final),
    .accept_valid       (accept_valid),
    .accept_context     (accept_context),
    .count_link_error   (count_link_error)
  );

endmodule
