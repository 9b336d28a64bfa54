// Lookup hub at the centre of the spine. Each engine's request waits in an
// input register, a round-robin arbiter per shard picks one of the
// requests for that shard, and the winner is held in the shard's output
// register until the shard takes it. Responses are registered once on the
// way back and go to the engine named by srsp_dst, with no arbitration,
// so the response path has the same latency for every engine pair.
module lookup_hub (
  input  logic             clk,
  input  logic             rst,

  // requests and responses of each engine's slots
  input  logic [3:0]       lreq_valid,
  output logic [3:0]       lreq_ready,
  input  logic [3:0][1:0]  lreq_shard,
  input  logic [3:0][7:0]  lreq_set,
  input  logic [3:0][95:0] lreq_tag,
  input  logic [3:0][3:0]  lreq_slot,
  output logic [3:0]       lrsp_valid,
  output logic [3:0][3:0]  lrsp_slot,
  output logic [3:0]       lrsp_hit,
  output logic [3:0][23:0] lrsp_ref,

  // requests and responses of each engine's shard
  output logic [3:0]       sreq_valid,
  input  logic [3:0]       sreq_ready,
  output logic [3:0][1:0]  sreq_src,
  output logic [3:0][3:0]  sreq_slot,
  output logic [3:0][7:0]  sreq_set,
  output logic [3:0][95:0] sreq_tag,
  input  logic [3:0]       srsp_valid,
  input  logic [3:0][1:0]  srsp_dst,
  input  logic [3:0][3:0]  srsp_slot,
  input  logic [3:0]       srsp_hit,
  input  logic [3:0][23:0] srsp_ref
);

  localparam int ENGINES = 4;

  // input registers
  logic [3:0]       in_valid;
  logic [3:0][1:0]  in_shard;
  logic [3:0][7:0]  in_set;
  logic [3:0][95:0] in_tag;
  logic [3:0][3:0]  in_slot;
  logic [3:0]       in_taken;
  logic [3:0]       in_valid_next;

  for (genvar e = 0; e < ENGINES; e++) begin : g_input
    assign in_valid_next[e] = (in_valid[e] && !in_taken[e]) || (lreq_valid[e] && lreq_ready[e]);

    always_ff @(posedge clk) begin
      if (rst) begin
        in_valid[e]   <= 1'b0;
        lreq_ready[e] <= 1'b0;
      end else begin
        in_valid[e]   <= in_valid_next[e];
        lreq_ready[e] <= !in_valid_next[e];
      end
    end

    always_ff @(posedge clk) begin
      if (lreq_valid[e] && lreq_ready[e]) begin
        in_shard[e] <= lreq_shard[e];
        in_set[e]   <= lreq_set[e];
        in_tag[e]   <= lreq_tag[e];
        in_slot[e]  <= lreq_slot[e];
      end
    end
  end

  // arbiter and output register per shard
  logic [3:0][3:0] grant;

  for (genvar s = 0; s < ENGINES; s++) begin : g_shard
    logic [3:0] request;
    logic [1:0] last_grant;
    logic [1:0] winner;
    logic       found;
    logic       load;

    always_comb begin
      for (int e = 0; e < ENGINES; e++) begin
        request[e] = in_valid[e] && in_shard[e] == 2'(s);
      end
    end

    // first requester after the last grant
    always_comb begin
      logic [1:0] candidate;
      winner = '0;
      found  = 1'b0;
      for (int step = 1; step <= ENGINES; step++) begin
        candidate = last_grant + 2'(step);
        if (!found && request[candidate]) begin
          winner = candidate;
          found  = 1'b1;
        end
      end
    end

    assign load = !sreq_valid[s] || sreq_ready[s];

    always_comb begin
      for (int e = 0; e < ENGINES; e++) begin
        grant[s][e] = load && found && winner == 2'(e);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        sreq_valid[s] <= 1'b0;
        last_grant    <= 2'd3;
      end else if (load) begin
        sreq_valid[s] <= found;
        if (found) begin
          last_grant <= winner;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load && found) begin
        sreq_src[s]  <= winner;
        sreq_slot[s] <= in_slot[winner];
        sreq_set[s]  <= in_set[winner];
        sreq_tag[s]  <= in_tag[winner];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      in_taken[e] = 1'b0;
      for (int s = 0; s < ENGINES; s++) begin
        in_taken[e] = in_taken[e] || grant[s][e];
      end
    end
  end

  // response routing
  logic [3:0][3:0] route;

  always_comb begin
    for (int d = 0; d < ENGINES; d++) begin
      for (int s = 0; s < ENGINES; s++) begin
        route[d][s] = srsp_valid[s] && srsp_dst[s] == 2'(d);
      end
    end
  end

  for (genvar d = 0; d < ENGINES; d++) begin : g_response
    logic [3:0]  next_slot;
    logic        next_hit;
    logic [23:0] next_ref;

    // AND-OR select, so idle outputs are 0 rather than unknown
    always_comb begin
      next_slot = '0;
      next_hit  = 1'b0;
      next_ref  = '0;
      for (int s = 0; s < ENGINES; s++) begin
        next_slot = next_slot | (srsp_slot[s] & {4{route[d][s]}});
        next_hit  = next_hit | (srsp_hit[s] & route[d][s]);
        next_ref  = next_ref | (srsp_ref[s] & {24{route[d][s]}});
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        lrsp_valid[d] <= 1'b0;
        lrsp_slot[d]  <= '0;
        lrsp_hit[d]   <= 1'b0;
        lrsp_ref[d]   <= '0;
      end else begin
        lrsp_valid[d] <= |route[d];
        lrsp_slot[d]  <= next_slot;
        lrsp_hit[d]   <= next_hit;
        lrsp_ref[d]   <= next_ref;
      end
    end
  end

  // checks
  // They run once a reset has been seen: from a random start the state
  // before the first reset is arbitrary.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;
  always @(posedge clk) if (rst === 1'b1) reset_seen <= 1'b1;

  // one response to an engine a cycle
  for (genvar d = 0; d < 4; d++) begin : g_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) $onehot0(route[d]))
      else $error("two lookup responses to engine %0d in one cycle", d);
  end
`endif

endmodule
