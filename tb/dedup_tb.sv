`timescale 1ns/1ps

// Self-checking top-level testbench of dedup_top
module dedup_tb;

  import dedup_ref_pkg::*;

  // node and register numbers
  localparam int TOP_NODE = 0;
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_STATUS = 8'h01;
  localparam bit [7:0] REG_CONTROL = 8'h02;
  localparam bit [7:0] REG_JOBS = 8'h03;
  localparam bit [7:0] REG_DESCRIPTORS = 8'h04;
  localparam bit [7:0] REG_SEED = 8'h02;
  localparam bit [7:0] REG_MASK = 8'h03;
  localparam bit [7:0] REG_CHUNKS = 8'h04;
  localparam bit [7:0] REG_HITS = 8'h05;
  localparam bit [7:0] REG_BYTES = 8'h06;
  localparam bit [1:0] OP_WRITE = 2'b01;
  localparam bit [1:0] OP_READ = 2'b10;

  // clocks
  real   core_period = 0.6779;
  real   ring_period = 5.0;
  real   ring_phase;
  int    seed = 1;
  string test_name = "workload";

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
  logic         m_axis_tready = 1'b0;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tlast;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [56:0]  scan_out;

  dedup_top dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (57'd0),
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

  // bench state
  random_source rng;
  scoreboard    sb;
  gear_ref      gear;
  bit [31:0]    core_seed = SEED_DEFAULT;
  bit [31:0]    core_mask = MASK_DEFAULT;
  bit [31:0]    reg_seed [4];
  bit [31:0]    reg_mask [4];
  bit           reg_enable;
  int           cores [4];
  int unsigned  next_job_id;
  byte unsigned trigger [$];
  bit [31:0]    trigger_seed;
  bit [31:0]    trigger_mask;
  bit           trigger_valid;

  longint core_cycle = 0;
  longint ring_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  function automatic void fail(string message);
    sb.fail(message);
  endfunction

  // reset mirrors
  // Each domain resets two edges after its port changes, so outputs show the
  // reset from the third edge on. These mirrors track that edge.
  logic core_sync1 = 1'b0;
  logic core_sync2 = 1'b0;
  logic core_in_reset = 1'b0;
  logic ring_sync1 = 1'b0;
  logic ring_sync2 = 1'b0;
  logic ring_in_reset = 1'b0;
  bit   core_armed = 0;
  bit   ring_armed = 0;

  always @(posedge core_clk) begin
    core_sync1 <= !core_rst_n;
    core_sync2 <= core_sync1;
    core_in_reset <= core_sync2;
  end

  always @(posedge ring_clk) begin
    ring_sync1 <= !ring_rst_n;
    ring_sync2 <= ring_sync1;
    ring_in_reset <= ring_sync2;
  end

  // cycle trace
  // Each descriptor's cycle, counted from the first beat of its batch, is
  // folded into a signature with the descriptor. Job IDs are left out,
  // because they follow the seed.
  bit        trace_on = 0;
  longint    trace_start = -1;
  longint    trace_last;
  int        trace_count;
  bit [63:0] trace_signature;

  function automatic void trace_note(bit [127:0] word);
    bit [63:0] offset = 64'(core_cycle - trace_start);
    trace_signature = (trace_signature ^ offset) * 64'h0000_0100_0000_01B3;
    trace_signature = (trace_signature ^ {word[63:16], 16'd0}) * 64'h0000_0100_0000_01B3;
    trace_signature = (trace_signature ^ 64'(word[69:64])) * 64'h0000_0100_0000_01B3;
    trace_last = offset;
    trace_count++;
  endfunction

  // ingress driver
  job_record tid_jobs [4][$];
  bit        ingress_run = 0;
  int        ingress_idle_percent = 0;
  bit        ingress_allowed = 0;
  bit        beat_active = 0;
  int        beat_tid;
  int        beat_bytes;
  bit        beat_last;
  longint    ingress_bytes = 0;
  longint    ingress_beats = 0;
  int        jobs_accepted = 0;
  longint    bytes_accepted = 0;
  bit        core_reset_seen = 0;
  bit        ingress_round_robin = 0;
  int        last_tid_sent = 0;
  bit        ingress_scripted = 0;
  int        beat_allowance [4] = '{0, 0, 0, 0};

  function automatic void drive_beat(int tid);
    job_record job = tid_jobs[tid][0];
    int remaining = job.data.size() - job.sent_bytes;
    bit [255:0] data;
    bit [31:0] keep;
    foreach (data[i]) data[i] = rng.next() & 1;
    beat_bytes = (remaining > 32) ? 32 : remaining;
    beat_last = (remaining <= 32);
    for (int i = 0; i < beat_bytes; i++) data[8 * i +: 8] = job.data[job.sent_bytes + i];
    keep = rng.next();
    if (beat_last) keep = (beat_bytes == 32) ? 32'hFFFF_FFFF : (32'd1 << beat_bytes) - 1;
    s_axis_tdata <= data;
    s_axis_tkeep <= keep;
    s_axis_tlast <= beat_last;
    s_axis_tid <= 2'(tid);
    s_axis_tuser <= (job.sent_bytes == 0) ? 16'(job.id) : 16'(rng.next());
    s_axis_tvalid <= 1'b1;
    beat_tid = tid;
    beat_active = 1;
    if (ingress_scripted) beat_allowance[tid]--;
  endfunction

  always @(posedge core_clk) begin : ingress
    job_record job;
    int ready_tids [$];
    int last_tid;

    if (core_in_reset && !core_reset_seen) begin
      sb.core_reset();
      for (int tid = 0; tid < 4; tid++) begin
        if (tid_jobs[tid].size() > 0 && tid_jobs[tid][0].state == JOB_LOST) begin
          void'(tid_jobs[tid].pop_front());
        end
      end
      if (beat_active) begin
        beat_active = 0;
        s_axis_tvalid <= 1'b0;
      end
      ingress_allowed = 0;
      jobs_accepted = 0;
      bytes_accepted = 0;
    end
    core_reset_seen = core_in_reset;

    if (beat_active && s_axis_tready === 1'b1 && !core_in_reset) begin
      if (trace_on && trace_start < 0) trace_start = core_cycle;
      job = tid_jobs[beat_tid][0];
      if (job.sent_bytes == 0) job.state = JOB_SENDING;
      job.sent_bytes += beat_bytes;
      ingress_bytes += beat_bytes;
      bytes_accepted += beat_bytes;
      ingress_beats++;
      if (beat_last) begin
        job.state = JOB_SENT;
        job.last_beat_cycle = core_cycle;
        void'(tid_jobs[beat_tid].pop_front());
        jobs_accepted++;
      end
      beat_active = 0;
    end

    if (!beat_active && ingress_run && !core_in_reset && !rng.chance(ingress_idle_percent)) begin
      ready_tids.delete();
      for (int tid = 0; tid < 4; tid++) begin
        if (tid_jobs[tid].size() > 0 && (!ingress_scripted || beat_allowance[tid] > 0)) ready_tids.push_back(tid);
      end
      if (ready_tids.size() > 0 && ingress_round_robin) begin
        last_tid = ready_tids[0];
        foreach (ready_tids[i]) begin
          if (ready_tids[i] > last_tid_sent) begin
            last_tid = ready_tids[i];
            break;
          end
        end
        last_tid_sent = last_tid;
        drive_beat(last_tid);
      end else if (ready_tids.size() > 0) begin
        drive_beat(ready_tids[rng.range(0, ready_tids.size() - 1)]);
      end
    end
    if (!beat_active) s_axis_tvalid <= 1'b0;
  end

  // egress monitor
  bit     turn_watch = 0;
  bit [127:0] turn_words [$];
  int     egress_ready_percent = 100;
  int     egress_ready_range = 100;
  int     egress_stall_percent = 0;
  int     egress_stall_left = 0;
  bit     egress_pending = 0;
  logic [127:0] egress_held;
  int     descriptors_accepted = 0;
  int     hits_accepted = 0;
  longint last_descriptor_cycle = 0;

  always @(posedge core_clk) begin : egress
    if (core_in_reset) begin
      if (core_armed && m_axis_tvalid !== 1'b0) fail($sformatf("m_axis_tvalid %b during core reset", m_axis_tvalid));
      if (core_armed && s_axis_tready !== 1'b0) fail($sformatf("s_axis_tready %b during core reset", s_axis_tready));
      core_armed = 1;
      egress_pending = 0;
      descriptors_accepted = 0;
      hits_accepted = 0;
    end else if (core_armed) begin
      if ($isunknown(m_axis_tvalid)) fail("m_axis_tvalid unknown");
      if ($isunknown(s_axis_tready)) fail("s_axis_tready unknown");
      if (!ingress_allowed && s_axis_tready === 1'b1) fail("s_axis_tready high before ingress_enable was written");
      // The egress masks m_axis_tvalid as soon as its reset synchronizer
      // output rises, one edge ahead of the reset mirror.
      if (egress_pending && !core_sync2 && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== egress_held)) begin
        fail("descriptor withdrawn or changed before it was accepted");
      end
      egress_pending = 0;
      if (m_axis_tvalid === 1'b1) begin
        if ($isunknown(m_axis_tdata) || m_axis_tlast !== 1'b1) begin
          fail($sformatf("descriptor %h with tlast %b", m_axis_tdata, m_axis_tlast));
        end
        if (m_axis_tready) begin
          sb.check(m_axis_tdata, core_cycle);
          if (trace_on) trace_note(m_axis_tdata);
          if (turn_watch) turn_words.push_back(m_axis_tdata);
          descriptors_accepted++;
          if (m_axis_tdata[44]) hits_accepted++;
          last_descriptor_cycle = core_cycle;
        end else begin
          egress_pending = 1;
          egress_held = m_axis_tdata;
        end
      end
    end

    if (egress_stall_left > 0) begin
      egress_stall_left--;
      m_axis_tready <= 1'b0;
    end else if (rng != null && rng.chance(egress_stall_percent) && rng.chance(2)) begin
      egress_stall_left = rng.range(200, 1500);
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= (rng != null) && rng.range(0, egress_ready_range - 1) < egress_ready_percent;
    end
  end

  // ring host
  bit [47:0] ring_sent [$];
  longint    ring_sent_cycle [$];
  bit [47:0] ring_replies [$];
  bit [47:0] rx_packet;
  int        rx_count = 0;
  longint    rx_start;
  bit        ring_partial_allowed = 0;
  bit        ring_reset_seen = 0;

  always @(posedge ring_clk) begin : ring_monitor
    if (ring_in_reset) begin
      if (ring_armed && ring_out_valid !== 1'b0) fail($sformatf("ring_out_valid %b during ring reset", ring_out_valid));
      ring_armed = 1;
      rx_count = 0;
      if (!ring_reset_seen) begin
        ring_sent.delete();
        ring_sent_cycle.delete();
        for (int e = 0; e < 4; e++) begin
          reg_seed[e] = SEED_DEFAULT;
          reg_mask[e] = MASK_DEFAULT;
        end
        reg_enable = 0;
      end
    end else if (ring_armed) begin
      if ($isunknown(ring_out_valid)) fail("ring_out_valid unknown");
      if (ring_out_valid === 1'b1) begin
        if ($isunknown(ring_out_data)) fail("ring_out_data unknown");
        if (rx_count == 0) rx_start = ring_cycle;
        rx_packet[8 * rx_count +: 8] = ring_out_data;
        rx_count++;
        if (rx_count == 6) begin
          rx_count = 0;
          if (ring_sent.size() == 0) begin
            fail($sformatf("ring packet %h that was never sent", rx_packet));
          end else begin
            if (rx_start - ring_sent_cycle[0] != 6) begin
              fail($sformatf("ring packet back after %0d cycles", rx_start - ring_sent_cycle[0] - 1));
            end
            void'(ring_sent.pop_front());
            void'(ring_sent_cycle.pop_front());
            ring_replies.push_back(rx_packet);
          end
        end
      end else if (rx_count != 0) begin
        if (!ring_partial_allowed) fail($sformatf("ring packet cut after %0d bytes", rx_count));
        rx_count = 0;
      end
    end
    ring_reset_seen = ring_in_reset;
  end

  function automatic bit [47:0] packet(bit [1:0] op, bit done, int node, bit [7:0] address, bit [31:0] data);
    return {data, address, op, done, 2'b00, 3'(node)};
  endfunction

  // Tasks drive the ports at the falling edge. A port written right after the
  // rising edge from a task is seen at that same edge in Verilator.
  task automatic ring_drive(bit valid, bit [7:0] data);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data = data;
  endtask

  task automatic set_core_reset(bit value);
    @(negedge core_clk);
    core_rst_n = value;
  endtask

  task automatic set_ring_reset(bit value);
    @(negedge ring_clk);
    ring_rst_n = value;
  endtask

  // send packets with no gap and collect the replies
  task automatic ring_burst(input bit [47:0] packets [$], output bit [47:0] replies [$]);
    ring_replies.delete();
    foreach (packets[p]) begin
      for (int b = 0; b < 6; b++) begin
        ring_drive(1'b1, packets[p][8 * b +: 8]);
        if (b == 0) begin
          ring_sent.push_back(packets[p]);
          ring_sent_cycle.push_back(ring_cycle - 1);
        end
      end
    end
    ring_drive(1'b0, 8'h00);
    for (int wait_cycles = 0; wait_cycles < 20 && ring_replies.size() < packets.size(); wait_cycles++) begin
      @(posedge ring_clk);
    end
    if (ring_replies.size() != packets.size()) begin
      fail($sformatf("%0d of %0d ring packets came back", ring_replies.size(), packets.size()));
    end
    replies = ring_replies;
    while (replies.size() < packets.size()) replies.push_back('0);
  endtask

  function automatic void check_reply(bit [47:0] sent, bit [47:0] reply, bit served, bit [31:0] value, bit check_value);
    bit [47:0] expected = sent;
    if (served) expected[5] = 1'b1;
    if (check_value) expected[47:16] = value;
    if (reply !== expected) begin
      fail($sformatf("ring node %0d address %02h: reply %012h, expected %012h", sent[2:0], sent[15:8], reply, expected));
    end
  endfunction

  task automatic ring_read(int node, bit [7:0] address, output bit [31:0] value);
    bit [47:0] packets [$];
    bit [47:0] replies [$];
    packets.push_back(packet(OP_READ, 0, node, address, rng.next()));
    ring_burst(packets, replies);
    check_reply(packets[0], replies[0], 1, replies[0][47:16], 1);
    value = replies[0][47:16];
  endtask

  task automatic ring_write(int node, bit [7:0] address, bit [31:0] value);
    bit [47:0] packets [$];
    bit [47:0] replies [$];
    packets.push_back(packet(OP_WRITE, 0, node, address, value));
    if (node == TOP_NODE && address == REG_CONTROL) begin
      reg_enable = value[0];
      if (value[0]) ingress_allowed = 1;
    end
    if (node > 0 && address == REG_SEED) reg_seed[node - 1] = value;
    if (node > 0 && address == REG_MASK) reg_mask[node - 1] = value;
    ring_burst(packets, replies);
    check_reply(packets[0], replies[0], 1, value, 1);
  endtask

  task automatic ring_expect(int node, bit [7:0] address, bit [31:0] expected, bit [31:0] care = 32'hFFFF_FFFF);
    bit [31:0] value;
    ring_read(node, address, value);
    if ((value & care) !== (expected & care)) begin
      fail($sformatf("node %0d register %02h reads %08h, expected %08h", node, address, value, expected));
    end
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // bring-up
  task automatic wait_core_ready();
    bit [31:0] value;
    int polls = 0;
    do begin
      ring_read(TOP_NODE, REG_STATUS, value);
      polls++;
      if (polls > 300) begin
        fail("core_ready never rose");
        return;
      end
    end while (value[0] !== 1'b1);
    if (value[31:1] != 0) fail($sformatf("top STATUS %08h", value));
    for (int e = 0; e < 4; e++) begin
      ring_read(e + 1, REG_STATUS, value);
      cores[e] = value[11:8];
      if (value[0] !== 1'b1 || (value & 32'hFFFF_F0FE) != 0 || cores[e] == 0) begin
        fail($sformatf("engine %0d STATUS %08h", e, value));
        cores[e] = 8;
      end
    end
  endtask

  task automatic enable_ingress();
    ring_write(TOP_NODE, REG_CONTROL, 32'h1);
  endtask

  // seed and mask of every engine, written while no job is open
  task automatic configure(bit [31:0] seed_value, bit [31:0] mask_value);
    bit [47:0] packets [$];
    bit [47:0] replies [$];
    for (int e = 0; e < 4; e++) begin
      packets.push_back(packet(OP_WRITE, 0, e + 1, REG_SEED, seed_value));
      packets.push_back(packet(OP_WRITE, 0, e + 1, REG_MASK, mask_value));
      reg_seed[e] = seed_value;
      reg_mask[e] = mask_value;
    end
    ring_burst(packets, replies);
    foreach (packets[p]) check_reply(packets[p], replies[p], 1, packets[p][47:16], 1);
    ring_cycles(20);
    use_config(seed_value, mask_value);
  endtask

  function automatic void use_config(bit [31:0] seed_value, bit [31:0] mask_value);
    core_seed = seed_value;
    core_mask = mask_value;
    gear = new(seed_value);
    for (int tid = 0; tid < 4; tid++) begin
      foreach (tid_jobs[tid][j]) begin
        if (tid_jobs[tid][j].state == JOB_QUEUED) tid_jobs[tid][j].expect_chunks(gear, core_mask);
      end
    end
  endfunction

  task automatic bring_up();
    ring_phase = rng.range(0, 4999) / 1000.0;
    fork
      begin
        core_cycles(16 + rng.range(0, 8));
        set_core_reset(1'b1);
      end
      begin
        ring_cycles(8 + rng.range(0, 4));
        set_ring_reset(1'b1);
      end
    join
    ring_cycles(2);
    wait_core_ready();
    enable_ingress();
  endtask

  // jobs
  function automatic job_record new_job(int tid, byte unsigned data [$]);
    job_record job = new(next_job_id, tid);
    next_job_id = (next_job_id + 1) % 65536;
    job.data = data;
    job.expect_chunks(gear, core_mask);
    sb.add(job);
    return job;
  endfunction

  function automatic void queue_job(int tid, byte unsigned data [$]);
    tid_jobs[tid].push_back(new_job(tid, data));
  endfunction

  function automatic void random_bytes(int length, ref byte unsigned data [$]);
    for (int i = 0; i < length; i++) data.push_back(rng.next_byte());
  endfunction

  // A trigger is 32 bytes whose gear hash meets the mask. Because the hash only
  // spans the last 32 bytes, a trigger ends a chunk wherever it is placed.
  function automatic void find_trigger();
    byte unsigned candidate [$];
    if (trigger_valid && trigger_seed == core_seed && trigger_mask == core_mask) return;
    do begin
      candidate.delete();
      random_bytes(32, candidate);
    end while ((gear.window(candidate, 0, 32) & core_mask) != 0);
    trigger = candidate;
    trigger_seed = core_seed;
    trigger_mask = core_mask;
    trigger_valid = 1;
  endfunction

  // one chunk of the given length that matches the mask only at its end
  function automatic void crafted_chunk(int length, ref byte unsigned data [$]);
    byte unsigned chunk [$];
    bit [31:0] h;
    bit clean;
    find_trigger();
    for (int attempt = 0; attempt < 64; attempt++) begin
      chunk.delete();
      h = 0;
      for (int p = 0; p < length - 32; p++) begin
        byte unsigned value;
        bit [31:0] next_h;
        do begin
          value = rng.next_byte();
          next_h = gear.step(h, value);
        end while (p + 1 >= MIN_CHUNK && (next_h & core_mask) == 0);
        chunk.push_back(value);
        h = next_h;
      end
      foreach (trigger[i]) chunk.push_back(trigger[i]);
      clean = 1;
      h = 0;
      for (int p = 0; p < length - 1; p++) begin
        h = gear.step(h, chunk[p]);
        if (p + 1 >= MIN_CHUNK && (h & core_mask) == 0) clean = 0;
      end
      if (clean) break;
    end
    foreach (chunk[i]) data.push_back(chunk[i]);
  endfunction

  task automatic wait_idle(int limit = 400000);
    int open;
    for (int cycle = 0; cycle < limit; cycle++) begin
      @(posedge core_clk);
      open = sb.open_jobs();
      if (open == 0 && !beat_active && m_axis_tvalid !== 1'b1) return;
    end
    fail($sformatf("traffic did not drain, %0d jobs open", open));
    sb.report_open();
  endtask

  // counters against the bench's own counts since the last core reset
  task automatic check_counters();
    bit [47:0] packets [$];
    bit [47:0] replies [$];
    bit [31:0] chunks_total = 0;
    bit [31:0] hits_total = 0;
    bit [31:0] bytes_total = 0;
    ring_cycles(40);
    packets.push_back(packet(OP_READ, 0, TOP_NODE, REG_JOBS, 0));
    packets.push_back(packet(OP_READ, 0, TOP_NODE, REG_DESCRIPTORS, 0));
    for (int e = 0; e < 4; e++) begin
      packets.push_back(packet(OP_READ, 0, e + 1, REG_CHUNKS, 0));
      packets.push_back(packet(OP_READ, 0, e + 1, REG_HITS, 0));
      packets.push_back(packet(OP_READ, 0, e + 1, REG_BYTES, 0));
    end
    ring_burst(packets, replies);
    foreach (packets[p]) check_reply(packets[p], replies[p], 1, replies[p][47:16], 1);
    for (int e = 0; e < 4; e++) begin
      chunks_total += replies[2 + 3 * e][47:16];
      hits_total += replies[3 + 3 * e][47:16];
      bytes_total += replies[4 + 3 * e][47:16];
    end
    if (replies[0][47:16] != jobs_accepted) fail($sformatf("JOBS %0d, expected %0d", replies[0][47:16], jobs_accepted));
    if (replies[1][47:16] != descriptors_accepted) begin
      fail($sformatf("DESCRIPTORS %0d, expected %0d", replies[1][47:16], descriptors_accepted));
    end
    if (chunks_total != descriptors_accepted) fail($sformatf("CHUNKS add up to %0d, expected %0d", chunks_total, descriptors_accepted));
    if (hits_total != hits_accepted) fail($sformatf("HITS add up to %0d, expected %0d", hits_total, hits_accepted));
    if (bytes_total != 32'(bytes_accepted)) fail($sformatf("BYTES add up to %0d, expected %0d", bytes_total, bytes_accepted));
  endtask

  task automatic expect_registers(bit [31:0] seed_value [4], bit [31:0] mask_value [4], bit enable);
    ring_expect(TOP_NODE, REG_ID, 32'h4A44_5400);
    ring_expect(TOP_NODE, REG_CONTROL, 32'(enable), 32'h1);
    for (int e = 0; e < 4; e++) begin
      ring_expect(e + 1, REG_ID, 32'h4A44_4500 | e);
      ring_expect(e + 1, REG_SEED, seed_value[e]);
      ring_expect(e + 1, REG_MASK, mask_value[e]);
    end
  endtask

  // random jobs, some of them repeating earlier contents
  byte unsigned history [$][$];

  task automatic queue_random_jobs(int count, int max_length, int repeat_percent);
    byte unsigned data [$];
    for (int j = 0; j < count; j++) begin
      data.delete();
      if (history.size() > 0 && rng.chance(repeat_percent)) begin
        data = history[rng.range(0, history.size() - 1)];
      end else begin
        random_bytes(rng.range(1, max_length), data);
        history.push_back(data);
        if (history.size() > 16) void'(history.pop_front());
      end
      queue_job(rng.range(0, 3), data);
    end
  endtask

  // workload
  task automatic test_workload();
    byte unsigned pool [$][$];
    byte unsigned data [$];
    byte unsigned chunk [$];
    longint total = 0;
    longint chunk_count = 0;
    longint start_cycle;
    longint end_cycle;
    longint start_bytes;
    longint end_bytes;
    bit [31:0] engine_start [4];
    bit [31:0] engine_end [4];
    longint engine_start_cycle;
    longint engine_end_cycle;
    real lowest;
    real rate;
    bit [47:0] packets [$];
    bit [47:0] replies [$];
    longint tid_total [4] = '{0, 0, 0, 0};
    int lightest;
    string tid_order = "turn";

    bring_up();
    configure(SEED_DEFAULT, MASK_DEFAULT);

    // about 26,000 cycles of jobs of 4 to 16 KB, chunks of 256 to 768 bytes
    while (total < 720000) begin
      int target = rng.range(4096, 16384);
      data.delete();
      while (data.size() < target) begin
        chunk.delete();
        if (pool.size() > 8 && rng.chance(20)) begin
          chunk = pool[rng.range(0, pool.size() - 1)];
        end else begin
          crafted_chunk(rng.range(256, 768), chunk);
          pool.push_back(chunk);
          if (pool.size() > 64) void'(pool.pop_front());
        end
        foreach (chunk[i]) data.push_back(chunk[i]);
      end
      lightest = 0;
      for (int tid = 1; tid < 4; tid++) if (tid_total[tid] < tid_total[lightest]) lightest = tid;
      queue_job(lightest, data);
      tid_total[lightest] += data.size();
      total += data.size();
    end
    foreach (sb.jobs[id]) chunk_count += sb.jobs[id].chunks.size();
    $display("workload: %0d bytes in %0d chunks, %0.1f bytes a chunk", total, chunk_count, real'(total) / chunk_count);

    for (int e = 0; e < 4; e++) packets.push_back(packet(OP_READ, 0, e + 1, REG_BYTES, 0));
    void'($value$plusargs("tid_order=%s", tid_order));
    if (tid_order != "turn" && tid_order != "random") fail({"unknown tid_order ", tid_order});
    ingress_round_robin = (tid_order == "turn");
    ingress_run = 1;
    core_cycles(2000);
    engine_start_cycle = core_cycle;
    start_cycle = core_cycle;
    start_bytes = ingress_bytes;
    ring_burst(packets, replies);
    for (int e = 0; e < 4; e++) engine_start[e] = replies[e][47:16];
    $display("FIGURE steady_start_ns %0d", longint'($realtime));

    core_cycles(20000);
    end_cycle = core_cycle;
    end_bytes = ingress_bytes;
    engine_end_cycle = core_cycle;
    ring_burst(packets, replies);
    for (int e = 0; e < 4; e++) engine_end[e] = replies[e][47:16];
    $display("FIGURE steady_end_ns %0d", longint'($realtime));
    for (int tid = 0; tid < 4; tid++) begin
      if (tid_jobs[tid].size() == 0) fail($sformatf("stream %0d ran out of jobs inside the window", tid));
    end

    lowest = 1.0e9;
    for (int e = 0; e < 4; e++) begin
      rate = real'(engine_end[e] - engine_start[e]) / real'(engine_end_cycle - engine_start_cycle) / cores[e];
      $display("engine %0d: %0.3f bytes a cycle, %0d cores", e, rate * cores[e], cores[e]);
      if (rate < lowest) lowest = rate;
    end
    $display("FIGURE bytes_per_cycle %0.3f", real'(end_bytes - start_bytes) / real'(end_cycle - start_cycle));
    $display("FIGURE bytes_per_core_cycle %0.3f", lowest);

    wait_idle();
    check_counters();
    $display("FIGURE cycles %0d", core_cycle);
  endtask

  // egress backpressure
  task automatic test_backpressure();
    bring_up();
    configure(rng.next(), 32'hFE00_0000);
    egress_ready_percent = 50;
    egress_stall_percent = 10;
    ingress_idle_percent = 10;
    queue_random_jobs(40, 6000, 30);
    ingress_run = 1;
    core_cycles(6000);
    egress_ready_percent = 15;
    queue_random_jobs(12, 3000, 30);
    core_cycles(6000);
    egress_stall_percent = 0;
    egress_ready_percent = 70;
    wait_idle();
    check_counters();
  endtask

  // job shapes
  task automatic test_shapes();
    byte unsigned data [$];
    int prefix;
    bring_up();
    configure(rng.next(), 32'hFF00_0000);
    ingress_run = 1;
    egress_ready_percent = 90;

    // lengths 1 to 40, and every tkeep length of a last beat
    for (int length = 1; length <= 40; length++) begin
      data.delete();
      random_bytes(length, data);
      queue_job(length % 4, data);
    end
    for (int keep = 1; keep <= 32; keep++) begin
      data.delete();
      random_bytes(64 + keep, data);
      queue_job(keep % 4, data);
    end

    // mask end and job end in one engine word, lanes a and b
    for (int a = 0; a < 8; a++) begin
      for (int b = a; b < 8; b++) begin
        data.delete();
        prefix = rng.range(128, 400);
        crafted_chunk(prefix, data);
        crafted_chunk(((prefix + 200 + 7) / 8) * 8 + a + 1 - prefix, data);
        random_bytes(b - a, data);
        queue_job(rng.range(0, 3), data);
      end
    end
    for (int lane = 0; lane < 8; lane++) begin
      data.delete();
      crafted_chunk(200 + lane, data);
      random_bytes(8, data);
      queue_job(rng.range(0, 3), data);
    end

    // largest job
    data.delete();
    random_bytes(65536, data);
    queue_job(2, data);
    wait_idle();

    // forced 2048-byte chunks
    configure(rng.next(), 32'hFFFF_FFFF);
    begin
      int lengths [$] = '{2047, 2048, 2049, 4096, 4097, 10000, 65535};
      foreach (lengths[i]) begin
        data.delete();
        random_bytes(lengths[i], data);
        queue_job(i % 4, data);
      end
    end
    wait_idle();

    // a boundary at every 128 bytes
    configure(rng.next(), 32'h0000_0000);
    for (int length = 126; length <= 131; length++) begin
      data.delete();
      random_bytes(length * 4, data);
      queue_job(length % 4, data);
    end
    wait_idle();
    check_counters();
  endtask

  // duplicates and LRU victims
  function automatic void same_set_contents(int count, int length, ref byte unsigned found [$][$]);
    byte unsigned candidate [$];
    bit [255:0] digest;
    bit [9:0] home;
    found.delete();
    random_bytes(length, candidate);
    home = sha256_ref::digest(candidate, 0, length) >> 246;
    found.push_back(candidate);
    while (found.size() < count) begin
      candidate.delete();
      random_bytes(length, candidate);
      digest = sha256_ref::digest(candidate, 0, length);
      if (digest[255:246] == home && candidate != found[0]) found.push_back(candidate);
    end
  endfunction

  task automatic test_dedup();
    byte unsigned data [$];
    byte unsigned part [$][$];
    byte unsigned victims [$][$];
    int order [$] = '{0, 1, 2, 3, 0, 4, 0, 2, 1, 1, 3, 2, 5, 6, 2, 0, 7, 4, 2};
    int literals_before;
    bring_up();
    configure(rng.next(), 32'hFF80_0000);
    ingress_run = 1;

    // repeats inside one job
    for (int p = 0; p < 3; p++) begin
      data.delete();
      crafted_chunk(rng.range(200, 600), data);
      part.push_back(data);
    end
    data.delete();
    foreach (order[i]) foreach (part[order[i] % 3][j]) data.push_back(part[order[i] % 3][j]);
    queue_job(0, data);
    wait_idle();

    // one new content on two streams at once
    for (int pair = 0; pair < 8; pair++) begin
      data.delete();
      for (int c = 0; c < 3; c++) crafted_chunk(rng.range(200, 500), data);
      queue_job(pair % 4, data);
      queue_job((pair + 1) % 4, data);
      if (pair % 2 == 1) queue_job((pair + 2) % 4, data);
      wait_idle();
    end

    // victims in one set, one job at a time so the order is fixed
    same_set_contents(8, 3, victims);
    literals_before = sb.literals;
    foreach (order[i]) begin
      queue_job(rng.range(0, 3), victims[order[i]]);
      wait_idle();
    end
    if (sb.literals - literals_before != 12) begin
      fail($sformatf("%0d literals in the victim sequence, expected 12", sb.literals - literals_before));
    end

    // the same set from four streams at once
    for (int round = 0; round < 3; round++) begin
      foreach (order[i]) queue_job(rng.range(0, 3), victims[order[(i + round) % order.size()]]);
    end
    wait_idle();

    // a second set, with longer contents
    same_set_contents(6, 40, victims);
    for (int i = 0; i < 24; i++) queue_job(i % 4, victims[rng.range(0, 5)]);
    wait_idle();
    check_counters();

    // Short one-block jobs take every shard's count past 1024, so each low
    // bit of a literal's count is seen to carry.
    for (int i = 0; i < 4800; i++) begin
      data.delete();
      random_bytes(rng.range(24, 55), data);
      queue_job(rng.range(0, 3), data);
    end
    egress_ready_percent = 90;
    wait_idle();
    check_counters();
    if (sb.literals < 4400) fail($sformatf("only %0d literals since reset", sb.literals));
  endtask

  // staging kept full
  // One stream of mostly maximum-size chunks arrives faster than the cores
  // can hash them while the egress takes about one descriptor in 500
  // cycles, so the engine's buffer stays full and the writer reuses each
  // word as soon as the oldest chunk retires. A chunk freed before its core
  // has read it shows as a wrong digest.
  task automatic test_staging();
    byte unsigned pool [$][$];
    byte unsigned data [$];
    byte unsigned chunk [$];
    bring_up();
    configure(rng.next(), MASK_DEFAULT);

    for (int job = 0; job < 4; job++) begin
      data.delete();
      while (data.size() < 62000) begin
        chunk.delete();
        if (pool.size() > 4 && rng.chance(15)) begin
          chunk = pool[rng.range(0, pool.size() - 1)];
        end else begin
          case (rng.range(0, 19))
            0: crafted_chunk(rng.range(MIN_CHUNK, 200), chunk);
            1: crafted_chunk(rng.range(520, 1100), chunk);
            default: crafted_chunk(MAX_CHUNK, chunk);
          endcase
          pool.push_back(chunk);
          if (pool.size() > 32) void'(pool.pop_front());
        end
        foreach (chunk[i]) data.push_back(chunk[i]);
      end
      queue_job(0, data);
    end

    egress_ready_range = 1000;
    egress_ready_percent = 2;
    ingress_run = 1;
    while (sb.open_jobs() > 1) @(posedge core_clk);
    egress_ready_range = 100;
    egress_ready_percent = 70;
    wait_idle();
    check_counters();
    $display("staging: %0d descriptors, %0d hits", sb.descriptors, sb.hits);
  endtask

  // cycle-exact batches
  // Each batch is timed against the trace recorded from the RTL, so a change
  // that moves one descriptor by one cycle is seen. The contents come from a
  // generator of their own, the egress never stalls and the ring is quiet,
  // so nothing in a batch depends on the ring clock's phase. The signatures
  // were recorded with +trace_record, which prints them and skips the check.
  random_source trace_rng;

  task automatic trace_batch(int batch, int jobs, int max_length, int repeat_percent, bit [63:0] expected);
    random_source shared = rng;
    byte unsigned data [$];
    byte unsigned earlier [$][$];
    core_cycles(1000);
    rng = trace_rng;
    for (int j = 0; j < jobs; j++) begin
      data.delete();
      if (earlier.size() > 0 && rng.chance(repeat_percent)) begin
        data = earlier[rng.range(0, earlier.size() - 1)];
      end else begin
        random_bytes(rng.range(1, max_length), data);
        earlier.push_back(data);
      end
      queue_job(j % 4, data);
    end
    rng = shared;

    trace_start = -1;
    trace_count = 0;
    trace_signature = 64'hCBF2_9CE4_8422_2325;
    trace_on = 1;
    wait_idle();
    trace_on = 0;
    $display("trace batch %0d: %0d descriptors, last at cycle %0d, signature %016h", batch, trace_count,
             trace_last, trace_signature);
    if (trace_signature != expected && !$test$plusargs("trace_record")) begin
      fail($sformatf("trace batch %0d signature %016h, recorded %016h", batch, trace_signature, expected));
    end
  endtask

  task automatic test_timing();
    trace_rng = new(64'd7919);
    bring_up();
    configure(32'h6A09_E667, 32'hFE00_0000);
    ingress_round_robin = 1;
    ingress_run = 1;
    trace_batch(0, 64, 9000, 25, 64'h9B13_770F_ECD6_2E9F);
    trace_batch(1, 400, 300, 30, 64'hE96B_861B_A65B_628E);
    check_counters();

    pulse_core_reset(16);
    recover_core(0);
    configure(32'h6A09_E667, 32'hFE00_0000);
    enable_ingress();
    trace_batch(2, 64, 9000, 25, 64'h1B48_D3A4_A35A_D3AC);
    check_counters();

    // many short jobs from a fresh start, for the order of the lookups
    pulse_core_reset(16);
    recover_core(0);
    configure(32'h6A09_E667, 32'hFE00_0000);
    enable_ingress();
    trace_rng = new(64'd7919);
    trace_batch(3, 1500, 200, 30, 64'hE8FA_C362_C9B6_BE70);
    check_counters();
    test_turns();
    check_counters();
  endtask

  // turns at a shard
  // Engines 0 and 3 look up one new digest of shard 3 from jobs whose last
  // beats are delta cycles apart, and the lookup taken first leaves as the
  // literal. Engine 1 and then engine 3 (or engine 2) are served at shard 3
  // just before, so a tie goes to engine 0 after engine 3 and to engine 3
  // after engine 2. Over a sweep of delta, engine 0 must therefore start to
  // win one step earlier after engine 3 than after engine 2.
  task automatic release_beat(int tid);
    @(negedge core_clk);
    beat_allowance[tid]++;
  endtask

  function automatic void shard_content(int shard, int length, ref byte unsigned data [$]);
    bit [255:0] digest;
    do begin
      data.delete();
      random_bytes(length, data);
      digest = sha256_ref::digest(data, 0, length);
    end while (digest[255:254] != 2'(shard));
  endfunction

  function automatic job_record turn_job(int tid, int shard, int length);
    byte unsigned data [$];
    job_record job;
    if (shard >= 0) shard_content(shard, length, data);
    else random_bytes(length, data);
    job = new_job(tid, data);
    tid_jobs[tid].push_back(job);
    return job;
  endfunction

  // Every job has two beats and holds its engine from the first. The
  // engines take the first beats in TID order, so TID e runs on engine e.
  // The 56-byte job brings the second lookup to the hub two cycles after
  // the first.
  task automatic turn_trial(int second, int delta, output int winner, output int last_served);
    job_record pair [2];
    int engine_of [int unsigned];
    int shard_order [$];

    winner = -1;
    last_served = -1;
    pair[0] = turn_job(0, 3, 64);
    void'(turn_job(1, 3, 64));
    void'(turn_job(second, 3, 56));
    if (second == 3) begin
      void'(turn_job(2, -1, 64));
      void'(turn_job(1, -1, 64));
    end
    pair[1] = new_job(3, pair[0].data);
    tid_jobs[3].push_back(pair[1]);
    foreach (tid_jobs[tid]) foreach (tid_jobs[tid][j]) engine_of[tid_jobs[tid][j].id] = tid;

    turn_words.delete();
    turn_watch = 1;
    for (int tid = 0; tid < 4; tid++) release_beat(tid);
    core_cycles(40);

    // history, then new jobs on the engines it freed
    release_beat(1);
    release_beat(second);
    for (int cycle = 0; cycle < 1000 && turn_words.size() < 2; cycle++) @(posedge core_clk);
    core_cycles(40);
    if (second == 3) begin
      release_beat(1);
      release_beat(3);
      core_cycles(40);
    end

    // the pair
    release_beat((delta > 0) ? 0 : 3);
    repeat ((delta > 0 ? delta : -delta) - 1) @(negedge core_clk);
    release_beat((delta > 0) ? 3 : 0);
    for (int cycle = 0; cycle < 1000 && turn_words.size() < 4; cycle++) @(posedge core_clk);
    if (pair[1].last_beat_cycle - pair[0].last_beat_cycle != delta) begin
      fail($sformatf("turn trial: last beats %0d cycles apart, expected %0d",
                     pair[1].last_beat_cycle - pair[0].last_beat_cycle, delta));
    end
    for (int tid = 1; tid < 3; tid++) if (tid_jobs[tid].size() > 0) release_beat(tid);
    wait_idle();
    turn_watch = 0;

    // shard 3 in egress order
    foreach (turn_words[i]) begin
      job_record job = sb.jobs[turn_words[i][15:0]];
      if (job.chunks[0].digest[255:254] == 2'd3) shard_order.push_back(engine_of[job.id]);
      if (job == pair[0] || job == pair[1]) begin
        winner = engine_of[job.id];
        last_served = (shard_order.size() > 1) ? shard_order[shard_order.size() - 2] : -1;
        break;
      end
    end
  endtask

  task automatic test_turns();
    int lowest = -9;
    int highest = 5;
    int seconds [2] = '{3, 2};
    int switch_at [2];

    ingress_scripted = 1;
    ingress_run = 1;
    core_cycles(400);
    foreach (seconds[v]) begin
      int winner;
      int last_served;
      int previous = 3;
      string pattern = "";
      switch_at[v] = lowest - 1;
      for (int delta = lowest; delta <= highest; delta++) begin
        if (delta == 0) continue;
        turn_trial(seconds[v], delta, winner, last_served);
        pattern = {pattern, $sformatf(" %0d", winner)};
        if (last_served != seconds[v]) begin
          fail($sformatf("turn trial: engine %0d served last before the pair, expected %0d", last_served, seconds[v]));
        end
        if (winner == 0 && previous == 3) begin
          if (switch_at[v] >= lowest) fail($sformatf("turns after engine %0d: engine 0 won twice after losing", seconds[v]));
          switch_at[v] = delta;
        end
        if (winner == 3 && previous == 0) fail($sformatf("turns after engine %0d: engine 3 won with its lookup later", seconds[v]));
        if (winner < 0) fail("turn trial: no descriptor of the pair");
        previous = winner;
      end
      $display("turns after engine %0d, delta %0d to %0d:%s", seconds[v], lowest, highest, pattern);
    end
    ingress_scripted = 0;
    if (switch_at[0] < lowest || switch_at[1] < lowest) begin
      fail("turn sweep did not reach both outcomes");
    end else if (switch_at[0] != switch_at[1] - 1) begin
      fail($sformatf("a tie at shard 3 went the same way after engine 3 as after engine 2 (switch at %0d and %0d)",
                     switch_at[0], switch_at[1]));
    end
  endtask

  // ring registers
  task automatic test_ring();
    bit [47:0] packets [$];
    bit [47:0] replies [$];
    bit [31:0] values [8];
    bit [31:0] value;
    byte unsigned data [$];
    job_record job;
    longint stop_cycle;
    longint beats_at_stop;
    bit [7:0] unmapped [$] = '{8'h05, 8'h09, 8'h0A, 8'h0F, 8'h10, 8'h40, 8'h7F, 8'h80, 8'hC3, 8'hFF};

    bring_up();

    // every register at reset
    ring_expect(TOP_NODE, REG_ID, 32'h4A44_5400);
    ring_expect(TOP_NODE, REG_STATUS, 32'h1);
    ring_expect(TOP_NODE, REG_CONTROL, 32'h1, 32'h1);
    ring_expect(TOP_NODE, REG_JOBS, 0);
    ring_expect(TOP_NODE, REG_DESCRIPTORS, 0);
    for (int a = 5; a < 9; a++) ring_expect(TOP_NODE, 8'(a), 0);
    for (int e = 0; e < 4; e++) begin
      ring_expect(e + 1, REG_ID, 32'h4A44_4500 | e);
      ring_expect(e + 1, REG_STATUS, 32'h1 | (cores[e] << 8));
      ring_expect(e + 1, REG_SEED, SEED_DEFAULT);
      ring_expect(e + 1, REG_MASK, MASK_DEFAULT);
      ring_expect(e + 1, REG_CHUNKS, 0);
      ring_expect(e + 1, REG_HITS, 0);
      ring_expect(e + 1, REG_BYTES, 0);
      ring_expect(e + 1, 8'h07, 0);
      ring_expect(e + 1, 8'h08, 0);
    end
    foreach (unmapped[i]) begin
      for (int node = 0; node < 5; node++) ring_expect(node, unmapped[i], 0);
    end

    // read and write back to back
    packets.delete();
    for (int e = 0; e < 4; e++) begin
      values[2 * e] = rng.next();
      values[2 * e + 1] = rng.next();
      packets.push_back(packet(OP_WRITE, 0, e + 1, REG_SEED, values[2 * e]));
      packets.push_back(packet(OP_WRITE, 0, e + 1, REG_MASK, values[2 * e + 1]));
    end
    for (int e = 0; e < 4; e++) begin
      packets.push_back(packet(OP_READ, 0, e + 1, REG_SEED, rng.next()));
      packets.push_back(packet(OP_READ, 0, e + 1, REG_MASK, rng.next()));
    end
    ring_burst(packets, replies);
    for (int p = 0; p < 8; p++) check_reply(packets[p], replies[p], 1, packets[p][47:16], 1);
    for (int p = 8; p < 16; p++) check_reply(packets[p], replies[p], 1, values[p - 8], 1);

    // writes that must not land: read-only and unmapped addresses
    packets.delete();
    for (int node = 0; node < 5; node++) begin
      for (int a = 0; a < 16; a++) begin
        if (!(node == 0 && a == 2) && !(node > 0 && (a == 2 || a == 3))) begin
          packets.push_back(packet(OP_WRITE, 0, node, 8'(a), rng.next()));
        end
      end
      packets.push_back(packet(OP_WRITE, 0, node, 8'hFF, rng.next()));
    end
    ring_burst(packets, replies);
    foreach (packets[p]) check_reply(packets[p], replies[p], 1, packets[p][47:16], 1);
    ring_expect(TOP_NODE, REG_ID, 32'h4A44_5400);
    ring_expect(TOP_NODE, REG_STATUS, 32'h1);
    ring_expect(TOP_NODE, REG_JOBS, 0);
    for (int e = 0; e < 4; e++) begin
      ring_expect(e + 1, REG_ID, 32'h4A44_4500 | e);
      ring_expect(e + 1, REG_STATUS, 32'h1 | (cores[e] << 8));
      ring_expect(e + 1, REG_SEED, values[2 * e]);
      ring_expect(e + 1, REG_MASK, values[2 * e + 1]);
      ring_expect(e + 1, REG_BYTES, 0);
      ring_expect(e + 1, 8'h07, 0);
      ring_expect(e + 1, 8'h08, 0);
      ring_expect(e + 1, 8'h0C, 0);
      ring_expect(e + 1, 8'hFF, 0);
    end

    // packets that no node serves: nodes 5 to 7, other ops, done already set
    packets.delete();
    for (int node = 5; node < 8; node++) begin
      packets.push_back(packet(OP_WRITE, 0, node, REG_SEED, rng.next()));
      packets.push_back(packet(OP_READ, 0, node, REG_ID, rng.next()));
    end
    for (int node = 0; node < 5; node++) begin
      packets.push_back(packet(2'b00, 0, node, REG_SEED, rng.next()));
      packets.push_back(packet(2'b11, 0, node, REG_SEED, rng.next()));
      packets.push_back(packet(OP_WRITE, 1, node, (node == 0) ? REG_CONTROL : REG_SEED, 0));
      packets.push_back(packet(OP_READ, 1, node, REG_ID, rng.next()));
    end
    ring_burst(packets, replies);
    foreach (packets[p]) check_reply(packets[p], replies[p], 0, 0, 0);

    // a cut packet is dropped
    ring_partial_allowed = 1;
    for (int cut = 1; cut < 6; cut++) begin
      bit [47:0] partial = packet(OP_WRITE, 0, 3, REG_SEED, 32'h0BAD_0000 | cut);
      for (int b = 0; b < cut; b++) ring_drive(1'b1, partial[8 * b +: 8]);
      ring_drive(1'b0, 8'h00);
      ring_cycles(12);
    end
    ring_partial_allowed = 0;
    ring_expect(3, REG_SEED, values[4]);
    ring_expect(TOP_NODE, REG_CONTROL, 32'h1, 32'h1);
    for (int e = 0; e < 4; e++) ring_expect(e + 1, REG_SEED, values[2 * e]);

    // seed and mask apply from the next job
    configure(rng.next(), 32'hFF00_0000);
    ingress_run = 1;
    data.delete();
    random_bytes(24000, data);
    job = new_job(0, data);
    tid_jobs[0].push_back(job);
    while (job.sent_bytes < 6000) @(posedge core_clk);
    configure(rng.next(), 32'hFC00_0000);
    data.delete();
    random_bytes(5000, data);
    queue_job(0, data);
    queue_job(1, data);
    wait_idle();

    // ingress_enable at 0 stops the ingress inside a job
    data.delete();
    random_bytes(30000, data);
    job = new_job(2, data);
    tid_jobs[2].push_back(job);
    while (job.sent_bytes < 5000) @(posedge core_clk);
    ring_write(TOP_NODE, REG_CONTROL, 0);
    ring_cycles(16);
    core_cycles(4);
    ingress_allowed = 0;
    beats_at_stop = ingress_beats;
    core_cycles(1000);
    if (ingress_beats - beats_at_stop > 2) begin
      fail($sformatf("%0d beats taken after ingress_enable fell", ingress_beats - beats_at_stop));
    end
    ring_expect(TOP_NODE, REG_CONTROL, 0, 32'h1);
    enable_ingress();
    wait_idle();
    check_counters();
  endtask

  // core reset in mid-traffic
  task automatic recover_core(bit check_defaults);
    bit [31:0] value;
    wait_core_ready();
    core_cycles(300);
    if (ingress_beats != 0 && s_axis_tready !== 1'b0) fail("ingress open after a core reset");
    ring_expect(TOP_NODE, REG_CONTROL, 0, 32'h1);
    if (check_defaults) begin
      for (int e = 0; e < 4; e++) begin
        ring_expect(e + 1, REG_SEED, reg_seed[e]);
        ring_expect(e + 1, REG_MASK, reg_mask[e]);
      end
    end
  endtask

  task automatic pulse_core_reset(int length);
    set_core_reset(1'b0);
    repeat (length - 1) @(negedge core_clk);
    set_core_reset(1'b1);
  endtask

  task automatic expect_counters_zero();
    ring_cycles(40);
    ring_expect(TOP_NODE, REG_JOBS, 0);
    ring_expect(TOP_NODE, REG_DESCRIPTORS, 0);
    for (int e = 0; e < 4; e++) begin
      ring_expect(e + 1, REG_CHUNKS, 0);
      ring_expect(e + 1, REG_HITS, 0);
      ring_expect(e + 1, REG_BYTES, 0);
    end
  endtask

  // counter reads in a long core reset
  // The bench's counts are kept for every cycle of the traffic ahead of the
  // reset, so a read can be checked against the counts of a window.
  bit     count_trace_on = 0;
  int     trace_jobs [$];
  int     trace_descriptors [$];

  always @(posedge core_clk) begin
    if (count_trace_on && !core_in_reset) begin
      trace_jobs.push_back(jobs_accepted);
      trace_descriptors.push_back(descriptors_accepted);
    end
  end

  function automatic void counter_packets(ref bit [47:0] packets [$]);
    packets.delete();
    packets.push_back(packet(OP_READ, 0, TOP_NODE, REG_JOBS, 0));
    packets.push_back(packet(OP_READ, 0, TOP_NODE, REG_DESCRIPTORS, 0));
    for (int e = 0; e < 4; e++) begin
      packets.push_back(packet(OP_READ, 0, e + 1, REG_CHUNKS, 0));
      packets.push_back(packet(OP_READ, 0, e + 1, REG_HITS, 0));
      packets.push_back(packet(OP_READ, 0, e + 1, REG_BYTES, 0));
    end
  endfunction

  function automatic void expect_in_window(string name, bit [31:0] value, int counts [$], int last, int window);
    int first = (last > window) ? last - window : 0;
    if (last < 0 || value < counts[first] || value > counts[last]) begin
      fail($sformatf("%s %0d read in a core reset, counts %0d to %0d before it", name, value,
                     (last < 0) ? 0 : counts[first], (last < 0) ? 0 : counts[last]));
    end
  endfunction

  task automatic long_reset_reads(bit busy);
    bit [47:0] packets [$];
    bit [47:0] ahead [$];
    bit [47:0] during [$];
    bit [47:0] again [$];
    bit [47:0] cleared [$];
    byte unsigned data [$];
    int last;
    int window;
    bit in_reset_throughout;

    counter_packets(packets);
    if (busy) begin
      trace_jobs.delete();
      trace_descriptors.delete();
      count_trace_on = 1;
      queue_random_jobs(40, 5000, 30);
      core_cycles(rng.range(1500, 3000));
    end else begin
      ring_cycles(40);
      ring_burst(packets, ahead);
      if (ahead[1][47:16] == 0) fail("no descriptors counted ahead of the long reset");
    end

    // two reads of every counter inside a reset of 3,000 cycles
    fork
      pulse_core_reset(3000);
      begin
        @(posedge core_in_reset);
        count_trace_on = 0;
        ring_cycles(20);
        ring_burst(packets, during);
        ring_cycles(20);
        ring_burst(packets, again);
        in_reset_throughout = core_in_reset;
      end
    join
    if (!in_reset_throughout) fail("the reads outlasted the long core reset");
    foreach (packets[p]) begin
      check_reply(packets[p], during[p], 1, during[p][47:16], 1);
      if (again[p] !== during[p]) begin
        fail($sformatf("node %0d register %02h read %08h and then %08h in one core reset", packets[p][2:0],
                       packets[p][15:8], during[p][47:16], again[p][47:16]));
      end
      if (!busy && during[p] !== ahead[p]) begin
        fail($sformatf("node %0d register %02h read %08h in a core reset, %08h before it", packets[p][2:0],
                       packets[p][15:8], during[p][47:16], ahead[p][47:16]));
      end
    end

    // The bench's counts of the last cycle before the reset stand at the
    // end of the trace. A count may lag the port by a few cycles.
    if (busy) begin
      last = trace_jobs.size() - 1;
      window = int'(16.0 * ring_period / core_period) + 4;
      expect_in_window("JOBS", during[0][47:16], trace_jobs, last, window);
      expect_in_window("DESCRIPTORS", during[1][47:16], trace_descriptors, last, window);
      if (during[1][47:16] == 0) fail("no descriptors counted ahead of the long reset");
    end

    // cleared counts from 16 ring cycles after the reset
    @(negedge core_in_reset);
    ring_cycles(16);
    ring_burst(packets, cleared);
    foreach (packets[p]) check_reply(packets[p], cleared[p], 1, 0, 1);

    // the first chunks on every core after the reset
    recover_core(1);
    enable_ingress();
    for (int tid = 0; tid < 4; tid++) begin
      data.delete();
      for (int c = 0; c < 12; c++) crafted_chunk(rng.range(400, 700), data);
      queue_job(tid, data);
    end
    wait_idle();
    check_counters();
  endtask

  task automatic test_core_reset();
    bit [31:0] value;
    byte unsigned replay [$][$];
    bring_up();
    configure(rng.next(), 32'hFE00_0000);
    egress_ready_percent = 80;
    ingress_run = 1;

    for (int round = 0; round < 2; round++) begin
      queue_random_jobs(40, 5000, 30);
      core_cycles(rng.range(300, 1500));

      // minimum length, a ring read inside the reset and one right after it
      fork
        pulse_core_reset(16);
        begin
          ring_read(TOP_NODE, REG_ID, value);
          if (value != 32'h4A44_5400) fail("ring read during a core reset");
        end
      join
      ring_read(TOP_NODE, REG_STATUS, value);
      if (value[31:1] != 0) fail($sformatf("top STATUS %08h", value));
      if (sb.lost_jobs == 0) fail("the core reset hit no job");
      recover_core(1);
      expect_counters_zero();
      foreach (history[i]) queue_job(rng.range(0, 3), history[i]);
      enable_ingress();
      wait_idle();
      check_counters();
    end

    // counts read in a long core reset, first with every digest core idle
    // behind its shut clock gate and then with traffic in flight
    long_reset_reads(0);
    long_reset_reads(1);
    $display("core reset: %0d jobs lost, %0d done", sb.lost_jobs, sb.done_jobs);
  endtask

  // ring reset in mid-traffic
  task automatic test_ring_reset();
    bit [31:0] value;
    bit [31:0] seed_value = rng.next();
    bit [31:0] mask_value = 32'hFE00_0000;
    bit [31:0] defaults_seed [4] = '{SEED_DEFAULT, SEED_DEFAULT, SEED_DEFAULT, SEED_DEFAULT};
    bit [31:0] defaults_mask [4] = '{MASK_DEFAULT, MASK_DEFAULT, MASK_DEFAULT, MASK_DEFAULT};
    bit [47:0] lost;
    bring_up();
    configure(seed_value, mask_value);
    ingress_run = 1;
    queue_random_jobs(40, 5000, 30);
    core_cycles(2500);

    // a packet in flight is lost
    lost = packet(OP_READ, 0, 4, REG_ID, 32'h0);
    ring_partial_allowed = 1;
    for (int b = 0; b < 6; b++) begin
      ring_drive(1'b1, lost[8 * b +: 8]);
      if (b == 0) begin
        ring_sent.push_back(lost);
        ring_sent_cycle.push_back(ring_cycle - 1);
      end
    end
    ring_drive(1'b0, 8'h00);
    ring_rst_n = 1'b0;
    repeat (7) @(negedge ring_clk);
    set_ring_reset(1'b1);
    ring_cycles(2);
    ring_partial_allowed = 0;

    // first packet allowed after the reset
    ring_expect(1, REG_MASK, MASK_DEFAULT);
    expect_registers(defaults_seed, defaults_mask, 0);
    ring_expect(TOP_NODE, REG_STATUS, 32'h1);

    // traffic goes on with the configuration the core holds
    wait_idle();
    check_counters();
    configure(seed_value, mask_value);
    enable_ingress();
    queue_random_jobs(12, 3000, 30);
    wait_idle();
    check_counters();
  endtask

  // both resets
  task automatic both_resets(int variant);
    bit [31:0] value;
    bit [31:0] defaults_seed [4] = '{SEED_DEFAULT, SEED_DEFAULT, SEED_DEFAULT, SEED_DEFAULT};
    bit [31:0] defaults_mask [4] = '{MASK_DEFAULT, MASK_DEFAULT, MASK_DEFAULT, MASK_DEFAULT};
    byte unsigned data [$];

    configure(rng.next(), 32'hFC00_0000);
    enable_ingress();
    queue_random_jobs(16, 4000, 20);
    core_cycles(rng.range(500, 2000));

    case (variant)
      // together, minimum lengths
      0: fork
        pulse_core_reset(16);
        begin
          set_ring_reset(1'b0);
          ring_cycles(8);
          set_ring_reset(1'b1);
        end
      join
      // core reset ends inside the ring reset
      1: begin
        set_ring_reset(1'b0);
        ring_cycles(3);
        pulse_core_reset(16);
        ring_cycles(10);
        set_ring_reset(1'b1);
      end
      // core reset ends after the ring reset
      2: fork
        pulse_core_reset(200);
        begin
          ring_cycles(3);
          set_ring_reset(1'b0);
          ring_cycles(8);
          set_ring_reset(1'b1);
        end
      join
      // core reset ends just before the ring reset starts
      default: begin
        pulse_core_reset(16);
        core_cycles(rng.range(0, 6));
        set_ring_reset(1'b0);
        ring_cycles(8);
        set_ring_reset(1'b1);
      end
    endcase
    ring_cycles(2);

    // the core takes the defaults, except where it may have kept the old values
    ring_expect(TOP_NODE, REG_ID, 32'h4A44_5400);
    wait_core_ready();
    expect_registers(defaults_seed, defaults_mask, 0);
    if (variant != 3) begin
      use_config(SEED_DEFAULT, MASK_DEFAULT);
    end else begin
      configure(SEED_DEFAULT, MASK_DEFAULT);
    end
    expect_counters_zero();
    core_cycles(200);
    if (s_axis_tready !== 1'b0) fail("ingress open after both resets");
    enable_ingress();
    data.delete();
    for (int c = 0; c < 4; c++) crafted_chunk(rng.range(200, 700), data);
    queue_job(rng.range(0, 3), data);
    queue_random_jobs(6, 3000, 0);
    wait_idle();
    check_counters();
  endtask

  task automatic test_both_resets();
    bring_up();
    ingress_run = 1;
    for (int variant = 0; variant < 4; variant++) both_resets(variant);
  endtask

  // core reset across a configuration transfer
  task automatic test_handshake_sweep();
    bit [47:0] packets [$];
    bit [47:0] replies [$];
    bit [31:0] seed_value;
    bit [31:0] mask_value;
    bit [31:0] masks [4] = '{32'hE000_0000, 32'h0700_0000, 32'h00E0_0000, 32'hC000_0001};
    byte unsigned data [$];
    chunk_t old_chunks [$];
    chunk_t new_chunks [$];
    gear_ref old_gear;
    gear_ref new_gear;
    int step = 1;
    int steps;
    int delay;

    bring_up();
    configure(rng.next(), masks[0]);
    ingress_run = 1;
    void'($value$plusargs("sweep_step=%d", step));
    steps = 160 / step;

    for (int i = 0; i < steps; i++) begin
      delay = i * step + rng.range(0, step - 1);
      old_gear = gear;
      seed_value = core_seed;
      mask_value = core_mask;
      if (i % 2 == 0) seed_value = rng.next();
      else mask_value = masks[(i / 2 + 1) % 4];
      new_gear = new(seed_value);

      // content whose boundaries tell the two configurations apart
      do begin
        data.delete();
        random_bytes(rng.range(500, 900), data);
        old_gear.chunk(data, core_mask, old_chunks);
        new_gear.chunk(data, mask_value, new_chunks);
      end while (old_chunks.size() == new_chunks.size() && old_chunks[0].length == new_chunks[0].length);

      packets.delete();
      for (int e = 0; e < 4; e++) begin
        packets.push_back(packet(OP_WRITE, 0, e + 1, (i % 2 == 0) ? REG_SEED : REG_MASK,
                                 (i % 2 == 0) ? seed_value : mask_value));
        reg_seed[e] = seed_value;
        reg_mask[e] = mask_value;
      end
      fork
        ring_burst(packets, replies);
        begin
          // Byte 5 of the last packet enters the ring after 24 ring edges and
          // reaches engine 3 four edges later, so the sweep of 160 core cycles
          // covers the 16 ring cycles of its transfer.
          ring_cycles(24);
          core_cycles(delay);
          pulse_core_reset(16);
        end
      join
      foreach (packets[p]) check_reply(packets[p], replies[p], 1, packets[p][47:16], 1);
      use_config(seed_value, mask_value);
      wait_core_ready();
      if (i % 4 == 0) expect_counters_zero();
      enable_ingress();
      queue_job(0, data);
      wait_idle();
      if (i % 4 == 0) check_counters();
    end
    check_counters();
  endtask

  // the model's directed case
  logic [63:0]  case_jobs [0:16383];
  logic [255:0] case_expect [0:2047];

  task automatic test_directed();
    int word = 2;
    int job_count;
    int expect_count;
    int mismatches = 0;
    int position = 0;
    bit [31:0] seed_value;
    bit [31:0] mask_value;
    job_record jobs [$];
    index_ref canonical = new();
    bit hit;
    bit [23:0] ref_id;
    bit [127:0] descriptor;

    foreach (case_jobs[i]) case_jobs[i] = '0;
    foreach (case_expect[i]) case_expect[i] = '0;
    $readmemh("tests/cases/directed_jobs.hex", case_jobs);
    $readmemh("tests/cases/directed_expect.hex", case_expect);
    job_count = int'(case_jobs[1]);
    expect_count = int'(case_expect[0]);
    if ($isunknown(case_jobs[1]) || job_count == 0 || expect_count == 0) begin
      fail("directed case files missing or empty");
      return;
    end
    {seed_value, mask_value} = case_jobs[0];

    bring_up();
    configure(seed_value, mask_value);

    for (int j = 0; j < job_count; j++) begin
      int length = case_jobs[word][16:0];
      job_record job = new(case_jobs[word][32:17], case_jobs[word][34:33]);
      word++;
      for (int i = 0; i < length; i++) job.data.push_back(case_jobs[word + i / 8][8 * (i % 8) +: 8]);
      word += (length + 7) / 8;
      job.expect_chunks(gear, core_mask);
      jobs.push_back(job);
    end

    // the bench's own model against the file, in job and offset order
    foreach (jobs[j]) begin
      foreach (jobs[j].chunks[c]) begin
        canonical.lookup(jobs[j].chunks[c].digest, hit, ref_id);
        descriptor = {58'd0, ref_id, jobs[j].chunks[c].is_final, hit, 12'(jobs[j].chunks[c].length),
                      16'(jobs[j].chunks[c].offset), 16'(jobs[j].id)};
        if (position >= expect_count || case_expect[1 + 2 * position] !== jobs[j].chunks[c].digest
            || case_expect[2 + 2 * position] !== 256'(descriptor)) begin
          if (mismatches < 4) begin
            fail($sformatf("directed chunk %0d: bench model %h digest %h, file %h digest %h", position, descriptor,
                           jobs[j].chunks[c].digest, case_expect[2 + 2 * position][127:0], case_expect[1 + 2 * position]));
          end
          mismatches++;
        end
        position++;
      end
    end
    if (position != expect_count) fail($sformatf("directed case: %0d chunks, file has %0d", position, expect_count));
    $display("directed: %0d jobs, %0d chunks, %0d model mismatches", job_count, position, mismatches);

    foreach (jobs[j]) begin
      sb.add(jobs[j]);
      tid_jobs[jobs[j].tid].push_back(jobs[j]);
    end
    ingress_run = 1;
    egress_ready_percent = 85;
    wait_idle();
    check_counters();
  endtask

  // runs
  initial begin
    longint limit_cycles;
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    rng = new(64'(seed) * 64'd1000003 + 64'(test_name.len()));
    sb = new();
    gear = new(SEED_DEFAULT);
    next_job_id = rng.range(0, 65535);
    for (int e = 0; e < 4; e++) begin
      reg_seed[e] = SEED_DEFAULT;
      reg_mask[e] = MASK_DEFAULT;
      cores[e] = 8;
    end
    ring_phase = rng.range(1, 4999) / 1000.0;
    $display("test %s seed %0d core period %0.4f ns ring phase %0.3f ns", test_name, seed, core_period, ring_phase);

    // Power-up. With random initial values, as in the sign-off's gate-level
    // runs, the two-flop reset synchronizers of the spine and of each engine
    // start apart: for an edge or two one side can leave a random reset
    // while the other still holds random state, and the RTL's protocol
    // assertions, armed once their own reset has been seen, report it (seed
    // 2 of the top's gate-level runs on 6b07a3e: "descriptor credit returned
    // with every credit held" at 1 ns). Both resets are held from time 0,
    // and bring_up keeps them for at least 16 core and 8 ring cycles, so the
    // assertions are off until four core and three ring edges have passed,
    // by when every synchronizer holds its reset. No job enters before
    // both resets are released.
    $assertoff;
    fork
      begin
        fork
          begin
            repeat (4) @(posedge core_clk);
            if (core_rst_n !== 1'b0) fail("core reset released before its synchronizers held it");
          end
          begin
            repeat (3) @(posedge ring_clk);
            if (ring_rst_n !== 1'b0) fail("ring reset released before its synchronizers held it");
          end
        join
        $asserton;
      end
    join_none

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(ring_phase);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
    join_none

    case (test_name)
      "workload": limit_cycles = 60000;
      "handshake_sweep": limit_cycles = 400000;
      default: limit_cycles = 200000;
    endcase
    fork
      begin
        wait (core_cycle > limit_cycles);
        fail($sformatf("watchdog after %0d core cycles", limit_cycles));
        $fatal(1, "watchdog");
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "shapes": test_shapes();
      "dedup": test_dedup();
      "ring": test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_resets": test_both_resets();
      "handshake_sweep": test_handshake_sweep();
      "directed": test_directed();
      "staging": test_staging();
      "timing": test_timing();
      default: fail({"unknown test ", test_name});
    endcase

    core_cycles(20);
    if (sb.open_jobs() != 0) sb.report_open();
    $display("%s: %0d descriptors, %0d jobs done, %0d lost, %0d core cycles", test_name, sb.descriptors,
             sb.done_jobs, sb.lost_jobs, core_cycle);
    if (sb.errors != 0) begin
      $display("BENCH FAIL %0d errors", sb.errors);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
