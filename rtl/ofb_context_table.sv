// Context table and lookup stage
module ofb_context_table #(
  parameter int WB_DEPTH = 6
) (
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          scan_en,

  // Lookup stage registers of port A
  input  logic          a_valid,
  input  logic          a_fault_in,
  input  logic [15:0]   a_queue,
  input  logic [24:0]   a_offset,
  input  logic [15:0]   a_queue_copy,
  input  logic [24:0]   a_offset_copy,
  input  logic [24:0]   a_offset_end,
  input  logic [5:0]    a_bytes,
  input  logic          a_end,
  output logic          a_leave,

  // Lookup stage registers of port B
  input  logic          b_valid,
  input  logic          b_fault_in,
  input  logic [15:0]   b_queue,
  input  logic [24:0]   b_offset,
  input  logic [15:0]   b_queue_copy,
  input  logic [24:0]   b_offset_copy,
  input  logic [24:0]   b_offset_end,
  input  logic [5:0]    b_bytes,
  input  logic          b_end,
  output logic          b_leave,
  output logic          advance,

  // Resolve, and its input register for the arrival stages
  input  logic          res_valid,
  input  logic [15:0]   res_queue,
  output logic          clear_valid,
  output logic [15:0]   clear_queue,

  // Registered decisions
  output logic          a_done,
  output logic          a_hit,
  output logic          a_refuse,
  output logic          b_done,
  output logic          b_hit,
  output logic          b_refuse,

  // Write commands, in the cycle after the decision
  output logic          write_a_valid,
  output logic [2:0]    write_a_bank,
  output logic [7:0]    write_a_row,
  output logic [29:0]   write_a_link,
  output logic          write_a_inject,
  output logic          write_b_valid,
  output logic [2:0]    write_b_bank,
  output logic [7:0]    write_b_row,
  output logic [29:0]   write_b_link,
  output logic          write_b_inject,
  input  logic          inject_armed,
  output logic          inject_taken,

  // Allocator
  input  logic [7:0]    rows_two,
  input  logic [7:0]    rows_four,
  input  logic [11:0]   free_slots,
  output logic [23:0]   take_next,
  output logic [7:0]    a_own_take,
  output logic [31:0]   a_ahead_take,
  output logic [31:0]   b_own_take,
  output logic [31:0]   b_ahead_take,
  input  logic [7:0]    a_own_row,
  input  logic [7:0]    a_ahead_row,
  input  logic [7:0]    b_own_row,
  input  logic [7:0]    b_ahead_row,

  // Bank write credits
  input  logic [7:0]    credit_retire,

  // Drain sequencer
  output logic [15:0]   context_live,
  output logic [15:0]   context_stopped,
  output logic [15:0]   context_announced,
  output logic [15:0]   context_close,
  output logic [15:0]   context_dirty,
  output logic [191:0]  context_limit,
  output logic [191:0]  context_check_base,
  output logic [1407:0] lane_head,
  output logic [127:0]  lane_valid,
  output logic [10:0]   clean_slot,
  input  logic [15:0]   context_drained,
  input  logic [15:0]   context_final_done,
  input  logic          head_write,
  input  logic [3:0]    head_context,
  input  logic [2:0]    head_lane,
  input  logic [10:0]   head_slot,
  input  logic          stop_valid,
  input  logic [3:0]    stop_context,
  input  logic          clean_done,
  input  logic [3:0]    clean_context,
  input  logic [2:0]    clean_lane,

  // Drain output stage
  output logic          open_valid,
  output logic [3:0]    open_context,
  output logic [15:0]   open_queue,
  output logic [24:0]   open_offset,

  // Register block
  output logic [1:0]    count_park,
  output logic [1:0]    count_refuse,
  output logic [1:0]    count_offset_error,
  output logic          count_stray,
  output logic          status_link_stop,
  output logic [3:0]    status_link_context,
  output logic [11:0]   status_free_slots,
  output logic [15:0]   status_live,
  output logic [15:0]   status_resolved,
  input  logic [10:0]   config_max_packet_flits,
  input  logic          config_error_clear
);

  // Arm the checks at the first reset
  // Simulation may start from any state, which means nothing before a reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (rst_core_n === 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int CONTEXTS = 16;
  localparam int BANKS    = 8;

  function automatic logic [15:0] lowest(input logic [15:0] bits);
    logic [15:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < 16; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
    return bits & ~below;
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] one_hot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      index = index | ({4{one_hot[i]}} & 4'(i));
    end
    return index;
  endfunction

  function automatic logic [2:0] encode_bank(input logic [7:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < 8; i++) begin
      index = index | ({3{one_hot[i]}} & 3'(i));
    end
    return index;
  endfunction

  // The first bank at or after a start bank that can give rows
  function automatic logic [7:0] first_from(input logic [7:0] usable, input int start);
    logic [7:0] result;
    logic       found;
    result = '0;
    found  = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (!found && usable[(start + i) % 8]) begin
        result[(start + i) % 8] = 1'b1;
        found = 1'b1;
      end
    end
    return result;
  endfunction

  // Bank and place in its queue of a row that a port takes, as one hot
  function automatic logic [31:0] take_place(input logic [7:0] bank, input logic [1:0] place);
    logic [31:0] one_hot;
    for (int k = 0; k < 8; k++) begin
      one_hot[4*k +: 4] = {4{bank[k]}} & (4'(1) << place);
    end
    return one_hot;
  endfunction

  function automatic logic [7:0] rotate(input logic [7:0] bank);
    return {bank[6:0], bank[7]};
  endfunction

  // Home bank of a context number, as one hot
  function automatic logic [7:0] home_of(input logic [15:0] context_one_hot);
    return context_one_hot[7:0] | context_one_hot[15:8];
  endfunction

  // Context state
  logic [15:0]   live;
  logic [15:0]   resolved;
  logic [15:0]   packet_open;
  logic [15:0]   primed;
  logic [15:0]   stopped;
  logic [15:0]   released;
  logic [15:0]   dirty;
  logic [15:0]   open_pending;
  logic [15:0]   queue_id [CONTEXTS];
  logic [24:0]   next_offset [CONTEXTS];
  logic [15:0]   last_a_here;
  logic [15:0]   last_b_here;
  logic [15:0]   last_a_cut;
  logic [15:0]   last_b_cut;
  logic [11:0]   last_a_base;
  logic [2:0]    last_a_take;
  logic          last_a_zero;
  logic [11:0]   last_b_base;
  logic [2:0]    last_b_take;
  logic          last_b_zero;
  logic [11:0]   last_a_value;
  logic [11:0]   last_b_value;
  logic [15:0]   last_a_update;
  logic [15:0]   last_b_update;
  logic [11:0]   a_base;
  logic [11:0]   b_base;
  logic [2:0]    b_take;
  logic [3:0]    a_at_least;
  logic [3:0]    b_at_least;
  logic [3:0]    reserve_at_least [CONTEXTS];
  logic [11:0]   reserve_stored [CONTEXTS];
  logic [24:0]   last_a_end;
  logic [24:0]   last_b_end;
  logic          a_after_last_a;
  logic          a_after_last_b;
  logic          b_after_last_a;
  logic          b_after_last_b;
  logic [24:0]   start_offset [CONTEXTS];
  logic [11:0]   count [CONTEXTS];
  logic [11:0]   check_base [CONTEXTS];
  logic [11:0]   check_now [CONTEXTS];
  logic [11:0]   a_new_check;
  logic [11:0]   b_new_check;
  logic [11:0]   limit [CONTEXTS];
  logic [11:0]   reserve [CONTEXTS];
  logic [1407:0] lane_tail;

  // Resolve pipeline, and the faults it leaves
  logic          a_fault;
  logic          b_fault;
  logic          resolve_valid;
  logic [15:0]   resolve_queue;

  // Configuration and slot accounting
  logic [11:0]   reserve_size;
  logic [13:0]   threshold [1:4];
  logic [12:0]   reserved;
  logic [12:0]   reserved_base;
  logic [14:0]   unreserved;
  logic [14:0]   unreserved_now;
  logic [3:0]    room;
  logic [2:0]    allocated_last;
  logic [11:0]   release_a_last;
  logic [11:0]   release_b_last;
  logic [11:0]   release_close;
  logic [11:0]   release_close_last;
  logic          admit_one;
  logic          admit_two;

  // Bank write credits, with registered flags for the next decision
  logic [2:0]    credit [BANKS];
  logic [2:0]    credit_next [BANKS];
  logic [7:0]    credit_one;
  logic [7:0]    credit_two;
  logic [7:0]    a_spend;
  logic [7:0]    b_spend;

  // Refused packets, two queues a port
  logic [1:0]    a_refusing_valid;
  logic [15:0]   a_refusing_queue [2];
  logic          a_refusing_victim;
  logic [1:0]    b_refusing_valid;
  logic [15:0]   b_refusing_queue [2];
  logic          b_refusing_victim;
  logic [1:0]    a_match;
  logic [1:0]    b_match;
  logic          a_slot;
  logic          b_slot;

  // Bank choice
  logic [7:0]    usable_a;
  logic [7:0]    usable_b;
  logic [7:0]    choice_a [BANKS];
  logic [7:0]    choice_b [BANKS];
  logic [7:0]    choice_credit_a;
  logic [7:0]    choice_credit_b_one;
  logic [7:0]    choice_credit_b_two;
  logic          rows_any_a;
  logic          rows_any_b;

  // Free contexts
  logic [15:0]   free_context;
  logic [15:0]   free_first;
  logic [15:0]   free_second;
  logic          free_one;
  logic          free_two;

  // Per-context lookup terms
  logic [15:0]   hit_a;
  logic [15:0]   hit_b;
  logic [15:0]   hit_r;
  logic [15:0]   offset_a;
  logic [15:0]   offset_b;
  logic [2:0]    lane_now [CONTEXTS];
  logic [7:0]    home_now [CONTEXTS];
  logic [7:0]    home_after [CONTEXTS];
  logic [10:0]   tail_now [CONTEXTS];
  logic [10:0]   tail_after [CONTEXTS];
  logic [7:0]    tail_bank_now [CONTEXTS];
  logic [7:0]    tail_bank_after [CONTEXTS];
  logic [15:0]   reserve_two;
  logic [15:0]   reserve_three;
  logic [15:0]   reserve_four;
  logic [15:0]   reserve_ok;
  logic [15:0]   credit_a;
  logic [15:0]   credit_b_one;
  logic [15:0]   credit_b_two;
  logic [15:0]   parkable_a;
  logic [15:0]   cut_a;
  logic [15:0]   offset_bad_a;
  logic [15:0]   parkable_b_open;
  logic [15:0]   parkable_b_new;
  logic [15:0]   offset_ok_b;
  logic [15:0]   offset_bad_b;
  logic [15:0]   cut_b;
  logic [15:0]   follow_own_here;
  logic [15:0]   follow_reserve_ok;
  logic [15:0]   follow_credit;
  logic [15:0]   follow_candidate;
  logic [15:0]   follow_cut;

  // Port A decision
  logic          a_go;
  logic          a_hit_any;
  logic [15:0]   a_park_hit;
  logic [15:0]   a_wait_hit;
  logic [15:0]   a_cut_here;
  logic [15:0]   a_park_here;
  logic          a_new_candidate;
  logic          a_new_credit;
  logic          a_new_park;
  logic          a_new_wait;
  logic          a_candidate;
  logic          a_park;
  logic          a_wait;
  logic          a_pass;
  logic          a_refused;
  logic          a_cut;
  logic          a_offset_error;
  logic          a_open_packet;

  // Port A, selected by its hit, for the registers and for port B
  logic          a_sel_open;
  logic          a_sel_primed;
  logic [11:0]   a_sel_count;
  logic [11:0]   a_sel_check;
  logic [2:0]    a_sel_lane;
  logic [11:0]   a_sel_reserve;
  logic [7:0]    a_sel_home_now;
  logic [7:0]    a_sel_home_after;
  logic [7:0]    a_sel_tail_bank_now;
  logic [7:0]    a_sel_tail_bank_after;
  logic [7:0]    a_sel_tail_row_now;
  logic [7:0]    a_sel_tail_row_after;
  logic [10:0]   a_sel_tail_now;
  logic [10:0]   a_sel_tail_after;
  logic          a_own;
  logic [2:0]    a_slots;
  logic [7:0]    a_home;
  logic [7:0]    a_choice;
  logic [7:0]    a_bank;
  logic [2:0]    a_lane;
  logic [11:0]   a_seq;
  logic          a_packet_new;
  logic          a_primes;
  logic [11:0]   fresh_less [1:4];
  logic [11:0]   a_less [1:4];
  logic [11:0]   b_less [1:4];
  logic [11:0]   a_reserve_after;
  logic [11:0]   a_release;

  // Port B decision
  logic          b_hold;
  logic          ab_same;
  logic          same_effect;
  logic          follow_offset_ok;
  logic          b_go;
  logic          b_hit_any;
  logic          b_busy;
  logic          b_admit;
  logic [15:0]   b_candidate;
  logic [15:0]   b_resource;
  logic [15:0]   b_park_hit;
  logic [15:0]   b_wait_hit;
  logic [15:0]   b_cut_here;
  logic [15:0]   b_park_here;
  logic          b_second_new;
  logic [15:0]   b_new_target;
  logic          b_new_candidate;
  logic          b_new_credit;
  logic          b_new_park;
  logic          b_new_wait;
  logic          b_park;
  logic          b_wait;
  logic          b_pass;
  logic          b_refused;
  logic          b_cut;
  logic          b_offset_error;
  logic          b_open_packet;

  // Port B, selected, for the registers
  logic          b_follow;
  logic          b_after_cut;
  logic          b_sel_open;
  logic          b_sel_primed;
  logic [11:0]   b_sel_count;
  logic [11:0]   b_sel_check;
  logic [2:0]    b_sel_lane;
  logic [11:0]   b_sel_reserve;
  logic [7:0]    b_sel_home_now;
  logic [7:0]    b_sel_tail_bank_now;
  logic [7:0]    b_sel_tail_row_now;
  logic [10:0]   b_sel_tail_now;
  logic          follow_open;
  logic          follow_own;
  logic [2:0]    follow_slots;
  logic [2:0]    both_slots;
  logic [7:0]    follow_home;
  logic [7:0]    follow_choice;
  logic [7:0]    follow_bank;
  logic [7:0]    hit_choice;
  logic [7:0]    hit_bank;
  logic [7:0]    new_choice;
  logic [7:0]    first_choice;
  logic [7:0]    second_choice;
  logic          b_own;
  logic [2:0]    b_slots;
  logic [7:0]    b_choice;
  logic [7:0]    b_bank;
  logic [2:0]    b_lane;
  logic [11:0]   b_seq;
  logic [7:0]    b_tail_row;
  logic          b_packet_new;
  logic          b_primes;
  logic [11:0]   b_reserve_current;
  logic [11:0]   b_reserve_after;
  logic [11:0]   follow_reserve_after;
  logic [2:0]    table_slots;
  logic [11:0]   table_reserve_new;
  logic [11:0]   table_reserve_old;
  logic [11:0]   b_release;
  logic [1:0]    b_first_position;

  // Closing
  logic [15:0]   close_normal;
  logic [15:0]   close_stopped_ready;
  logic [15:0]   close_stopped;

  // Decision registers
  logic          a_write_q;
  logic [15:0]   a_context_q;
  logic [2:0]    a_lane_q;
  logic          a_own_q;
  logic [7:0]    a_bank_q;
  logic [7:0]    a_choice_q;
  logic [7:0]    a_tail_row_q;
  logic [11:0]   a_seq_q;
  logic          a_end_q;
  logic [5:0]    a_bytes_q;
  logic          b_write_q;
  logic [15:0]   b_context_q;
  logic [2:0]    b_lane_q;
  logic          b_own_q;
  logic [7:0]    b_bank_q;
  logic [7:0]    b_choice_q;
  logic [7:0]    b_tail_row_q;
  logic [11:0]   b_seq_q;
  logic          b_end_q;
  logic [5:0]    b_bytes_q;

  // Opens and status
  logic [15:0]   open_waiting;
  logic [15:0]   stopped_shown;

  // Register the resolve twice: the first register clears covered faults in
  // the arrival stages, the second is the resolve's lookup stage
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      clear_valid   <= 1'b0;
      resolve_valid <= 1'b0;
    end else begin
      clear_valid   <= res_valid;
      resolve_valid <= clear_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    clear_queue   <= res_queue;
    resolve_queue <= clear_queue;
  end

  // Derive the reservation and the admission thresholds for one to four
  // reservations, each with the 32 slots held back
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      reserve_size <= 12'd136;
      threshold[1] <= 14'd168;
      threshold[2] <= 14'd304;
      threshold[3] <= 14'd440;
      threshold[4] <= 14'd576;
    end else begin
      reserve_size <= 12'(config_max_packet_flits) + 12'd8;
      threshold[1] <= 14'(config_max_packet_flits) + 14'd40;
      threshold[2] <= {2'b00, config_max_packet_flits, 1'b0} + 14'd48;
      threshold[3] <= {2'b00, config_max_packet_flits, 1'b0} + 14'(config_max_packet_flits) + 14'd56;
      threshold[4] <= {1'b0, config_max_packet_flits, 2'b00} + 14'd64;
    end
  end

  // Take a resolve in its input register as clearing the fault of the flits
  // it covers that are decided in this cycle; the arrival stages clear those
  // still behind
  assign a_fault = a_fault_in & ~(clear_valid & (clear_queue == a_queue));
  assign b_fault = b_fault_in & ~(clear_valid & (clear_queue == b_queue));

  // Write a park's next offset into its context a cycle late, off the lookup
  // path; until then the flits of that cycle compare with the parked flit's
  // end offset
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      last_a_here <= '0;
      last_b_here <= '0;
    end else begin
      last_a_here <= a_park_here;
      last_b_here <= b_park_here;
    end
  end

  always_ff @(posedge clk_core) begin
    last_a_end <= a_offset_end;
    last_b_end <= b_offset_end;
  end

  assign a_after_last_a = a_offset == last_a_end;
  assign a_after_last_b = a_offset == last_b_end;
  assign b_after_last_a = b_offset == last_a_end;
  assign b_after_last_b = b_offset == last_b_end;

  // Compare the queues and the resolve with every context; the upper eight
  // contexts read the second copy of each lookup register
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      hit_a[c]    = a_valid & live[c] & (queue_id[c] == (c < 8 ? a_queue : a_queue_copy));
      hit_b[c]    = b_valid & live[c] & (queue_id[c] == (c < 8 ? b_queue : b_queue_copy));
      hit_r[c]    = resolve_valid & live[c] & (queue_id[c] == resolve_queue);
      offset_a[c] = last_b_here[c] ? a_after_last_b :
                    last_a_here[c] ? a_after_last_a : (next_offset[c] == (c < 8 ? a_offset : a_offset_copy));
      offset_b[c] = last_b_here[c] ? b_after_last_b :
                    last_a_here[c] ? b_after_last_a : (next_offset[c] == (c < 8 ? b_offset : b_offset_copy));
    end
  end

  // Choose banks: port A takes up to two rows of a bank, port B up to two
  // more, so B looks only at banks with four unless A is idle
  assign usable_a   = rows_two;
  assign usable_b   = rows_four | (rows_two & {8{~a_valid}});
  assign rows_any_a = |usable_a;
  assign rows_any_b = |usable_b;

  always_comb begin
    for (int p = 0; p < BANKS; p++) begin
      choice_a[p]            = first_from(usable_a, p);
      choice_b[p]            = first_from(usable_b, p);
      choice_credit_a[p]     = |(choice_a[p] & credit_one);
      choice_credit_b_one[p] = |(choice_b[p] & credit_one);
      choice_credit_b_two[p] = |(choice_b[p] & credit_two);
    end
  end

  // Two lowest free contexts
  assign free_context = ~live & ~dirty;
  assign free_first   = lowest(free_context);
  assign free_second  = lowest(free_context & ~free_first);
  assign free_one     = |free_context;
  assign free_two     = |(free_context & ~free_first);

  // Read each context's next lane: home bank and the tail slot allocated
  // ahead
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      logic [2:0] lane_after;
      lane_now[c]        = count[c][2:0];
      lane_after         = lane_now[c] + 3'd1;
      home_now[c]        = 8'(1) << (3'(c) + lane_now[c]);
      home_after[c]      = 8'(1) << (3'(c) + lane_after);
      tail_now[c]        = lane_tail[(8*c + int'(lane_now[c]))*11 +: 11];
      tail_after[c]      = lane_tail[(8*c + int'(lane_after))*11 +: 11];
      tail_bank_now[c]   = 8'(1) << tail_now[c][10:8];
      tail_bank_after[c] = 8'(1) << tail_after[c][10:8];
    end
  end

  // Read the tail slot of the lane that the drain is freeing
  // It has a read of its own, because the park decisions read only live contexts and must not
  // wait for the cleaning lane.
  assign clean_slot = lane_tail[(8*int'(clean_context) + int'(clean_lane))*11 +: 11];

  // Outcome in each context, ahead of the hits
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      logic reserve_one;
      reserve_one      = reserve_at_least[c][0];
      reserve_two[c]   = reserve_at_least[c][1];
      reserve_three[c] = reserve_at_least[c][2];
      reserve_four[c]  = reserve_at_least[c][3];
      reserve_ok[c]    = primed[c] ? reserve_one : reserve_two[c];

      credit_a[c]     = primed[c] ? |(tail_bank_now[c] & credit_one) : |(home_now[c] & choice_credit_a);
      credit_b_one[c] = primed[c] ? |(tail_bank_now[c] & credit_one) : |(home_now[c] & choice_credit_b_one);
      credit_b_two[c] = primed[c] ? |(tail_bank_now[c] & credit_two) : |(home_now[c] & choice_credit_b_two);

      parkable_a[c]      = ~stopped[c] & offset_a[c] & (packet_open[c] ? reserve_ok[c] : admit_one);
      cut_a[c]           = ~stopped[c] & packet_open[c] & (~offset_a[c] | ~reserve_ok[c]);
      offset_bad_a[c]    = ~stopped[c] & ~offset_a[c];
      parkable_b_open[c] = ~stopped[c] & offset_b[c] & packet_open[c] & reserve_ok[c];
      parkable_b_new[c]  = ~stopped[c] & offset_b[c] & ~packet_open[c];
      offset_ok_b[c]     = ~stopped[c] & offset_b[c];
      offset_bad_b[c]    = ~stopped[c] & ~offset_b[c];
      cut_b[c]           = ~stopped[c] & packet_open[c] & (~offset_b[c] | ~reserve_ok[c]);
    end
  end

  // Port B behind A's park in the same context: the next lane, A's update of
  // the packet, and two credits in B's bank in case A writes it too
  assign follow_offset_ok = b_offset == a_offset_end;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      follow_own_here[c]   = ~primed[c] & (lane_now[c] != 3'd7);
      follow_reserve_ok[c] = ~packet_open[c]
                             | (primed[c] ? reserve_two[c] : (follow_own_here[c] ? reserve_four[c] : reserve_three[c]));
      follow_credit[c]     = follow_own_here[c] ? |(home_after[c] & choice_credit_b_two)
                                                : |(tail_bank_after[c] & credit_two);
      follow_candidate[c]  = follow_offset_ok
                             & (a_end ? (packet_open[c] ? admit_one : admit_two) : follow_reserve_ok[c]);
      follow_cut[c]        = ~a_end & (~follow_offset_ok | ~follow_reserve_ok[c]);
    end
  end

  // Decide port A in every context at once, and for a new context
  assign a_match    = a_refusing_valid & {a_refusing_queue[1] == a_queue, a_refusing_queue[0] == a_queue};
  assign a_go       = a_valid & ~(|a_match);
  assign a_hit_any  = |hit_a;
  assign a_park_hit = {16{a_go & rows_any_a}} & hit_a & parkable_a & credit_a;
  assign a_wait_hit = {16{a_go}} & hit_a & parkable_a & ~(credit_a & {16{rows_any_a}});
  assign a_cut_here = {16{a_go}} & hit_a & cut_a;

  assign a_new_candidate = a_go & ~a_hit_any & a_fault & free_one & admit_one;
  assign a_new_credit    = |(home_of(free_first) & choice_credit_a) & rows_any_a;
  assign a_new_park      = a_new_candidate & a_new_credit;
  assign a_new_wait      = a_new_candidate & ~a_new_credit;
  assign a_park_here     = a_park_hit | (free_first & {16{a_new_park}});

  assign a_park         = (|a_park_hit) | a_new_park;
  assign a_wait         = (|a_wait_hit) | a_new_wait;
  assign a_cut          = |a_cut_here;
  assign a_offset_error = a_go & (|(hit_a & offset_bad_a));
  assign a_pass         = a_go & ~a_hit_any & ~a_fault;
  assign a_refused      = a_valid & ~a_park & ~a_wait & ~a_pass;
  assign a_candidate    = (|(hit_a & parkable_a)) | a_new_candidate;
  assign a_leave        = ~a_wait;

  // Select port A's context
  always_comb begin
    a_sel_open       = 1'b0;
    a_sel_primed     = 1'b0;
    a_sel_count      = '0;
    a_sel_check      = '0;
    a_new_check      = '0;
    a_sel_lane       = '0;
    a_sel_reserve    = '0;
    a_sel_tail_now   = '0;
    a_sel_tail_after = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      a_sel_open       = a_sel_open | (hit_a[c] & packet_open[c]);
      a_sel_primed     = a_sel_primed | (hit_a[c] & primed[c]);
      a_sel_count      = a_sel_count | ({12{hit_a[c]}} & count[c]);
      a_sel_check      = a_sel_check | ({12{hit_a[c]}} & check_now[c]);
      a_new_check      = a_new_check | ({12{free_first[c]}} & check_base[c]);
      a_sel_lane       = a_sel_lane | ({3{hit_a[c]}} & count[c][2:0]);
      a_sel_reserve    = a_sel_reserve | ({12{hit_a[c]}} & reserve[c]);
      a_sel_tail_now   = a_sel_tail_now | ({11{hit_a[c]}} & tail_now[c]);
      a_sel_tail_after = a_sel_tail_after | ({11{hit_a[c]}} & tail_after[c]);
    end
  end

  // Derive home and tail banks
  assign a_sel_home_now        = 8'(1) << (3'(encode(hit_a)) + a_sel_lane);
  assign a_sel_home_after      = rotate(a_sel_home_now);
  assign a_sel_tail_bank_now   = 8'(1) << a_sel_tail_now[10:8];
  assign a_sel_tail_bank_after = 8'(1) << a_sel_tail_after[10:8];
  assign a_sel_tail_row_now    = a_sel_tail_now[7:0];
  assign a_sel_tail_row_after  = a_sel_tail_after[7:0];

  assign a_own        = ~(a_hit_any & a_sel_primed);
  assign a_slots      = a_own ? 3'd2 : 3'd1;
  assign a_home       = a_hit_any ? a_sel_home_now : home_of(free_first);
  assign a_bank       = a_own ? a_choice : a_sel_tail_bank_now;
  assign a_lane       = a_hit_any ? a_sel_lane : 3'd0;
  assign a_seq        = a_hit_any ? a_sel_check : a_new_check;
  assign a_packet_new = ~(a_hit_any & a_sel_open);
  assign a_primes     = a_own & (a_lane == 3'd7);

  always_comb begin
    a_choice = '0;
    for (int p = 0; p < BANKS; p++) begin
      a_choice = a_choice | ({8{a_home[p]}} & choice_a[p]);
    end
  end

  // Track port A's reservation: a new packet takes a fresh one. The values
  // for each number of rows taken are formed ahead and only picked here.
  always_comb begin
    for (int j = 1; j <= 4; j++) begin
      fresh_less[j] = reserve_size - 12'(j);
      a_less[j]     = a_sel_reserve - 12'(j);
      b_less[j]     = b_sel_reserve - 12'(j);
    end
  end

  assign a_open_packet   = a_park & a_packet_new;
  assign a_reserve_after = a_packet_new ? (a_own ? fresh_less[2] : fresh_less[1])
                                        : (a_own ? a_less[2] : a_less[1]);
  assign a_release       = (a_park & a_end) ? a_reserve_after : (a_cut ? a_sel_reserve : 12'd0);

  // Decide port B in every context. Both lookup stages hold flits of one
  // transfer cycle, so B waits while A waits and sees A's update when both
  // name one queue. Otherwise A reaches B only through the shared admission,
  // contexts and credits, which B reads as if A parked whenever A can park.
  // This costs B a wait at most when a bank has exactly one credit.
  assign b_match     = b_refusing_valid & {b_refusing_queue[1] == b_queue, b_refusing_queue[0] == b_queue};
  assign b_go        = b_valid & ~(|b_match) & ~b_hold;
  assign b_hit_any   = |hit_b;
  assign b_hold      = b_valid & a_wait;
  assign ab_same     = a_valid & b_valid & (a_queue == b_queue);
  assign same_effect = ab_same & (a_new_park | a_new_wait);
  assign b_busy      = a_candidate;
  assign b_admit     = (a_candidate & a_packet_new) ? admit_two : admit_one;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (ab_same & a_park_here[c]) begin
        b_candidate[c] = follow_candidate[c];
        b_resource[c]  = follow_credit[c] & rows_any_b;
      end else if (ab_same & a_cut_here[c]) begin
        b_candidate[c] = hit_b[c] & offset_ok_b[c] & admit_one;
        b_resource[c]  = credit_b_one[c] & rows_any_b;
      end else begin
        b_candidate[c] = ~(ab_same & a_wait_hit[c]) & hit_b[c] & (parkable_b_open[c] | (parkable_b_new[c] & b_admit));
        b_resource[c]  = (b_busy ? credit_b_two[c] : credit_b_one[c]) & rows_any_b;
      end
      b_cut_here[c] = b_go & ((ab_same & a_park_here[c] & follow_cut[c])
                              | (~(ab_same & (a_park_here[c] | a_cut_here[c] | a_wait_hit[c])) & hit_b[c] & cut_b[c]));
    end
  end

  assign b_park_hit = {16{b_go}} & b_candidate & b_resource;
  assign b_wait_hit = {16{b_go}} & b_candidate & ~b_resource;

  // Port B's bank from each start
  always_comb begin
    follow_choice = '0;
    hit_choice    = '0;
    first_choice  = '0;
    second_choice = '0;
    for (int p = 0; p < BANKS; p++) begin
      follow_choice = follow_choice | ({8{follow_home[p]}} & choice_b[p]);
      hit_choice    = hit_choice | ({8{b_sel_home_now[p]}} & choice_b[p]);
      first_choice  = first_choice | ({8{free_first[p] | free_first[p+8]}} & choice_b[p]);
      second_choice = second_choice | ({8{free_second[p] | free_second[p+8]}} & choice_b[p]);
    end
  end

  // Port B opening a context takes the second free one when A can open the first
  assign b_second_new    = a_candidate & ~a_hit_any & ~ab_same;
  assign b_new_target    = b_second_new ? free_second : free_first;
  assign new_choice      = b_second_new ? second_choice : first_choice;
  assign b_new_credit    = |(new_choice & (b_busy ? credit_two : credit_one)) & rows_any_b;
  assign b_new_candidate = b_go & ~b_hit_any & ~same_effect & b_fault & (b_second_new ? free_two : free_one)
                           & b_admit;
  assign b_new_park      = b_new_candidate & b_new_credit;
  assign b_new_wait      = b_new_candidate & ~b_new_credit;
  assign b_park_here     = b_park_hit | (b_new_target & {16{b_new_park}});

  assign b_park         = (|b_park_hit) | b_new_park;
  assign b_wait         = b_hold | (|b_wait_hit) | b_new_wait;
  assign b_pass         = b_go & ~b_hit_any & ~b_fault & ~(ab_same & a_park);
  assign b_refused      = b_valid & ~b_park & ~b_wait & ~b_pass;
  assign b_cut          = |b_cut_here;
  assign b_offset_error = b_go & ((ab_same & a_park & ~follow_offset_ok)
                                  | (~(ab_same & (a_park | a_wait)) & (|(hit_b & offset_bad_b))));
  assign b_leave        = ~b_wait;
  assign advance        = ~a_wait & ~b_wait;

  // Select port B's context
  always_comb begin
    b_sel_open     = 1'b0;
    b_sel_primed   = 1'b0;
    b_sel_count    = '0;
    b_sel_check    = '0;
    b_new_check    = '0;
    b_sel_lane     = '0;
    b_sel_reserve  = '0;
    b_sel_tail_now = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      b_sel_open     = b_sel_open | (hit_b[c] & packet_open[c]);
      b_sel_primed   = b_sel_primed | (hit_b[c] & primed[c]);
      b_sel_count    = b_sel_count | ({12{hit_b[c]}} & count[c]);
      b_sel_check    = b_sel_check | ({12{hit_b[c]}} & check_now[c]);
      b_new_check    = b_new_check | ({12{b_new_target[c]}} & check_base[c]);
      b_sel_lane     = b_sel_lane | ({3{hit_b[c]}} & count[c][2:0]);
      b_sel_reserve  = b_sel_reserve | ({12{hit_b[c]}} & reserve[c]);
      b_sel_tail_now = b_sel_tail_now | ({11{hit_b[c]}} & tail_now[c]);
    end
  end

  assign b_sel_home_now      = 8'(1) << (3'(encode(hit_b)) + b_sel_lane);
  assign b_sel_tail_bank_now = 8'(1) << b_sel_tail_now[10:8];
  assign b_sel_tail_row_now  = b_sel_tail_now[7:0];

  assign b_follow      = ab_same & a_park;
  assign b_after_cut   = ab_same & a_cut;
  assign follow_open   = ~a_end;
  assign follow_own    = a_own & ~a_primes;
  assign follow_slots  = follow_own ? 3'd2 : 3'd1;
  assign follow_home   = a_hit_any ? a_sel_home_after : rotate(home_of(free_first));
  assign follow_bank   = follow_own ? follow_choice : a_sel_tail_bank_after;
  assign hit_bank      = b_sel_primed ? b_sel_tail_bank_now : hit_choice;

  assign b_own        = b_follow ? follow_own : ~(b_hit_any & b_sel_primed);
  assign b_slots      = b_own ? 3'd2 : 3'd1;
  assign b_choice     = b_follow ? follow_choice : (b_hit_any ? hit_choice : new_choice);
  assign b_bank       = b_follow ? follow_bank : (b_hit_any ? hit_bank : new_choice);
  assign b_lane       = b_follow ? a_lane + 3'd1 : (b_hit_any ? b_sel_lane : 3'd0);
  assign b_seq        = b_follow ? a_seq + 12'd1 : (b_hit_any ? b_sel_check : b_new_check);
  assign b_tail_row   = b_follow ? a_sel_tail_row_after : b_sel_tail_row_now;
  assign b_packet_new = b_follow ? ~follow_open : (b_after_cut | ~(b_hit_any & b_sel_open));
  assign b_primes     = b_own & (b_lane == 3'd7);

  // Track port B's reservation, which continues A's when B follows it
  assign both_slots           = a_slots + follow_slots;
  assign follow_reserve_after = ~follow_open ? fresh_less[follow_slots] :
                                a_packet_new ? fresh_less[both_slots] : a_less[both_slots];
  assign table_slots          = (b_hit_any & b_sel_primed) ? 3'd1 : 3'd2;
  assign table_reserve_new    = fresh_less[table_slots];
  assign table_reserve_old    = b_less[table_slots];
  assign b_open_packet        = b_park & b_packet_new;
  assign b_reserve_current    = b_follow ? a_reserve_after : b_sel_reserve;
  assign b_reserve_after      = b_follow ? follow_reserve_after :
                                ((b_after_cut | ~(b_hit_any & b_sel_open)) ? table_reserve_new : table_reserve_old);
  assign b_release            = (b_park & b_end) ? b_reserve_after : (b_cut ? b_reserve_current : 12'd0);

  // Take A's rows first from a shared bank
  assign b_first_position = (a_park & |(a_choice & b_choice)) ? a_slots[1:0] : 2'd0;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      take_next[3*k +: 3] = ((a_park & a_choice[k]) ? a_slots : 3'd0)
                            + ((b_park & b_choice[k]) ? b_slots : 3'd0);
    end
  end

  // Close a resolved, drained context with no open packet and no flit of its
  // queue in the lookup stage. A stopped context closes once released and its
  // final flit is out; these close one a cycle, so that one reservation is
  // released at a time.
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      close_normal[c]        = live[c] & ~stopped[c] & resolved[c] & ~packet_open[c] & context_drained[c]
                               & ~hit_a[c] & ~hit_b[c];
      close_stopped_ready[c] = live[c] & stopped[c] & released[c] & context_final_done[c]
                               & ~hit_a[c] & ~hit_b[c];
    end
  end

  assign close_stopped = lowest(close_stopped_ready);
  assign context_close = close_normal | close_stopped;

  // Compute every context's next state in one place. The reservation and
  // the next park offset are written a cycle late from registered pending
  // values, off the lookup path; the lookup reads the reservation as its
  // stored value with the pending one applied, and its flags from registers.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      last_a_cut <= '0;
      last_b_cut <= '0;
    end else begin
      last_a_cut <= a_cut_here;
      last_b_cut <= b_cut_here;
    end
  end

  always_ff @(posedge clk_core) begin
    last_a_base <= a_base;
    last_a_take <= a_slots;
    last_a_zero <= ~a_park | a_end;
    last_b_base <= b_base;
    last_b_take <= b_take;
    last_b_zero <= ~b_park | b_end;
  end

  assign last_a_value  = last_a_zero ? 12'd0 : last_a_base - 12'(last_a_take);
  assign last_b_value  = last_b_zero ? 12'd0 : last_b_base - 12'(last_b_take);
  assign last_a_update = last_a_here | last_a_cut;
  assign last_b_update = last_b_here | last_b_cut;

  // Compare the new reservations with one to four rows without forming them
  // first: base - take >= k is base >= k + take
  assign a_base = a_packet_new ? reserve_size : a_sel_reserve;
  assign b_base = b_follow ? ((a_packet_new | a_end) ? reserve_size : a_sel_reserve)
                           : (b_packet_new ? reserve_size : b_sel_reserve);
  assign b_take = (b_follow & ~a_end) ? a_slots + b_slots : b_slots;

  always_comb begin
    for (int k = 1; k <= 4; k++) begin
      a_at_least[k-1] = a_park & ~a_end & ({1'b0, a_base} >= 13'(k) + 13'(a_slots));
      b_at_least[k-1] = b_park & ~b_end & ({1'b0, b_base} >= 13'(k) + 13'(b_take));
    end
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic        a_update;
    logic        b_update;
    logic        a_opens;
    logic        b_opens;
    logic        resolve_here;
    logic        stop_here;
    logic        start_clk;
    logic [11:0] count_one;
    logic [11:0] count_two;
    logic [11:0] count_next;
    logic        raise_a;
    logic        raise_b;
    logic        raise_one;
    logic        raise_two;
    logic [24:0] start_entry;

    assign a_update     = a_park_here[c] | a_cut_here[c];
    assign b_update     = b_park_here[c] | b_cut_here[c];
    assign a_opens      = a_new_park & free_first[c];
    assign b_opens      = b_new_park & b_new_target[c];
    assign resolve_here = hit_r[c] & ~stopped[c];
    assign stop_here    = stop_valid & (stop_context == 4'(c));
    assign reserve[c]   = last_b_update[c] ? last_b_value :
                          last_a_update[c] ? last_a_value : reserve_stored[c];

    // Count the parks; a resolved context's limit is its count, so the limit
    // follows the count by the parks that raise it, or by every park in the
    // cycle of a resolve
    assign count_one  = count[c] + 12'd1;
    assign count_two  = count[c] + 12'd2;
    assign count_next = (a_park_here[c] & b_park_here[c]) ? count_two :
                        (a_park_here[c] | b_park_here[c]) ? count_one : count[c];
    assign raise_a    = a_park_here[c] & ~a_fault;
    assign raise_b    = b_park_here[c] & ~b_fault & ~(a_park_here[c] & a_fault);
    assign raise_two  = resolve_here ? (a_park_here[c] & b_park_here[c]) : (raise_a & raise_b);
    assign raise_one  = resolve_here ? (a_park_here[c] ^ b_park_here[c]) : (raise_a ^ raise_b);

    always_ff @(posedge clk_core) begin
      if (!rst_core_n || context_close[c]) begin
        live[c]             <= 1'b0;
        packet_open[c]      <= 1'b0;
        stopped[c]          <= 1'b0;
        released[c]         <= 1'b0;
        resolved[c]         <= 1'b0;
        limit[c]            <= '0;
        reserve_at_least[c] <= '0;
        reserve_stored[c]   <= '0;
      end else begin
        live[c]           <= live[c] | a_opens | b_opens;
        stopped[c]        <= stopped[c] | stop_here;
        released[c]       <= released[c] | (config_error_clear & status_link_stop & (status_link_context == 4'(c)));
        resolved[c]       <= resolve_here | (resolved[c] & ~(a_park_here[c] & a_fault) & ~(b_park_here[c] & b_fault));
        reserve_stored[c] <= reserve[c];
        if (resolve_here | resolved[c]) begin
          limit[c] <= raise_two ? count_two : (raise_one ? count_one : count[c]);
        end
        if (b_update) begin
          packet_open[c]      <= b_park_here[c] & ~b_end;
          reserve_at_least[c] <= b_at_least;
        end else if (a_update) begin
          packet_open[c]      <= a_park_here[c] & ~a_end;
          reserve_at_least[c] <= a_at_least;
        end
      end
    end

    // Keep the count and the primed flag until the drain has freed the tail
    // slots, whose lanes they name
    always_ff @(posedge clk_core) begin
      if (!rst_core_n || (clean_done & (clean_context == 4'(c)))) begin
        count[c]     <= '0;
        primed[c]    <= 1'b0;
      end else begin
        count[c]     <= count_next;
        primed[c]    <= primed[c] | (a_park_here[c] & a_primes) | (b_park_here[c] & b_primes);
      end
    end

    // Sequence number of the context's flit 0: 256 times the context number
    // after a core reset, and for each later opening the number after the
    // last flit that the opening before it parked. A flit's sequence number
    // is this base plus its index, modulo 4,096, so the sequence numbers of
    // a context number run on across its openings.
    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        check_base[c] <= 12'(c) << 8;
      end else if (clean_done & (clean_context == 4'(c))) begin
        check_base[c] <= check_base[c] + count[c];
      end
    end

    assign check_now[c] = check_base[c] + count[c];

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        dirty[c] <= 1'b0;
      end else if (context_close[c]) begin
        dirty[c] <= 1'b1;
      end else if (clean_done & (clean_context == 4'(c))) begin
        dirty[c] <= 1'b0;
      end
    end

    // Write the queue, and the next park offset of the last cycle's park;
    // these fields have no reset
    logic [15:0] queue_entry;
    logic [24:0] next_offset_entry;

    always_ff @(posedge clk_core) begin
      if (a_opens) begin
        queue_entry <= a_queue;
      end else if (b_opens) begin
        queue_entry <= b_queue;
      end
      if (last_b_here[c]) begin
        next_offset_entry <= last_b_end;
      end else if (last_a_here[c]) begin
        next_offset_entry <= last_a_end;
      end
    end

    assign queue_id[c]    = queue_entry;
    assign next_offset[c] = next_offset_entry;

    // Keep the first offset of a context whose open waits to be announced
    ofb_clock_gate u_start_gate (
      .clk         (clk_core),
      .enable      (a_new_park & b_opens),
      .test_enable (scan_en),
      .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk) begin
      start_entry <= b_offset;
    end

    assign start_offset[c]           = start_entry;
    assign context_limit[12*c +: 12] = limit[c];
    assign context_check_base[12*c +: 12] = check_base[c];

    // Check that a resolved context's limit is its count
    assert property (@(posedge clk_core) disable iff (!checks_armed || rst_core_n !== 1'b1)
      resolved[c] |-> limit[c] == count[c]);
  end

  // Announce each opened context to the drain output stage, port A's first;
  // a second open in one cycle waits, and its context is not drained before
  assign open_waiting = lowest(open_pending);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      open_valid   <= 1'b0;
      open_context <= '0;
      open_queue   <= '0;
      open_offset  <= '0;
      open_pending <= '0;
    end else begin
      open_valid <= a_new_park | b_new_park | (|open_pending);
      if (a_new_park) begin
        open_context <= encode(free_first);
        open_queue   <= a_queue;
        open_offset  <= a_offset;
      end else if (b_new_park) begin
        open_context <= encode(b_new_target);
        open_queue   <= b_queue;
        open_offset  <= b_offset;
      end else begin
        open_context <= encode(open_waiting);
        open_queue   <= queue_id[encode(open_waiting)];
        open_offset  <= start_offset[encode(open_waiting)];
      end
      open_pending <= (open_pending & ~(open_waiting & {16{~a_new_park & ~b_new_park}}))
                      | (b_new_target & {16{a_new_park & b_new_park}});
    end
  end

  // Refused packets of each port
  assign a_slot = ~a_refusing_valid[0] ? 1'b0 : (~a_refusing_valid[1] ? 1'b1 : a_refusing_victim);
  assign b_slot = ~b_refusing_valid[0] ? 1'b0 : (~b_refusing_valid[1] ? 1'b1 : b_refusing_victim);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      a_refusing_valid  <= '0;
      a_refusing_victim <= 1'b0;
      b_refusing_valid  <= '0;
      b_refusing_victim <= 1'b0;
    end else begin
      if (a_refused & a_end) begin
        a_refusing_valid <= a_refusing_valid & ~a_match;
      end else if (a_refused & ~(|a_match)) begin
        a_refusing_valid[a_slot] <= 1'b1;
        a_refusing_queue[a_slot] <= a_queue;
        a_refusing_victim        <= ~a_slot;
      end
      if (b_refused & b_end) begin
        b_refusing_valid <= b_refusing_valid & ~b_match;
      end else if (b_refused & ~(|b_match)) begin
        b_refusing_valid[b_slot] <= 1'b1;
        b_refusing_queue[b_slot] <= b_queue;
        b_refusing_victim        <= ~b_slot;
      end
    end
  end

  // Account reservations: opens at once, allocations and releases a cycle
  // later. The admission flags for the next decision are registered, one for
  // each number of packets that this cycle's decision opens.
  assign reserved_base  = reserved - 13'(allocated_last) - 13'(release_a_last) - 13'(release_b_last)
                          - 13'(release_close_last);
  assign unreserved_now = 15'(free_slots) - 15'(reserved_base);

  always_comb begin
    for (int j = 1; j <= 4; j++) begin
      room[j-1] = ~unreserved_now[14] & (unreserved_now[13:0] >= threshold[j]);
    end
  end

  always_comb begin
    release_close = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      release_close = release_close | ({12{close_stopped[c] & packet_open[c]}} & reserve[c]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      reserved           <= '0;
      unreserved         <= 15'd2048;
      admit_one          <= 1'b0;
      admit_two          <= 1'b0;
      allocated_last     <= '0;
      release_a_last     <= '0;
      release_b_last     <= '0;
      release_close_last <= '0;
    end else begin
      if (a_open_packet & b_open_packet) begin
        reserved   <= reserved_base + 13'(reserve_size) + 13'(reserve_size);
        unreserved <= unreserved_now - 15'(reserve_size) - 15'(reserve_size);
        admit_one  <= room[2];
        admit_two  <= room[3];
      end else if (a_open_packet | b_open_packet) begin
        reserved   <= reserved_base + 13'(reserve_size);
        unreserved <= unreserved_now - 15'(reserve_size);
        admit_one  <= room[1];
        admit_two  <= room[2];
      end else begin
        reserved   <= reserved_base;
        unreserved <= unreserved_now;
        admit_one  <= room[0];
        admit_two  <= room[1];
      end
      allocated_last     <= (a_park ? a_slots : 3'd0) + (b_park ? b_slots : 3'd0);
      release_a_last     <= a_release;
      release_b_last     <= b_release;
      release_close_last <= release_close;
    end
  end

  // Spend a credit at the decision, return it with the bank's retire pulse,
  // and register the flags that the next decision reads
  assign a_spend = a_bank & {8{a_park}};
  assign b_spend = b_bank & {8{b_park}};

  // Count the returned credit first; the late spends then only pick a value
  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      logic [2:0] returned;
      returned = credit[k] + 3'(credit_retire[k]);
      if (a_spend[k] & b_spend[k]) begin
        credit_next[k] = returned - 3'd2;
      end else if (a_spend[k] | b_spend[k]) begin
        credit_next[k] = returned - 3'd1;
      end else begin
        credit_next[k] = returned;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < BANKS; k++) begin
      if (!rst_core_n) begin
        credit[k]     <= 3'(WB_DEPTH);
        credit_one[k] <= 1'b1;
        credit_two[k] <= 1'b1;
      end else begin
        credit[k]     <= credit_next[k];
        credit_one[k] <= credit_next[k] != 3'd0;
        credit_two[k] <= credit_next[k] >= 3'd2;
      end
    end
  end

  // Decision registers
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      a_done             <= 1'b0;
      a_hit              <= 1'b0;
      a_refuse           <= 1'b0;
      b_done             <= 1'b0;
      b_hit              <= 1'b0;
      b_refuse           <= 1'b0;
      a_write_q          <= 1'b0;
      b_write_q          <= 1'b0;
      count_park         <= '0;
      count_refuse       <= '0;
      count_offset_error <= '0;
      count_stray        <= 1'b0;
    end else begin
      a_done             <= a_valid & ~a_wait;
      a_hit              <= a_park;
      a_refuse           <= a_refused;
      b_done             <= b_valid & ~b_wait;
      b_hit              <= b_park;
      b_refuse           <= b_refused;
      a_write_q          <= a_park;
      b_write_q          <= b_park;
      count_park         <= {b_park, a_park};
      count_refuse       <= {b_refused, a_refused};
      count_offset_error <= {b_offset_error, a_offset_error};
      count_stray        <= resolve_valid & ~(|hit_r);
    end
  end

  always_ff @(posedge clk_core) begin
    a_context_q        <= a_park_here;
    a_lane_q           <= a_lane;
    a_own_q            <= a_own;
    a_bank_q           <= a_bank;
    a_choice_q         <= a_choice;
    a_ahead_take       <= take_place(a_choice, a_own ? 2'd1 : 2'd0);
    a_tail_row_q       <= a_sel_tail_row_now;
    a_seq_q            <= a_seq;
    a_end_q            <= a_end;
    a_bytes_q          <= a_bytes;
    b_context_q        <= b_park_here;
    b_lane_q           <= b_lane;
    b_own_q            <= b_own;
    b_bank_q           <= b_bank;
    b_choice_q         <= b_choice;
    b_own_take         <= take_place(b_choice, b_first_position);
    b_ahead_take       <= take_place(b_choice, b_first_position + (b_own ? 2'd1 : 2'd0));
    b_tail_row_q       <= b_tail_row;
    b_seq_q            <= b_seq;
    b_end_q            <= b_end;
    b_bytes_q          <= b_bytes;
  end

  // Rows taken and write commands
  assign a_own_take = a_choice_q;

  assign write_a_valid  = a_write_q;
  assign write_a_bank   = encode_bank(a_bank_q);
  assign write_a_row    = a_own_q ? a_own_row : a_tail_row_q;
  assign write_a_link   = {a_seq_q, a_end_q, a_bytes_q, encode_bank(a_choice_q), a_ahead_row};
  assign write_b_valid  = b_write_q;
  assign write_b_bank   = encode_bank(b_bank_q);
  assign write_b_row    = b_own_q ? b_own_row : b_tail_row_q;
  assign write_b_link   = {b_seq_q, b_end_q, b_bytes_q, encode_bank(b_choice_q), b_ahead_row};

  // Injection on the first write, port A first
  assign write_a_inject = inject_armed & a_write_q;
  assign write_b_inject = inject_armed & b_write_q & ~a_write_q;
  assign inject_taken   = inject_armed & (a_write_q | b_write_q);

  // Lane slots, one cycle after the decision
  ofb_context_lanes u_lanes (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .a_write       (a_write_q),
    .a_context     (a_context_q),
    .a_lane        (a_lane_q),
    .a_own         (a_own_q),
    .a_own_slot    ({encode_bank(a_choice_q), a_own_row}),
    .a_ahead_slot  ({encode_bank(a_choice_q), a_ahead_row}),
    .b_write       (b_write_q),
    .b_context     (b_context_q),
    .b_lane        (b_lane_q),
    .b_own         (b_own_q),
    .b_own_slot    ({encode_bank(b_choice_q), b_own_row}),
    .b_ahead_slot  ({encode_bank(b_choice_q), b_ahead_row}),
    .link_write    (head_write),
    .link_context  (head_context),
    .link_lane     (head_lane),
    .link_slot     (head_slot),
    .clean_done    (clean_done),
    .clean_context (clean_context),
    .lane_head     (lane_head),
    .lane_tail     (lane_tail),
    .lane_valid    (lane_valid)
  );

  // State for the drain and the registers
  assign context_live      = live;
  assign context_stopped   = stopped;
  assign context_announced = ~open_pending;
  assign context_dirty     = dirty;

  assign stopped_shown = lowest(stopped & ~released);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      status_link_stop    <= 1'b0;
      status_link_context <= '0;
      status_free_slots   <= 12'd2048;
      status_live         <= '0;
      status_resolved     <= '0;
    end else begin
      status_link_stop    <= |stopped_shown;
      status_link_context <= encode(stopped_shown);
      status_free_slots   <= unreserved[14] ? 12'd0 : (|unreserved[13:12] ? 12'hfff : unreserved[11:0]);
      status_live         <= live;
      status_resolved     <= resolved;
    end
  end

  // Check the one-cycle lookup, lookup stage register to registered hit
  assert property (@(posedge clk_core) disable iff (!checks_armed || rst_core_n !== 1'b1)
    a_valid & ~a_wait |=> a_done);

  assert property (@(posedge clk_core) disable iff (!checks_armed || rst_core_n !== 1'b1)
    ~(a_valid & ~a_wait) |=> ~a_done);

  assert property (@(posedge clk_core) disable iff (!checks_armed || rst_core_n !== 1'b1)
    b_valid & ~b_wait |=> b_done);

  assert property (@(posedge clk_core) disable iff (!checks_armed || rst_core_n !== 1'b1)
    ~(b_valid & ~b_wait) |=> ~b_done);

  // Check one live context a queue
  assert property (@(posedge clk_core) disable iff (!checks_armed || rst_core_n !== 1'b1)
    $onehot0(hit_a) && $onehot0(hit_b) && $onehot0(hit_r));

  // Check that no context is live while the drain frees its tail slots
  // The park decisions read every context's lane as its count gives it, which holds only for
  // contexts that are not being cleaned.
  assert property (@(posedge clk_core) disable iff (!checks_armed || rst_core_n !== 1'b1)
    (live & dirty) == '0);

  // Check credits within 0 to WB_DEPTH
  for (genvar k = 0; k < BANKS; k++) begin : g_credit_check
    assert property (@(posedge clk_core) disable iff (!checks_armed || rst_core_n !== 1'b1)
      credit[k] <= 3'(WB_DEPTH));

    assert property (@(posedge clk_core) disable iff (!checks_armed || rst_core_n !== 1'b1)
      3'(a_park & a_bank[k]) + 3'(b_park & b_bank[k]) <= credit[k]);
  end

  // Check that the rows taken are queued
  for (genvar k = 0; k < BANKS; k++) begin : g_row_check
    assert property (@(posedge clk_core) disable iff (!checks_armed || rst_core_n !== 1'b1)
      take_next[3*k +: 3] <= 3'd4);

    assert property (@(posedge clk_core) disable iff (!checks_armed || rst_core_n !== 1'b1)
      take_next[3*k +: 3] > 3'd2 |-> rows_four[k]);

    assert property (@(posedge clk_core) disable iff (!checks_armed || rst_core_n !== 1'b1)
      take_next[3*k +: 3] != 3'd0 |-> rows_two[k]);
  end

  // Check that an admitted packet's allocations always find a row: a park
  // never waits for rows while slots beyond the hold-back are free
  assert property (@(posedge clk_core) disable iff (!checks_armed || rst_core_n !== 1'b1)
    ~(a_go & a_candidate & ~rows_any_a & ~unreserved[14] & (unreserved[13:0] >= 14'd32)));

  // Check that a reservation never goes negative
  assert property (@(posedge clk_core) disable iff (!checks_armed || rst_core_n !== 1'b1)
    ~((a_park & ~a_packet_new & (a_sel_reserve < 12'(a_slots)))
      | (b_park & ~b_packet_new & (b_reserve_current < 12'(b_slots)))));

endmodule
