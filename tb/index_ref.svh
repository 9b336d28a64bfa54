// Four index shards with LRU ranks, the age rule and the scrub
class index_ref;

  bit         valid [4][256][4];
  bit [95:0]  tag   [4][256][4];
  bit [21:0]  count [4][256][4];
  bit [1:0]   rank  [4][256][4];
  bit [21:0]  allocations [4];
  bit [7:0]   scrub_set [4];

  function new();
    clear();
  endfunction

  function void clear();
    for (int s = 0; s < 4; s++) begin
      allocations[s] = 0;
      scrub_set[s] = 0;
      for (int set_index = 0; set_index < 256; set_index++) begin
        for (int w = 0; w < 4; w++) begin
          valid[s][set_index][w] = 0;
          tag[s][set_index][w] = 0;
          count[s][set_index][w] = 0;
          rank[s][set_index][w] = 2'(w);
        end
      end
    end
  endfunction

  function bit [21:0] age(int s, int set_index, int w);
    return allocations[s] - count[s][set_index][w];
  endfunction

  function void touch(int s, int set_index, int chosen);
    bit [1:0] old = rank[s][set_index][chosen];
    for (int w = 0; w < 4; w++) begin
      if (rank[s][set_index][w] < old) rank[s][set_index][w]++;
    end
    rank[s][set_index][chosen] = 0;
  endfunction

  function void lookup(bit [255:0] digest, output bit hit, output bit [23:0] ref_id);
    int s = digest[255:254];
    int set_index = digest[253:246];
    bit [95:0] key = digest[245:150];
    int victim = -1;

    for (int w = 0; w < 4; w++) begin
      if (valid[s][set_index][w] && tag[s][set_index][w] == key && age(s, set_index, w) < AGE_LIMIT) begin
        touch(s, set_index, w);
        hit = 1;
        ref_id = {2'(s), count[s][set_index][w]};
        return;
      end
    end

    for (int w = 0; w < 4; w++) begin
      if (valid[s][set_index][w] && tag[s][set_index][w] == key) victim = w;
    end
    if (victim < 0) begin
      for (int w = 0; w < 4; w++) begin
        if (!valid[s][set_index][w] && (victim < 0 || rank[s][set_index][w] > rank[s][set_index][victim])) victim = w;
      end
    end
    if (victim < 0) begin
      for (int w = 0; w < 4; w++) begin
        if (rank[s][set_index][w] == 3) victim = w;
      end
    end

    valid[s][set_index][victim] = 1;
    tag[s][set_index][victim] = key;
    count[s][set_index][victim] = allocations[s];
    touch(s, set_index, victim);
    hit = 0;
    ref_id = {2'(s), allocations[s]};
    allocations[s]++;
    if (allocations[s][11:0] == 0) scrub(s);
  endfunction

  // The shard scrubs when no lookup waits, so it can run a few lookups late.
  // It only drops entries that no lookup can hit anyway.
  function void scrub(int s);
    for (int w = 0; w < 4; w++) begin
      if (valid[s][scrub_set[s]][w] && age(s, scrub_set[s], w) >= AGE_LIMIT) valid[s][scrub_set[s]][w] = 0;
    end
    scrub_set[s]++;
  endfunction

endclass
