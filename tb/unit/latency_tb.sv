`timescale 1ns/1ps

// Descriptor latency of dedup_top, from a digest's hand-off to its lookup slot to m_axis
module latency_tb;

  import dedup_pkg::*;

  parameter int LATENCY_LIMIT = 18;

  localparam int ENGINES       = 4;
  localparam int SHARDS        = 4;
  localparam int NUM_CORES     = 8;
  localparam int JOBS_PER_PAIR = 3;
  localparam int SINGLE_TID    = 3;
  localparam longint WATCHDOG  = 100000;

  // clocks
  real core_period = 0.6779;
  real ring_period = 5.0;
  real ring_phase;
  int  seed = 1;
  int  latency_limit = LATENCY_LIMIT;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // ports
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [255:0] s_axis_tdata = '0;
  logic [31:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic [1:0]   s_axis_tid = '0;
  logic [15:0]  s_axis_tuser = '0;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tlast;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [TOP_CHAINS-1:0] scan_out;

  dedup_top dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tid     (s_axis_tid),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  longint core_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  dedup_ref_pkg::random_source rng;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR at core cycle %0d: %s", core_cycle, message);
  endfunction

  // digest hand-off in every engine
  logic [ENGINES-1:0][NUM_CORES-1:0]        handoff;
  logic [ENGINES-1:0][NUM_CORES-1:0][255:0] handoff_digest;
  logic [ENGINES-1:0][NUM_CORES-1:0][15:0]  handoff_job;
  logic [ENGINES-1:0][NUM_CORES-1:0][15:0]  handoff_offset;

  assign handoff[0]        = dut.u_engine_0.done_valid & dut.u_engine_0.done_ready;
  assign handoff_digest[0] = dut.u_engine_0.done_digest;
  assign handoff_job[0]    = dut.u_engine_0.done_job;
  assign handoff_offset[0] = dut.u_engine_0.done_offset;

  assign handoff[1]        = dut.u_engine_1.done_valid & dut.u_engine_1.done_ready;
  assign handoff_digest[1] = dut.u_engine_1.done_digest;
  assign handoff_job[1]    = dut.u_engine_1.done_job;
  assign handoff_offset[1] = dut.u_engine_1.done_offset;

  assign handoff[2]        = dut.u_engine_2.done_valid & dut.u_engine_2.done_ready;
  assign handoff_digest[2] = dut.u_engine_2.done_digest;
  assign handoff_job[2]    = dut.u_engine_2.done_job;
  assign handoff_offset[2] = dut.u_engine_2.done_offset;

  assign handoff[3]        = dut.u_engine_3.done_valid & dut.u_engine_3.done_ready;
  assign handoff_digest[3] = dut.u_engine_3.done_digest;
  assign handoff_job[3]    = dut.u_engine_3.done_job;
  assign handoff_offset[3] = dut.u_engine_3.done_offset;

  // chunks in flight and expected
  typedef struct {
    int         engine;
    int         core;
    bit [255:0] digest;
    bit [15:0]  job;
    bit [15:0]  offset;
    longint     cycle;
  } handoff_t;

  typedef struct {
    bit [15:0]  job;
    int         length;
    int         engine;
    bit [255:0] digest;
    bit         hit;
    bit [23:0]  ref_id;
  } chunk_t;

  handoff_t  in_flight [$];
  chunk_t    expected [$];
  bit        armed = 0;
  int        descriptors = 0;
  bit [23:0] last_ref;

  // results per engine and shard
  int measured = 0;
  int over_limit = 0;
  int hits = 0;
  int count [ENGINES][SHARDS];
  int best [ENGINES][SHARDS];
  int worst [ENGINES][SHARDS];
  int cores_used [ENGINES];

  function automatic void take_descriptor(bit [127:0] data);
    handoff_t entry;
    chunk_t want;
    int latency;
    int shard;

    descriptors++;
    if (in_flight.size() == 0 || expected.size() == 0) begin
      fail($sformatf("descriptor %h with no digest handed over", data));
      return;
    end
    entry = in_flight.pop_front();
    want = expected.pop_front();
    latency = int'(core_cycle - entry.cycle);
    shard = int'(entry.digest[255:254]);
    last_ref = data[69:46];

    if (entry.digest !== want.digest) begin
      fail($sformatf("engine %0d core %0d handed over digest %h, expected %h", entry.engine, entry.core,
                     entry.digest, want.digest));
    end
    if (entry.engine != want.engine || entry.job !== want.job || entry.offset !== 16'd0) begin
      fail($sformatf("hand-off of job %04h offset %0d in engine %0d, expected job %04h in engine %0d",
                     entry.job, entry.offset, entry.engine, want.job, want.engine));
    end
    if (data[15:0] !== want.job || data[31:16] !== 16'd0 || data[43:32] !== 12'(want.length)
        || data[44] !== want.hit || data[45] !== 1'b1 || data[69:68] !== 2'(shard)
        || data[127:70] !== '0 || m_axis_tlast !== 1'b1) begin
      fail($sformatf("descriptor %h tlast %b, expected job %04h length %0d hit %0d shard %0d", data,
                     m_axis_tlast, want.job, want.length, want.hit, shard));
    end
    if (want.hit && data[69:46] !== want.ref_id) begin
      fail($sformatf("reference %06h, expected %06h", data[69:46], want.ref_id));
    end

    measured++;
    hits += int'(want.hit);
    cores_used[entry.engine] |= 1 << entry.core;
    if (count[entry.engine][shard] == 0 || latency < best[entry.engine][shard]) best[entry.engine][shard] = latency;
    if (count[entry.engine][shard] == 0 || latency > worst[entry.engine][shard]) worst[entry.engine][shard] = latency;
    count[entry.engine][shard]++;
    if (latency > latency_limit) begin
      over_limit++;
      if (over_limit <= 8) begin
        $display("job %04h engine %0d shard %0d: %0d cycles, limit %0d", want.job, entry.engine, shard,
                 latency, latency_limit);
      end
    end
  endfunction

  // Both ends are sampled at the falling edge, away from the edges of the
  // cores' gated clocks, so neither simulator can see a race.
  always @(negedge core_clk) begin : monitor
    if (armed) begin
      for (int e = 0; e < ENGINES; e++) begin
        for (int c = 0; c < NUM_CORES; c++) begin
          if (handoff[e][c] !== 1'b0) begin
            if (handoff[e][c] !== 1'b1) begin
              fail($sformatf("engine %0d core %0d: hand-off unknown", e, c));
            end else begin
              if (in_flight.size() != 0) fail("digest handed over with another chunk in flight");
              in_flight.push_back('{e, c, handoff_digest[e][c], handoff_job[e][c], handoff_offset[e][c],
                                    core_cycle});
            end
          end
        end
      end

      if ($isunknown(m_axis_tvalid)) begin
        fail("m_axis_tvalid unknown");
      end else if (m_axis_tvalid && m_axis_tready) begin
        take_descriptor(m_axis_tdata);
      end
    end
  end

  // ring host
  byte unsigned ring_bytes [$];

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) ring_bytes.push_back(ring_out_data);
  end

  function automatic bit [47:0] packet(bit [1:0] op, int node, bit [7:0] address, bit [31:0] data);
    return {data, address, op, 1'b0, 2'b00, 3'(node)};
  endfunction

  task automatic ring_transfer(input bit [47:0] request, output bit [31:0] value);
    bit [47:0] reply;
    int wait_cycles = 0;

    ring_bytes.delete();
    for (int b = 0; b < 6; b++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = request[8 * b +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    while (ring_bytes.size() < 6 && wait_cycles < 20) begin
      @(negedge ring_clk);
      wait_cycles++;
    end
    if (ring_bytes.size() != 6) begin
      fail($sformatf("ring packet %012h: %0d bytes came back", request, ring_bytes.size()));
      value = '0;
      return;
    end
    foreach (ring_bytes[b]) reply[8 * b +: 8] = ring_bytes[b];
    if (reply[15:0] !== (request[15:0] | 16'h0020)) begin
      fail($sformatf("ring packet %012h not served, reply %012h", request, reply));
    end
    value = reply[47:16];
  endtask

  task automatic ring_read(int node, bit [7:0] address, output bit [31:0] value);
    ring_transfer(packet(RING_OP_READ, node, address, '0), value);
  endtask

  task automatic ring_write(int node, bit [7:0] address, bit [31:0] value);
    bit [31:0] reply;
    ring_transfer(packet(RING_OP_WRITE, node, address, value), reply);
  endtask

  // reset, configuration and ingress_enable
  task automatic bring_up();
    bit [31:0] status;
    int polls = 0;

    repeat (24) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    armed = 1;

    do begin
      ring_read(0, TOP_REG_STATUS, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 100);
    if (status[0] !== 1'b1) fail("core_ready never rose");

    for (int e = 0; e < ENGINES; e++) begin
      ring_read(e + 1, ENG_REG_STATUS, status);
      if (status[0] !== 1'b1 || status[11:8] !== 4'(NUM_CORES)) begin
        fail($sformatf("engine %0d STATUS %08h, expected %0d cores and core_ready", e, status, NUM_CORES));
      end
    end

    ring_write(0, TOP_REG_CONTROL, 32'h1);
  endtask

  // ingress
  bit [15:0] next_job = '0;

  task automatic send_beat(int tid, byte unsigned data [$], int first, int bytes, bit last, bit [15:0] user);
    int wait_cycles = 0;

    @(negedge core_clk);
    for (int i = 0; i < 8; i++) s_axis_tdata[32 * i +: 32] = rng.next();
    for (int i = 0; i < bytes; i++) s_axis_tdata[8 * i +: 8] = data[first + i];
    s_axis_tkeep  = (!last || bytes == 32) ? 32'hFFFF_FFFF : (32'd1 << bytes) - 32'd1;
    s_axis_tlast  = last;
    s_axis_tid    = 2'(tid);
    s_axis_tuser  = user;
    s_axis_tvalid = 1'b1;

    // s_axis_tready comes from a register, so its value here is the one
    // that the next rising edge samples
    while (s_axis_tready !== 1'b1 && wait_cycles < 2000) begin
      @(negedge core_clk);
      wait_cycles++;
    end
    if (s_axis_tready !== 1'b1) fail($sformatf("beat on TID %0d not taken", tid));
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
  endtask

  function automatic void expect_chunk(bit [15:0] job, byte unsigned data [$], int engine, bit hit,
                                       bit [23:0] ref_id);
    chunk_t chunk;
    chunk.job    = job;
    chunk.length = data.size();
    chunk.engine = engine;
    chunk.digest = dedup_ref_pkg::sha256_ref::digest(data, 0, data.size());
    chunk.hit    = hit;
    chunk.ref_id = ref_id;
    expected.push_back(chunk);
  endfunction

  // wait for the descriptor, then leave the pipeline idle
  task automatic wait_descriptor();
    int wait_cycles = 0;
    while (expected.size() != 0 && wait_cycles < 3000) begin
      @(negedge core_clk);
      wait_cycles++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("no descriptor for job %04h", expected[0].job));
      expected.delete();
      in_flight.delete();
    end
    repeat (20) @(negedge core_clk);
  endtask

  // 1 to 32 bytes whose digest has the given shard
  function automatic void data_for_shard(int shard, ref byte unsigned data [$]);
    bit [255:0] digest;
    int length;
    length = rng.range(1, 32);
    do begin
      data.delete();
      for (int i = 0; i < length; i++) data.push_back(rng.next_byte());
      digest = dedup_ref_pkg::sha256_ref::digest(data, 0, length);
    end while (digest[255:254] != 2'(shard));
  endfunction

  // A single-beat job sets no engine busy, so it goes to the lowest engine
  // that holds no job. We keep the engines below the target busy with open
  // jobs of 32 bytes, which is too short for a chunk end.
  task automatic measure_engine(int engine);
    byte unsigned held [ENGINES][$];
    bit [15:0]    held_job [ENGINES];
    byte unsigned data [$];
    byte unsigned first [$];
    bit [23:0]    first_ref;
    bit           hit;
    int           tail;

    for (int tid = 0; tid < engine; tid++) begin
      held[tid].delete();
      for (int i = 0; i < 32; i++) held[tid].push_back(rng.next_byte());
      held_job[tid] = next_job++;
      send_beat(tid, held[tid], 0, 32, 1'b0, held_job[tid]);
    end

    // two literals and a reference to the first in each shard
    for (int shard = 0; shard < SHARDS; shard++) begin
      for (int k = 0; k < JOBS_PER_PAIR; k++) begin
        hit = (k == JOBS_PER_PAIR - 1);
        if (hit) data = first;
        else data_for_shard(shard, data);
        expect_chunk(next_job, data, engine, hit, first_ref);
        send_beat(SINGLE_TID, data, 0, data.size(), 1'b1, next_job++);
        wait_descriptor();
        if (k == 0) begin
          first = data;
          first_ref = last_ref;
        end
      end
    end

    // close the open jobs one at a time
    for (int tid = engine - 1; tid >= 0; tid--) begin
      tail = rng.range(1, 32);
      data = held[tid];
      for (int i = 0; i < tail; i++) data.push_back(rng.next_byte());
      expect_chunk(held_job[tid], data, tid, 1'b0, '0);
      send_beat(tid, data, 32, tail, 1'b1, 16'(rng.next()));
      wait_descriptor();
    end
  endtask

  // results
  task automatic report();
    int overall_best = 0;
    int overall_worst = 0;
    string cores;

    $display("latency from digest hand-off to m_axis, core_clk cycles, limit %0d", latency_limit);
    $display("engine  shard  chunks  best  worst");
    for (int e = 0; e < ENGINES; e++) begin
      for (int s = 0; s < SHARDS; s++) begin
        if (count[e][s] == 0) begin
          $display("%6d  %5d  %6d     -      -", e, s, 0);
          fail($sformatf("engine %0d shard %0d not reached", e, s));
        end else begin
          $display("%6d  %5d  %6d  %4d  %5d", e, s, count[e][s], best[e][s], worst[e][s]);
          if (overall_best == 0 || best[e][s] < overall_best) overall_best = best[e][s];
          if (worst[e][s] > overall_worst) overall_worst = worst[e][s];
        end
      end
    end
    $display("overall: %0d chunks (%0d hits), best %0d, worst %0d cycles", measured, hits, overall_best,
             overall_worst);
    cores = "";
    foreach (cores_used[e]) cores = {cores, $sformatf(" %02h", cores_used[e][7:0])};
    $display("digest cores used per engine (mask):%s", cores);

    if (measured == 0) fail("no chunk measured");
    if (descriptors != measured) fail($sformatf("%0d descriptors, %0d measured", descriptors, measured));
    if (in_flight.size() != 0) fail($sformatf("%0d digests handed over with no descriptor", in_flight.size()));
    if (over_limit != 0) fail($sformatf("%0d chunks above the limit of %0d cycles", over_limit, latency_limit));
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("latency_limit=%d", latency_limit));
    rng = new(64'(seed) * 64'd1000003 + 64'd17);
    ring_phase = rng.range(1, 4999) / 1000.0;
    next_job = 16'(rng.next());
    foreach (cores_used[e]) cores_used[e] = 0;
    $display("latency_tb seed %0d ring phase %0.3f ns", seed, ring_phase);

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(ring_phase);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
    join_none

    fork
      begin
        wait (core_cycle > WATCHDOG);
        $display("BENCH FAIL watchdog after %0d core cycles", WATCHDOG);
        $fatal(1, "watchdog");
      end
    join_none

    bring_up();
    for (int engine = 0; engine < ENGINES; engine++) measure_engine(engine);
    report();

    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $error("latency_tb failed with %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
