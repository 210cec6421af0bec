// Bank row check, bound to every bank beside the bench
`timescale 1ns / 1ps

// Free rows of one bank, kept from its own ports
// The bank partition fixes which rows a bank pushes (the lowest free even and
// odd rows, as many as the top's queue has places for), so a row that drops
// out of the free map shows at al_row_* long before the top could miss it.
// The checker is bound to the bank module rather than reached through the
// top, so it runs wherever the bank stays a module of its own. It looks inside
// the design, which the sign-off bench must not, so it runs as a check of its
// own beside the bench (make bank-rows).
module ofb_tb_bank_rows (
  input logic       clk_core,
  input logic       rst_core_n,
  input logic [2:0] al_take,
  input logic       rd_valid,
  input logic [7:0] rd_row,
  input logic       fr_valid,
  input logic [7:0] fr_row,
  input logic       fr_read,
  input logic [1:0] al_valid,
  input logic [7:0] al_row_0,
  input logic [7:0] al_row_1,
  input logic [8:0] al_free
);

  import ofb_tb_pkg::*;

  bit         armed = 1'b0;
  bit [255:0] free_rows;
  int         count;
  int         space;
  int         queued;
  int         deepest;
  bit [2:0]   take_q;
  bit         freed_q;
  bit [7:0]   freed_row_q;
  bit [7:0]   read_rows [$];
  bit         read_valids [$];
  bit         released;
  bit [7:0]   released_row;
  bit [1:0]   valid_next;
  bit [7:0]   row_0_next;
  bit [7:0]   row_1_next;
  string      where;
  int         reset_edges = 0;
  int         reset_edges_min = 2;

  initial begin
    where = $sformatf("%m");
    void'($value$plusargs("bank_reset_edges=%d", reset_edges_min));
  end

  function automatic void fail(string text);
    bench_fail($sformatf("%s: %s", where, text));
  endfunction

  function automatic int lowest_free(int parity);
    for (int row = parity; row < 256; row += 2) begin
      if (free_rows[row]) begin
        return row;
      end
    end
    return -1;
  endfunction

  function automatic void return_row(bit [7:0] row, string how);
    if (free_rows[row]) begin
      fail($sformatf("row %0d %s while it is free", row, how));
    end
    free_rows[row] = 1'b1;
    count++;
  endfunction

  function automatic void restart();
    free_rows = '1;
    count = 256;
    space = 8;
    queued = 0;
    take_q = 3'd0;
    freed_q = 0;
    read_rows.delete();
    read_valids.delete();
    released = 0;
    valid_next = 2'b00;
    row_0_next = 8'd0;
    row_1_next = 8'd0;
  endfunction

  always @(posedge clk_core) begin
    int room;
    int even;
    int odd;
    bit push_even;
    bit push_odd;

    // Check the outputs of this cycle
    if (armed) begin
      if (al_valid !== valid_next) begin
        fail($sformatf("al_valid %b, expected %b (%0d free rows, %0d places in the queue)", al_valid, valid_next,
                       count, space));
      end
      if (al_valid[0] && al_row_0 !== row_0_next) begin
        fail($sformatf("al_row_0 %0d, expected row %0d, the lowest free row of its parity", al_row_0, row_0_next));
      end
      if (al_valid[1] && al_row_1 !== row_1_next) begin
        fail($sformatf("al_row_1 %0d, expected row %0d, the lowest free odd row", al_row_1, row_1_next));
      end
      if (al_free !== 9'(count)) begin
        fail($sformatf("al_free %0d, expected %0d", al_free, count));
      end
    end

    // Check that every bank reset lasts two edges or more
    // Bank 7's read_valid has no reset of its own, which is harmless only while this holds.
    if (rst_core_n === 1'b0) begin
      reset_edges++;
    end else begin
      if (armed && reset_edges > 0 && reset_edges < reset_edges_min) begin
        fail($sformatf("bank reset lasted %0d edges, fewer than %0d", reset_edges, reset_edges_min));
      end
      reset_edges = 0;
    end

    // Restart at the bank's reset
    // The first arming waits for the bench's checks, because a random start can leave the bank's
    // reset copy low and then high again for a cycle or two before the bench's reset reaches it.
    if (rst_core_n === 1'b0 && (armed || ofb_tb.checking)) begin
      if (!armed) begin
        $display("[%0d] bank rows: checking %s against the bank's free rows", bench_cycle, where);
      end
      armed = 1;
      restart();
    end else if (armed) begin

      // Pop and fill the top's queue
      if (int'(al_take) > queued) begin
        fail($sformatf("al_take %0d with %0d rows in the queue", al_take, queued));
      end
      queued += $countones(al_valid) - int'(al_take);
      if (queued > 8) begin
        fail($sformatf("%0d rows pushed into a queue of 8", queued));
      end

      // Push the lowest free rows into the free places
      room = space + int'(take_q);
      even = room > 0 ? lowest_free(0) : -1;
      odd = room > 0 ? lowest_free(1) : -1;
      push_even = even >= 0;
      push_odd = odd >= 0 && (room > 1 || even < 0);
      valid_next = {push_even && push_odd, push_even || push_odd};
      row_0_next = push_even ? 8'(even) : 8'(odd);
      row_1_next = 8'(odd);
      if (push_even) begin
        free_rows[even] = 1'b0;
      end
      if (push_odd) begin
        free_rows[odd] = 1'b0;
      end
      count -= int'(push_even) + int'(push_odd);
      space = room - int'(push_even) - int'(push_odd);
      if (256 - count > deepest) begin
        deepest = 256 - count;
        if (deepest % 32 == 0 && deepest >= 192) begin
          $display("[%0d] bank rows: %s has %0d rows out of its free map", bench_cycle, where, deepest);
        end
      end

      // Return read and freed rows
      if (released) begin
        return_row(released_row, "returned by a read");
      end
      if (freed_q) begin
        return_row(freed_row_q, "freed");
      end

      // Register the commands as the bank does
      // fr_read frees the row of the read presented five cycles before it.
      read_rows.push_front(rd_row);
      read_valids.push_front(rd_valid === 1'b1);
      if (read_rows.size() > 6) begin
        void'(read_rows.pop_back());
        void'(read_valids.pop_back());
      end
      released = fr_read === 1'b1;
      released_row = read_rows.size() == 6 ? read_rows[5] : 8'd0;
      if (released && !(read_rows.size() == 6 && read_valids[5])) begin
        fail("fr_read without a read five cycles before");
      end
      freed_q = fr_valid === 1'b1;
      freed_row_q = fr_row;
      take_q = al_take;
    end
  end

endmodule

bind ofb_bank ofb_tb_bank_rows u_bank_rows (
  .clk_core   (clk_core),
  .rst_core_n (rst_core_n),
  .al_take    (al_take),
  .rd_valid   (rd_valid),
  .rd_row     (rd_row),
  .fr_valid   (fr_valid),
  .fr_row     (fr_row),
  .fr_read    (fr_read),
  .al_valid   (al_valid),
  .al_row_0   (al_row_0),
  .al_row_1   (al_row_1),
  .al_free    (al_free)
);
