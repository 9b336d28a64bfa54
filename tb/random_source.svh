// xorshift64* generator, the same in every simulator
class random_source;

  bit [63:0] state;

  function new(bit [63:0] seed);
    state = seed ^ 64'h9E37_79B9_7F4A_7C15;
    if (state == 0) state = 1;
    void'(next());
  endfunction

  function bit [31:0] next();
    bit [63:0] product;
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    product = state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function int range(int low, int high);
    bit [31:0] span;
    span = high - low + 1;
    return low + int'(next() % span);
  endfunction

  function bit chance(int percent);
    return range(0, 99) < percent;
  endfunction

  function byte unsigned next_byte();
    bit [31:0] value;
    value = next();
    return value[7:0];
  endfunction

endclass
