// Content-defined chunker. Each word taken from the stream addresses the
// eight gear tables with its bytes, the lane hashes are tested against the
// job's mask, and a one-cycle loop on the chunk length marks at most one
// chunk end per beat besides the job end. Words wait in the beat queue for
// their marks; the stream is only taken while the queue has room for every
// word in flight, so nothing behind the queue stalls.
module chunker (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        cfg_ready,
  input  logic [31:0] cfg_seed,
  input  logic [31:0] cfg_mask,
  input  logic        strm_valid,
  output logic        strm_ready,
  input  logic [63:0] strm_data,
  input  logic [7:0]  strm_keep,
  input  logic        strm_last,
  input  logic [15:0] strm_job,
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [63:0] beat_data,
  output logic [3:0]  beat_count,
  output logic [15:0] beat_job,
  output logic        beat_first,
  output logic        beat_cut,
  output logic [2:0]  beat_cut_lane,
  output logic        beat_last,
  output logic [3:0]  bytes_taken
);

  localparam int QUEUE_PTR_W = 3;
  localparam int QUEUE_DEPTH = 1 << QUEUE_PTR_W;

  logic        accept;
  logic [3:0]  keep_count;
  logic        in_job;
  logic        in_job_next;

  logic        gen_start;
  logic        gen_wr_en;
  logic [7:0]  gen_wr_addr;
  logic [31:0] gen_wr_data;
  logic        gen_busy_next;
  logic        built;
  logic        built_next;
  logic [31:0] built_seed;
  logic        rebuild_wanted;

  logic [3:0]  in_flight;
  logic [3:0]  in_flight_next;
  logic        pop;
  logic        ready_next;

  logic [7:0][7:0] lane_addr;
  logic            table_ce;
  logic            table_we;
  logic [31:0]     table_wdata;

  logic            take_valid;
  logic            take_first;
  logic            take_last;
  logic [3:0]      take_count;
  logic [15:0]     take_job;
  logic [7:0]      take_lanes;

  logic            read_valid;
  logic            read_first;
  logic            read_last;
  logic [7:0]      read_lanes;
  logic            gear_valid;
  logic            gear_first;
  logic            gear_last;
  logic [7:0]      gear_lanes;
  logic            sum_valid;
  logic            sum_first;
  logic            sum_last;
  logic [7:0]      sum_lanes;
  logic            mark_valid;
  logic            mark_last;
  logic [7:0]      mark_lanes;

  logic [7:0][31:0] gear;
  logic [7:0]       match;
  logic             cut_valid;
  logic             cut;
  logic [2:0]       cut_lane;

  // stream word
  assign accept = strm_valid && strm_ready;

  always_comb begin
    keep_count = 4'd0;
    for (int k = 0; k < 8; k++) begin
      keep_count = keep_count + {3'd0, strm_keep[k]};
    end
  end

  assign in_job_next = accept ? !strm_last : in_job;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_job <= 1'b0;
    end else begin
      in_job <= in_job_next;
    end
  end

  // table build control
  assign rebuild_wanted = cfg_ready && (!built || (cfg_seed != built_seed));
  assign gen_start      = rebuild_wanted && !in_job && !strm_ready && !gen_wr_en;
  assign gen_busy_next  = gen_start || (gen_wr_en && (gen_wr_addr != 8'hFF));
  assign built_next     = built || (gen_wr_en && (gen_wr_addr == 8'hFF));

  gear_generator u_generator (
    .clk     (clk),
    .rst     (rst),
    .start   (gen_start),
    .seed    (cfg_seed),
    .wr_en   (gen_wr_en),
    .wr_addr (gen_wr_addr),
    .wr_data (gen_wr_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      built <= 1'b0;
    end else begin
      built <= built_next;
    end
  end

  always_ff @(posedge clk) begin
    if (gen_start) begin
      built_seed <= cfg_seed;
    end
  end

  // Stream credit. Every word in flight has a queue entry waiting for it,
  // so the ready flop looks at the count after this cycle's take and pop.
  assign pop            = beat_valid && beat_ready;
  assign in_flight_next = in_flight + {3'd0, accept} - {3'd0, pop};
  assign ready_next     = built_next
                       && !gen_busy_next
                       && !(rebuild_wanted && !in_job_next)
                       && (in_flight_next < 4'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight  <= 4'd0;
      strm_ready <= 1'b0;
    end else begin
      in_flight  <= in_flight_next;
      strm_ready <= ready_next;
    end
  end

  // table inputs; the taken word doubles as the read address
  always_ff @(posedge clk) begin
    if (rst) begin
      table_ce <= 1'b0;
      table_we <= 1'b0;
    end else begin
      table_ce <= accept || gen_wr_en;
      table_we <= gen_wr_en;
    end
  end

  // The stream ports go straight into flops, which capture every cycle and
  // are qualified by take_valid, so no port drives a wide enable.
  always_ff @(posedge clk) begin
    table_wdata <= gen_wr_data;
    lane_addr   <= gen_wr_en ? {8{gen_wr_addr}} : strm_data;
  end

  // take stage
  always_ff @(posedge clk) begin
    if (rst) begin
      take_valid  <= 1'b0;
      bytes_taken <= 4'd0;
    end else begin
      take_valid  <= accept;
      bytes_taken <= accept ? keep_count : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    take_first <= !in_job;
    take_last  <= strm_last;
    take_count <= keep_count;
    take_job   <= strm_job;
  end

  // Lanes that may end a chunk other than the job's. On the last word the
  // final byte is excluded, because a mask or clamp end there is the job end.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      take_lanes[k] = !take_last || (4'(k + 1) < take_count);
    end
  end

  // flags along the hash pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      gear_valid <= 1'b0;
      sum_valid  <= 1'b0;
      mark_valid <= 1'b0;
      read_first <= 1'b0;
      gear_first <= 1'b0;
      sum_first  <= 1'b0;
      read_last  <= 1'b0;
      gear_last  <= 1'b0;
      sum_last   <= 1'b0;
      mark_last  <= 1'b0;
      read_lanes <= 8'h00;
      gear_lanes <= 8'h00;
      sum_lanes  <= 8'h00;
      mark_lanes <= 8'h00;
    end else begin
      read_valid <= take_valid;
      gear_valid <= read_valid;
      sum_valid  <= gear_valid;
      mark_valid <= sum_valid;
      read_first <= take_valid && take_first;
      gear_first <= read_first;
      sum_first  <= gear_first;
      read_last  <= take_valid && take_last;
      gear_last  <= read_last;
      sum_last   <= gear_last;
      mark_last  <= sum_last;
      read_lanes <= take_valid ? take_lanes : 8'h00;
      gear_lanes <= read_lanes;
      sum_lanes  <= gear_lanes;
      mark_lanes <= sum_lanes;
    end
  end

  // gear lookup
  gear_tables u_tables (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (table_ce),
    .we      (table_we),
    .addr    (lane_addr),
    .wdata   (table_wdata),
    .capture (read_valid),
    .gear    (gear)
  );

  // lane hashes
  gear_hash u_hash (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .gear_valid (gear_valid),
    .gear       (gear),
    .sum_valid  (sum_valid),
    .sum_first  (sum_first),
    .sum_lanes  (sum_lanes),
    .cfg_mask   (cfg_mask),
    .match      (match)
  );

  // boundary decision
  boundary_loop u_boundary (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (mark_valid),
    .in_last   (mark_last),
    .match     (match),
    .lanes     (mark_lanes),
    .out_valid (cut_valid),
    .out_cut   (cut),
    .out_lane  (cut_lane)
  );

  // output queue
  beat_queue #(
    .PTR_W (QUEUE_PTR_W)
  ) u_queue (
    .clk           (clk),
    .rst           (rst),
    .word_valid    (take_valid),
    .word_data     (lane_addr),
    .word_count    (take_count),
    .word_job      (take_job),
    .word_first    (take_first),
    .word_last     (take_last),
    .mark_valid    (cut_valid),
    .mark_cut      (cut),
    .mark_lane     (cut_lane),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_count    (beat_count),
    .beat_job      (beat_job),
    .beat_first    (beat_first),
    .beat_cut      (beat_cut),
    .beat_cut_lane (beat_cut_lane),
    .beat_last     (beat_last)
  );

  // checks
  // They run once a reset has been seen: from a random start the state
  // before the first reset is arbitrary.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;
  always @(posedge clk) if (rst === 1'b1) reset_seen <= 1'b1;

  // stream rules
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    accept && !strm_last |-> strm_keep == 8'hFF);

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    accept |-> strm_keep[0] && ((strm_keep & (strm_keep + 8'h01)) == 8'h00));
`endif

endmodule
