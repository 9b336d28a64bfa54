diff -ruN a/rtl/boundary_loop.sv b/rtl/boundary_loop.sv
--- a/rtl/boundary_loop.sv	2026-12-24 22:46:45.111906951 +0000
+++ b/rtl/boundary_loop.sv	2026-12-24 22:46:45.122093862 +0000
@@ -1,14 +1,17 @@
 // Chunk boundary decision, a one-cycle loop on the length of the open chunk.
 // Lane k ends the chunk if its mask matched and length >= 127-k, or if
 // length == 2047-k; the first such lane wins and the bytes after it start
-// the next chunk. Thresholds are constants so the loop stays a compare,
-// a priority select and a small add.
+// the next chunk. The lane takes the second mask's match once
+// length >= threshold[k], a registered value, so the loop stays a compare,
+// a select, a priority select and a small add.
 module boundary_loop (
   input  logic       clk,
   input  logic       rst,
   input  logic       in_valid,
   input  logic       in_last,
   input  logic [7:0] match,
+  input  logic [7:0] match2,
+  input  logic [7:0][11:0] threshold,
   input  logic [7:0] lanes,
   output logic       out_valid,
   output logic       out_cut,
@@ -20,13 +23,15 @@
   logic [10:0] length;
   logic [10:0] length_next;
   logic [7:0]  fire;
+  logic [7:0]  past_normal;
   logic        cut;
   logic [2:0]  lane;
 
   // lane tests
   always_comb begin
     for (int k = 0; k < 8; k++) begin
-      fire[k] = (match[k] && (length >= 11'(127 - k)))
+      past_normal[k] = {1'b0, length} >= threshold[k];
+      fire[k] = ((past_normal[k] ? match2[k] : match[k]) && (length >= 11'(127 - k)))
              || (lanes[k] && (length == 11'(2047 - k)));
     end
   end
diff -ruN a/rtl/chunker.sv b/rtl/chunker.sv
--- a/rtl/chunker.sv	2026-12-24 22:46:45.112013651 +0000
+++ b/rtl/chunker.sv	2026-12-24 22:46:45.122446373 +0000
@@ -1,16 +1,20 @@
 // Content-defined chunker. Each word taken from the stream addresses the
 // eight gear tables with its bytes, the lane hashes are tested against the
-// job's mask, and a one-cycle loop on the chunk length marks at most one
+// job's two masks, and a one-cycle loop on the chunk length marks at most one
 // chunk end per beat besides the job end. Words wait in the beat queue for
 // their marks; the stream is only taken while the queue has room for every
 // word in flight, so nothing behind the queue stalls.
-module chunker (
+module chunker
+  import dedup_pkg::*;
+(
   input  logic        clk,
   input  logic        rst,
   input  logic        scan_en,
   input  logic        cfg_ready,
   input  logic [31:0] cfg_seed,
   input  logic [31:0] cfg_mask,
+  input  logic [11:0] cfg_normal,
+  input  logic [31:0] cfg_mask2,
   input  logic        strm_valid,
   output logic        strm_ready,
   input  logic [63:0] strm_data,
@@ -82,6 +86,8 @@
 
   logic [7:0][31:0] gear;
   logic [7:0]       match;
+  logic [7:0]       match2;
+  logic [7:0][11:0] normal_threshold;
   logic             cut_valid;
   logic             cut;
   logic [2:0]       cut_lane;
@@ -260,9 +266,25 @@
     .sum_first  (sum_first),
     .sum_lanes  (sum_lanes),
     .cfg_mask   (cfg_mask),
-    .match      (match)
+    .cfg_mask2  (cfg_mask2),
+    .match      (match),
+    .match2     (match2)
   );
 
+  // Per-lane thresholds of the normal size, taken with the masks at a
+  // job's first word and registered so that the loop only compares.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      for (int k = 0; k < 8; k++) begin
+        normal_threshold[k] <= NORMAL_DEFAULT - 12'(k);
+      end
+    end else if (sum_valid && sum_first) begin
+      for (int k = 0; k < 8; k++) begin
+        normal_threshold[k] <= (cfg_normal >= 12'(k)) ? cfg_normal - 12'(k) : 12'd0;
+      end
+    end
+  end
+
   // boundary decision
   boundary_loop u_boundary (
     .clk       (clk),
@@ -270,6 +292,8 @@
     .in_valid  (mark_valid),
     .in_last   (mark_last),
     .match     (match),
+    .match2    (match2),
+    .threshold (normal_threshold),
     .lanes     (mark_lanes),
     .out_valid (cut_valid),
     .out_cut   (cut),
diff -ruN a/rtl/dedup_engine.sv b/rtl/dedup_engine.sv
--- a/rtl/dedup_engine.sv	2026-12-24 22:46:45.112391990 +0000
+++ b/rtl/dedup_engine.sv	2026-12-24 22:46:45.122718203 +0000
@@ -68,6 +68,8 @@
   logic        cfg_ready;
   logic [31:0] cfg_seed;
   logic [31:0] cfg_mask;
+  logic [11:0] cfg_normal;
+  logic [31:0] cfg_mask2;
 
   logic        beat_valid;
   logic        beat_ready;
@@ -139,6 +141,8 @@
     .cfg_ready      (cfg_ready),
     .cfg_seed       (cfg_seed),
     .cfg_mask       (cfg_mask),
+    .cfg_normal     (cfg_normal),
+    .cfg_mask2      (cfg_mask2),
     .count_chunk    (count_chunk),
     .count_hit      (count_hit),
     .count_bytes    (bytes_taken)
@@ -152,6 +156,8 @@
     .cfg_ready     (cfg_ready),
     .cfg_seed      (cfg_seed),
     .cfg_mask      (cfg_mask),
+    .cfg_normal    (cfg_normal),
+    .cfg_mask2     (cfg_mask2),
     .strm_valid    (strm_valid),
     .strm_ready    (strm_ready),
     .strm_data     (strm_data),
diff -ruN a/rtl/dedup_pkg.sv b/rtl/dedup_pkg.sv
--- a/rtl/dedup_pkg.sv	2026-12-24 22:46:45.112467171 +0000
+++ b/rtl/dedup_pkg.sv	2026-12-24 22:46:45.122989602 +0000
@@ -42,7 +42,7 @@
   localparam logic [7:0] TOP_REG_JOBS        = 8'h03;
   localparam logic [7:0] TOP_REG_DESCRIPTORS = 8'h04;
 
-  // engine node registers; 0x07 and 0x08 are kept spare
+  // engine node registers
   localparam logic [7:0] ENG_REG_ID     = 8'h00;
   localparam logic [7:0] ENG_REG_STATUS = 8'h01;
   localparam logic [7:0] ENG_REG_SEED   = 8'h02;
@@ -50,11 +50,15 @@
   localparam logic [7:0] ENG_REG_CHUNKS = 8'h04;
   localparam logic [7:0] ENG_REG_HITS   = 8'h05;
   localparam logic [7:0] ENG_REG_BYTES  = 8'h06;
+  localparam logic [7:0] ENG_REG_NORMAL = 8'h07;
+  localparam logic [7:0] ENG_REG_MASK2  = 8'h08;
 
   localparam logic [31:0] TOP_ID_VALUE    = 32'h4A44_5400;
   localparam logic [31:0] ENG_ID_VALUE    = 32'h4A44_4500;
   localparam logic [31:0] SEED_DEFAULT    = 32'h243F_6A88;
   localparam logic [31:0] MASK_DEFAULT    = 32'hFF80_0000;
+  localparam logic [11:0] NORMAL_DEFAULT  = 12'h800;
+  localparam logic [31:0] MASK2_DEFAULT   = 32'hFE00_0000;
   localparam logic [31:0] GEAR_ZERO_START = 32'h9E37_79B9;
 
 endpackage
diff -ruN a/rtl/engine_ring_node.sv b/rtl/engine_ring_node.sv
--- a/rtl/engine_ring_node.sv	2026-12-24 22:46:45.112773586 +0000
+++ b/rtl/engine_ring_node.sv	2026-12-24 22:46:45.286904785 +0000
@@ -1,5 +1,5 @@
 // Ring node of one engine. It holds the engine's registers in the ring
-// domain, sends SEED and MASK to the core through a configuration link
+// domain, sends SEED, MASK, NORMAL and MASK2 to the core through a configuration link
 // after every write and every core reset, and shows the core's CHUNKS,
 // HITS and BYTES counters through a snapshot link.
 module engine_ring_node
@@ -21,6 +21,8 @@
   output logic        cfg_ready,
   output logic [31:0] cfg_seed,
   output logic [31:0] cfg_mask,
+  output logic [11:0] cfg_normal,
+  output logic [31:0] cfg_mask2,
 
   input  logic        count_chunk,
   input  logic        count_hit,
@@ -36,6 +38,9 @@
 
   logic [31:0] seed;
   logic [31:0] mask;
+  logic [11:0] normal;
+  logic [31:0] mask2;
+  logic [1:0]  engine_id_ring;
   logic        core_ready;
 
   logic        chunk_event;
@@ -52,7 +57,7 @@
   ring_port u_port (
     .clk          (ring_clk),
     .rst          (ring_rst),
-    .node         ({1'b0, engine_id} + 3'd1),
+    .node         ({1'b0, engine_id_ring} + 3'd1),
     .in_valid     (ring_in_valid),
     .in_data      (ring_in_data),
     .out_valid    (ring_out_valid),
@@ -63,11 +68,20 @@
     .write_data   (write_data)
   );
 
+  // The node number and ID reads take engine_id through a ring-domain
+  // register: the port is timed on core_clk, and its path through the
+  // node match into the wider read mux no longer fits the crossing bound.
+  always_ff @(posedge ring_clk) begin
+    engine_id_ring <= engine_id;
+  end
+
   // registers
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
-      seed <= SEED_DEFAULT;
-      mask <= MASK_DEFAULT;
+      seed   <= SEED_DEFAULT;
+      mask   <= MASK_DEFAULT;
+      normal <= NORMAL_DEFAULT;
+      mask2  <= MASK2_DEFAULT;
     end else if (write_strobe) begin
       if (reg_address == ENG_REG_SEED) begin
         seed <= write_data;
@@ -75,36 +89,44 @@
       if (reg_address == ENG_REG_MASK) begin
         mask <= write_data;
       end
+      if (reg_address == ENG_REG_NORMAL) begin
+        normal <= write_data[11:0];
+      end
+      if (reg_address == ENG_REG_MASK2) begin
+        mask2 <= write_data;
+      end
     end
   end
 
   always_comb begin
     case (reg_address)
-      ENG_REG_ID:     read_data = ENG_ID_VALUE | {30'd0, engine_id};
+      ENG_REG_ID:     read_data = ENG_ID_VALUE | {30'd0, engine_id_ring};
       ENG_REG_STATUS: read_data = {20'd0, CORES_FIELD, 7'd0, core_ready};
       ENG_REG_SEED:   read_data = seed;
       ENG_REG_MASK:   read_data = mask;
       ENG_REG_CHUNKS: read_data = ring_chunks;
       ENG_REG_HITS:   read_data = ring_hits;
       ENG_REG_BYTES:  read_data = ring_bytes;
+      ENG_REG_NORMAL: read_data = {20'd0, normal};
+      ENG_REG_MASK2:  read_data = mask2;
       default:        read_data = '0;
     endcase
   end
 
   // configuration to the core
   config_link #(
-    .WIDTH       (64),
-    .RESET_VALUE ({MASK_DEFAULT, SEED_DEFAULT})
+    .WIDTH       (108),
+    .RESET_VALUE ({NORMAL_DEFAULT, MASK2_DEFAULT, MASK_DEFAULT, SEED_DEFAULT})
   ) u_config_link (
     .ring_clk          (ring_clk),
     .ring_rst          (ring_rst),
-    .ring_value        ({mask, seed}),
+    .ring_value        ({normal, mask2, mask, seed}),
     .ring_changed      (write_strobe),
     .ring_needs_config (),
     .ring_core_ready   (core_ready),
     .core_clk          (core_clk),
     .core_rst          (core_rst),
-    .core_value        ({cfg_mask, cfg_seed}),
+    .core_value        ({cfg_normal, cfg_mask2, cfg_mask, cfg_seed}),
     .core_ready        (cfg_ready)
   );
 
diff -ruN a/rtl/gear_hash.sv b/rtl/gear_hash.sv
--- a/rtl/gear_hash.sv	2026-12-24 22:46:45.112965956 +0000
+++ b/rtl/gear_hash.sv	2026-12-24 22:46:45.123482256 +0000
@@ -13,7 +13,9 @@
   input  logic             sum_first,
   input  logic [7:0]       sum_lanes,
   input  logic [31:0]      cfg_mask,
-  output logic [7:0]       match
+  input  logic [31:0]      cfg_mask2,
+  output logic [7:0]       match,
+  output logic [7:0]       match2
 );
 
   logic             sum_clk;
@@ -25,8 +27,11 @@
   logic [31:0]      hash_next;
   logic [31:0]      mask;
   logic [31:0]      mask_use;
+  logic [31:0]      mask2;
+  logic [31:0]      mask2_use;
   logic [7:0][31:0] lane_hash;
   logic [7:0]       lane_match;
+  logic [7:0]       lane_match2;
 
   // Carry-save step for three words. The sums below are written as explicit
   // compressor trees so that each stage ends in a single carry-propagate add.
@@ -77,12 +82,14 @@
     end
   end
 
-  // mask latched at the first beat
-  assign mask_use = sum_first ? cfg_mask : mask;
+  // masks latched at the first beat
+  assign mask_use  = sum_first ? cfg_mask : mask;
+  assign mask2_use = sum_first ? cfg_mask2 : mask2;
 
   always_ff @(posedge clk) begin
     if (sum_valid && sum_first) begin
-      mask <= cfg_mask;
+      mask  <= cfg_mask;
+      mask2 <= cfg_mask2;
     end
   end
 
@@ -96,15 +103,18 @@
         lane_step    = compress(hash_base << (k + 1), window_sum[k-4] << 4, window_sum[k]);
         lane_hash[k] = lane_step[63:32] + lane_step[31:0];
       end
-      lane_match[k] = ((lane_hash[k] & mask_use) == 32'h0) && sum_lanes[k];
+      lane_match[k]  = ((lane_hash[k] & mask_use) == 32'h0) && sum_lanes[k];
+      lane_match2[k] = ((lane_hash[k] & mask2_use) == 32'h0) && sum_lanes[k];
     end
   end
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      match <= 8'h00;
+      match  <= 8'h00;
+      match2 <= 8'h00;
     end else begin
-      match <= sum_valid ? lane_match : 8'h00;
+      match  <= sum_valid ? lane_match : 8'h00;
+      match2 <= sum_valid ? lane_match2 : 8'h00;
     end
   end
 
