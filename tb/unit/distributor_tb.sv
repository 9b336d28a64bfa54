// Unit testbench for the ingress distributor and the stream pipes behind
// it, as dedup_top wires them: random jobs on four TIDs against a
// reference model of the engine assignment and the unpacker.
module distributor_tb;

  localparam int ENGINES = 4;
  localparam int WORD_W  = 89;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic ingress_enable = 1'b0;

  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [255:0] s_axis_tdata  = '0;
  logic [31:0]  s_axis_tkeep  = '0;
  logic         s_axis_tlast  = 1'b0;
  logic [1:0]   s_axis_tid    = '0;
  logic [15:0]  s_axis_tuser  = '0;

  logic [3:0]       dist_valid;
  logic [3:0]       dist_ready;
  logic [3:0][63:0] dist_data;
  logic [3:0][7:0]  dist_keep;
  logic [3:0]       dist_last;
  logic [3:0][15:0] dist_job;
  logic             count_job;

  logic [3:0]       strm_valid;
  logic [3:0]       strm_ready = '0;
  logic [3:0][63:0] strm_data;
  logic [3:0][7:0]  strm_keep;
  logic [3:0]       strm_last;
  logic [3:0][15:0] strm_job;

  ingress_distributor u_dut (
    .clk            (clk),
    .rst            (rst),
    .port_rst       (rst),
    .ingress_enable (ingress_enable),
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

  // two stages to the west engines, four to the east ones
  for (genvar e = 0; e < ENGINES; e++) begin : g_stream
    localparam int STAGES = (e < 2) ? 2 : 4;

    logic [STAGES:0]             pipe_valid;
    logic [STAGES:0]             pipe_ready;
    logic [STAGES:0][WORD_W-1:0] pipe_data;

    assign pipe_valid[0] = dist_valid[e];
    assign pipe_data[0]  = {dist_job[e], dist_last[e], dist_keep[e], dist_data[e]};
    assign dist_ready[e] = pipe_ready[0];

    for (genvar s = 0; s < STAGES; s++) begin : g_stage
      stream_pipe #(
        .WIDTH (WORD_W)
      ) u_pipe (
        .clk       (clk),
        .rst       (rst),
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

  always #1 clk = ~clk;

  // job generator state per TID
  int unsigned bytes_left [4];
  logic [15:0] job_id     [4];
  bit          first_beat [4];
  int unsigned jobs_started;
  int unsigned jobs_accepted;
  int unsigned job_events;
  int unsigned words_checked;
  int unsigned errors;
  int unsigned max_job_bytes = 300;
  int unsigned valid_percent = 80;
  int unsigned ready_percent = 70;
  bit          generate_jobs = 1'b0;
  bit          rotate_tids   = 1'b0;
  int unsigned last_tid;

  // reference model
  bit              model_open   [4];
  int unsigned     model_engine [4];
  logic [15:0]     model_job    [4];
  bit              model_busy   [ENGINES];
  logic [WORD_W-1:0] expected   [ENGINES][$];
  int unsigned     jobs_per_engine [ENGINES];

  function automatic void model_reset();
    for (int t = 0; t < 4; t++) begin
      model_open[t] = 1'b0;
    end
    for (int e = 0; e < ENGINES; e++) begin
      model_busy[e] = 1'b0;
      expected[e].delete();
    end
  endfunction

  function automatic void model_beat(logic [255:0] data, logic [31:0] keep, logic last,
                                     logic [1:0] tid, logic [15:0] user);
    int unsigned engine;
    int unsigned valid_bytes;
    int unsigned words;
    logic [15:0] job;

    if (model_open[tid]) begin
      engine = model_engine[tid];
      job    = model_job[tid];
    end else begin
      engine = ENGINES;
      for (int e = ENGINES - 1; e >= 0; e--) begin
        if (!model_busy[e]) engine = e;
      end
      if (engine == ENGINES) begin
        $error("no free engine for a new job on TID %0d", tid);
        errors++;
        engine = 0;
      end
      job = user;
      jobs_per_engine[engine]++;
    end

    valid_bytes = 32;
    if (last) begin
      valid_bytes = $countones(keep);
    end
    words = (valid_bytes + 7) / 8;
    for (int w = 0; w < words; w++) begin
      logic [7:0] word_keep;
      logic       word_last;
      word_keep = 8'hFF;
      word_last = 1'b0;
      if (last && w == words - 1) begin
        word_keep = 8'((1 << (valid_bytes - 8 * w)) - 1);
        word_last = 1'b1;
      end
      expected[engine].push_back({job, word_last, word_keep, data[64 * w +: 64]});
    end

    if (last) begin
      model_open[tid]    = 1'b0;
      model_busy[engine] = 1'b0;
      jobs_accepted++;
    end else if (!model_open[tid]) begin
      model_open[tid]    = 1'b1;
      model_engine[tid]  = engine;
      model_job[tid]     = user;
      model_busy[engine] = 1'b1;
    end
  endfunction

  // engine side check
  always @(posedge clk) begin
    if (!rst) begin
      if ($isunknown(strm_valid) || $isunknown(s_axis_tready) || $isunknown(count_job)) begin
        $error("unknown control output");
        errors++;
      end
      for (int e = 0; e < ENGINES; e++) begin
        if (strm_valid[e] && strm_ready[e]) begin
          logic [WORD_W-1:0] got;
          got = {strm_job[e], strm_last[e], strm_keep[e], strm_data[e]};
          if (expected[e].size() == 0) begin
            $error("engine %0d: unexpected word %h", e, got);
            errors++;
          end else begin
            logic [WORD_W-1:0] want;
            want = expected[e].pop_front();
            if (got !== want) begin
              $error("engine %0d: word %h, expected %h", e, got, want);
              errors++;
            end
            words_checked++;
          end
        end
      end
      if (count_job) begin
        job_events++;
      end
    end
  end

  // with every engine ready, the pipes must take a word every cycle
  bit          always_ready;
  int unsigned pipe_stalls;
  int unsigned full_rate_words;
  int unsigned beats_taken;

  always @(posedge clk) begin
    if (!rst && always_ready) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (dist_valid[e] && !dist_ready[e]) pipe_stalls++;
        if (strm_valid[e] && strm_ready[e]) full_rate_words++;
      end
      if (s_axis_tvalid && s_axis_tready) beats_taken++;
    end
  end

  // port side model update
  always @(posedge clk) begin
    if (rst) begin
      if (s_axis_tready) begin
        $error("tready high in reset");
        errors++;
      end
    end else if (s_axis_tvalid && s_axis_tready) begin
      model_beat(s_axis_tdata, s_axis_tkeep, s_axis_tlast, s_axis_tid, s_axis_tuser);
    end
  end

  // driver, changes inputs on the falling edge
  function automatic logic [255:0] random_data();
    logic [255:0] data;
    for (int i = 0; i < 8; i++) begin
      data[32 * i +: 32] = $urandom;
    end
    return data;
  endfunction

  task automatic drive_cycle();
    int unsigned tid;
    int unsigned count;
    @(negedge clk);
    for (int e = 0; e < ENGINES; e++) begin
      strm_ready[e] = ($urandom % 100) < ready_percent;
    end
    if (s_axis_tvalid && !s_axis_tready) begin
      return;
    end
    if (s_axis_tvalid) begin
      tid = s_axis_tid;
      first_beat[tid] = 1'b0;
      if (s_axis_tlast) begin
        bytes_left[tid] = 0;
      end else begin
        bytes_left[tid] -= 32;
      end
    end
    s_axis_tvalid = 1'b0;
    if (($urandom % 100) >= valid_percent) begin
      return;
    end
    tid = $urandom % 4;
    if (rotate_tids) begin
      tid = (last_tid + 1) % 4;
      last_tid = tid;
    end
    if (bytes_left[tid] == 0) begin
      if (!generate_jobs) begin
        return;
      end
      bytes_left[tid] = 1 + $urandom % max_job_bytes;
      if ($urandom % 8 == 0) begin
        bytes_left[tid] = 32 * (1 + $urandom % 4);
      end
      job_id[tid] = 16'($urandom);
      first_beat[tid] = 1'b1;
      jobs_started++;
    end
    count = bytes_left[tid] > 32 ? 32 : bytes_left[tid];
    s_axis_tvalid = 1'b1;
    s_axis_tdata  = random_data();
    s_axis_tid    = 2'(tid);
    s_axis_tlast  = bytes_left[tid] <= 32;
    s_axis_tuser  = 16'($urandom);
    s_axis_tkeep  = $urandom;
    if (s_axis_tlast) begin
      s_axis_tkeep = 32'((64'd1 << count) - 1);
    end
    if (first_beat[tid]) begin
      s_axis_tuser = job_id[tid];
    end
  endtask

  task automatic run_cycles(int unsigned cycles);
    repeat (cycles) drive_cycle();
  endtask

  task automatic drain(int unsigned limit);
    int unsigned waited;
    waited = 0;
    generate_jobs = 1'b0;
    while (waited < limit) begin
      bit pending;
      drive_cycle();
      pending = s_axis_tvalid;
      for (int t = 0; t < 4; t++) begin
        if (bytes_left[t] != 0) pending = 1'b1;
      end
      for (int e = 0; e < ENGINES; e++) begin
        if (expected[e].size() != 0 || strm_valid[e]) pending = 1'b1;
      end
      if (!pending) break;
      waited++;
    end
    if (waited == limit) begin
      $error("drain timed out");
      errors++;
    end
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst = 1'b1;
    ingress_enable = 1'b0;
    s_axis_tvalid = 1'b0;
    for (int t = 0; t < 4; t++) begin
      bytes_left[t] = 0;
    end
    repeat (4) @(negedge clk);
    model_reset();
    rst = 1'b0;
  endtask

  // stop check: beats taken after ingress_enable falls
  task automatic stop_check();
    int unsigned taken;
    generate_jobs = 1'b1;
    valid_percent = 100;
    ready_percent = 100;
    run_cycles(40);
    @(negedge clk);
    ingress_enable = 1'b0;
    taken = 0;
    repeat (20) begin
      @(posedge clk);
      if (s_axis_tvalid && s_axis_tready) taken++;
    end
    if (taken > 2) begin
      $error("%0d beats taken after ingress_enable fell", taken);
      errors++;
    end
    $display("beats after ingress_enable fell: %0d", taken);
    @(negedge clk);
    ingress_enable = 1'b1;
  endtask

  initial begin
    int unsigned cycles;
    cycles = 4000;
    void'($value$plusargs("cycles=%d", cycles));
    errors = 0;
    model_reset();

    // reset, then enable
    repeat (6) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    if (s_axis_tready) begin
      $error("tready high before ingress_enable");
      errors++;
    end
    ingress_enable = 1'b1;

    // mixed traffic with back pressure
    generate_jobs = 1'b1;
    run_cycles(cycles);
    drain(2000);

    // full rate, engines always ready
    generate_jobs = 1'b1;
    valid_percent = 100;
    ready_percent = 100;
    max_job_bytes = 2000;
    repeat (20) drive_cycle();
    always_ready = 1'b1;
    run_cycles(cycles);
    always_ready = 1'b0;
    drain(4000);
    if (pipe_stalls != 0) begin
      $error("stream pipes held back the distributor %0d times with every engine ready", pipe_stalls);
      errors++;
    end
    $display("full rate, random TIDs: %0d words in %0d cycles", full_rate_words, cycles);

    // full rate, TIDs in turn
    generate_jobs = 1'b1;
    rotate_tids   = 1'b1;
    full_rate_words = 0;
    beats_taken   = 0;
    repeat (20) drive_cycle();
    always_ready = 1'b1;
    run_cycles(cycles);
    always_ready = 1'b0;
    rotate_tids  = 1'b0;
    $display("full rate, TIDs in turn: %0d beats, %0d words in %0d cycles", beats_taken, full_rate_words, cycles);
    drain(4000);

    // slow engines
    generate_jobs = 1'b1;
    valid_percent = 90;
    ready_percent = 20;
    max_job_bytes = 100;
    run_cycles(cycles / 2);
    drain(8000);

    stop_check();
    drain(4000);

    // core reset in the middle of jobs
    generate_jobs = 1'b1;
    valid_percent = 80;
    ready_percent = 50;
    run_cycles(300);
    core_reset();
    repeat (3) @(negedge clk);
    ingress_enable = 1'b1;
    jobs_accepted = 0;
    job_events = 0;
    generate_jobs = 1'b1;
    run_cycles(cycles);
    drain(4000);

    if (job_events != jobs_accepted) begin
      $error("count_job pulses %0d, jobs %0d", job_events, jobs_accepted);
      errors++;
    end
    for (int e = 0; e < ENGINES; e++) begin
      $display("engine %0d jobs %0d", e, jobs_per_engine[e]);
    end
    $display("words checked %0d, jobs after reset %0d", words_checked, jobs_accepted);
    if (errors != 0) begin
      $error("distributor_tb FAILED with %0d errors", errors);
    end else begin
      $display("distributor_tb PASSED");
    end
    $finish;
  end

endmodule
