diff -ruN a/tb/dedup_ref_pkg.sv b/tb/dedup_ref_pkg.sv
--- a/tb/dedup_ref_pkg.sv	2026-12-25 10:36:18.898705335 +0000
+++ b/tb/dedup_ref_pkg.sv	2026-12-25 10:36:18.901898933 +0000
@@ -7,6 +7,8 @@
   localparam int MAX_CHUNK = 2048;
   localparam bit [31:0] SEED_DEFAULT = 32'h243F_6A88;
   localparam bit [31:0] MASK_DEFAULT = 32'hFF80_0000;
+  localparam int NORMAL_DEFAULT = 2048;
+  localparam bit [31:0] MASK2_DEFAULT = 32'hFE00_0000;
   localparam int AGE_LIMIT = 1 << 21;
 
   typedef struct {
diff -ruN a/tb/dedup_tb.sv b/tb/dedup_tb.sv
--- a/tb/dedup_tb.sv	2026-12-25 10:36:18.898575461 +0000
+++ b/tb/dedup_tb.sv	2026-12-25 10:36:18.901955329 +0000
@@ -17,6 +17,8 @@
   localparam bit [7:0] REG_CHUNKS = 8'h04;
   localparam bit [7:0] REG_HITS = 8'h05;
   localparam bit [7:0] REG_BYTES = 8'h06;
+  localparam bit [7:0] REG_NORMAL = 8'h07;
+  localparam bit [7:0] REG_MASK2 = 8'h08;
   localparam bit [1:0] OP_WRITE = 2'b01;
   localparam bit [1:0] OP_READ = 2'b10;
 
@@ -82,8 +84,12 @@
   gear_ref      gear;
   bit [31:0]    core_seed = SEED_DEFAULT;
   bit [31:0]    core_mask = MASK_DEFAULT;
+  int           core_normal = NORMAL_DEFAULT;
+  bit [31:0]    core_mask2 = MASK2_DEFAULT;
   bit [31:0]    reg_seed [4];
   bit [31:0]    reg_mask [4];
+  bit [31:0]    reg_normal [4];
+  bit [31:0]    reg_mask2 [4];
   bit           reg_enable;
   int           cores [4];
   int unsigned  next_job_id;
@@ -288,6 +294,7 @@
           if (turn_watch) turn_words.push_back(m_axis_tdata);
           descriptors_accepted++;
           if (m_axis_tdata[44]) hits_accepted++;
+          if (spread_on && !m_axis_tdata[45]) spread_lengths.push_back(int'(m_axis_tdata[43:32]));
           last_descriptor_cycle = core_cycle;
         end else begin
           egress_pending = 1;
@@ -328,6 +335,8 @@
         for (int e = 0; e < 4; e++) begin
           reg_seed[e] = SEED_DEFAULT;
           reg_mask[e] = MASK_DEFAULT;
+          reg_normal[e] = NORMAL_DEFAULT;
+          reg_mask2[e] = MASK2_DEFAULT;
         end
         reg_enable = 0;
       end
@@ -432,6 +441,8 @@
     end
     if (node > 0 && address == REG_SEED) reg_seed[node - 1] = value;
     if (node > 0 && address == REG_MASK) reg_mask[node - 1] = value;
+    if (node > 0 && address == REG_NORMAL) reg_normal[node - 1] = value & 32'hFFF;
+    if (node > 0 && address == REG_MASK2) reg_mask2[node - 1] = value;
     ring_burst(packets, replies);
     check_reply(packets[0], replies[0], 1, value, 1);
   endtask
@@ -492,21 +503,43 @@
     ring_burst(packets, replies);
     foreach (packets[p]) check_reply(packets[p], replies[p], 1, packets[p][47:16], 1);
     ring_cycles(20);
-    use_config(seed_value, mask_value);
+    use_config(seed_value, mask_value, reg_normal[0], reg_mask2[0]);
   endtask
 
-  function automatic void use_config(bit [31:0] seed_value, bit [31:0] mask_value);
+  // normal size and second mask of every engine, written while no job is open
+  task automatic configure_normal(bit [31:0] normal_value, bit [31:0] mask2_value);
+    bit [47:0] packets [$];
+    bit [47:0] replies [$];
+    for (int e = 0; e < 4; e++) begin
+      packets.push_back(packet(OP_WRITE, 0, e + 1, REG_NORMAL, normal_value));
+      packets.push_back(packet(OP_WRITE, 0, e + 1, REG_MASK2, mask2_value));
+      reg_normal[e] = normal_value & 32'hFFF;
+      reg_mask2[e] = mask2_value;
+    end
+    ring_burst(packets, replies);
+    foreach (packets[p]) check_reply(packets[p], replies[p], 1, packets[p][47:16], 1);
+    ring_cycles(20);
+    use_config(core_seed, core_mask, reg_normal[0], mask2_value);
+  endtask
+
+  function automatic void use_config(bit [31:0] seed_value, bit [31:0] mask_value, int normal_value,
+                                     bit [31:0] mask2_value);
     core_seed = seed_value;
     core_mask = mask_value;
+    core_normal = normal_value;
+    core_mask2 = mask2_value;
     gear = new(seed_value);
     for (int tid = 0; tid < 4; tid++) begin
       foreach (tid_jobs[tid][j]) begin
-        if (tid_jobs[tid][j].state == JOB_QUEUED) tid_jobs[tid][j].expect_chunks(gear, core_mask);
+        if (tid_jobs[tid][j].state == JOB_QUEUED) tid_jobs[tid][j].expect_chunks(gear, core_mask, core_normal, core_mask2);
       end
     end
   endfunction
 
+  bit brought_up = 0;
+
   task automatic bring_up();
+    brought_up = 1;
     ring_phase = rng.range(0, 4999) / 1000.0;
     fork
       begin
@@ -528,7 +561,7 @@
     job_record job = new(next_job_id, tid);
     next_job_id = (next_job_id + 1) % 65536;
     job.data = data;
-    job.expect_chunks(gear, core_mask);
+    job.expect_chunks(gear, core_mask, core_normal, core_mask2);
     sb.add(job);
     return job;
   endfunction
@@ -636,6 +669,8 @@
       ring_expect(e + 1, REG_ID, 32'h4A44_4500 | e);
       ring_expect(e + 1, REG_SEED, seed_value[e]);
       ring_expect(e + 1, REG_MASK, mask_value[e]);
+      ring_expect(e + 1, REG_NORMAL, reg_normal[e]);
+      ring_expect(e + 1, REG_MASK2, reg_mask2[e]);
     end
   endtask
 
@@ -1167,7 +1202,7 @@
   task automatic test_ring();
     bit [47:0] packets [$];
     bit [47:0] replies [$];
-    bit [31:0] values [8];
+    bit [31:0] values [16];
     bit [31:0] value;
     byte unsigned data [$];
     job_record job;
@@ -1192,8 +1227,8 @@
       ring_expect(e + 1, REG_CHUNKS, 0);
       ring_expect(e + 1, REG_HITS, 0);
       ring_expect(e + 1, REG_BYTES, 0);
-      ring_expect(e + 1, 8'h07, 0);
-      ring_expect(e + 1, 8'h08, 0);
+      ring_expect(e + 1, REG_NORMAL, 32'h0000_0800);
+      ring_expect(e + 1, REG_MASK2, 32'hFE00_0000);
     end
     foreach (unmapped[i]) begin
       for (int node = 0; node < 5; node++) ring_expect(node, unmapped[i], 0);
@@ -1215,11 +1250,31 @@
     for (int p = 0; p < 8; p++) check_reply(packets[p], replies[p], 1, packets[p][47:16], 1);
     for (int p = 8; p < 16; p++) check_reply(packets[p], replies[p], 1, values[p - 8], 1);
 
+    // NORMAL keeps bits 11:0 only
+    packets.delete();
+    for (int e = 0; e < 4; e++) begin
+      values[2 * e + 8] = (e == 0) ? 32'hFFFF_FFFF : (e == 1) ? 32'hFFFF_F000 : rng.next();
+      values[2 * e + 9] = rng.next();
+      packets.push_back(packet(OP_WRITE, 0, e + 1, REG_NORMAL, values[2 * e + 8]));
+      packets.push_back(packet(OP_WRITE, 0, e + 1, REG_MASK2, values[2 * e + 9]));
+      reg_normal[e] = values[2 * e + 8] & 32'hFFF;
+      reg_mask2[e] = values[2 * e + 9];
+    end
+    for (int e = 0; e < 4; e++) begin
+      packets.push_back(packet(OP_READ, 0, e + 1, REG_NORMAL, rng.next()));
+      packets.push_back(packet(OP_READ, 0, e + 1, REG_MASK2, rng.next()));
+    end
+    ring_burst(packets, replies);
+    for (int p = 0; p < 8; p++) check_reply(packets[p], replies[p], 1, packets[p][47:16], 1);
+    for (int p = 8; p < 16; p++) begin
+      check_reply(packets[p], replies[p], 1, (p % 2 == 0) ? reg_normal[p / 2 - 4] : reg_mask2[p / 2 - 4], 1);
+    end
+
     // writes that must not land: read-only and unmapped addresses
     packets.delete();
     for (int node = 0; node < 5; node++) begin
       for (int a = 0; a < 16; a++) begin
-        if (!(node == 0 && a == 2) && !(node > 0 && (a == 2 || a == 3))) begin
+        if (!(node == 0 && a == 2) && !(node > 0 && (a == 2 || a == 3 || a == 7 || a == 8))) begin
           packets.push_back(packet(OP_WRITE, 0, node, 8'(a), rng.next()));
         end
       end
@@ -1236,8 +1291,8 @@
       ring_expect(e + 1, REG_SEED, values[2 * e]);
       ring_expect(e + 1, REG_MASK, values[2 * e + 1]);
       ring_expect(e + 1, REG_BYTES, 0);
-      ring_expect(e + 1, 8'h07, 0);
-      ring_expect(e + 1, 8'h08, 0);
+      ring_expect(e + 1, REG_NORMAL, reg_normal[e]);
+      ring_expect(e + 1, REG_MASK2, reg_mask2[e]);
       ring_expect(e + 1, 8'h0C, 0);
       ring_expect(e + 1, 8'hFF, 0);
     end
@@ -1271,6 +1326,7 @@
     for (int e = 0; e < 4; e++) ring_expect(e + 1, REG_SEED, values[2 * e]);
 
     // seed and mask apply from the next job
+    configure_normal(NORMAL_DEFAULT, MASK2_DEFAULT);
     configure(rng.next(), 32'hFF00_0000);
     ingress_run = 1;
     data.delete();
@@ -1306,6 +1362,288 @@
     check_counters();
   endtask
 
+  // normalized chunking
+  // A loose trigger meets MASK2 but not MASK, so it ends a chunk only past
+  // the normal size. A tight trigger meets MASK.
+  byte unsigned loose_trigger [$];
+  byte unsigned tight_trigger [$];
+  bit [31:0]    triggers_seed;
+  bit [31:0]    triggers_mask;
+  bit [31:0]    triggers_mask2;
+
+  function automatic void find_normal_triggers();
+    byte unsigned candidate [$];
+    bit [31:0] h;
+    if (loose_trigger.size() != 0 && triggers_seed == core_seed && triggers_mask == core_mask
+        && triggers_mask2 == core_mask2) return;
+    loose_trigger.delete();
+    tight_trigger.delete();
+    while (loose_trigger.size() == 0 || tight_trigger.size() == 0) begin
+      candidate.delete();
+      random_bytes(32, candidate);
+      h = gear.window(candidate, 0, 32);
+      if (loose_trigger.size() == 0 && (h & core_mask2) == 0 && (h & core_mask) != 0) loose_trigger = candidate;
+      if (tight_trigger.size() == 0 && (h & core_mask) == 0) tight_trigger = candidate;
+    end
+    triggers_seed = core_seed;
+    triggers_mask = core_mask;
+    triggers_mask2 = core_mask2;
+  endfunction
+
+  // bytes that end no chunk, added to a chunk under construction
+  function automatic void extend_clean(int count, ref byte unsigned chunk [$]);
+    bit [31:0] h = 0;
+    for (int p = (chunk.size() > 32) ? chunk.size() - 32 : 0; p < chunk.size(); p++) h = gear.step(h, chunk[p]);
+    for (int i = 0; i < count; i++) begin
+      byte unsigned value;
+      bit [31:0] next_h;
+      int n = chunk.size() + 1;
+      int tries = 0;
+      do begin
+        value = rng.next_byte();
+        next_h = gear.step(h, value);
+        tries++;
+      end while (n < MAX_CHUNK && gear.ends(n, next_h, core_mask, core_normal, core_mask2) && tries < 64);
+      chunk.push_back(value);
+      h = next_h;
+    end
+  endfunction
+
+  function automatic int first_end(const ref byte unsigned chunk [$]);
+    bit [31:0] h = 0;
+    for (int p = 0; p < chunk.size(); p++) begin
+      h = gear.step(h, chunk[p]);
+      if (gear.ends(p + 1, h, core_mask, core_normal, core_mask2)) return p + 1;
+    end
+    return 0;
+  endfunction
+
+  // One chunk of the given length under the current configuration. With a
+  // marker, a loose trigger ends at that byte without ending the chunk.
+  function automatic void edge_chunk(int length, int marker, ref byte unsigned data [$]);
+    byte unsigned chunk [$];
+    find_normal_triggers();
+    for (int attempt = 0; attempt < 64; attempt++) begin
+      chunk.delete();
+      if (marker > 0) begin
+        extend_clean(marker - 32, chunk);
+        foreach (loose_trigger[i]) chunk.push_back(loose_trigger[i]);
+      end
+      if (length == MAX_CHUNK) begin
+        extend_clean(length - chunk.size(), chunk);
+      end else begin
+        extend_clean(length - 32 - chunk.size(), chunk);
+        if (length > core_normal) foreach (loose_trigger[i]) chunk.push_back(loose_trigger[i]);
+        else foreach (tight_trigger[i]) chunk.push_back(tight_trigger[i]);
+      end
+      if (first_end(chunk) == length) break;
+    end
+    foreach (chunk[i]) data.push_back(chunk[i]);
+  endfunction
+
+  // Chunks around the normal size: a loose trigger on the last byte that
+  // still takes MASK, then one on the first byte that takes MASK2. The lead
+  // chunk moves both onto the given lane of a beat.
+  function automatic void edge_job(int lane, ref byte unsigned data [$]);
+    int marker = (core_normal < MIN_CHUNK) ? MIN_CHUNK - 1 : core_normal;
+    int length = marker + 40 + 8 * rng.range(0, 1);
+    data.delete();
+    edge_chunk(MIN_CHUNK + 8 * rng.range(0, 30) + lane, 0, data);
+    edge_chunk((length > MAX_CHUNK) ? MAX_CHUNK : length, marker, data);
+    edge_chunk(marker + 1, 0, data);
+    random_bytes(rng.range(1, 300), data);
+  endfunction
+
+  function automatic bit rule_differs(const ref byte unsigned data [$], input int normal_value,
+                                      input bit [31:0] mask2_value);
+    int expected [$];
+    int other [$];
+    gear.lengths(data, core_mask, core_normal, core_mask2, expected);
+    gear.lengths(data, core_mask, normal_value, mask2_value, other);
+    return expected != other;
+  endfunction
+
+  task automatic normal_edges(int normal_value, bit [31:0] mask2_value);
+    byte unsigned data [$];
+    configure_normal(normal_value, mask2_value);
+    for (int lane = 0; lane < 8; lane++) begin
+      edge_job(lane, data);
+      if (core_normal >= MIN_CHUNK && !rule_differs(data, core_normal - 1, core_mask2)) begin
+        fail($sformatf("NORMAL %0d lane %0d: job does not tell n > NORMAL from n >= NORMAL", core_normal, lane));
+      end
+      if (core_normal >= MIN_CHUNK - 1 && core_normal < MAX_CHUNK - 1 && !rule_differs(data, core_normal + 1, core_mask2)) begin
+        fail($sformatf("NORMAL %0d lane %0d: job does not tell n > NORMAL from n > NORMAL + 1", core_normal, lane));
+      end
+      if (core_normal < MAX_CHUNK - 1 && !rule_differs(data, NORMAL_DEFAULT, core_mask2)) begin
+        fail($sformatf("NORMAL %0d lane %0d: job chunks as without normalization", core_normal, lane));
+      end
+      queue_job(lane % 4, data);
+    end
+    queue_random_jobs(4, 6000, 0);
+    wait_idle();
+  endtask
+
+  function automatic real spread(const ref int lengths [$]);
+    real mean = 0.0;
+    real sum = 0.0;
+    foreach (lengths[i]) mean += lengths[i];
+    mean /= lengths.size();
+    foreach (lengths[i]) sum += (lengths[i] - mean) * (lengths[i] - mean);
+    return $sqrt(sum / lengths.size());
+  endfunction
+
+  // non-final chunk lengths seen at the egress
+  bit spread_on = 0;
+  int spread_lengths [$];
+
+  task automatic spread_pass(byte unsigned jobs [$][$], output real deviation, output real mean);
+    spread_lengths.delete();
+    spread_on = 1;
+    foreach (jobs[j]) queue_job(j % 4, jobs[j]);
+    wait_idle();
+    spread_on = 0;
+    deviation = spread(spread_lengths);
+    mean = 0.0;
+    foreach (spread_lengths[i]) mean += spread_lengths[i];
+    mean /= spread_lengths.size();
+  endtask
+
+  // One long job on each TID puts a job in progress on every engine when
+  // the registers change.
+  task automatic normal_mid_job(int normal_value, bit [31:0] mask2_value);
+    byte unsigned data [$];
+    job_record running [4];
+    int old_normal = core_normal;
+    bit [31:0] old_mask2 = core_mask2;
+    bit started;
+    for (int tid = 0; tid < 4; tid++) begin
+      data.delete();
+      random_bytes(24000, data);
+      if (!rule_differs(data, normal_value, mask2_value)) fail("mid-job data chunks alike under both settings");
+      running[tid] = new_job(tid, data);
+      tid_jobs[tid].push_back(running[tid]);
+    end
+    do begin
+      @(posedge core_clk);
+      started = 1;
+      foreach (running[tid]) if (running[tid].sent_bytes < 6000) started = 0;
+    end while (!started);
+    configure_normal(normal_value, mask2_value);
+    foreach (running[tid]) begin
+      if (running[tid].state != JOB_SENDING) fail("a long job ended before the write");
+      if (running[tid].normal != old_normal || running[tid].mask2 != old_mask2) fail("job in progress took the new settings");
+    end
+    for (int tid = 0; tid < 4; tid++) queue_job(tid, data);
+    wait_idle();
+  endtask
+
+  task automatic test_normal();
+    byte unsigned data [$];
+    byte unsigned jobs [$][$];
+    int normals [$] = '{0, 100, 127, 128, 640, 645, 1001, 1536, 2047};
+    bit [31:0] masks [$] = '{32'h0000_007F, 32'h0000_07F0, 32'h0003_F800, 32'h01FC_0000, 32'hFE00_0000,
+                             32'h0000_007F, 32'h8102_0408, 32'h0000_07F0, 32'h01FC_0000};
+    int beyond [$] = '{2048, 3000, 4095};
+    bit [31:0] defaults_seed [4] = '{SEED_DEFAULT, SEED_DEFAULT, SEED_DEFAULT, SEED_DEFAULT};
+    bit [31:0] defaults_mask [4] = '{MASK_DEFAULT, MASK_DEFAULT, MASK_DEFAULT, MASK_DEFAULT};
+    real plain_deviation;
+    real plain_mean;
+    real normal_deviation;
+    real normal_mean;
+    real ratio;
+    int narrow = 0;
+    bit sensitive;
+
+    if (!brought_up) bring_up();
+    ingress_run = 1;
+    egress_ready_percent = 90;
+
+    // boundaries around the normal size
+    configure(rng.next(), 32'hFFE0_0000);
+    foreach (normals[i]) normal_edges(normals[i], masks[i]);
+
+    // sizes that leave MASK2 unused
+    foreach (beyond[i]) begin
+      configure_normal(beyond[i], 32'h0000_0000);
+      queue_random_jobs(4, 6000, 0);
+      data.delete();
+      for (int c = 0; c < 6; c++) edge_chunk(rng.range(MIN_CHUNK, 1500), 0, data);
+      queue_job(i % 4, data);
+      wait_idle();
+    end
+    check_counters();
+
+    // a write in mid-job applies from the next job
+    configure_normal(300, 32'hFE00_0000);
+    normal_mid_job(900, 32'hFE00_0000);
+    normal_mid_job(900, 32'h0000_1FC0);
+
+    // chunk length spread, the same data without and with MASK2
+    for (int j = 0; j < 8; j++) begin
+      data.delete();
+      random_bytes(25000, data);
+      jobs.push_back(data);
+    end
+    configure(rng.next(), MASK_DEFAULT);
+    configure_normal(NORMAL_DEFAULT, MASK2_DEFAULT);
+    spread_pass(jobs, plain_deviation, plain_mean);
+    configure(core_seed, 32'hFFE0_0000);
+    configure_normal(640, 32'hFE00_0000);
+    spread_pass(jobs, normal_deviation, normal_mean);
+    foreach (spread_lengths[i]) if (spread_lengths[i] > 640 && spread_lengths[i] <= 1000) narrow++;
+    ratio = normal_deviation / plain_deviation;
+    $display("spread: MASK alone mean %0.1f deviation %0.1f, with MASK2 mean %0.1f deviation %0.1f, %0.1f%% in 641 to 1000",
+             plain_mean, plain_deviation, normal_mean, normal_deviation, 100.0 * narrow / spread_lengths.size());
+    $display("FIGURE normal_spread_ratio %0.3f", ratio);
+    if (!(ratio < 0.6)) fail($sformatf("chunk length spread ratio %0.3f, expected below 0.6", ratio));
+    check_counters();
+
+    // the core gets NORMAL and MASK2 again after a core reset
+    configure_normal(300, 32'hF000_0000);
+    pulse_core_reset(16);
+    recover_core(1);
+    expect_counters_zero();
+    enable_ingress();
+    for (int j = 0; j < 6; j++) begin
+      data.delete();
+      random_bytes(rng.range(3000, 6000), data);
+      sensitive = rule_differs(data, NORMAL_DEFAULT, MASK2_DEFAULT) && rule_differs(data, core_normal, MASK2_DEFAULT);
+      if (!sensitive) fail("job after the core reset chunks as with the reset values");
+      queue_job(j % 4, data);
+    end
+    wait_idle();
+    check_counters();
+
+    // a ring reset alone: the registers read their reset values, the core keeps its own
+    set_ring_reset(1'b0);
+    ring_cycles(8);
+    set_ring_reset(1'b1);
+    ring_cycles(2);
+    for (int e = 0; e < 4; e++) begin
+      ring_expect(e + 1, REG_NORMAL, 32'h0000_0800);
+      ring_expect(e + 1, REG_MASK2, 32'hFE00_0000);
+    end
+    expect_registers(defaults_seed, defaults_mask, 0);
+    enable_ingress();
+    for (int j = 0; j < 6; j++) begin
+      data.delete();
+      random_bytes(rng.range(3000, 6000), data);
+      if (!rule_differs(data, NORMAL_DEFAULT, MASK2_DEFAULT)) fail("job after the ring reset chunks as with the reset values");
+      queue_job(j % 4, data);
+    end
+    wait_idle();
+    configure(core_seed, core_mask);
+    if (core_normal != NORMAL_DEFAULT || core_mask2 != MASK2_DEFAULT) fail("bench lost the ring's reset values");
+    for (int j = 0; j < 6; j++) begin
+      data.delete();
+      random_bytes(rng.range(3000, 6000), data);
+      if (!rule_differs(data, 300, 32'hF000_0000)) fail("job after the ring reset chunks as before it");
+      queue_job(j % 4, data);
+    end
+    wait_idle();
+    check_counters();
+  endtask
+
   // core reset in mid-traffic
   task automatic recover_core(bit check_defaults);
     bit [31:0] value;
@@ -1317,6 +1655,8 @@
       for (int e = 0; e < 4; e++) begin
         ring_expect(e + 1, REG_SEED, reg_seed[e]);
         ring_expect(e + 1, REG_MASK, reg_mask[e]);
+        ring_expect(e + 1, REG_NORMAL, reg_normal[e]);
+        ring_expect(e + 1, REG_MASK2, reg_mask2[e]);
       end
     end
   endtask
@@ -1589,7 +1929,7 @@
     wait_core_ready();
     expect_registers(defaults_seed, defaults_mask, 0);
     if (variant != 3) begin
-      use_config(SEED_DEFAULT, MASK_DEFAULT);
+      use_config(SEED_DEFAULT, MASK_DEFAULT, NORMAL_DEFAULT, MASK2_DEFAULT);
     end else begin
       configure(SEED_DEFAULT, MASK_DEFAULT);
     end
@@ -1646,8 +1986,8 @@
       do begin
         data.delete();
         random_bytes(rng.range(500, 900), data);
-        old_gear.chunk(data, core_mask, old_chunks);
-        new_gear.chunk(data, mask_value, new_chunks);
+        old_gear.chunk(data, core_mask, core_normal, core_mask2, old_chunks);
+        new_gear.chunk(data, mask_value, core_normal, core_mask2, new_chunks);
       end while (old_chunks.size() == new_chunks.size() && old_chunks[0].length == new_chunks[0].length);
 
       packets.delete();
@@ -1669,7 +2009,7 @@
         end
       join
       foreach (packets[p]) check_reply(packets[p], replies[p], 1, packets[p][47:16], 1);
-      use_config(seed_value, mask_value);
+      use_config(seed_value, mask_value, core_normal, core_mask2);
       wait_core_ready();
       if (i % 4 == 0) expect_counters_zero();
       enable_ingress();
@@ -1719,7 +2059,7 @@
       word++;
       for (int i = 0; i < length; i++) job.data.push_back(case_jobs[word + i / 8][8 * (i % 8) +: 8]);
       word += (length + 7) / 8;
-      job.expect_chunks(gear, core_mask);
+      job.expect_chunks(gear, core_mask, core_normal, core_mask2);
       jobs.push_back(job);
     end
 
@@ -1755,10 +2095,20 @@
 
   // runs
   initial begin
-    longint limit_cycles;
+    longint limit_cycles = 0;
+    string tests [$];
+    int from = 0;
     void'($value$plusargs("period_ns=%f", core_period));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("test=%s", test_name));
+
+    // tests after the first go on from its end, on one bring-up
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name.substr(i, i) == ",") begin
+        tests.push_back(test_name.substr(from, i - 1));
+        from = i + 1;
+      end
+    end
     rng = new(64'(seed) * 64'd1000003 + 64'(test_name.len()));
     sb = new();
     gear = new(SEED_DEFAULT);
@@ -1766,6 +2116,8 @@
     for (int e = 0; e < 4; e++) begin
       reg_seed[e] = SEED_DEFAULT;
       reg_mask[e] = MASK_DEFAULT;
+      reg_normal[e] = NORMAL_DEFAULT;
+      reg_mask2[e] = MASK2_DEFAULT;
       cores[e] = 8;
     end
     ring_phase = rng.range(1, 4999) / 1000.0;
@@ -1779,11 +2131,13 @@
       end
     join_none
 
-    case (test_name)
-      "workload": limit_cycles = 60000;
-      "handshake_sweep": limit_cycles = 400000;
-      default: limit_cycles = 200000;
-    endcase
+    foreach (tests[t]) begin
+      case (tests[t])
+        "workload": limit_cycles += 60000;
+        "handshake_sweep": limit_cycles += 400000;
+        default: limit_cycles += 200000;
+      endcase
+    end
     fork
       begin
         wait (core_cycle > limit_cycles);
@@ -1792,7 +2146,7 @@
       end
     join_none
 
-    case (test_name)
+    foreach (tests[t]) case (tests[t])
       "workload": test_workload();
       "backpressure": test_backpressure();
       "shapes": test_shapes();
@@ -1805,7 +2159,8 @@
       "directed": test_directed();
       "staging": test_staging();
       "timing": test_timing();
-      default: fail({"unknown test ", test_name});
+      "normal": test_normal();
+      default: fail({"unknown test ", tests[t]});
     endcase
 
     core_cycles(20);
diff -ruN a/tb/gear_ref.svh b/tb/gear_ref.svh
--- a/tb/gear_ref.svh	2026-12-25 10:36:18.898755519 +0000
+++ b/tb/gear_ref.svh	2026-12-25 10:36:18.901753961 +0000
@@ -26,8 +26,31 @@
     return h;
   endfunction
 
+  // a chunk ends after its byte n, with MASK2 past the normal size
+  function bit ends(int n, bit [31:0] h, bit [31:0] mask, int normal, bit [31:0] mask2);
+    bit [31:0] current = (n > normal) ? mask2 : mask;
+    return (n >= MIN_CHUNK && (h & current) == 0) || n == MAX_CHUNK;
+  endfunction
+
+  // chunk lengths only, for comparing rules
+  function void lengths(const ref byte unsigned data[$], input bit [31:0] mask, input int normal,
+                        input bit [31:0] mask2, ref int result[$]);
+    bit [31:0] h = 0;
+    int n = 0;
+    result.delete();
+    for (int position = 0; position < data.size(); position++) begin
+      h = step(h, data[position]);
+      n++;
+      if (position == data.size() - 1 || ends(n, h, mask, normal, mask2)) begin
+        result.push_back(n);
+        n = 0;
+      end
+    end
+  endfunction
+
   // chunks of data[0 .. length-1] in offset order, with digests
-  function void chunk(const ref byte unsigned data[$], input bit [31:0] mask, ref chunk_t chunks[$]);
+  function void chunk(const ref byte unsigned data[$], input bit [31:0] mask, input int normal,
+                      input bit [31:0] mask2, ref chunk_t chunks[$]);
     bit [31:0] h = 0;
     int n = 0;
     int start = 0;
@@ -36,7 +59,7 @@
     for (int position = 0; position < data.size(); position++) begin
       h = step(h, data[position]);
       n++;
-      if (position == data.size() - 1 || (n >= MIN_CHUNK && (h & mask) == 0) || n == MAX_CHUNK) begin
+      if (position == data.size() - 1 || ends(n, h, mask, normal, mask2)) begin
         item.offset = start;
         item.length = n;
         item.is_final = (position == data.size() - 1);
diff -ruN a/tb/job_record.svh b/tb/job_record.svh
--- a/tb/job_record.svh	2026-12-25 10:36:18.898803919 +0000
+++ b/tb/job_record.svh	2026-12-25 10:36:18.901847837 +0000
@@ -5,6 +5,8 @@
   int          tid;
   bit [31:0]   seed;
   bit [31:0]   mask;
+  int          normal;
+  bit [31:0]   mask2;
   byte unsigned data[$];
   chunk_t      chunks[$];
   int          chunk_at[int];
@@ -20,10 +22,12 @@
     state = JOB_QUEUED;
   endfunction
 
-  function void expect_chunks(gear_ref gear, bit [31:0] mask_value);
+  function void expect_chunks(gear_ref gear, bit [31:0] mask_value, int normal_value, bit [31:0] mask2_value);
     seed = gear.seed;
     mask = mask_value;
-    gear.chunk(data, mask_value, chunks);
+    normal = normal_value;
+    mask2 = mask2_value;
+    gear.chunk(data, mask_value, normal_value, mask2_value, chunks);
     chunk_at.delete();
     seen.delete();
     foreach (chunks[i]) begin
