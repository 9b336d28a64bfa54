// Unit testbench of the chunker against a byte-serial model of the chunking rule.
module chunker_tb;

  localparam int RANDOM_JOBS   = 150;
  localparam int MAX_JOB_BYTES = 5000;
  localparam int TIMEOUT       = 2_000_000;

  localparam logic [31:0] MASK_DEFAULT    = 32'hFF80_0000;
  localparam logic [31:0] GEAR_ZERO_START = 32'h9E37_79B9;

  typedef struct packed {
    logic [63:0] data;
    logic [3:0]  count;
    logic [15:0] job;
    logic        first;
    logic        cut;
    logic [2:0]  cut_lane;
    logic        last;
  } beat_t;

  // one word of a job as the stream carries it
  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic [15:0] job;
  } word_t;

  logic        clk = 1'b0;
  logic        rst;
  logic        scan_en;
  logic        cfg_ready;
  logic [31:0] cfg_seed;
  logic [31:0] cfg_mask;
  logic        strm_valid;
  logic        strm_ready;
  logic [63:0] strm_data;
  logic [7:0]  strm_keep;
  logic        strm_last;
  logic [15:0] strm_job;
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

  always #5 clk = ~clk;

  chunker u_dut (
    .clk           (clk),
    .rst           (rst),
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

  // job plan, filled before the run
  int          plan_length[$];
  logic [31:0] plan_mask[$];
  logic        plan_mask_set[$];
  logic [31:0] plan_seed[$];
  logic        plan_seed_set[$];
  int          plan_change_word[$];
  logic        plan_change_seed[$];
  logic [31:0] plan_change_value[$];
  int          plan_gap_percent[$];
  logic        plan_burst[$];

  // words of every job in stream order
  word_t       stream_words[$];
  beat_t       expected[$];

  // run state shared by the processes
  int    errors = 0;
  int    cycle = 0;
  int    ready_cycle = -1;
  int    last_first_take = -100;
  bit    driver_done = 1'b0;
  bit    burst_phase = 1'b0;

  // results
  int    jobs_taken = 0;
  int    beats_checked = 0;
  int    bytes_counted = 0;
  int    cover_short_jobs = 0;
  int    cover_partial_words = 0;
  int    cover_mask_cuts = 0;
  int    cover_clamp_cuts = 0;
  int    cover_clamp_off_lane7 = 0;
  int    cover_cut_and_last = 0;
  int    cover_end_on_boundary = 0;
  int    cover_rebuilds = 0;
  int    cover_rebuild_mid_job = 0;
  int    cover_zero_seed = 0;
  int    cover_long_stalls = 0;
  int    cover_full_stalls = 0;
  int    burst_cycles = 0;
  int    burst_bubbles = 0;

  function automatic int draw(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic logic [31:0] sparse_mask(int bits);
    logic [31:0] mask;
    mask = 32'h0;
    while ($countones(mask) < bits) begin
      mask[$urandom % 32] = 1'b1;
    end
    return mask;
  endfunction

  // model: table and chunking rule, one byte at a time
  function automatic void predict_job(int first_word, int length, logic [31:0] seed, logic [31:0] mask);
    logic [31:0] gear[256];
    logic [31:0] x;
    logic [31:0] h;
    int          n;
    int          words;
    beat_t       beat;
    word_t       word;
    logic [7:0]  b;
    bit          ends;
    bit          final_byte;

    x = (seed == 32'h0) ? GEAR_ZERO_START : seed;
    for (int i = 0; i < 256; i++) begin
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      gear[i] = x;
    end

    h = 32'h0;
    n = 0;
    words = (length + 7) / 8;
    for (int w = 0; w < words; w++) begin
      word = stream_words[first_word + w];
      beat = '0;
      beat.data = word.data;
      beat.job = word.job;
      beat.first = (w == 0);
      beat.last = (w == words - 1);
      beat.count = 4'((length - 8 * w) > 8 ? 8 : (length - 8 * w));
      for (int k = 0; k < int'(beat.count); k++) begin
        b = word.data[8*k +: 8];
        h = (h << 1) + gear[b];
        n++;
        ends = (n >= 128 && (h & mask) == 32'h0) || n == 2048;
        final_byte = (8 * w + k == length - 1);
        if (ends && final_byte) begin
          cover_end_on_boundary++;
        end else if (ends) begin
          if (beat.cut) begin
            $error("model: two chunk ends in one beat of job %0d", word.job);
            errors++;
          end
          beat.cut = 1'b1;
          beat.cut_lane = 3'(k);
          if (n == 2048) begin
            cover_clamp_cuts++;
            if (k != 7) begin
              cover_clamp_off_lane7++;
            end
          end else begin
            cover_mask_cuts++;
          end
        end
        if (ends || final_byte) begin
          n = 0;
        end
      end
      if (beat.cut && beat.last) begin
        cover_cut_and_last++;
      end
      expected.push_back(beat);
    end
    if (length <= 7) begin
      cover_short_jobs++;
    end
    if (length % 8 != 0) begin
      cover_partial_words++;
    end
  endfunction

  // job plan
  task automatic plan_job(int length, logic mask_set, logic [31:0] mask,
                          logic seed_set, logic [31:0] seed, int change_word,
                          logic change_seed, logic [31:0] change_value,
                          int gap_percent, logic burst);
    int          words;
    int          job_id;
    word_t       word;
    job_id = plan_length.size() * 37 + 256;
    plan_length.push_back(length);
    plan_mask_set.push_back(mask_set);
    plan_mask.push_back(mask);
    plan_seed_set.push_back(seed_set);
    plan_seed.push_back(seed);
    plan_change_word.push_back(change_word);
    plan_change_seed.push_back(change_seed);
    plan_change_value.push_back(change_value);
    plan_gap_percent.push_back(gap_percent);
    plan_burst.push_back(burst);
    words = (length + 7) / 8;
    for (int w = 0; w < words; w++) begin
      word.data = {$urandom, $urandom};
      word.job = 16'(job_id);
      word.last = (w == words - 1);
      if (word.last && length % 8 != 0) begin
        word.keep = 8'((1 << (length % 8)) - 1);
        for (int k = length % 8; k < 8; k++) begin
          word.data[8*k +: 8] = 8'($urandom);
        end
      end else begin
        word.keep = 8'hFF;
      end
      stream_words.push_back(word);
    end
  endtask

  function automatic logic [31:0] random_mask();
    case ($urandom % 8)
      0: return MASK_DEFAULT;
      1: return 32'h0000_0000;
      2: return 32'hFFFF_FFFF;
      3: return 32'h0000_07FF;
      4: return 32'h0000_0001;
      5: return sparse_mask(draw(6, 9));
      6: return sparse_mask(draw(2, 5));
      default: return sparse_mask(draw(10, 11));
    endcase
  endfunction

  task automatic build_plan();
    int length;
    int change_word;
    logic change_seed;

    // directed jobs
    plan_job(1,    1'b1, MASK_DEFAULT, 1'b0, '0, -1, 1'b0, '0, 0, 1'b0);
    plan_job(7,    1'b0, '0, 1'b0, '0, -1, 1'b0, '0, 0, 1'b0);
    plan_job(8,    1'b0, '0, 1'b0, '0, -1, 1'b0, '0, 0, 1'b0);
    plan_job(9,    1'b0, '0, 1'b0, '0, -1, 1'b0, '0, 30, 1'b0);
    plan_job(128,  1'b1, 32'h0, 1'b0, '0, -1, 1'b0, '0, 0, 1'b0);
    plan_job(300,  1'b0, '0, 1'b0, '0, -1, 1'b0, '0, 20, 1'b0);
    plan_job(133,  1'b0, '0, 1'b0, '0, -1, 1'b0, '0, 0, 1'b0);
    plan_job(2048, 1'b1, 32'hFFFF_FFFF, 1'b0, '0, -1, 1'b0, '0, 0, 1'b0);
    plan_job(2049, 1'b0, '0, 1'b0, '0, -1, 1'b0, '0, 10, 1'b0);
    plan_job(5000, 1'b0, '0, 1'b0, '0, -1, 1'b0, '0, 0, 1'b0);
    plan_job(5000, 1'b1, 32'h0000_07FF, 1'b1, 32'h0, -1, 1'b0, '0, 0, 1'b0);
    plan_job(3,    1'b1, 32'h0, 1'b0, '0, -1, 1'b0, '0, 0, 1'b0);
    plan_job(5,    1'b0, '0, 1'b0, '0, -1, 1'b0, '0, 0, 1'b0);
    plan_job(4000, 1'b1, 32'h0000_0001, 1'b1, 32'h1234_5678, 100, 1'b1, 32'h0BAD_F00D, 5, 1'b0);
    plan_job(700,  1'b0, '0, 1'b0, '0, 20, 1'b0, MASK_DEFAULT, 5, 1'b0);

    // a mask end near 128 bytes, mostly in the job's last beat
    for (int i = 0; i < 8; i++) begin
      plan_job(draw(131, 136), 1'b1, (i % 2 == 0) ? 32'h1 : 32'h3, 1'b0, '0, -1, 1'b0, '0, 0, 1'b0);
    end

    // full rate, no gaps and no backpressure
    for (int i = 0; i < 4; i++) begin
      plan_job(draw(2000, 4000), 1'b0, '0, 1'b0, '0, -1, 1'b0, '0, 0, 1'b1);
    end

    // random jobs
    for (int i = 0; i < RANDOM_JOBS; i++) begin
      case ($urandom % 4)
        0: length = draw(1, 16);
        1: length = draw(17, 700);
        default: length = draw(701, MAX_JOB_BYTES);
      endcase
      change_word = -1;
      change_seed = 1'b0;
      if ($urandom % 12 == 0 && length > 64) begin
        change_word = draw(8, (length - 1) / 8);
        change_seed = ($urandom % 2 == 0);
      end
      plan_job(length,
               ($urandom % 3 == 0), random_mask(),
               ($urandom % 15 == 0), ($urandom % 6 == 0) ? 32'h0 : $urandom,
               change_word, change_seed, change_seed ? $urandom : random_mask(),
               ($urandom % 3 == 0) ? 0 : draw(1, 60), 1'b0);
    end
  endtask

  // stream driver; every change is made at a falling edge
  task automatic set_mask(logic [31:0] mask);
    while (cycle - last_first_take < 8) begin
      @(negedge clk);
    end
    cfg_mask = mask;
  endtask

  task automatic drive_jobs();
    int next_word;
    int words;
    next_word = 0;
    for (int j = 0; j < plan_length.size(); j++) begin
      words = (plan_length[j] + 7) / 8;
      // let the sink settle into full rate before the first full-rate job
      if (plan_burst[j] && !burst_phase) begin
        burst_phase = 1'b1;
        repeat (20) @(negedge clk);
      end
      burst_phase = plan_burst[j];
      if (plan_seed_set[j]) begin
        cfg_seed = plan_seed[j];
        if (plan_seed[j] == 32'h0) begin
          cover_zero_seed++;
        end
      end
      if (plan_mask_set[j]) begin
        set_mask(plan_mask[j]);
      end
      for (int w = 0; w < words; w++) begin
        if (w == plan_change_word[j]) begin
          if (plan_change_seed[j]) begin
            cfg_seed = plan_change_value[j];
          end else begin
            set_mask(plan_change_value[j]);
          end
        end
        while (int'($urandom % 100) < plan_gap_percent[j]) begin
          strm_valid = 1'b0;
          @(negedge clk);
        end
        strm_valid = 1'b1;
        strm_data  = stream_words[next_word].data;
        strm_keep  = stream_words[next_word].keep;
        strm_last  = stream_words[next_word].last;
        strm_job   = stream_words[next_word].job;
        forever begin
          #1;
          if (strm_ready) begin
            @(negedge clk);
            break;
          end
          @(negedge clk);
        end
        next_word++;
        strm_valid = 1'b0;
        strm_data  = 'x;
        strm_keep  = 'x;
        strm_last  = 'x;
        strm_job   = 'x;
      end
    end
    driver_done = 1'b1;
  endtask

  // beat sink with changing backpressure
  initial begin
    int mode;
    int hold;
    beat_ready = 1'b0;
    forever begin
      mode = burst_phase ? 0 : int'($urandom % 5);
      hold = draw(100, 1500);
      if (mode == 4) begin
        hold = draw(60, 400);
      end
      for (int i = 0; i < hold && (mode == 0 || !burst_phase); i++) begin
        @(negedge clk);
        case (mode)
          0: beat_ready = 1'b1;
          1: beat_ready = ($urandom % 2 == 0);
          2: beat_ready = ($urandom % 10 != 0);
          3: beat_ready = ($urandom % 10 == 0);
          default: beat_ready = 1'b0;
        endcase
      end
    end
  end

  // monitor, sampled after the falling-edge drives have settled
  initial begin
    beat_t       seen;
    beat_t       want;
    beat_t       held;
    logic        held_valid;
    logic [31:0] seed_before;
    logic [31:0] seed_now;
    logic [31:0] job_seed;
    logic [31:0] table_seed;
    logic        table_known;
    logic        in_job;
    int          word_index;
    int          low_run;
    int          longest_low;
    int          stall_run;
    int          expect_bytes;

    held_valid  = 1'b0;
    table_known = 1'b0;
    table_seed  = '0;
    in_job      = 1'b0;
    word_index  = 0;
    low_run     = 0;
    longest_low = 0;
    stall_run   = 0;
    expect_bytes = 0;
    seed_before = cfg_seed;
    @(negedge rst);
    forever begin
      @(negedge clk);
      #2;
      cycle++;
      seed_now = cfg_seed;

      if ($isunknown({strm_ready, beat_valid, bytes_taken})) begin
        $error("control output unknown at cycle %0d", cycle);
        errors++;
      end

      // strm_ready stays low until the first table is built
      if (strm_ready && (ready_cycle < 0 || cycle - ready_cycle < 257)) begin
        $error("strm_ready high at cycle %0d before the table can be built", cycle);
        errors++;
      end

      // bytes_taken counts the word taken in the cycle before
      if (int'(bytes_taken) != expect_bytes) begin
        $error("bytes_taken %0d, expected %0d at cycle %0d", bytes_taken, expect_bytes, cycle);
        errors++;
      end
      bytes_counted += int'(bytes_taken);
      expect_bytes = 0;
      if (strm_valid && strm_ready) begin
        for (int k = 0; k < 8; k++) begin
          expect_bytes += int'(strm_keep[k]);
        end
      end

      // job start: the table must come from the seed seen before this cycle
      if (strm_valid && strm_ready) begin
        if (!in_job) begin
          job_seed = seed_before;
          if (!table_known || job_seed != table_seed) begin
            if (longest_low < 256) begin
              $error("job %04h started %0d cycles after its seed change, table needs 256",
                     strm_job, longest_low);
              errors++;
            end
            if (table_known) begin
              cover_rebuilds++;
            end
          end
          table_seed = job_seed;
          table_known = 1'b1;
          last_first_take = cycle;
          predict_job(word_index, int'(plan_length[jobs_taken]), job_seed, cfg_mask);
          jobs_taken++;
        end else if (seed_now != table_seed && low_run == 0) begin
          cover_rebuild_mid_job++;
        end
        in_job = !strm_last;
        word_index++;
        longest_low = 0;
      end

      // strm_ready low runs since the last word taken
      if (!strm_ready) begin
        low_run++;
        if (low_run > longest_low) begin
          longest_low = low_run;
        end
      end else begin
        low_run = 0;
      end

      // full rate while the sink never stalls
      if (burst_phase && plan_burst[jobs_taken > 0 ? jobs_taken - 1 : 0] && in_job) begin
        burst_cycles++;
        if (!(strm_valid && strm_ready)) begin
          burst_bubbles++;
        end
      end

      if (strm_valid && !strm_ready && table_known && seed_now == table_seed) begin
        cover_full_stalls++;
      end

      // beats out
      seen = {beat_data, beat_count, beat_job, beat_first, beat_cut, beat_cut_lane, beat_last};
      if (held_valid && (!beat_valid || seen !== held)) begin
        $error("beat changed while it waited for beat_ready at cycle %0d", cycle);
        errors++;
      end
      if (beat_valid && $isunknown({beat_count, beat_first, beat_cut, beat_cut_lane, beat_last})) begin
        $error("beat flags unknown at cycle %0d", cycle);
        errors++;
      end
      if (beat_valid && !beat_ready) begin
        stall_run++;
        if (stall_run == 100) begin
          cover_long_stalls++;
        end
      end else begin
        stall_run = 0;
      end
      held_valid = beat_valid && !beat_ready;
      held = seen;
      if (beat_valid && beat_ready) begin
        if (expected.size() == 0) begin
          $error("unexpected beat at cycle %0d", cycle);
          errors++;
        end else begin
          want = expected.pop_front();
          if (seen !== want) begin
            $error("beat %0d of job %04h: data %016h count %0d first %0d cut %0d lane %0d last %0d, expected data %016h count %0d first %0d cut %0d lane %0d last %0d job %04h",
                   beats_checked, beat_job, beat_data, beat_count, beat_first, beat_cut,
                   beat_cut_lane, beat_last, want.data, want.count, want.first, want.cut,
                   want.cut_lane, want.last, want.job);
            errors++;
          end
          beats_checked++;
        end
      end

      seed_before = seed_now;
      if (errors > 20) begin
        $fatal(1, "too many errors");
      end
    end
  end

  task automatic require(string what, int value);
    $display("  %s: %0d", what, value);
    if (value == 0) begin
      $error("not covered: %s", what);
      errors++;
    end
  endtask

  // main sequence
  initial begin
    rst        = 1'b1;
    scan_en    = 1'b0;
    cfg_ready  = 1'b0;
    cfg_seed   = 32'hDEAD_BEEF;
    cfg_mask   = MASK_DEFAULT;
    strm_valid = 1'b0;
    strm_data  = 'x;
    strm_keep  = 'x;
    strm_last  = 'x;
    strm_job   = 'x;
    build_plan();

    repeat (4) @(negedge clk);
    rst = 1'b0;

    // configuration arrives late after reset, with its own seed
    repeat (40) @(negedge clk);
    cfg_seed = 32'h243F_6A88;
    @(negedge clk);
    cfg_ready = 1'b1;
    ready_cycle = cycle;

    drive_jobs();

    fork
      begin
        wait (jobs_taken == plan_length.size() && expected.size() == 0);
        repeat (50) @(negedge clk);
      end
      begin
        repeat (TIMEOUT) @(negedge clk);
        $error("time-out with %0d beats outstanding", expected.size());
        errors++;
      end
    join_any
    disable fork;

    if (expected.size() != 0 || beat_valid) begin
      $error("beats left over at the end");
      errors++;
    end

    $display("chunker_tb: %0d jobs, %0d beats, %0d bytes in %0d cycles",
             jobs_taken, beats_checked, bytes_counted, cycle);
    require("jobs of 1 to 7 bytes", cover_short_jobs);
    require("partial last words", cover_partial_words);
    require("mask ends", cover_mask_cuts);
    require("clamp ends", cover_clamp_cuts);
    require("clamp ends off lane 7", cover_clamp_off_lane7);
    require("mask or clamp end with job end", cover_cut_and_last);
    require("mask or clamp end on last byte", cover_end_on_boundary);
    require("table rebuilds", cover_rebuilds);
    require("seed changes inside a job", cover_rebuild_mid_job);
    require("jobs with seed 0", cover_zero_seed);
    require("stalls of 100 cycles", cover_long_stalls);
    require("stream stalls on a full queue", cover_full_stalls);
    require("full-rate cycles", burst_cycles);
    $display("  full-rate bubbles: %0d", burst_bubbles);
    if (burst_bubbles != 0) begin
      $error("stream not taken at full rate without backpressure");
      errors++;
    end

    if (errors != 0) begin
      $fatal(1, "chunker_tb FAILED with %0d errors", errors);
    end
    $display("chunker_tb PASSED");
    $finish;
  end

endmodule
