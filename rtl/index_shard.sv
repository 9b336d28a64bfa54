// One shard of the digest index: 256 sets of four ways, one SRAM a way.
// A lookup reads the four ways of its set, compares tags and ages in one
// cycle from registered data, and writes all four words back with their new
// ranks in the next cycle. sreq_ready stays low from acceptance until that
// write, so every lookup sees the one before, and the response leaves a
// fixed LATENCY cycles after acceptance. A reset sweep and the periodic
// scrub use the same read-compare-write path.
module index_shard #(
  parameter int COUNT_W = 22,
  parameter int SCRUB_W = 12
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  shard_id,
  input  logic        sreq_valid,
  output logic        sreq_ready,
  input  logic [1:0]  sreq_src,
  input  logic [3:0]  sreq_slot,
  input  logic [7:0]  sreq_set,
  input  logic [95:0] sreq_tag,
  output logic        srsp_valid,
  output logic [1:0]  srsp_dst,
  output logic [3:0]  srsp_slot,
  output logic        srsp_hit,
  output logic [23:0] srsp_ref
);

  localparam int WAYS    = 4;
  localparam int TAG_W   = 96;
  localparam int FIELD_W = 22;
  localparam int WORD_W  = 128;
  localparam int LATENCY = 4;

  // word fields
  localparam int TAG_LSB   = 0;
  localparam int COUNT_LSB = TAG_W;
  localparam int VALID_BIT = COUNT_LSB + FIELD_W;
  localparam int RANK_LSB  = VALID_BIT + 1;

  // SRAM inputs, all from flops
  logic                            sram_ce;
  logic                            sram_we;
  logic [7:0]                      sram_addr;
  logic [WAYS-1:0][WORD_W-1:0]     sram_wdata;
  logic [WAYS-1:0][WORD_W-1:0]     sram_rdata;

  // read register
  logic [WAYS-1:0][TAG_W-1:0]      read_tag;
  logic [WAYS-1:0][COUNT_W-1:0]    read_count;
  logic [WAYS-1:0]                 read_valid;
  logic [WAYS-1:0][1:0]            read_rank;

  // pipeline state
  logic                            ready;
  logic [3:1]                      stage_valid;
  logic [3:1]                      stage_scrub;
  logic                            sweeping;
  logic                            sweep_tail;
  logic [7:0]                      sweep_addr;
  logic [TAG_W-1:0]                request_tag;
  logic [1:0]                      request_src;
  logic [3:0]                      request_slot;
  logic [COUNT_W-1:0]              allocations;
  logic                            scrub_pending;
  logic [7:0]                      scrub_set;

  logic accept;
  logic start_scrub;
  logic pipeline_free;
  logic lookup_done;

  // compare stage
  logic [WAYS-1:0]                 tag_equal;
  logic [WAYS-1:0]                 fresh;
  logic [WAYS-1:0]                 match;
  logic [WAYS-1:0]                 invalid_top;
  logic [WAYS-1:0]                 oldest;
  logic [WAYS-1:0]                 chosen;
  logic                            any_match;
  logic                            any_invalid;
  logic                            hit;
  logic [1:0]                      chosen_rank;
  logic [COUNT_W-1:0]              chosen_count;
  logic [WAYS-1:0][1:0]            next_rank;
  logic [WAYS-1:0][WORD_W-1:0]     next_word;
  logic                            scrub_due;

  // SRAM macros, one a way
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    sram_256x128 u_way (
      .clk   (clk),
      .ce    (sram_ce),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata (sram_wdata[w]),
      .rdata (sram_rdata[w])
    );
  end

  assign sreq_ready    = ready;
  assign accept        = sreq_valid & ready;
  assign pipeline_free = ~|stage_valid;
  assign start_scrub   = scrub_pending & pipeline_free;
  assign lookup_done   = stage_valid[3] & ~stage_scrub[3];

  // tag and age compare
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic [COUNT_W-1:0] age;
      age          = allocations - read_count[w];
      tag_equal[w] = read_tag[w] == request_tag;
      fresh[w]     = ~age[COUNT_W-1];
      match[w]     = read_valid[w] & tag_equal[w];
      oldest[w]    = read_rank[w] == 2'd3;
    end

    for (int w = 0; w < WAYS; w++) begin
      invalid_top[w] = ~read_valid[w];
      for (int v = 0; v < WAYS; v++) begin
        if (v != w && !read_valid[v] && read_rank[v] > read_rank[w]) begin
          invalid_top[w] = 1'b0;
        end
      end
    end

    any_match   = |match;
    any_invalid = ~&read_valid;
    hit         = |(match & fresh);
  end

  // victim and ranks
  always_comb begin
    if (any_match) begin
      chosen = match;
    end else if (any_invalid) begin
      chosen = invalid_top;
    end else begin
      chosen = oldest;
    end

    chosen_rank  = '0;
    chosen_count = '0;
    for (int w = 0; w < WAYS; w++) begin
      chosen_rank  = chosen_rank | ({2{chosen[w]}} & read_rank[w]);
      chosen_count = chosen_count | ({COUNT_W{chosen[w]}} & read_count[w]);
    end

    for (int w = 0; w < WAYS; w++) begin
      if (chosen[w]) begin
        next_rank[w] = 2'd0;
      end else if (read_rank[w] < chosen_rank) begin
        next_rank[w] = read_rank[w] + 2'd1;
      end else begin
        next_rank[w] = read_rank[w];
      end
    end
  end

  // write-back words
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      next_word[w]                                = '0;
      next_word[w][TAG_LSB +: TAG_W]              = read_tag[w];
      next_word[w][COUNT_LSB +: COUNT_W]          = read_count[w];
      next_word[w][VALID_BIT]                     = read_valid[w];
      next_word[w][RANK_LSB +: 2]                 = read_rank[w];
      if (stage_scrub[3]) begin
        next_word[w][VALID_BIT] = read_valid[w] & fresh[w];
      end else if (chosen[w]) begin
        next_word[w][TAG_LSB +: TAG_W]     = request_tag;
        next_word[w][COUNT_LSB +: COUNT_W] = hit ? read_count[w] : allocations;
        next_word[w][VALID_BIT]            = 1'b1;
        next_word[w][RANK_LSB +: 2]        = 2'd0;
      end else begin
        next_word[w][RANK_LSB +: 2] = next_rank[w];
      end
    end
  end

  // a miss that brings N[SCRUB_W-1:0] back to 0 makes a scrub due
  assign scrub_due = lookup_done & ~hit & (&allocations[SCRUB_W-1:0]);

  // SRAM inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce   <= 1'b0;
      sram_we   <= 1'b0;
      sram_addr <= '0;
    end else if (sweeping) begin
      sram_ce   <= 1'b1;
      sram_we   <= 1'b1;
      sram_addr <= sweep_addr;
    end else if (accept) begin
      sram_ce   <= 1'b1;
      sram_we   <= 1'b0;
      sram_addr <= sreq_set;
    end else if (start_scrub) begin
      sram_ce   <= 1'b1;
      sram_we   <= 1'b0;
      sram_addr <= scrub_set;
    end else if (stage_valid[3]) begin
      sram_ce   <= 1'b1;
      sram_we   <= 1'b1;
    end else begin
      sram_ce   <= 1'b0;
      sram_we   <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sweeping) begin
      for (int w = 0; w < WAYS; w++) begin
        sram_wdata[w]                <= '0;
        sram_wdata[w][RANK_LSB +: 2] <= 2'(w);
      end
    end else if (stage_valid[3]) begin
      sram_wdata <= next_word;
    end
  end

  // read register, loaded only in the cycle after a read
  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      for (int w = 0; w < WAYS; w++) begin
        read_tag[w]   <= sram_rdata[w][TAG_LSB +: TAG_W];
        read_count[w] <= sram_rdata[w][COUNT_LSB +: COUNT_W];
        read_valid[w] <= sram_rdata[w][VALID_BIT];
        read_rank[w]  <= sram_rdata[w][RANK_LSB +: 2];
      end
    end
  end

  // request fields, held until the compare
  always_ff @(posedge clk) begin
    if (accept) begin
      request_tag  <= sreq_tag;
      request_src  <= sreq_src;
      request_slot <= sreq_slot;
    end
  end

  // sweep, stages and ready
  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping    <= 1'b1;
      sweep_tail  <= 1'b0;
      sweep_addr  <= '0;
      ready       <= 1'b0;
      stage_valid <= '0;
      stage_scrub <= '0;
    end else begin
      if (sweeping) begin
        sweep_addr <= sweep_addr + 8'd1;
        if (sweep_addr == 8'hff) begin
          sweeping   <= 1'b0;
          sweep_tail <= 1'b1;
        end
      end
      if (sweep_tail) begin
        sweep_tail <= 1'b0;
      end

      stage_valid <= {stage_valid[2:1], accept | start_scrub};
      stage_scrub <= {stage_scrub[2:1], start_scrub};

      // A due scrub keeps ready low and takes the cycle of the write-back
      // to start, so it is never starved by a stream of lookups.
      if (sweep_tail) begin
        ready <= 1'b1;
      end else if (accept || start_scrub) begin
        ready <= 1'b0;
      end else if (stage_valid[3]) begin
        ready <= ~(scrub_pending | scrub_due);
      end
    end
  end

  // allocation count and scrub
  always_ff @(posedge clk) begin
    if (rst) begin
      allocations   <= '0;
      scrub_pending <= 1'b0;
      scrub_set     <= '0;
    end else begin
      if (lookup_done && !hit) begin
        allocations <= allocations + 1'b1;
      end
      if (scrub_due) begin
        scrub_pending <= 1'b1;
      end else if (start_scrub) begin
        scrub_pending <= 1'b0;
      end
      if (start_scrub) begin
        scrub_set <= scrub_set + 8'd1;
      end
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (rst) begin
      srsp_valid <= 1'b0;
      srsp_dst   <= '0;
      srsp_slot  <= '0;
      srsp_hit   <= 1'b0;
      srsp_ref   <= '0;
    end else begin
      srsp_valid <= lookup_done;
      if (lookup_done) begin
        srsp_dst  <= request_src;
        srsp_slot <= request_slot;
        srsp_hit  <= hit;
        srsp_ref  <= {shard_id, FIELD_W'(hit ? chosen_count : allocations)};
      end
    end
  end

  // checks
  // They run once a reset has been seen: from a random start the state
  // before the first reset is arbitrary.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;
  always @(posedge clk) if (rst === 1'b1) reset_seen <= 1'b1;

  property ranks_written_unique;
    @(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
      sram_we |-> (sram_wdata[0][RANK_LSB +: 2] ^ sram_wdata[1][RANK_LSB +: 2]
                   ^ sram_wdata[2][RANK_LSB +: 2] ^ sram_wdata[3][RANK_LSB +: 2]) == 2'd0
                  && sram_wdata[0][RANK_LSB +: 2] != sram_wdata[1][RANK_LSB +: 2]
                  && sram_wdata[0][RANK_LSB +: 2] != sram_wdata[2][RANK_LSB +: 2]
                  && sram_wdata[0][RANK_LSB +: 2] != sram_wdata[3][RANK_LSB +: 2]
                  && sram_wdata[1][RANK_LSB +: 2] != sram_wdata[2][RANK_LSB +: 2]
                  && sram_wdata[1][RANK_LSB +: 2] != sram_wdata[3][RANK_LSB +: 2]
                  && sram_wdata[2][RANK_LSB +: 2] != sram_wdata[3][RANK_LSB +: 2];
  endproperty

  assert property (ranks_written_unique)
    else $error("index_shard: ranks written are not a permutation");

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(scrub_due && scrub_pending))
    else $error("index_shard: scrub due while one is pending");

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !pipeline_free |-> !ready)
    else $error("index_shard: ready with a lookup in the pipeline");

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) srsp_valid == $past(accept, LATENCY))
    else $error("index_shard: response not at the fixed latency");

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(accept && sweeping))
    else $error("index_shard: request taken during the reset sweep");

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) stage_valid[2] |-> $past(sram_ce && !sram_we))
    else $error("index_shard: read register loaded without a read");
`endif

endmodule
