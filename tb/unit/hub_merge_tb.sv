// Unit testbench for the lookup hub and the descriptor path: merge, east
// pipeline and egress port, wired as in dedup_top, with engine and shard
// models on the other side.
module hub_merge_tb;

  import dedup_pkg::*;

  localparam int ENGINES     = 4;
  localparam int SHARD_DELAY = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // hub ports
  logic [3:0]       lreq_valid = '0;
  logic [3:0]       lreq_ready;
  logic [3:0][1:0]  lreq_shard = '0;
  logic [3:0][7:0]  lreq_set   = '0;
  logic [3:0][95:0] lreq_tag   = '0;
  logic [3:0][3:0]  lreq_slot  = '0;
  logic [3:0]       lrsp_valid;
  logic [3:0][3:0]  lrsp_slot;
  logic [3:0]       lrsp_hit;
  logic [3:0][23:0] lrsp_ref;
  logic [3:0]       sreq_valid;
  logic [3:0]       sreq_ready = '0;
  logic [3:0][1:0]  sreq_src;
  logic [3:0][3:0]  sreq_slot;
  logic [3:0][7:0]  sreq_set;
  logic [3:0][95:0] sreq_tag;
  logic [3:0]       srsp_valid = '0;
  logic [3:0][1:0]  srsp_dst   = '0;
  logic [3:0][3:0]  srsp_slot  = '0;
  logic [3:0]       srsp_hit   = '0;
  logic [3:0][23:0] srsp_ref   = '0;

  lookup_hub u_hub (
    .clk        (clk),
    .rst        (rst),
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

  // descriptor path
  logic [3:0]             desc_valid = '0;
  logic [3:0][DESC_W-1:0] desc_data  = '0;
  logic [3:0]             desc_credit;
  logic                   merge_valid;
  logic [DESC_W-1:0]      merge_desc;
  logic                   egress_credit;
  logic                   east_valid;
  logic [DESC_W-1:0]      east_desc;
  logic                   m_axis_tvalid;
  logic                   m_axis_tready = 1'b0;
  logic [127:0]           m_axis_tdata;
  logic                   m_axis_tlast;
  logic                   count_desc;

  descriptor_merge u_merge (
    .clk           (clk),
    .rst           (rst),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_credit   (desc_credit),
    .out_valid     (merge_valid),
    .out_desc      (merge_desc),
    .egress_credit (egress_credit)
  );

  delay_pipe #(
    .WIDTH  (DESC_W),
    .STAGES (1)
  ) u_east_pipe (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (merge_valid),
    .in_data   (merge_desc),
    .out_valid (east_valid),
    .out_data  (east_desc)
  );

  egress_port u_egress (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (east_valid),
    .in_desc       (east_desc),
    .credit        (egress_credit),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .count_desc    (count_desc)
  );

  int unsigned errors;
  int unsigned cycle;
  int unsigned lookup_percent = 30;
  int unsigned busy_percent   = 10;
  int unsigned desc_percent   = 40;
  int unsigned ready_percent  = 70;
  bit          traffic        = 1'b0;

  // shard answer, a function of the request
  function automatic logic [24:0] answer(int unsigned shard, logic [95:0] tag, logic [7:0] set);
    return {tag[0] ^ set[0], 2'(shard), tag[21:0] ^ {14'd0, set}};
  endfunction

  // engine lookup models: one lookup in flight each
  bit          lookup_busy    [ENGINES];
  bit          lookup_in_hub  [ENGINES];
  bit          lookup_at_shard[ENGINES];
  logic [1:0]  lookup_shard   [ENGINES];
  logic [7:0]  lookup_set     [ENGINES];
  logic [95:0] lookup_tag     [ENGINES];
  logic [3:0]  lookup_slot    [ENGINES];
  int unsigned lookup_start   [ENGINES];
  int unsigned lookup_latency [ENGINES];
  int unsigned lookup_waits   [ENGINES];
  int unsigned lookup_entry   [ENGINES];
  int unsigned last_winner    [ENGINES];
  int unsigned contested_grants;
  int unsigned lookups_done;
  int unsigned max_request_latency;
  int unsigned max_grants_waited;

  // shard models: busy for two cycles after an acceptance, answer
  // SHARD_DELAY cycles after it
  int unsigned shard_hold     [ENGINES];
  bit          rsp_valid_pipe [ENGINES][SHARD_DELAY];
  logic [1:0]  rsp_dst_pipe   [ENGINES][SHARD_DELAY];
  logic [3:0]  rsp_slot_pipe  [ENGINES][SHARD_DELAY];
  logic [24:0] rsp_data_pipe  [ENGINES][SHARD_DELAY];

  // descriptor sources and egress scoreboard
  int unsigned       engine_credits [ENGINES];
  logic [DESC_W-1:0] expected_desc  [$];
  int unsigned       expected_time  [$];
  int unsigned       descs_sent;
  int unsigned       descs_seen;
  int unsigned       desc_events;
  int unsigned       desc_latency;
  int unsigned       max_desc_latency;
  logic              last_tvalid;
  logic              last_tready;
  logic [127:0]      last_tdata;

  // shard side values sampled at the rising edge
  logic [3:0]       sreq_taken;
  logic [3:0][1:0]  sreq_src_seen;
  logic [3:0][3:0]  sreq_slot_seen;
  logic [3:0][7:0]  sreq_set_seen;
  logic [3:0][95:0] sreq_tag_seen;
  logic [3:0]       lreq_taken;
  logic [3:0]       srsp_valid_seen;
  logic [3:0][1:0]  srsp_dst_seen;

  task automatic model_reset();
    for (int e = 0; e < ENGINES; e++) begin
      lookup_busy[e]     = 1'b0;
      lookup_in_hub[e]   = 1'b0;
      last_winner[e]     = ENGINES - 1;
      shard_hold[e]      = 0;
      engine_credits[e]  = DESC_CREDITS;
      for (int p = 0; p < SHARD_DELAY; p++) begin
        rsp_valid_pipe[e][p] = 1'b0;
      end
    end
    expected_desc.delete();
    expected_time.delete();
    lreq_valid = '0;
    desc_valid = '0;
    srsp_valid = '0;
    sreq_ready = '0;
  endtask

  // checks on the rising edge, before anything changes
  always @(posedge clk) begin
    cycle++;
    sreq_taken      <= '0;
    lreq_taken      <= '0;
    srsp_valid_seen <= '0;
    if (!rst) begin
      sreq_taken      <= sreq_valid & sreq_ready;
      lreq_taken      <= lreq_valid & lreq_ready;
      srsp_valid_seen <= srsp_valid;
      if ($isunknown({lreq_ready, lrsp_valid, sreq_valid, desc_credit, m_axis_tvalid, count_desc})) begin
        $error("unknown control output");
        errors++;
      end

      for (int e = 0; e < ENGINES; e++) begin
        if (lreq_valid[e] && lookup_start[e] == 0) begin
          lookup_start[e] = cycle;
        end
        if (lreq_valid[e] && lreq_ready[e]) begin
          lookup_entry[e] = cycle;
        end
      end

      // round robin: a new request at a shard is the first waiting one
      // after the shard's last winner
      for (int s = 0; s < ENGINES; s++) begin
        if (sreq_valid[s] && !lookup_at_shard[sreq_src[s]]) begin
          int unsigned want;
          int unsigned waiting;
          want    = ENGINES;
          waiting = 0;
          for (int step = 1; step <= ENGINES; step++) begin
            int unsigned o;
            o = (last_winner[s] + step) % ENGINES;
            if (lookup_in_hub[o] && !lookup_at_shard[o] && lookup_shard[o] == 2'(s)
                && lookup_entry[o] + 2 <= cycle) begin
              waiting++;
              if (want == ENGINES) want = o;
            end
          end
          if (waiting > 1) contested_grants++;
          if (want != sreq_src[s]) begin
            $error("shard %0d: engine %0d granted, round robin gives %0d", s, sreq_src[s], want);
            errors++;
          end
          last_winner[s] = sreq_src[s];
        end
      end

      // requests at the shards
      for (int s = 0; s < ENGINES; s++) begin
        if (sreq_valid[s]) begin
          int unsigned e;
          e = sreq_src[s];
          if (!lookup_in_hub[e]) begin
            $error("shard %0d: request from engine %0d with none in the hub", s, e);
            errors++;
          end else if (lookup_shard[e] != 2'(s) || lookup_set[e] !== sreq_set[s]
                       || lookup_tag[e] !== sreq_tag[s] || lookup_slot[e] !== sreq_slot[s]) begin
            $error("shard %0d: request from engine %0d does not match", s, e);
            errors++;
          end else if (!lookup_at_shard[e]) begin
            lookup_at_shard[e] = 1'b1;
            lookup_latency[e]  = cycle - lookup_start[e];
            if (lookup_latency[e] > max_request_latency) max_request_latency = lookup_latency[e];
            if (lookup_latency[e] < 2) begin
              $error("shard %0d: request after %0d cycles", s, lookup_latency[e]);
              errors++;
            end
          end
        end
        if (sreq_valid[s] && sreq_ready[s]) begin
          int unsigned e;
          e = sreq_src[s];
          lookup_in_hub[e] = 1'b0;
          if (lookup_waits[e] > max_grants_waited) max_grants_waited = lookup_waits[e];
          for (int o = 0; o < ENGINES; o++) begin
            if (o != e && lookup_in_hub[o] && lookup_shard[o] == 2'(s)) begin
              lookup_waits[o]++;
            end
          end
        end
      end

      // responses at the engines
      for (int e = 0; e < ENGINES; e++) begin
        bit want_valid;
        want_valid = 1'b0;
        for (int s = 0; s < ENGINES; s++) begin
          if (srsp_valid_seen[s] && srsp_dst_seen[s] == 2'(e)) want_valid = 1'b1;
        end
        if (lrsp_valid[e] !== want_valid) begin
          $error("engine %0d: response not one cycle after the shard", e);
          errors++;
        end
        if (lrsp_valid[e]) begin
          logic [24:0] want;
          want = answer(lookup_shard[e], lookup_tag[e], lookup_set[e]);
          if (!lookup_busy[e] || lookup_in_hub[e]) begin
            $error("engine %0d: response with no lookup at a shard", e);
            errors++;
          end else if (lrsp_slot[e] !== lookup_slot[e] || {lrsp_hit[e], lrsp_ref[e]} !== want) begin
            $error("engine %0d: response %h/%h, expected %h/%h", e, lrsp_slot[e],
                   {lrsp_hit[e], lrsp_ref[e]}, lookup_slot[e], want);
            errors++;
          end
          lookup_busy[e] = 1'b0;
          lookups_done++;
        end
      end

      // egress
      if (last_tvalid && !last_tready && (!m_axis_tvalid || m_axis_tdata !== last_tdata)) begin
        $error("m_axis changed before it was accepted");
        errors++;
      end
      if (m_axis_tvalid && m_axis_tready) begin
        if (m_axis_tlast !== 1'b1 || m_axis_tdata[127:DESC_W] !== '0) begin
          $error("bad tlast or reserved bits");
          errors++;
        end
        if (expected_desc.size() == 0) begin
          $error("unexpected descriptor %h", m_axis_tdata);
          errors++;
        end else begin
          logic [DESC_W-1:0] want;
          want = expected_desc.pop_front();
          desc_latency = cycle - expected_time.pop_front();
          if (desc_latency > max_desc_latency) max_desc_latency = desc_latency;
          if (m_axis_tdata[DESC_W-1:0] !== want) begin
            $error("descriptor %h, expected %h", m_axis_tdata[DESC_W-1:0], want);
            errors++;
          end
          descs_seen++;
        end
      end
      if (count_desc) desc_events++;
      for (int e = 0; e < ENGINES; e++) begin
        if (desc_valid[e]) begin
          expected_desc.push_back(desc_data[e]);
          expected_time.push_back(cycle);
          descs_sent++;
        end
      end
      for (int e = 0; e < ENGINES; e++) begin
        if (desc_credit[e]) begin
          engine_credits[e]++;
          if (engine_credits[e] > DESC_CREDITS) begin
            $error("engine %0d: credit over the limit", e);
            errors++;
          end
        end
      end
    end
    last_tvalid = m_axis_tvalid && !rst;
    last_tready = m_axis_tready;
    last_tdata  = m_axis_tdata;
    sreq_src_seen  <= sreq_src;
    sreq_slot_seen <= sreq_slot;
    sreq_set_seen  <= sreq_set;
    sreq_tag_seen  <= sreq_tag;
    srsp_dst_seen  <= srsp_dst;
  end

  // stimulus on the falling edge
  task automatic start_lookup(int unsigned e, int unsigned shard);
    lookup_busy[e]     = 1'b1;
    lookup_in_hub[e]   = 1'b1;
    lookup_at_shard[e] = 1'b0;
    lookup_shard[e]    = 2'(shard);
    lookup_set[e]      = 8'($urandom);
    lookup_tag[e]      = {$urandom, $urandom, $urandom};
    lookup_slot[e]     = 4'($urandom);
    lookup_start[e]    = 0;
    lookup_waits[e]    = 0;
    lreq_valid[e]      = 1'b1;
    lreq_shard[e]      = lookup_shard[e];
    lreq_set[e]        = lookup_set[e];
    lreq_tag[e]        = lookup_tag[e];
    lreq_slot[e]       = lookup_slot[e];
  endtask

  bit desc_request [ENGINES];

  task automatic send_desc(int unsigned e);
    desc_valid[e] = 1'b1;
    desc_data[e]  = DESC_W'({$urandom, $urandom, $urandom});
    engine_credits[e]--;
  endtask

  always @(negedge clk) begin
    desc_valid = '0;
    if (!rst) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (lreq_taken[e]) begin
          lreq_valid[e] = 1'b0;
        end
        if (traffic && !lookup_busy[e] && ($urandom % 100) < lookup_percent) begin
          start_lookup(e, $urandom % 4);
        end
        if (engine_credits[e] != 0 && (desc_request[e] || (traffic && ($urandom % 100) < desc_percent))) begin
          send_desc(e);
        end
        desc_request[e] = 1'b0;
      end

      for (int s = 0; s < ENGINES; s++) begin
        srsp_valid[s] = rsp_valid_pipe[s][SHARD_DELAY-1];
        srsp_dst[s]   = rsp_dst_pipe[s][SHARD_DELAY-1];
        srsp_slot[s]  = rsp_slot_pipe[s][SHARD_DELAY-1];
        {srsp_hit[s], srsp_ref[s]} = rsp_data_pipe[s][SHARD_DELAY-1];
        if (!srsp_valid[s]) begin
          srsp_dst[s]  = 'x;
          srsp_slot[s] = 'x;
          srsp_hit[s]  = 'x;
          srsp_ref[s]  = 'x;
        end
        for (int p = SHARD_DELAY - 1; p > 0; p--) begin
          rsp_valid_pipe[s][p] = rsp_valid_pipe[s][p - 1];
          rsp_dst_pipe[s][p]   = rsp_dst_pipe[s][p - 1];
          rsp_slot_pipe[s][p]  = rsp_slot_pipe[s][p - 1];
          rsp_data_pipe[s][p]  = rsp_data_pipe[s][p - 1];
        end
        rsp_valid_pipe[s][0] = sreq_taken[s];
        rsp_dst_pipe[s][0]   = sreq_src_seen[s];
        rsp_slot_pipe[s][0]  = sreq_slot_seen[s];
        rsp_data_pipe[s][0]  = answer(s, sreq_tag_seen[s], sreq_set_seen[s]);
        if (sreq_taken[s]) begin
          shard_hold[s] = 2;
        end
        if (shard_hold[s] != 0) begin
          shard_hold[s]--;
          sreq_ready[s] = 1'b0;
        end else begin
          sreq_ready[s] = ($urandom % 100) >= busy_percent;
        end
      end

      m_axis_tready = ($urandom % 100) < ready_percent;
    end
  end

  task automatic settle();
    traffic = 1'b0;
    repeat (200) @(negedge clk);
    for (int e = 0; e < ENGINES; e++) begin
      if (lookup_busy[e]) begin
        $error("engine %0d: lookup never answered", e);
        errors++;
      end
    end
    if (expected_desc.size() != 0) begin
      $error("%0d descriptors never left", expected_desc.size());
      errors++;
    end
  endtask

  task automatic run(int unsigned cycles);
    traffic = 1'b1;
    repeat (cycles) @(negedge clk);
    settle();
  endtask

  // one lookup or descriptor at a time: the idle latencies
  task automatic idle_latency();
    busy_percent  = 0;
    ready_percent = 100;
    for (int e = 0; e < ENGINES; e++) begin
      for (int s = 0; s < ENGINES; s++) begin
        @(negedge clk);
        start_lookup(e, s);
        repeat (12) @(negedge clk);
        if (lookup_busy[e] || lookup_latency[e] != 2) begin
          $error("engine %0d to shard %0d: idle request latency %0d", e, s, lookup_latency[e]);
          errors++;
        end
      end
      desc_request[e] = 1'b1;
      repeat (12) @(negedge clk);
      if (desc_latency != 5) begin
        $error("engine %0d: idle descriptor latency %0d", e, desc_latency);
        errors++;
      end
    end
  endtask

  initial begin
    int unsigned cycles;
    int unsigned start_seen;
    cycles = 4000;
    void'($value$plusargs("cycles=%d", cycles));
    errors = 0;
    model_reset();
    repeat (6) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    idle_latency();
    if (errors == 0) begin
      $display("idle latency: request 2 cycles, descriptor 5 cycles, for every pair");
    end

    // mixed load
    busy_percent  = 10;
    ready_percent = 70;
    run(cycles);

    // heavy lookups and descriptors, slow egress
    lookup_percent = 100;
    busy_percent   = 30;
    desc_percent   = 100;
    ready_percent  = 30;
    run(cycles);

    // egress always ready: throughput
    busy_percent  = 0;
    ready_percent = 100;
    start_seen    = descs_seen;
    traffic = 1'b1;
    repeat (cycles) @(negedge clk);
    $display("egress rate with every engine sending: %0d descriptors in %0d cycles",
             descs_seen - start_seen, cycles);
    settle();

    // reset in the middle of traffic
    lookup_percent = 50;
    desc_percent   = 50;
    ready_percent  = 50;
    busy_percent   = 10;
    traffic = 1'b1;
    repeat (500) @(negedge clk);
    traffic = 1'b0;
    rst = 1'b1;
    repeat (4) @(negedge clk);
    model_reset();
    rst = 1'b0;
    desc_events = 0;
    descs_seen  = 0;
    run(cycles);
    idle_latency();

    if (desc_events != descs_seen) begin
      $error("count_desc pulses %0d, descriptors %0d", desc_events, descs_seen);
      errors++;
    end
    $display("lookups %0d, descriptors %0d", lookups_done, descs_sent);
    $display("request latency under load: at most %0d cycles", max_request_latency);
    $display("descriptor latency under load: at most %0d cycles", max_desc_latency);
    $display("most grants to others while a request waited: %0d", max_grants_waited);
    $display("grants with two or more requests waiting: %0d", contested_grants);
    if (max_grants_waited > 4) begin
      $error("round robin let a request wait for %0d grants", max_grants_waited);
      errors++;
    end
    if (errors != 0) begin
      $error("hub_merge_tb FAILED with %0d errors", errors);
    end else begin
      $display("hub_merge_tb PASSED");
    end
    $finish;
  end

endmodule
