// One dedup engine: chunker, staging, digest pool, lookup slots, index
// shard and ring node. Jobs arrive as 64-bit words, descriptors leave
// after a lookup at the home shard of each digest, which can be in any
// engine. The shard of this engine serves lookups from all four.
module dedup_engine
  import dedup_pkg::*;
#(
  parameter int NUM_CORES = 8
) (
  input  logic                     core_clk,
  input  logic                     ring_clk,
  input  logic                     core_rst_n,
  input  logic                     ring_rst_n,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [ENGINE_CHAINS-1:0] scan_in,
  output logic [ENGINE_CHAINS-1:0] scan_out,
  input  logic [1:0]               engine_id,

  // job stream
  input  logic                     strm_valid,
  output logic                     strm_ready,
  input  logic [63:0]              strm_data,
  input  logic [7:0]               strm_keep,
  input  logic                     strm_last,
  input  logic [15:0]              strm_job,

  // lookups of this engine
  output logic                     lreq_valid,
  input  logic                     lreq_ready,
  output logic [1:0]               lreq_shard,
  output logic [7:0]               lreq_set,
  output logic [95:0]              lreq_tag,
  output logic [3:0]               lreq_slot,
  input  logic                     lrsp_valid,
  input  logic [3:0]               lrsp_slot,
  input  logic                     lrsp_hit,
  input  logic [23:0]              lrsp_ref,

  // lookups at this engine's shard
  input  logic                     sreq_valid,
  output logic                     sreq_ready,
  input  logic [1:0]               sreq_src,
  input  logic [3:0]               sreq_slot,
  input  logic [7:0]               sreq_set,
  input  logic [95:0]              sreq_tag,
  output logic                     srsp_valid,
  output logic [1:0]               srsp_dst,
  output logic [3:0]               srsp_slot,
  output logic                     srsp_hit,
  output logic [23:0]              srsp_ref,

  // descriptors
  output logic                     desc_valid,
  output logic [DESC_W-1:0]        desc_data,
  input  logic                     desc_credit,

  // ring
  input  logic                     ring_in_valid,
  input  logic [7:0]               ring_in_data,
  output logic                     ring_out_valid,
  output logic [7:0]               ring_out_data
);

  logic core_rst;
  logic ring_rst;

  logic        cfg_ready;
  logic [31:0] cfg_seed;
  logic [31:0] cfg_mask;

  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic [3:0]  beat_count;
  logic [15:0] beat_job;
  logic        beat_first;
  logic        beat_cut;
  logic [2:0]  beat_cut_lane;
  logic        beat_last;
  logic [3:0]  bytes_taken;

  logic [NUM_CORES-1:0]        task_valid;
  logic [NUM_CORES-1:0]        core_idle;
  logic [2:0]                  task_bank;
  logic [7:0]                  task_row;
  logic [11:0]                 task_length;
  logic [15:0]                 task_job;
  logic [15:0]                 task_offset;
  logic                        task_final;
  logic [3:0]                  task_record;

  logic [NUM_CORES-1:0]        rd_req;
  logic [NUM_CORES-1:0][2:0]   rd_bank;
  logic [NUM_CORES-1:0][7:0]   rd_row;
  logic [NUM_CORES-1:0]        rd_grant;
  logic [NUM_CORES-1:0]        rd_valid;
  logic [NUM_CORES-1:0][127:0] rd_data;
  logic [NUM_CORES-1:0]        rd_done;
  logic [NUM_CORES-1:0][3:0]   rd_done_record;

  logic [NUM_CORES-1:0]        done_valid;
  logic [NUM_CORES-1:0]        done_ready;
  logic [NUM_CORES-1:0][255:0] done_digest;
  logic [NUM_CORES-1:0][15:0]  done_job;
  logic [NUM_CORES-1:0][15:0]  done_offset;
  logic [NUM_CORES-1:0][11:0]  done_length;
  logic [NUM_CORES-1:0]        done_final;

  logic count_chunk;
  logic count_hit;

  // resets
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst       (core_rst)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst       (ring_rst)
  );

  // ring node and configuration
  engine_ring_node #(
    .NUM_CORES (NUM_CORES)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .engine_id      (engine_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_ready      (cfg_ready),
    .cfg_seed       (cfg_seed),
    .cfg_mask       (cfg_mask),
    .count_chunk    (count_chunk),
    .count_hit      (count_hit),
    .count_bytes    (bytes_taken)
  );

  // chunker
  chunker u_chunker (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .cfg_ready     (cfg_ready),
    .cfg_seed      (cfg_seed),
    .cfg_mask      (cfg_mask),
    .strm_valid    (strm_valid),
    .strm_ready    (strm_ready),
    .strm_data     (strm_data),
    .strm_keep     (strm_keep),
    .strm_last     (strm_last),
    .strm_job      (strm_job),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_count    (beat_count),
    .beat_job      (beat_job),
    .beat_first    (beat_first),
    .beat_cut      (beat_cut),
    .beat_cut_lane (beat_cut_lane),
    .beat_last     (beat_last),
    .bytes_taken   (bytes_taken)
  );

  // staging buffer and dispatcher
  staging #(
    .NUM_CORES (NUM_CORES)
  ) u_staging (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_count     (beat_count),
    .beat_job       (beat_job),
    .beat_first     (beat_first),
    .beat_cut       (beat_cut),
    .beat_cut_lane  (beat_cut_lane),
    .beat_last      (beat_last),
    .task_valid     (task_valid),
    .core_idle      (core_idle),
    .task_bank      (task_bank),
    .task_row       (task_row),
    .task_length    (task_length),
    .task_job       (task_job),
    .task_offset    (task_offset),
    .task_final     (task_final),
    .task_record    (task_record),
    .rd_req         (rd_req),
    .rd_bank        (rd_bank),
    .rd_row         (rd_row),
    .rd_grant       (rd_grant),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .rd_done        (rd_done),
    .rd_done_record (rd_done_record)
  );

  // digest pool
  for (genvar core = 0; core < NUM_CORES; core++) begin : g_core
    sha256_core u_sha256 (
      .clk            (core_clk),
      .rst            (core_rst),
      .scan_en        (scan_en),
      .task_valid     (task_valid[core]),
      .idle           (core_idle[core]),
      .task_bank      (task_bank),
      .task_row       (task_row),
      .task_length    (task_length),
      .task_job       (task_job),
      .task_offset    (task_offset),
      .task_final     (task_final),
      .task_record    (task_record),
      .rd_req         (rd_req[core]),
      .rd_bank        (rd_bank[core]),
      .rd_row         (rd_row[core]),
      .rd_grant       (rd_grant[core]),
      .rd_valid       (rd_valid[core]),
      .rd_data        (rd_data[core]),
      .rd_done        (rd_done[core]),
      .rd_done_record (rd_done_record[core]),
      .done_valid     (done_valid[core]),
      .done_ready     (done_ready[core]),
      .done_digest    (done_digest[core]),
      .done_job       (done_job[core]),
      .done_offset    (done_offset[core]),
      .done_length    (done_length[core]),
      .done_final     (done_final[core])
    );
  end

  // lookup slots
  lookup_slots #(
    .NUM_CORES (NUM_CORES)
  ) u_slots (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .done_valid  (done_valid),
    .done_ready  (done_ready),
    .done_digest (done_digest),
    .done_job    (done_job),
    .done_offset (done_offset),
    .done_length (done_length),
    .done_final  (done_final),
    .lreq_valid  (lreq_valid),
    .lreq_ready  (lreq_ready),
    .lreq_shard  (lreq_shard),
    .lreq_set    (lreq_set),
    .lreq_tag    (lreq_tag),
    .lreq_slot   (lreq_slot),
    .lrsp_valid  (lrsp_valid),
    .lrsp_slot   (lrsp_slot),
    .lrsp_hit    (lrsp_hit),
    .lrsp_ref    (lrsp_ref),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .desc_credit (desc_credit)
  );

  assign count_chunk = desc_valid;
  assign count_hit   = desc_valid & desc_data[JOB_W + OFFSET_W + LEN_W];

  // index shard
  index_shard u_shard (
    .clk        (core_clk),
    .rst        (core_rst),
    .shard_id   (engine_id),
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

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
