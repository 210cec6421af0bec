// Seeded stimulus generator
class ofb_random;

  local logic [63:0] state;

  function new(longint unsigned seed);
    state = seed ^ 64'h9E37_79B9_7F4A_7C15;
    if (state == 0) begin
      state = 64'h1;
    end
    void'(next());
    void'(next());
  endfunction

  // Step an xorshift64* generator
  function logic [63:0] next();
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    return state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function int below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(next() % limit);
  endfunction

  function int range(int low, int high);
    return low + below(high - low + 1);
  endfunction

  function bit chance(int percent);
    return below(100) < percent;
  endfunction

  function logic [255:0] data();
    logic [255:0] value;
    for (int word = 0; word < 4; word++) begin
      value[64*word +: 64] = next();
    end
    return value;
  endfunction

endclass
