// Bank free-slot map
module ofb_bank_free_map (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       release_valid,
  input  logic [7:0] release_row,
  input  logic       free_valid,
  input  logic [7:0] free_row,
  input  logic [2:0] take,

  output logic [1:0] push_valid,
  output logic [7:0] push_row_0,
  output logic [7:0] push_row_1,
  output logic [8:0] free_count
);

  // Arm the checks at the first reset
  // Simulation may start from any state, which means nothing before a reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n === 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  logic [255:0] map;
  logic [127:0] even_rows;
  logic [127:0] odd_rows;
  logic [7:0]   even_first;
  logic [7:0]   odd_first;
  logic         even_found;
  logic         odd_found;
  logic [6:0]   even_index;
  logic [6:0]   odd_index;
  logic [3:0]   space;
  logic [3:0]   room;
  logic         push_even;
  logic         push_odd;
  logic [255:0] set_mask;
  logic [255:0] clear_mask;

  // Find the lowest set bit of a half map
  // The search is a binary tree of muxes, seven levels deep, rather than a
  // priority chain. The result is {found, index}.
  function automatic logic [7:0] first_set(input logic [127:0] bits);
    logic [127:0]      found;
    logic [127:0][6:0] index;
    found = bits;
    index = '0;
    for (int level = 0; level < 7; level++) begin
      for (int n = 0; n < (64 >> level); n++) begin
        index[n] = found[2 * n] ? index[2 * n] : index[2 * n + 1] | 7'(1 << level);
        found[n] = found[2 * n] | found[2 * n + 1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // Search even and odd rows apart
  always_comb begin
    for (int i = 0; i < 128; i++) begin
      even_rows[i] = map[2 * i];
      odd_rows[i] = map[2 * i + 1];
    end
  end

  assign even_first = first_set(even_rows);
  assign odd_first = first_set(odd_rows);
  assign even_found = even_first[7];
  assign odd_found = odd_first[7];
  assign even_index = even_first[6:0];
  assign odd_index = odd_first[6:0];

  // Push only into free places of the top's queue
  assign room = space + 4'(take);
  assign push_even = even_found & room != 4'd0;
  assign push_odd = odd_found & (room > 4'd1 | (room == 4'd1 & ~even_found));

  // Update the map
  always_comb begin
    for (int r = 0; r < 256; r++) begin
      set_mask[r] = (release_valid & release_row == 8'(r)) | (free_valid & free_row == 8'(r));
    end
    for (int i = 0; i < 128; i++) begin
      clear_mask[2 * i] = push_even & even_index == 7'(i);
      clear_mask[2 * i + 1] = push_odd & odd_index == 7'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map <= '1;
      space <= 4'd8;
      free_count <= 9'd256;
      push_valid <= 2'b00;
      push_row_0 <= 8'd0;
      push_row_1 <= 8'd0;
    end else begin
      map <= (map & ~clear_mask) | set_mask;
      space <= room - 4'(push_even) - 4'(push_odd);
      free_count <= free_count + 9'(release_valid) + 9'(free_valid) - 9'(push_even) - 9'(push_odd);
      push_valid <= {push_even & push_odd, push_even | push_odd};
      push_row_0 <= push_even ? {even_index, 1'b0} : {odd_index, 1'b1};
      push_row_1 <= {odd_index, 1'b1};
    end
  end

  // Check frees and takes
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    release_valid |-> !map[release_row]);

  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    free_valid |-> !map[free_row]);

  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    release_valid && free_valid |-> release_row != free_row);

  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    take <= 3'd4 && room <= 4'd8);

  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    (free_count == 9'd0) == (map == '0));

endmodule
