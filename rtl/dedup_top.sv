// Top level of the dedup subsystem: the spine between four engines. Jobs
// enter at the west edge and are spread over the engines, lookups cross
// the hub at the centre to their home shard, and descriptors meet in the
// merge queue and leave at the east edge. The ring runs from the top node
// through engines 0 to 3.
module dedup_top
  import dedup_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  ring_clk,
  input  logic                  core_rst_n,
  input  logic                  ring_rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out,

  // ingress
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,
  input  logic [255:0]          s_axis_tdata,
  input  logic [31:0]           s_axis_tkeep,
  input  logic                  s_axis_tlast,
  input  logic [1:0]            s_axis_tid,
  input  logic [15:0]           s_axis_tuser,

  // egress
  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,
  output logic [127:0]          m_axis_tdata,
  output logic                  m_axis_tlast,

  // ring
  input  logic                  ring_in_valid,
  input  logic [7:0]            ring_in_data,
  output logic                  ring_out_valid,
  output logic [7:0]            ring_out_data
);

  localparam int ENGINES     = 4;
  localparam int STREAM_W    = 64 + 8 + 1 + JOB_W;
  localparam int WEST_STAGES = 2;
  localparam int EAST_STAGES = 4;

  logic core_rst;
  logic ingress_rst;
  logic egress_rst;
  logic ring_rst;

  // resets
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst       (core_rst)
  );

  // Ports at the edges get their own synchronizers, so their reset masks
  // do not wait for the spine's reset tree. The egress sits 700 um east of
  // the others, and all of its registers use its own copy.
  reset_sync u_ingress_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst       (ingress_rst)
  );

  reset_sync u_egress_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst       (egress_rst)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst       (ring_rst)
  );

  // top ring node
  logic            top_cfg_ready;
  logic            ingress_enable;
  logic            count_job;
  logic            count_desc;
  logic [4:0]      ring_valid;
  logic [4:0][7:0] ring_data;

  top_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_valid[0]),
    .ring_out_data  (ring_data[0]),
    .cfg_ready      (top_cfg_ready),
    .ingress_enable (ingress_enable),
    .count_job      (count_job),
    .count_desc     (count_desc)
  );

  assign ring_out_valid = ring_valid[ENGINES];
  assign ring_out_data  = ring_data[ENGINES];

  // distributor
  logic [3:0]       dist_valid;
  logic [3:0]       dist_ready;
  logic [3:0][63:0] dist_data;
  logic [3:0][7:0]  dist_keep;
  logic [3:0]       dist_last;
  logic [3:0][15:0] dist_job;

  ingress_distributor u_distributor (
    .clk            (core_clk),
    .rst            (core_rst),
    .port_rst       (ingress_rst),
    .ingress_enable (ingress_enable && top_cfg_ready),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tid     (s_axis_tid),
    .s_axis_tuser   (s_axis_tuser),
    .strm_valid     (dist_valid),
    .strm_ready     (dist_ready),
    .strm_data      (dist_data),
    .strm_keep      (dist_keep),
    .strm_last      (dist_last),
    .strm_job       (dist_job),
    .count_job      (count_job)
  );

  // engine ports
  logic [3:0]          strm_valid;
  logic [3:0]          strm_ready;
  logic [3:0][63:0]    strm_data;
  logic [3:0][7:0]     strm_keep;
  logic [3:0]          strm_last;
  logic [3:0][15:0]    strm_job;

  logic [3:0]          lreq_valid;
  logic [3:0]          lreq_ready;
  logic [3:0][1:0]     lreq_shard;
  logic [3:0][7:0]     lreq_set;
  logic [3:0][95:0]    lreq_tag;
  logic [3:0][3:0]     lreq_slot;
  logic [3:0]          lrsp_valid;
  logic [3:0][3:0]     lrsp_slot;
  logic [3:0]          lrsp_hit;
  logic [3:0][23:0]    lrsp_ref;

  logic [3:0]          sreq_valid;
  logic [3:0]          sreq_ready;
  logic [3:0][1:0]     sreq_src;
  logic [3:0][3:0]     sreq_slot;
  logic [3:0][7:0]     sreq_set;
  logic [3:0][95:0]    sreq_tag;
  logic [3:0]          srsp_valid;
  logic [3:0][1:0]     srsp_dst;
  logic [3:0][3:0]     srsp_slot;
  logic [3:0]          srsp_hit;
  logic [3:0][23:0]    srsp_ref;

  logic [3:0]              desc_valid;
  logic [3:0][DESC_W-1:0]  desc_data;
  logic [3:0]              desc_credit;

  // Engines 2 and 3 sit east of the centre, so their streams cross half
  // the die and get twice the stages.
  for (genvar e = 0; e < ENGINES; e++) begin : g_stream
    localparam int STAGES = (e < 2) ? WEST_STAGES : EAST_STAGES;

    logic [STAGES:0]               pipe_valid;
    logic [STAGES:0]               pipe_ready;
    logic [STAGES:0][STREAM_W-1:0] pipe_data;

    assign pipe_valid[0] = dist_valid[e];
    assign pipe_data[0]  = {dist_job[e], dist_last[e], dist_keep[e], dist_data[e]};
    assign dist_ready[e] = pipe_ready[0];

    for (genvar s = 0; s < STAGES; s++) begin : g_stage
      stream_pipe #(
        .WIDTH (STREAM_W)
      ) u_pipe (
        .clk       (core_clk),
        .rst       (core_rst),
        .in_valid  (pipe_valid[s]),
        .in_ready  (pipe_ready[s]),
        .in_data   (pipe_data[s]),
        .out_valid (pipe_valid[s + 1]),
        .out_ready (pipe_ready[s + 1]),
        .out_data  (pipe_data[s + 1])
      );
    end

    assign strm_valid[e]      = pipe_valid[STAGES];
    assign pipe_ready[STAGES] = strm_ready[e];
    assign {strm_job[e], strm_last[e], strm_keep[e], strm_data[e]} = pipe_data[STAGES];
  end

  // engines, named for the floorplan
  dedup_engine u_engine_0 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[ENGINE_CHAINS * 0 +: ENGINE_CHAINS]),
    .scan_out       (scan_out[ENGINE_CHAINS * 0 +: ENGINE_CHAINS]),
    .engine_id      (2'd0),
    .strm_valid     (strm_valid[0]),
    .strm_ready     (strm_ready[0]),
    .strm_data      (strm_data[0]),
    .strm_keep      (strm_keep[0]),
    .strm_last      (strm_last[0]),
    .strm_job       (strm_job[0]),
    .lreq_valid     (lreq_valid[0]),
    .lreq_ready     (lreq_ready[0]),
    .lreq_shard     (lreq_shard[0]),
    .lreq_set       (lreq_set[0]),
    .lreq_tag       (lreq_tag[0]),
    .lreq_slot      (lreq_slot[0]),
    .lrsp_valid     (lrsp_valid[0]),
    .lrsp_slot      (lrsp_slot[0]),
    .lrsp_hit       (lrsp_hit[0]),
    .lrsp_ref       (lrsp_ref[0]),
    .sreq_valid     (sreq_valid[0]),
    .sreq_ready     (sreq_ready[0]),
    .sreq_src       (sreq_src[0]),
    .sreq_slot      (sreq_slot[0]),
    .sreq_set       (sreq_set[0]),
    .sreq_tag       (sreq_tag[0]),
    .srsp_valid     (srsp_valid[0]),
    .srsp_dst       (srsp_dst[0]),
    .srsp_slot      (srsp_slot[0]),
    .srsp_hit       (srsp_hit[0]),
    .srsp_ref       (srsp_ref[0]),
    .desc_valid     (desc_valid[0]),
    .desc_data      (desc_data[0]),
    .desc_credit    (desc_credit[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1])
  );

  dedup_engine u_engine_1 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[ENGINE_CHAINS * 1 +: ENGINE_CHAINS]),
    .scan_out       (scan_out[ENGINE_CHAINS * 1 +: ENGINE_CHAINS]),
    .engine_id      (2'd1),
    .strm_valid     (strm_valid[1]),
    .strm_ready     (strm_ready[1]),
    .strm_data      (strm_data[1]),
    .strm_keep      (strm_keep[1]),
    .strm_last      (strm_last[1]),
    .strm_job       (strm_job[1]),
    .lreq_valid     (lreq_valid[1]),
    .lreq_ready     (lreq_ready[1]),
    .lreq_shard     (lreq_shard[1]),
    .lreq_set       (lreq_set[1]),
    .lreq_tag       (lreq_tag[1]),
    .lreq_slot      (lreq_slot[1]),
    .lrsp_valid     (lrsp_valid[1]),
    .lrsp_slot      (lrsp_slot[1]),
    .lrsp_hit       (lrsp_hit[1]),
    .lrsp_ref       (lrsp_ref[1]),
    .sreq_valid     (sreq_valid[1]),
    .sreq_ready     (sreq_ready[1]),
    .sreq_src       (sreq_src[1]),
    .sreq_slot      (sreq_slot[1]),
    .sreq_set       (sreq_set[1]),
    .sreq_tag       (sreq_tag[1]),
    .srsp_valid     (srsp_valid[1]),
    .srsp_dst       (srsp_dst[1]),
    .srsp_slot      (srsp_slot[1]),
    .srsp_hit       (srsp_hit[1]),
    .srsp_ref       (srsp_ref[1]),
    .desc_valid     (desc_valid[1]),
    .desc_data      (desc_data[1]),
    .desc_credit    (desc_credit[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2])
  );

  dedup_engine u_engine_2 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[ENGINE_CHAINS * 2 +: ENGINE_CHAINS]),
    .scan_out       (scan_out[ENGINE_CHAINS * 2 +: ENGINE_CHAINS]),
    .engine_id      (2'd2),
    .strm_valid     (strm_valid[2]),
    .strm_ready     (strm_ready[2]),
    .strm_data      (strm_data[2]),
    .strm_keep      (strm_keep[2]),
    .strm_last      (strm_last[2]),
    .strm_job       (strm_job[2]),
    .lreq_valid     (lreq_valid[2]),
    .lreq_ready     (lreq_ready[2]),
    .lreq_shard     (lreq_shard[2]),
    .lreq_set       (lreq_set[2]),
    .lreq_tag       (lreq_tag[2]),
    .lreq_slot      (lreq_slot[2]),
    .lrsp_valid     (lrsp_valid[2]),
    .lrsp_slot      (lrsp_slot[2]),
    .lrsp_hit       (lrsp_hit[2]),
    .lrsp_ref       (lrsp_ref[2]),
    .sreq_valid     (sreq_valid[2]),
    .sreq_ready     (sreq_ready[2]),
    .sreq_src       (sreq_src[2]),
    .sreq_slot      (sreq_slot[2]),
    .sreq_set       (sreq_set[2]),
    .sreq_tag       (sreq_tag[2]),
    .srsp_valid     (srsp_valid[2]),
    .srsp_dst       (srsp_dst[2]),
    .srsp_slot      (srsp_slot[2]),
    .srsp_hit       (srsp_hit[2]),
    .srsp_ref       (srsp_ref[2]),
    .desc_valid     (desc_valid[2]),
    .desc_data      (desc_data[2]),
    .desc_credit    (desc_credit[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3])
  );

  dedup_engine u_engine_3 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[ENGINE_CHAINS * 3 +: ENGINE_CHAINS]),
    .scan_out       (scan_out[ENGINE_CHAINS * 3 +: ENGINE_CHAINS]),
    .engine_id      (2'd3),
    .strm_valid     (strm_valid[3]),
    .strm_ready     (strm_ready[3]),
    .strm_data      (strm_data[3]),
    .strm_keep      (strm_keep[3]),
    .strm_last      (strm_last[3]),
    .strm_job       (strm_job[3]),
    .lreq_valid     (lreq_valid[3]),
    .lreq_ready     (lreq_ready[3]),
    .lreq_shard     (lreq_shard[3]),
    .lreq_set       (lreq_set[3]),
    .lreq_tag       (lreq_tag[3]),
    .lreq_slot      (lreq_slot[3]),
    .lrsp_valid     (lrsp_valid[3]),
    .lrsp_slot      (lrsp_slot[3]),
    .lrsp_hit       (lrsp_hit[3]),
    .lrsp_ref       (lrsp_ref[3]),
    .sreq_valid     (sreq_valid[3]),
    .sreq_ready     (sreq_ready[3]),
    .sreq_src       (sreq_src[3]),
    .sreq_slot      (sreq_slot[3]),
    .sreq_set       (sreq_set[3]),
    .sreq_tag       (sreq_tag[3]),
    .srsp_valid     (srsp_valid[3]),
    .srsp_dst       (srsp_dst[3]),
    .srsp_slot      (srsp_slot[3]),
    .srsp_hit       (srsp_hit[3]),
    .srsp_ref       (srsp_ref[3]),
    .desc_valid     (desc_valid[3]),
    .desc_data      (desc_data[3]),
    .desc_credit    (desc_credit[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4])
  );

  // top chains are stitched after synthesis
  assign scan_out[TOP_CHAINS-1 -: TOP_OWN_CHAINS] = '0;

  // lookup hub
  lookup_hub u_hub (
    .clk        (core_clk),
    .rst        (core_rst),
    .lreq_valid (lreq_valid),
    .lreq_ready (lreq_ready),
    .lreq_shard (lreq_shard),
    .lreq_set   (lreq_set),
    .lreq_tag   (lreq_tag),
    .lreq_slot  (lreq_slot),
    .lrsp_valid (lrsp_valid),
    .lrsp_slot  (lrsp_slot),
    .lrsp_hit   (lrsp_hit),
    .lrsp_ref   (lrsp_ref),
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

  // descriptor merge
  logic              merge_valid;
  logic [DESC_W-1:0] merge_desc;
  logic              egress_credit;

  descriptor_merge u_merge (
    .clk           (core_clk),
    .rst           (core_rst),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_credit   (desc_credit),
    .out_valid     (merge_valid),
    .out_desc      (merge_desc),
    .egress_credit (egress_credit)
  );

  // The merge's output register is the first of the two stages to the east
  // edge, and this one sits halfway along the spine.
  logic              east_valid;
  logic [DESC_W-1:0] east_desc;

  delay_pipe #(
    .WIDTH  (DESC_W),
    .STAGES (1)
  ) u_east_pipe (
    .clk       (core_clk),
    .rst       (core_rst),
    .in_valid  (merge_valid),
    .in_data   (merge_desc),
    .out_valid (east_valid),
    .out_data  (east_desc)
  );

  // egress port
  egress_port u_egress (
    .clk           (core_clk),
    .rst           (egress_rst),
    .in_valid      (east_valid),
    .in_desc       (east_desc),
    .credit        (egress_credit),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .count_desc    (count_desc)
  );

endmodule
