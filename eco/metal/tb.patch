diff -ruN a/tb/dedup_ref_pkg.sv b/tb/dedup_ref_pkg.sv
--- a/tb/dedup_ref_pkg.sv
+++ b/tb/dedup_ref_pkg.sv
@@ -18,6 +18,15 @@
     bit [255:0] digest;
   } chunk_t;
 
+  // a lookup of a stored digest, with the times between which it started
+  typedef struct {
+    int  shard;
+    real earliest;
+    real latest;
+    bit  forced;
+    bit  either;
+  } lookup_note_t;
+
   typedef enum int {JOB_QUEUED, JOB_SENDING, JOB_SENT, JOB_DONE, JOB_LOST} job_state_t;
 
   `include "random_source.svh"
diff -ruN a/tb/dedup_tb.sv b/tb/dedup_tb.sv
--- a/tb/dedup_tb.sv
+++ b/tb/dedup_tb.sv
@@ -19,9 +19,13 @@
   localparam bit [7:0] REG_BYTES = 8'h06;
   localparam bit [7:0] REG_NORMAL = 8'h07;
   localparam bit [7:0] REG_MASK2 = 8'h08;
+  localparam bit [7:0] REG_LOOKUP = 8'h09;
   localparam bit [1:0] OP_WRITE = 2'b01;
   localparam bit [1:0] OP_READ = 2'b10;
 
+  // ring cycles within which a write reaches the core
+  localparam int CONFIG_BOUND = 16;
+
   // clocks
   real   core_period = 0.6779;
   real   ring_period = 5.0;
@@ -90,6 +94,11 @@
   bit [31:0]    reg_mask [4];
   bit [31:0]    reg_normal [4];
   bit [31:0]    reg_mask2 [4];
+  bit           reg_lookup [4];
+  bit           lookup_before [4];
+  real          lookup_from [4];
+  real          lookup_by [4];
+  bit           mode_resent = 0;
   bit           reg_enable;
   int           cores [4];
   int unsigned  next_job_id;
@@ -199,6 +208,7 @@
 
     if (core_in_reset && !core_reset_seen) begin
       sb.core_reset();
+      mode_resent = 1;
       for (int tid = 0; tid < 4; tid++) begin
         if (tid_jobs[tid].size() > 0 && tid_jobs[tid][0].state == JOB_LOST) begin
           void'(tid_jobs[tid].pop_front());
@@ -219,6 +229,7 @@
       job = tid_jobs[beat_tid][0];
       if (job.sent_bytes == 0) job.state = JOB_SENDING;
       job.sent_bytes += beat_bytes;
+      job.note_sent($realtime);
       ingress_bytes += beat_bytes;
       bytes_accepted += beat_bytes;
       ingress_beats++;
@@ -262,6 +273,7 @@
   int     egress_stall_left = 0;
   bit     egress_pending = 0;
   logic [127:0] egress_held;
+  real    egress_shown;
   int     descriptors_accepted = 0;
   int     hits_accepted = 0;
   longint last_descriptor_cycle = 0;
@@ -283,13 +295,14 @@
       if (egress_pending && !core_sync2 && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== egress_held)) begin
         fail("descriptor withdrawn or changed before it was accepted");
       end
+      if (!egress_pending) egress_shown = $realtime;
       egress_pending = 0;
       if (m_axis_tvalid === 1'b1) begin
         if ($isunknown(m_axis_tdata) || m_axis_tlast !== 1'b1) begin
           fail($sformatf("descriptor %h with tlast %b", m_axis_tdata, m_axis_tlast));
         end
         if (m_axis_tready) begin
-          sb.check(m_axis_tdata, core_cycle);
+          sb.check(m_axis_tdata, core_cycle, egress_shown);
           if (trace_on) trace_note(m_axis_tdata);
           if (turn_watch) turn_words.push_back(m_axis_tdata);
           descriptors_accepted++;
@@ -337,6 +350,7 @@
           reg_mask[e] = MASK_DEFAULT;
           reg_normal[e] = NORMAL_DEFAULT;
           reg_mask2[e] = MASK2_DEFAULT;
+          reg_lookup[e] = 0;
         end
         reg_enable = 0;
       end
@@ -390,6 +404,20 @@
     ring_rst_n = value;
   endtask
 
+  // Any write to an engine sends all of its registers to the core, LOOKUP
+  // among them. This runs as byte 5 goes out at a falling edge. Node n takes
+  // the byte n + 0.5 ring cycles later and its register holds the value one
+  // cycle after that, where the bound starts.
+  function automatic void note_ring_write(bit [47:0] sent);
+    int node = sent[2:0];
+    if (sent[7:6] != OP_WRITE || sent[5] || node < 1 || node > 4) return;
+    lookup_before[node - 1] = reg_lookup[node - 1];
+    if (sent[15:8] == REG_LOOKUP) reg_lookup[node - 1] = sent[16];
+    lookup_from[node - 1] = $realtime + ring_period / 2.0 + node * ring_period;
+    lookup_by[node - 1] = lookup_from[node - 1] + (CONFIG_BOUND + 1) * ring_period;
+    sb.index.write_mode(node - 1, reg_lookup[node - 1], lookup_from[node - 1], lookup_by[node - 1]);
+  endfunction
+
   // send packets with no gap and collect the replies
   task automatic ring_burst(input bit [47:0] packets [$], output bit [47:0] replies [$]);
     ring_replies.delete();
@@ -400,6 +428,7 @@
           ring_sent.push_back(packets[p]);
           ring_sent_cycle.push_back(ring_cycle - 1);
         end
+        if (b == 5) note_ring_write(packets[p]);
       end
     end
     ring_drive(1'b0, 8'h00);
@@ -484,6 +513,22 @@
         cores[e] = 8;
       end
     end
+
+    // The ring sent every register again after the core reset, LOOKUP as it
+    // then stood, and no lookup has started since, because the ingress is
+    // off. A write still inside its bound can have come before or after
+    // that delivery.
+    if (mode_resent) begin
+      for (int e = 0; e < 4; e++) begin
+        if (lookup_by[e] > $realtime) begin
+          sb.index.settle_mode(e, lookup_before[e]);
+          sb.index.write_mode(e, reg_lookup[e], lookup_from[e], lookup_by[e]);
+        end else begin
+          sb.index.settle_mode(e, reg_lookup[e]);
+        end
+      end
+      mode_resent = 0;
+    end
   endtask
 
   task automatic enable_ingress();
@@ -671,6 +716,7 @@
       ring_expect(e + 1, REG_MASK, mask_value[e]);
       ring_expect(e + 1, REG_NORMAL, reg_normal[e]);
       ring_expect(e + 1, REG_MASK2, reg_mask2[e]);
+      ring_expect(e + 1, REG_LOOKUP, reg_lookup[e]);
     end
   endtask
 
@@ -1203,12 +1249,13 @@
     bit [47:0] packets [$];
     bit [47:0] replies [$];
     bit [31:0] values [16];
+    bit [31:0] lookup_values [4];
     bit [31:0] value;
     byte unsigned data [$];
     job_record job;
     longint stop_cycle;
     longint beats_at_stop;
-    bit [7:0] unmapped [$] = '{8'h05, 8'h09, 8'h0A, 8'h0F, 8'h10, 8'h40, 8'h7F, 8'h80, 8'hC3, 8'hFF};
+    bit [7:0] unmapped [$] = '{8'h05, 8'h0A, 8'h0F, 8'h10, 8'h40, 8'h7F, 8'h80, 8'hC3, 8'hFF};
 
     bring_up();
 
@@ -1218,7 +1265,7 @@
     ring_expect(TOP_NODE, REG_CONTROL, 32'h1, 32'h1);
     ring_expect(TOP_NODE, REG_JOBS, 0);
     ring_expect(TOP_NODE, REG_DESCRIPTORS, 0);
-    for (int a = 5; a < 9; a++) ring_expect(TOP_NODE, 8'(a), 0);
+    for (int a = 5; a < 10; a++) ring_expect(TOP_NODE, 8'(a), 0);
     for (int e = 0; e < 4; e++) begin
       ring_expect(e + 1, REG_ID, 32'h4A44_4500 | e);
       ring_expect(e + 1, REG_STATUS, 32'h1 | (cores[e] << 8));
@@ -1229,6 +1276,7 @@
       ring_expect(e + 1, REG_BYTES, 0);
       ring_expect(e + 1, REG_NORMAL, 32'h0000_0800);
       ring_expect(e + 1, REG_MASK2, 32'hFE00_0000);
+      ring_expect(e + 1, REG_LOOKUP, 0);
     end
     foreach (unmapped[i]) begin
       for (int node = 0; node < 5; node++) ring_expect(node, unmapped[i], 0);
@@ -1274,7 +1322,7 @@
     packets.delete();
     for (int node = 0; node < 5; node++) begin
       for (int a = 0; a < 16; a++) begin
-        if (!(node == 0 && a == 2) && !(node > 0 && (a == 2 || a == 3 || a == 7 || a == 8))) begin
+        if (!(node == 0 && a == 2) && !(node > 0 && (a == 2 || a == 3 || a == 7 || a == 8 || a == 9))) begin
           packets.push_back(packet(OP_WRITE, 0, node, 8'(a), rng.next()));
         end
       end
@@ -1293,10 +1341,22 @@
       ring_expect(e + 1, REG_BYTES, 0);
       ring_expect(e + 1, REG_NORMAL, reg_normal[e]);
       ring_expect(e + 1, REG_MASK2, reg_mask2[e]);
+      ring_expect(e + 1, REG_LOOKUP, 0);
       ring_expect(e + 1, 8'h0C, 0);
       ring_expect(e + 1, 8'hFF, 0);
     end
 
+    // LOOKUP keeps bit 0 only, and the rest of the test runs with these values
+    packets.delete();
+    for (int e = 0; e < 4; e++) begin
+      lookup_values[e] = (e == 0) ? 32'hFFFF_FFFF : (e == 1) ? 32'hFFFF_FFFE : rng.next();
+      packets.push_back(packet(OP_WRITE, 0, e + 1, REG_LOOKUP, lookup_values[e]));
+    end
+    for (int e = 0; e < 4; e++) packets.push_back(packet(OP_READ, 0, e + 1, REG_LOOKUP, rng.next()));
+    ring_burst(packets, replies);
+    for (int p = 0; p < 4; p++) check_reply(packets[p], replies[p], 1, packets[p][47:16], 1);
+    for (int p = 4; p < 8; p++) check_reply(packets[p], replies[p], 1, {31'd0, lookup_values[p - 4][0]}, 1);
+
     // packets that no node serves: nodes 5 to 7, other ops, done already set
     packets.delete();
     for (int node = 5; node < 8; node++) begin
@@ -1657,6 +1717,7 @@
         ring_expect(e + 1, REG_MASK, reg_mask[e]);
         ring_expect(e + 1, REG_NORMAL, reg_normal[e]);
         ring_expect(e + 1, REG_MASK2, reg_mask2[e]);
+        ring_expect(e + 1, REG_LOOKUP, reg_lookup[e]);
       end
     end
   endtask
@@ -2020,6 +2081,446 @@
     check_counters();
   endtask
 
+  // forced misses
+  // LOOKUP bit 0 makes every lookup at the engine's shard a miss. Writes
+  // below set random upper bits, which the register drops.
+  task automatic write_lookup(bit [3:0] engines, bit value);
+    bit [47:0] packets [$];
+    bit [47:0] replies [$];
+    for (int e = 0; e < 4; e++) begin
+      if (engines[e]) packets.push_back(packet(OP_WRITE, 0, e + 1, REG_LOOKUP, (rng.next() & 32'hFFFF_FFFE) | 32'(value)));
+    end
+    ring_burst(packets, replies);
+    foreach (packets[p]) check_reply(packets[p], replies[p], 1, packets[p][47:16], 1);
+  endtask
+
+  // one job whose lookup is the only one in flight
+  task automatic lone_job(byte unsigned data [$]);
+    job_record job = new_job(rng.range(0, 3), data);
+    tid_jobs[job.tid].push_back(job);
+    for (int cycle = 0; cycle < 3000 && job.state != JOB_DONE; cycle++) @(posedge core_clk);
+    if (job.state != JOB_DONE) fail($sformatf("job %0d of %0d bytes not done alone in 3,000 cycles", job.id, data.size()));
+  endtask
+
+  function automatic void home_content(bit [9:0] home, int length, ref byte unsigned data [$]);
+    bit [255:0] digest;
+    do begin
+      data.delete();
+      random_bytes(length, data);
+      digest = sha256_ref::digest(data, 0, length);
+    end while (digest[255:246] != home);
+  endfunction
+
+  function automatic bit [255:0] digest_of(byte unsigned data [$]);
+    return sha256_ref::digest(data, 0, data.size());
+  endfunction
+
+  task automatic test_forced();
+    byte unsigned fill [$][$];
+    byte unsigned other [$];
+    byte unsigned young [$][$];
+    byte unsigned filler [$];
+    byte unsigned data [$];
+    int forced_order [$] = '{2, 0, 3, 2};
+    bit [255:0] digest;
+    int shard;
+    int set_index;
+    int literals_before;
+    int hits_before;
+    int forced_before;
+    int needed;
+    bit [31:0] old_seed;
+    bit [31:0] old_mask;
+    int old_normal;
+    bit [31:0] old_mask2;
+
+    if (!brought_up) bring_up();
+    ingress_run = 1;
+    write_lookup(4'hF, 0);
+
+    // one set filled with four contents, one content of the next shard
+    same_set_contents(4, 40, fill);
+    digest = digest_of(fill[0]);
+    shard = digest[255:254];
+    shard_content((shard + 1) % 4, 40, other);
+    foreach (fill[i]) lone_job(fill[i]);
+    lone_job(other);
+
+    // mode on at that shard: each stored content leaves as a new literal
+    write_lookup(4'(1 << shard), 1);
+    ring_cycles(CONFIG_BOUND + 2);
+    foreach (fill[i]) if (!sb.index.would_hit(digest_of(fill[i]))) fail("forced: the full set lost a content");
+    literals_before = sb.literals;
+    hits_before = sb.hits;
+    forced_before = sb.forced;
+    foreach (forced_order[i]) lone_job(fill[forced_order[i]]);
+    lone_job(other);
+    if (sb.literals - literals_before != 4 || sb.forced - forced_before != 4 || sb.hits - hits_before != 1) begin
+      fail($sformatf("forced: %0d literals (%0d forced) and %0d hits, expected 4 (4) and 1", sb.literals - literals_before,
+                     sb.forced - forced_before, sb.hits - hits_before));
+    end
+
+    // mode off: every content of the set hits its rewritten way
+    write_lookup(4'(1 << shard), 0);
+    ring_cycles(CONFIG_BOUND + 2);
+    hits_before = sb.hits;
+    foreach (fill[i]) lone_job(fill[i]);
+    if (sb.hits - hits_before != 4) fail($sformatf("forced: %0d hits after the mode, expected 4", sb.hits - hits_before));
+
+    // A scrub while forced. The set that the shard scrubs next holds two
+    // young entries, and forced lookups of one other content bring
+    // N[11:0] back to 0. With both masks at 0 every chunk of a job that
+    // repeats a 128-byte block is that block.
+    set_index = sb.index.scrub_set[shard];
+    for (int i = 0; i < 2; i++) begin
+      home_content({2'(shard), 8'(set_index)}, 40, data);
+      young.push_back(data);
+      lone_job(data);
+    end
+    do begin
+      shard_content(shard, MIN_CHUNK, filler);
+      digest = digest_of(filler);
+    end while (digest[253:246] == 8'(set_index));
+    old_seed = core_seed;
+    old_mask = core_mask;
+    old_normal = core_normal;
+    old_mask2 = core_mask2;
+    configure(core_seed, 32'h0000_0000);
+    configure_normal(NORMAL_DEFAULT, 32'h0000_0000);
+    write_lookup(4'(1 << shard), 1);
+    ring_cycles(CONFIG_BOUND + 2);
+    needed = 4096 - int'(sb.index.allocations[shard][11:0]);
+    for (int left = needed; left > 0; left -= 256) begin
+      data.delete();
+      for (int c = 0; c < left && c < 256; c++) foreach (filler[i]) data.push_back(filler[i]);
+      queue_job(rng.range(0, 3), data);
+    end
+    wait_idle();
+    configure(old_seed, old_mask);
+    configure_normal(old_normal, old_mask2);
+    if (sb.index.scrub_set[shard] != 8'(set_index + 1)) fail($sformatf("forced: set %0d of shard %0d not scrubbed", set_index, shard));
+    write_lookup(4'(1 << shard), 0);
+    ring_cycles(CONFIG_BOUND + 2);
+    hits_before = sb.hits;
+    foreach (young[i]) lone_job(young[i]);
+    if (sb.hits - hits_before != 2) fail($sformatf("forced: %0d of 2 young entries hit after the scrub", sb.hits - hits_before));
+    check_counters();
+    $display("forced: shard %0d, %0d forced lookups to the scrub of set %0d", shard, needed, set_index);
+  endtask
+
+  // entering and leaving the mode in mid-traffic, egress stalled across each write
+  task automatic test_forced_traffic();
+    int forced_before;
+    int hits_before;
+    int late = 0;
+    bit [3:0] engines;
+    int write_shard [$];
+    real write_from [$];
+    real write_by [$];
+
+    if (!brought_up) bring_up();
+    configure(rng.next(), 32'hFE00_0000);
+    ingress_run = 1;
+    egress_ready_percent = 50;
+    egress_stall_percent = 5;
+    ingress_idle_percent = 10;
+    forced_before = sb.forced;
+    sb.notes.delete();
+    sb.keep_notes = 1;
+    queue_random_jobs(50, 4000, 60);
+
+    for (int step = 0; step < 6; step++) begin
+      core_cycles(rng.range(500, 1200));
+      egress_stall_left = rng.range(300, 600);
+      engines = (step % 2 == 0) ? 4'(rng.range(1, 15)) : 4'hF;
+      write_lookup(engines, step % 2 == 0);
+      for (int e = 0; e < 4; e++) begin
+        if (engines[e] && step % 2 == 0) begin
+          write_shard.push_back(e);
+          write_from.push_back(lookup_from[e]);
+          write_by.push_back(lookup_by[e]);
+        end
+      end
+    end
+    egress_ready_percent = 80;
+    egress_stall_percent = 0;
+    wait_idle();
+
+    // references that left after the mode took effect at their shard
+    foreach (sb.notes[n]) begin
+      foreach (write_shard[w]) begin
+        if (!sb.notes[n].forced && sb.notes[n].shard == write_shard[w] && sb.notes[n].latest > write_by[w]
+            && sb.notes[n].earliest < write_from[w]) late++;
+      end
+    end
+    sb.keep_notes = 0;
+    $display("forced traffic: %0d forced lookups, %0d inside a write's window, %0d references left after the mode took effect",
+             sb.forced - forced_before, sb.either, late);
+    if (sb.forced == forced_before) fail("forced traffic: no lookup was forced");
+    if (late == 0) fail("forced traffic: no reference served before a write left after it");
+
+    // stored contents hit again once the mode is off
+    hits_before = sb.hits;
+    queue_random_jobs(20, 3000, 80);
+    wait_idle();
+    if (sb.hits == hits_before) fail("forced traffic: no hit after the mode ended");
+    check_counters();
+  endtask
+
+  // A write racing lookups. Each lookup here is alone, so by the latency
+  // limit of 18 cycles it starts at most LONE_CYCLES before the monitor sees
+  // its descriptor, which is one edge late. Lookups shown before the write
+  // must use the old value and those starting after the bound the new one.
+  localparam int LONE_CYCLES = 19;
+
+  task automatic test_lookup_race();
+    byte unsigned contents [4][$][$];
+    byte unsigned data [$];
+    byte unsigned long_job [$];
+    job_record job;
+    real latency = 0.0;
+    real launch;
+    real target;
+    int e;
+    int first_note;
+    int before_near = 0;
+    int after_near = 0;
+    int undecided = 0;
+    int old_seen = 0;
+    int new_seen = 0;
+    real last_old = -1.0e9;
+    real first_new = 1.0e9;
+    real near;
+
+    if (!brought_up) bring_up();
+    ingress_run = 1;
+    wait_idle();
+    configure(rng.next(), MASK_DEFAULT);
+    ingress_idle_percent = 0;
+    egress_ready_percent = 100;
+    egress_stall_percent = 0;
+    write_lookup(4'hF, 0);
+    ring_cycles(CONFIG_BOUND + 2);
+
+    // stored one-block contents of every shard, and the time each takes alone
+    for (int s = 0; s < 4; s++) begin
+      for (int k = 0; k < 4; k++) begin
+        shard_content(s, rng.range(8, 30), data);
+        contents[s].push_back(data);
+        launch = $realtime;
+        lone_job(data);
+        latency = (latency == 0.0 || $realtime - launch < latency) ? $realtime - launch : latency;
+      end
+    end
+
+    // Each trial toggles one engine. Job A is timed to show just before the
+    // write takes effect, or in every third trial anywhere up to the bound,
+    // and job B to start just after the bound. Byte 5 of a write goes out
+    // on the sixth falling edge, and node e + 1 takes it e + 1.5 cycles later.
+    sb.lone_window = LONE_CYCLES * core_period;
+    sb.keep_notes = 1;
+    near = 4 * ring_period;
+    for (int trial = 0; trial < 24; trial++) begin
+      e = trial % 4;
+      first_note = sb.notes.size();
+      if (trial % 3 == 2) begin
+        @(negedge ring_clk);
+        target = $realtime + (7.5 + e) * ring_period + rng.range(0, CONFIG_BOUND * 8) * ring_period / 8 - latency;
+        fork
+          write_lookup(4'(1 << e), !reg_lookup[e]);
+          begin
+            while ($realtime < target) @(posedge core_clk);
+            lone_job(contents[e][rng.range(0, 3)]);
+          end
+        join
+      end else begin
+        target = $realtime + latency + rng.range(8, 20) * core_period - (7.5 + e) * ring_period;
+        fork
+          lone_job(contents[e][rng.range(0, 3)]);
+          begin
+            while ($realtime < target) @(posedge core_clk);
+            write_lookup(4'(1 << e), !reg_lookup[e]);
+          end
+        join
+      end
+      target = lookup_by[e] + sb.lone_window + rng.range(-1, 5) * core_period - latency;
+      while ($realtime < target) @(posedge core_clk);
+      lone_job(contents[e][rng.range(0, 3)]);
+      lone_job(contents[(e + 1) % 4][rng.range(0, 3)]);
+
+      for (int n = first_note; n < sb.notes.size(); n++) begin
+        if (sb.notes[n].shard != e) continue;
+        if (sb.notes[n].either) undecided++;
+        else if (sb.notes[n].forced == reg_lookup[e]) new_seen++;
+        else old_seen++;
+        if (!sb.notes[n].either && sb.notes[n].latest < lookup_from[e] && sb.notes[n].latest >= lookup_from[e] - near) before_near++;
+        if (!sb.notes[n].either && sb.notes[n].earliest > lookup_by[e] && sb.notes[n].earliest <= lookup_by[e] + near) after_near++;
+        if (sb.notes[n].forced == reg_lookup[e] && sb.notes[n].latest - lookup_from[e] < first_new) begin
+          first_new = sb.notes[n].latest - lookup_from[e];
+        end
+        if (sb.notes[n].forced != reg_lookup[e] && sb.notes[n].earliest - lookup_from[e] > last_old) begin
+          last_old = sb.notes[n].earliest - lookup_from[e];
+        end
+      end
+    end
+    sb.lone_window = 0;
+    $display("lookup race: alone %0.1f ns, %0d lookups on the old value, %0d on the new, %0d in between",
+             latency, old_seen, new_seen, undecided);
+    $display("lookup race: %0d shown up to %0.0f ns before a write, %0d started up to %0.0f ns after the bound",
+             before_near, near, after_near, near);
+    $display("lookup race: old value started up to %0.1f ns after a write, new value shown from %0.1f ns, bound %0.1f ns",
+             last_old, first_new, (CONFIG_BOUND + 1) * ring_period);
+    if (before_near < 4 || after_near < 4) fail("lookup race: too few lookups next to the write and the bound");
+
+    // A long job across a write: its chunks take the value at their own
+    // lookups, not at its first word.
+    write_lookup(4'hF, 0);
+    for (int c = 0; c < 40; c++) crafted_chunk(rng.range(200, 400), long_job);
+    queue_job(0, long_job);
+    wait_idle();
+    first_note = sb.notes.size();
+    job = new_job(0, long_job);
+    tid_jobs[0].push_back(job);
+    while (job.sent_bytes < long_job.size() / 2) @(posedge core_clk);
+    write_lookup(4'hF, 1);
+    wait_idle();
+    old_seen = 0;
+    new_seen = 0;
+    for (int n = first_note; n < sb.notes.size(); n++) begin
+      if (!sb.notes[n].either && sb.notes[n].forced) new_seen++;
+      if (!sb.notes[n].either && !sb.notes[n].forced) old_seen++;
+    end
+    sb.keep_notes = 0;
+    if (old_seen == 0 || new_seen == 0) fail($sformatf("lookup race: long job had %0d hits and %0d forced lookups", old_seen, new_seen));
+    write_lookup(4'hF, 0);
+    check_counters();
+  endtask
+
+  // LOOKUP across resets
+  // The first packet after a reset writes LOOKUP of some engines, then
+  // every engine's is read.
+  task automatic lookup_first_access(bit [3:0] engines, bit value);
+    bit [47:0] packets [$];
+    bit [47:0] replies [$];
+    int writes;
+    for (int e = 0; e < 4; e++) begin
+      if (engines[e]) packets.push_back(packet(OP_WRITE, 0, e + 1, REG_LOOKUP, (rng.next() & 32'hFFFF_FFFE) | 32'(value)));
+    end
+    writes = packets.size();
+    for (int e = 0; e < 4; e++) packets.push_back(packet(OP_READ, 0, e + 1, REG_LOOKUP, rng.next()));
+    ring_burst(packets, replies);
+    for (int p = 0; p < writes; p++) check_reply(packets[p], replies[p], 1, packets[p][47:16], 1);
+    for (int e = 0; e < 4; e++) check_reply(packets[writes + e], replies[writes + e], 1, {31'd0, reg_lookup[e]}, 1);
+  endtask
+
+  // one short content of each given shard on every stream, so the index
+  // holds it from the first job on and the others show the mode
+  function automatic void repeated_jobs(bit [3:0] shards);
+    byte unsigned data [$];
+    for (int s = 0; s < 4; s++) begin
+      if (!shards[s]) continue;
+      shard_content(s, rng.range(8, 30), data);
+      for (int j = 0; j < 8; j++) queue_job(j % 4, data);
+    end
+  endfunction
+
+  task automatic test_lookup_resets();
+    bit [31:0] defaults_seed [4] = '{SEED_DEFAULT, SEED_DEFAULT, SEED_DEFAULT, SEED_DEFAULT};
+    bit [31:0] defaults_mask [4] = '{MASK_DEFAULT, MASK_DEFAULT, MASK_DEFAULT, MASK_DEFAULT};
+    bit [31:0] upper [4] = '{32'hFFFF_FFFE, 32'h8000_0000, 32'hFFFF_FFFF, 32'h0000_0003};
+    int hits_before;
+    int forced_before;
+
+    if (!brought_up) bring_up();
+    ingress_run = 1;
+    egress_ready_percent = 80;
+    // Every write after a ring reset sends the default SEED, MASK, NORMAL
+    // and MASK2 to the core, so this test runs on the defaults.
+    wait_idle();
+    configure(SEED_DEFAULT, MASK_DEFAULT);
+    configure_normal(NORMAL_DEFAULT, MASK2_DEFAULT);
+    enable_ingress();
+
+    // bits 31:1 read 0
+    for (int e = 0; e < 4; e++) begin
+      ring_write(e + 1, REG_LOOKUP, upper[e]);
+      ring_expect(e + 1, REG_LOOKUP, upper[e] & 32'h1);
+    end
+    write_lookup(4'hF, 1);
+
+    // ring reset in mid-traffic, LOOKUP written first: no hit follows
+    queue_random_jobs(30, 4000, 70);
+    core_cycles(rng.range(1500, 2500));
+    hits_before = sb.hits;
+    forced_before = sb.forced;
+    set_ring_reset(1'b0);
+    ring_cycles(8);
+    set_ring_reset(1'b1);
+    ring_cycles(2);
+    lookup_first_access(4'hF, 1);
+    wait_idle();
+    if (sb.hits != hits_before) fail($sformatf("lookup resets: %0d hits with the mode kept", sb.hits - hits_before));
+    if (sb.forced == forced_before) fail("lookup resets: no lookup was forced after the ring reset");
+    expect_registers(defaults_seed, defaults_mask, 0);
+    enable_ingress();
+
+    // the other order: a SEED write first sends LOOKUP at 0 until the mode is written again
+    queue_random_jobs(30, 4000, 70);
+    core_cycles(rng.range(1000, 2000));
+    set_ring_reset(1'b0);
+    ring_cycles(8);
+    set_ring_reset(1'b1);
+    ring_cycles(2);
+    hits_before = sb.hits;
+    ring_expect(1, REG_LOOKUP, 0);
+    configure(SEED_DEFAULT, MASK_DEFAULT);
+    core_cycles(rng.range(800, 1500));
+    write_lookup(4'hF, 1);
+    wait_idle();
+    $display("lookup resets: %0d hits between the ring reset and the LOOKUP write", sb.hits - hits_before);
+    if (sb.hits == hits_before) fail("lookup resets: no hit while the SEED write had sent LOOKUP at 0");
+    enable_ingress();
+    check_counters();
+
+    // core reset alone in mid-traffic, LOOKUP at 0 on engines 2 and 3 as it ends
+    queue_random_jobs(20, 4000, 70);
+    core_cycles(rng.range(500, 1500));
+    pulse_core_reset(16);
+    lookup_first_access(4'b1100, 0);
+    wait_core_ready();
+    repeated_jobs(4'b0011);
+    queue_random_jobs(30, 3000, 80);
+    enable_ingress();
+    wait_idle();
+    if (sb.forced == 0 || sb.hits == 0) fail($sformatf("lookup resets: %0d forced and %0d hits after the core reset", sb.forced, sb.hits));
+    expect_registers(defaults_seed, defaults_mask, 1);
+    check_counters();
+
+    // both resets: LOOKUP at 0 in the ring and the core, then on at engine 0
+    queue_random_jobs(20, 4000, 70);
+    core_cycles(rng.range(500, 1500));
+    fork
+      pulse_core_reset(16);
+      begin
+        set_ring_reset(1'b0);
+        ring_cycles(8);
+        set_ring_reset(1'b1);
+      end
+    join
+    ring_cycles(2);
+    lookup_first_access(4'b0001, 1);
+    wait_core_ready();
+    use_config(SEED_DEFAULT, MASK_DEFAULT, NORMAL_DEFAULT, MASK2_DEFAULT);
+    repeated_jobs(4'b0001);
+    queue_random_jobs(30, 3000, 80);
+    enable_ingress();
+    wait_idle();
+    expect_registers(defaults_seed, defaults_mask, 1);
+    if (sb.forced == 0 || sb.hits == 0) fail($sformatf("lookup resets: %0d forced and %0d hits after both resets", sb.forced, sb.hits));
+    write_lookup(4'hF, 0);
+    check_counters();
+  endtask
+
   // the model's directed case
   logic [63:0]  case_jobs [0:16383];
   logic [255:0] case_expect [0:2047];
@@ -2066,7 +2567,7 @@
     // the bench's own model against the file, in job and offset order
     foreach (jobs[j]) begin
       foreach (jobs[j].chunks[c]) begin
-        canonical.lookup(jobs[j].chunks[c].digest, hit, ref_id);
+        canonical.lookup(jobs[j].chunks[c].digest, 0, hit, ref_id);
         descriptor = {58'd0, ref_id, jobs[j].chunks[c].is_final, hit, 12'(jobs[j].chunks[c].length),
                       16'(jobs[j].chunks[c].offset), 16'(jobs[j].id)};
         if (position >= expect_count || case_expect[1 + 2 * position] !== jobs[j].chunks[c].digest
@@ -2118,6 +2619,8 @@
       reg_mask[e] = MASK_DEFAULT;
       reg_normal[e] = NORMAL_DEFAULT;
       reg_mask2[e] = MASK2_DEFAULT;
+      reg_lookup[e] = 0;
+      lookup_by[e] = 0.0;
       cores[e] = 8;
     end
     ring_phase = rng.range(1, 4999) / 1000.0;
@@ -2188,6 +2691,10 @@
       "staging": test_staging();
       "timing": test_timing();
       "normal": test_normal();
+      "forced": test_forced();
+      "forced_traffic": test_forced_traffic();
+      "lookup_race": test_lookup_race();
+      "lookup_resets": test_lookup_resets();
       default: fail({"unknown test ", tests[t]});
     endcase
 
diff -ruN a/tb/index_ref.svh b/tb/index_ref.svh
--- a/tb/index_ref.svh
+++ b/tb/index_ref.svh
@@ -8,8 +8,16 @@
   bit [21:0]  allocations [4];
   bit [7:0]   scrub_set [4];
 
+  // force_miss of each shard: the value held first, then each write that
+  // changes it, with the time from which the core can use the new value and
+  // the time by which it must
+  bit         mode_value [4][$];
+  real        mode_from [4][$];
+  real        mode_by [4][$];
+
   function new();
     clear();
+    for (int s = 0; s < 4; s++) settle_mode(s, 0);
   endfunction
 
   function void clear();
@@ -39,14 +47,57 @@
     rank[s][set_index][chosen] = 0;
   endfunction
 
-  function void lookup(bit [255:0] digest, output bit hit, output bit [23:0] ref_id);
+  // the core holds this value from now on
+  function void settle_mode(int s, bit value);
+    mode_value[s].delete();
+    mode_from[s].delete();
+    mode_by[s].delete();
+    mode_value[s].push_back(value);
+    mode_from[s].push_back(0.0);
+    mode_by[s].push_back(0.0);
+  endfunction
+
+  function void write_mode(int s, bit value, real from, real by);
+    if (value == mode_value[s][mode_value[s].size() - 1]) return;
+    mode_value[s].push_back(value);
+    mode_from[s].push_back(from);
+    mode_by[s].push_back(by);
+  endfunction
+
+  // values that a lookup started between the two times can have used
+  function void modes_between(int s, real earliest, real latest, output bit can_off, output bit can_on);
+    int first = 0;
+    int last = 0;
+    for (int k = 1; k < mode_value[s].size(); k++) begin
+      if (mode_by[s][k] < earliest) first = k;
+      if (mode_from[s][k] <= latest) last = k;
+    end
+    can_off = 0;
+    can_on = 0;
+    for (int k = first; k <= last; k++) begin
+      if (mode_value[s][k]) can_on = 1;
+      else can_off = 1;
+    end
+  endfunction
+
+  function bit would_hit(bit [255:0] digest);
+    int s = digest[255:254];
+    int set_index = digest[253:246];
+    for (int w = 0; w < 4; w++) begin
+      if (valid[s][set_index][w] && tag[s][set_index][w] == digest[245:150] && age(s, set_index, w) < AGE_LIMIT) return 1;
+    end
+    return 0;
+  endfunction
+
+  // With force_miss set a lookup is a miss whatever the ages.
+  function void lookup(bit [255:0] digest, bit force_miss, output bit hit, output bit [23:0] ref_id);
     int s = digest[255:254];
     int set_index = digest[253:246];
     bit [95:0] key = digest[245:150];
     int victim = -1;
 
     for (int w = 0; w < 4; w++) begin
-      if (valid[s][set_index][w] && tag[s][set_index][w] == key && age(s, set_index, w) < AGE_LIMIT) begin
+      if (!force_miss && valid[s][set_index][w] && tag[s][set_index][w] == key && age(s, set_index, w) < AGE_LIMIT) begin
         touch(s, set_index, w);
         hit = 1;
         ref_id = {2'(s), count[s][set_index][w]};
diff -ruN a/tb/job_record.svh b/tb/job_record.svh
--- a/tb/job_record.svh
+++ b/tb/job_record.svh
@@ -13,6 +13,7 @@
   bit          seen[$];
   int          seen_count;
   int          sent_bytes;
+  real         chunk_taken[$];
   longint      last_beat_cycle;
   job_state_t  state;
 
@@ -35,6 +36,15 @@
       seen.push_back(0);
     end
     seen_count = 0;
+    chunk_taken.delete();
+  endfunction
+
+  // time at which the ingress took the last byte of each chunk
+  function void note_sent(real now);
+    while (chunk_taken.size() < chunks.size()
+           && chunks[chunk_taken.size()].offset + chunks[chunk_taken.size()].length <= sent_bytes) begin
+      chunk_taken.push_back(now);
+    end
   endfunction
 
 endclass
diff -ruN a/tb/scoreboard.svh b/tb/scoreboard.svh
--- a/tb/scoreboard.svh
+++ b/tb/scoreboard.svh
@@ -10,6 +10,12 @@
   int        lost_jobs;
   int        done_jobs;
   int        open_count;
+  int        forced;
+  int        either;
+  real       lone_window;
+  bit        keep_notes;
+  lookup_note_t notes [$];
+  bit        held [bit [23:0]];
 
   function new();
     index = new();
@@ -27,7 +33,10 @@
     open_count++;
   endfunction
 
-  function void check(bit [127:0] word, longint cycle);
+  // A lookup starts after the ingress took the chunk's last byte and before
+  // its descriptor is shown. With lone_window set, only one lookup is in
+  // flight, so it also starts at most that long before it is shown.
+  function void check(bit [127:0] word, longint cycle, real shown);
     int unsigned job_id = word[15:0];
     int offset = word[31:16];
     int length = word[43:32];
@@ -36,6 +45,12 @@
     bit [23:0] ref_id = word[69:46];
     bit expect_hit;
     bit [23:0] expect_ref;
+    real earliest;
+    bit can_off;
+    bit can_on;
+    bit stored;
+    bit force_miss;
+    lookup_note_t note;
     job_record job;
     chunk_t item;
     int i;
@@ -69,10 +84,38 @@
       fail($sformatf("%s: length %0d final %0d, expected %0d %0d", where, length, is_final, item.length, item.is_final));
     end
 
-    index.lookup(item.digest, expect_hit, expect_ref);
+    if (i >= job.chunk_taken.size()) begin
+      fail({where, ": descriptor ahead of the chunk's last byte"});
+      return;
+    end
+
+    // force_miss at the shard: where either value can apply, the one the
+    // descriptor shows is taken
+    earliest = job.chunk_taken[i];
+    if (lone_window > 0 && shown - lone_window > earliest) earliest = shown - lone_window;
+    index.modes_between(item.digest[255:254], earliest, shown, can_off, can_on);
+    stored = index.would_hit(item.digest);
+    force_miss = (can_off && can_on) ? !hit : can_on;
+
+    index.lookup(item.digest, force_miss, expect_hit, expect_ref);
     if (hit != expect_hit || ref_id != expect_ref) begin
-      fail($sformatf("%s: hit %0d ref %06h, expected hit %0d ref %06h", where, hit, ref_id, expect_hit, expect_ref));
+      fail($sformatf("%s: hit %0d ref %06h, expected hit %0d ref %06h (force_miss %s)", where, hit, ref_id,
+                     expect_hit, expect_ref, (can_off && can_on) ? "either" : can_on ? "1" : "0"));
     end
+    if (stored && force_miss) forced++;
+    if (stored && can_off && can_on) either++;
+    if (keep_notes && stored) begin
+      note.shard = item.digest[255:254];
+      note.earliest = earliest;
+      note.latest = shown;
+      note.forced = force_miss;
+      note.either = can_off && can_on;
+      notes.push_back(note);
+    end
+
+    // the receiver holds every literal
+    if (!hit) held[ref_id] = 1;
+    else if (!held.exists(ref_id)) fail($sformatf("%s: reference %06h to a literal never sent", where, ref_id));
 
     job.seen[i] = 1;
     job.seen_count++;
@@ -96,9 +139,12 @@
       end
     end
     index.clear();
+    held.delete();
     descriptors = 0;
     hits = 0;
     literals = 0;
+    forced = 0;
+    either = 0;
   endfunction
 
   function int open_jobs();
