// Unit testbench of index_shard against a behavioural model of the index rule
module index_shard_tb #(
  parameter int COUNT_W = 6,
  parameter int SCRUB_W = 2,
  parameter int LOOKUPS = 6000
);

  localparam int LATENCY   = 4;
  localparam int AGE_LIMIT = 1 << (COUNT_W - 1);

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [1:0]  shard_id = 2'd2;
  logic        sreq_valid = 1'b0;
  logic        sreq_ready;
  logic [1:0]  sreq_src = '0;
  logic [3:0]  sreq_slot = '0;
  logic [7:0]  sreq_set = '0;
  logic [95:0] sreq_tag = '0;
  logic        srsp_valid;
  logic [1:0]  srsp_dst;
  logic [3:0]  srsp_slot;
  logic        srsp_hit;
  logic [23:0] srsp_ref;

  always #1 clk = ~clk;

  index_shard #(
    .COUNT_W (COUNT_W),
    .SCRUB_W (SCRUB_W)
  ) u_dut (
    .clk        (clk),
    .rst        (rst),
    .shard_id   (shard_id),
    .sreq_valid (sreq_valid),
    .sreq_ready (sreq_ready),
    .sreq_src   (sreq_src),
    .sreq_slot  (sreq_slot),
    .sreq_set   (sreq_set),
    .sreq_tag   (sreq_tag),
    .srsp_valid (srsp_valid),
    .srsp_dst   (srsp_dst),
    .srsp_slot  (srsp_slot),
    .srsp_hit   (srsp_hit),
    .srsp_ref   (srsp_ref)
  );

  // model of the index
  bit               model_valid [256][4];
  bit [95:0]        model_tag   [256][4];
  bit [COUNT_W-1:0] model_count [256][4];
  bit [1:0]         model_rank  [256][4];
  bit [COUNT_W-1:0] model_allocations;
  bit [7:0]         model_scrub_set;

  int hits;
  int misses;
  int stale_rewrites;
  int evictions;
  int scrub_drops;
  int errors;

  function automatic bit fresh(int set_index, int w);
    bit [COUNT_W-1:0] age;
    age = model_allocations - model_count[set_index][w];
    return age < AGE_LIMIT;
  endfunction

  function automatic void touch(int set_index, int chosen);
    bit [1:0] old;
    old = model_rank[set_index][chosen];
    for (int w = 0; w < 4; w++) begin
      if (model_rank[set_index][w] < old) model_rank[set_index][w]++;
    end
    model_rank[set_index][chosen] = 0;
  endfunction

  // scrub of one set, which the shard runs right after the allocation
  function automatic void scrub();
    for (int w = 0; w < 4; w++) begin
      if (model_valid[model_scrub_set][w] && !fresh(model_scrub_set, w)) begin
        model_valid[model_scrub_set][w] = 0;
        scrub_drops++;
      end
    end
    model_scrub_set++;
  endfunction

  function automatic void lookup(int set_index, bit [95:0] key, output bit hit, output bit [23:0] ref_id);
    int victim;
    victim = -1;
    for (int w = 0; w < 4; w++) begin
      if (model_valid[set_index][w] && model_tag[set_index][w] == key) victim = w;
    end
    if (victim >= 0 && fresh(set_index, victim)) begin
      touch(set_index, victim);
      hit = 1;
      ref_id = {shard_id, 22'(model_count[set_index][victim])};
      hits++;
      return;
    end

    if (victim >= 0) begin
      stale_rewrites++;
    end else begin
      for (int w = 0; w < 4; w++) begin
        if (!model_valid[set_index][w] && (victim < 0 || model_rank[set_index][w] > model_rank[set_index][victim])) victim = w;
      end
    end
    if (victim < 0) begin
      for (int w = 0; w < 4; w++) begin
        if (model_rank[set_index][w] == 3) victim = w;
      end
      evictions++;
    end

    model_valid[set_index][victim] = 1;
    model_tag[set_index][victim] = key;
    model_count[set_index][victim] = model_allocations;
    touch(set_index, victim);
    hit = 0;
    ref_id = {shard_id, 22'(model_allocations)};
    misses++;
    model_allocations++;
    if (model_allocations[SCRUB_W-1:0] == 0) scrub();
  endfunction

  // expected responses
  typedef struct {
    longint    due;
    bit [1:0]  dst;
    bit [3:0]  slot;
    bit        hit;
    bit [23:0] ref_id;
  } expect_t;

  expect_t expected [$];
  longint  cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (!rst && sreq_valid && sreq_ready) begin
      expect_t item;
      item.due  = cycle + LATENCY;
      item.dst  = sreq_src;
      item.slot = sreq_slot;
      lookup(sreq_set, sreq_tag, item.hit, item.ref_id);
      expected.push_back(item);
    end

    if (!rst && srsp_valid) begin
      if (expected.size() == 0) begin
        $error("response with no lookup outstanding");
        errors++;
      end else begin
        expect_t item;
        item = expected.pop_front();
        if (cycle != item.due || srsp_dst != item.dst || srsp_slot != item.slot
            || srsp_hit != item.hit || srsp_ref != item.ref_id) begin
          $error("cycle %0d: response dst %0d slot %0d hit %0d ref %h, expected cycle %0d dst %0d slot %0d hit %0d ref %h",
                 cycle, srsp_dst, srsp_slot, srsp_hit, srsp_ref,
                 item.due, item.dst, item.slot, item.hit, item.ref_id);
          errors++;
        end
      end
    end

    if (!rst && expected.size() != 0 && cycle > expected[0].due) begin
      $error("response due in cycle %0d missing", expected[0].due);
      errors++;
      void'(expected.pop_front());
    end
  end

  // stimulus
  bit [95:0] pool [8][6];
  int        issued;

  // driven and sampled on the falling edge to stay clear of the DUT's edge
  task automatic send(input bit [7:0] set_index, input bit [95:0] key, input int gap);
    sreq_valid = 1'b1;
    sreq_set   = set_index;
    sreq_tag   = key;
    sreq_src   = 2'($urandom);
    sreq_slot  = 4'($urandom);
    while (!sreq_ready) @(negedge clk);
    @(negedge clk);
    sreq_valid = 1'b0;
    sreq_set   = 8'($urandom);
    sreq_tag   = {$urandom, $urandom, $urandom};
    issued++;
    repeat (gap) @(negedge clk);
  endtask

  // The kit's macro ORs a write into the old word. Our model must replace it,
  // and a read in the write cycle must return the old word.
  logic         ram_ce = 1'b0;
  logic         ram_we = 1'b0;
  logic [7:0]   ram_addr = '0;
  logic [127:0] ram_wdata = '0;
  logic [127:0] ram_rdata;

  sram_256x128 u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  task automatic check_ram();
    @(negedge clk);
    ram_ce    = 1'b1;
    ram_we    = 1'b1;
    ram_addr  = 8'd77;
    ram_wdata = '1;
    @(negedge clk);
    ram_wdata = '0;
    @(negedge clk);
    if (ram_rdata !== '1) begin
      $error("SRAM model: read in the write cycle gave %h, expected the old word", ram_rdata);
      errors++;
    end
    ram_we = 1'b0;
    @(negedge clk);
    ram_ce = 1'b0;
    if (ram_rdata !== '0) begin
      $error("SRAM model: ones overwritten with zeros read back as %h", ram_rdata);
      errors++;
    end
  endtask

  initial begin
    int ready_cycles;
    errors = 0;
    for (int s = 0; s < 256; s++) begin
      for (int w = 0; w < 4; w++) begin
        model_valid[s][w] = 0;
        model_tag[s][w] = '0;
        model_count[s][w] = '0;
        model_rank[s][w] = 2'(w);
      end
    end
    model_allocations = '0;
    model_scrub_set = '0;
    for (int s = 0; s < 8; s++) begin
      for (int t = 0; t < 6; t++) begin
        pool[s][t] = {$urandom, $urandom, $urandom};
      end
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;

    // no request is taken during the reset sweep
    sreq_valid = 1'b1;
    sreq_set   = 8'd3;
    sreq_tag   = pool[3][0];
    ready_cycles = 0;
    while (!sreq_ready) begin
      @(negedge clk);
      ready_cycles++;
    end
    if (ready_cycles < 256) begin
      $error("ready after %0d cycles, inside the reset sweep", ready_cycles);
      errors++;
    end
    @(negedge clk);
    sreq_valid = 1'b0;
    issued = 1;

    check_ram();

    // one set, lookups back to back: each sees the one before
    for (int i = 0; i < 40; i++) begin
      send(8'd3, pool[3][$urandom_range(0, 5)], 0);
    end

    // random lookups on few sets and tags
    while (issued < LOOKUPS) begin
      int set_choice;
      set_choice = $urandom_range(0, 9);
      if (set_choice < 8) begin
        send(8'(set_choice), pool[set_choice][$urandom_range(0, 5)], $urandom_range(0, 2) == 0 ? $urandom_range(0, 6) : 0);
      end else begin
        send(8'($urandom), {$urandom, $urandom, $urandom}, 0);
      end
    end

    repeat (10) @(negedge clk);
    if (expected.size() != 0) begin
      $error("%0d responses missing at the end", expected.size());
      errors++;
    end

    $display("index_shard_tb COUNT_W=%0d SCRUB_W=%0d: %0d lookups, %0d hits, %0d misses, %0d stale rewrites, %0d LRU evictions, %0d scrub drops, %0d errors",
             COUNT_W, SCRUB_W, issued, hits, misses, stale_rewrites, evictions, scrub_drops, errors);
    if (hits == 0 || evictions == 0) begin
      $error("stimulus reached no hit or no LRU eviction");
      errors++;
    end
    if (COUNT_W < 12 && (stale_rewrites == 0 || scrub_drops == 0)) begin
      $error("narrowed count reached no stale rewrite or no scrub drop");
      errors++;
    end
    if (errors != 0) begin
      $error("index_shard_tb: FAIL");
    end else begin
      $display("index_shard_tb: PASS");
    end
    $finish;
  end

endmodule
