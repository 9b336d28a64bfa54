// Gear table and chunk boundaries
class gear_ref;

  bit [31:0] gear [256];
  bit [31:0] seed;

  function new(bit [31:0] seed_value);
    bit [31:0] x;
    seed = seed_value;
    x = (seed_value != 0) ? seed_value : 32'h9E37_79B9;
    for (int i = 0; i < 256; i++) begin
      x ^= x << 13;
      x ^= x >> 17;
      x ^= x << 5;
      gear[i] = x;
    end
  endfunction

  function bit [31:0] step(bit [31:0] h, byte unsigned value);
    return (h << 1) + gear[value];
  endfunction

  function bit [31:0] window(const ref byte unsigned data [$], input int first, input int count);
    bit [31:0] h = 0;
    for (int i = 0; i < count; i++) h = step(h, data[first + i]);
    return h;
  endfunction

  // chunks of data[0 .. length-1] in offset order, with digests
  function void chunk(const ref byte unsigned data[$], input bit [31:0] mask, ref chunk_t chunks[$]);
    bit [31:0] h = 0;
    int n = 0;
    int start = 0;
    chunk_t item;
    chunks.delete();
    for (int position = 0; position < data.size(); position++) begin
      h = step(h, data[position]);
      n++;
      if (position == data.size() - 1 || (n >= MIN_CHUNK && (h & mask) == 0) || n == MAX_CHUNK) begin
        item.offset = start;
        item.length = n;
        item.is_final = (position == data.size() - 1);
        item.digest = sha256_ref::digest(data, start, n);
        chunks.push_back(item);
        start = position + 1;
        n = 0;
      end
    end
  endfunction

endclass
