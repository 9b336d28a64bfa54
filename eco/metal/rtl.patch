diff -ruN a/rtl/dedup_engine.sv b/rtl/dedup_engine.sv
--- a/rtl/dedup_engine.sv	2026-12-26 00:25:32.454457280 +0000
+++ b/rtl/dedup_engine.sv	2026-12-26 00:25:38.021578919 +0000
@@ -70,6 +70,7 @@
   logic [31:0] cfg_mask;
   logic [11:0] cfg_normal;
   logic [31:0] cfg_mask2;
+  logic        cfg_force_miss;
 
   logic        beat_valid;
   logic        beat_ready;
@@ -143,6 +144,7 @@
     .cfg_mask       (cfg_mask),
     .cfg_normal     (cfg_normal),
     .cfg_mask2      (cfg_mask2),
+    .cfg_force_miss (cfg_force_miss),
     .count_chunk    (count_chunk),
     .count_hit      (count_hit),
     .count_bytes    (bytes_taken)
@@ -281,6 +283,7 @@
     .clk        (core_clk),
     .rst        (core_rst),
     .shard_id   (engine_id),
+    .force_miss (cfg_force_miss),
     .sreq_valid (sreq_valid),
     .sreq_ready (sreq_ready),
     .sreq_src   (sreq_src),
diff -ruN a/rtl/dedup_pkg.sv b/rtl/dedup_pkg.sv
--- a/rtl/dedup_pkg.sv	2026-12-26 00:25:32.454681911 +0000
+++ b/rtl/dedup_pkg.sv	2026-12-26 00:25:38.018941734 +0000
@@ -52,6 +52,7 @@
   localparam logic [7:0] ENG_REG_BYTES  = 8'h06;
   localparam logic [7:0] ENG_REG_NORMAL = 8'h07;
   localparam logic [7:0] ENG_REG_MASK2  = 8'h08;
+  localparam logic [7:0] ENG_REG_LOOKUP = 8'h09;
 
   localparam logic [31:0] TOP_ID_VALUE    = 32'h4A44_5400;
   localparam logic [31:0] ENG_ID_VALUE    = 32'h4A44_4500;
diff -ruN a/rtl/engine_ring_node.sv b/rtl/engine_ring_node.sv
--- a/rtl/engine_ring_node.sv	2026-12-26 00:25:32.454910890 +0000
+++ b/rtl/engine_ring_node.sv	2026-12-26 00:25:38.020882594 +0000
@@ -1,5 +1,5 @@
 // Ring node of one engine. It holds the engine's registers in the ring
-// domain, sends SEED, MASK, NORMAL and MASK2 to the core through a configuration link
+// domain, sends SEED, MASK, NORMAL, MASK2 and LOOKUP to the core through a configuration link
 // after every write and every core reset, and shows the core's CHUNKS,
 // HITS and BYTES counters through a snapshot link.
 module engine_ring_node
@@ -23,6 +23,7 @@
   output logic [31:0] cfg_mask,
   output logic [11:0] cfg_normal,
   output logic [31:0] cfg_mask2,
+  output logic        cfg_force_miss,
 
   input  logic        count_chunk,
   input  logic        count_hit,
@@ -40,6 +41,7 @@
   logic [31:0] mask;
   logic [11:0] normal;
   logic [31:0] mask2;
+  logic        force_miss;
   logic [1:0]  engine_id_ring;
   logic        core_ready;
 
@@ -98,6 +100,16 @@
     end
   end
 
+  // LOOKUP: bit 0 force_miss, the other bits read 0. It is built from
+  // spare cells on the metal layers, apart from the registers above.
+  always_ff @(posedge ring_clk) begin
+    if (ring_rst) begin
+      force_miss <= 1'b0;
+    end else if (write_strobe && reg_address == ENG_REG_LOOKUP) begin
+      force_miss <= write_data[0];
+    end
+  end
+
   always_comb begin
     case (reg_address)
       ENG_REG_ID:     read_data = ENG_ID_VALUE | {30'd0, engine_id_ring};
@@ -109,24 +121,25 @@
       ENG_REG_BYTES:  read_data = ring_bytes;
       ENG_REG_NORMAL: read_data = {20'd0, normal};
       ENG_REG_MASK2:  read_data = mask2;
+      ENG_REG_LOOKUP: read_data = {31'd0, force_miss};
       default:        read_data = '0;
     endcase
   end
 
   // configuration to the core
   config_link #(
-    .WIDTH       (108),
-    .RESET_VALUE ({NORMAL_DEFAULT, MASK2_DEFAULT, MASK_DEFAULT, SEED_DEFAULT})
+    .WIDTH       (109),
+    .RESET_VALUE ({1'b0, NORMAL_DEFAULT, MASK2_DEFAULT, MASK_DEFAULT, SEED_DEFAULT})
   ) u_config_link (
     .ring_clk          (ring_clk),
     .ring_rst          (ring_rst),
-    .ring_value        ({normal, mask2, mask, seed}),
+    .ring_value        ({force_miss, normal, mask2, mask, seed}),
     .ring_changed      (write_strobe),
     .ring_needs_config (),
     .ring_core_ready   (core_ready),
     .core_clk          (core_clk),
     .core_rst          (core_rst),
-    .core_value        ({cfg_normal, cfg_mask2, cfg_mask, cfg_seed}),
+    .core_value        ({cfg_force_miss, cfg_normal, cfg_mask2, cfg_mask, cfg_seed}),
     .core_ready        (cfg_ready)
   );
 
diff -ruN a/rtl/index_shard.sv b/rtl/index_shard.sv
--- a/rtl/index_shard.sv	2026-12-26 00:25:32.446806344 +0000
+++ b/rtl/index_shard.sv	2026-12-26 00:25:38.021992344 +0000
@@ -12,6 +12,7 @@
   input  logic        clk,
   input  logic        rst,
   input  logic [1:0]  shard_id,
+  input  logic        force_miss,
   input  logic        sreq_valid,
   output logic        sreq_ready,
   input  logic [1:0]  sreq_src,
@@ -125,7 +126,9 @@
 
     any_match   = |match;
     any_invalid = ~&read_valid;
-    hit         = |(match & fresh);
+    // While force_miss is set every lookup is a miss: the victim, count,
+    // reference and N then follow the miss rule.
+    hit         = |(match & fresh) & ~force_miss;
   end
 
   // victim and ranks
