// Unit testbench of the staging buffer with a model of eight digest cores.
module staging_tb;

  localparam int NUM_CORES   = 8;
  localparam int WORDS       = 1536;
  localparam int RECORDS     = 16;
  localparam int TOTAL_BYTES = 160_000;
  localparam int MAX_BYTES   = 1 << 18;
  localparam int MAX_CHUNKS  = 1 << 16;
  localparam int MAX_BEATS   = 1 << 16;
  localparam int MAX_WORDS   = 1 << 16;
  localparam int LATENCY     = 3;
  localparam int PHASE       = 4000;
  localparam int STARVE      = 400;
  localparam int TIMEOUT     = 2_000_000;

  typedef struct packed {
    logic [63:0] data;
    logic [3:0]  count;
    logic [15:0] job;
    logic        first;
    logic        cut;
    logic [2:0]  cut_lane;
    logic        last;
  } beat_t;

  logic                        clk = 1'b0;
  logic                        rst;
  logic                        scan_en;
  logic                        beat_valid;
  logic                        beat_ready;
  logic [63:0]                 beat_data;
  logic [3:0]                  beat_count;
  logic [15:0]                 beat_job;
  logic                        beat_first;
  logic                        beat_cut;
  logic [2:0]                  beat_cut_lane;
  logic                        beat_last;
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

  always #5 clk = ~clk;

  staging u_dut (
    .clk            (clk),
    .rst            (rst),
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

  // plan: the byte stream, its chunks and its beats
  logic [7:0]  stream [MAX_BYTES];
  int          chunk_position [MAX_CHUNKS];
  int          chunk_length [MAX_CHUNKS];
  logic [15:0] chunk_job [MAX_CHUNKS];
  int          chunk_offset [MAX_CHUNKS];
  logic        chunk_final [MAX_CHUNKS];
  int          chunk_first_word [MAX_CHUNKS];
  logic        chunk_hold [MAX_CHUNKS];
  logic        hold_next = 1'b0;
  int          word_chunk [MAX_WORDS];
  beat_t       beats [MAX_BEATS];
  int          beat_total = 0;
  int          chunk_total = 0;
  int          byte_total = 0;
  int          word_total = 0;
  int          job_total = 0;

  // results
  int errors = 0;
  int cycle = 0;
  int tasks_seen = 0;
  int words_checked = 0;
  int words_written = 0;
  int done_out_of_order = 0;
  int stall_records = 0;
  int stall_words = 0;
  int stall_queue = 0;
  int back_to_back_grants = 0;
  int max_live_words = 0;
  int max_live_records = 0;

  function automatic int pick(int low, int high);
    return low + int'($urandom % 32'(high - low + 1));
  endfunction

  function automatic int words_of(int length);
    return (length + 15) / 16;
  endfunction

  function automatic int chunk_target(int mode);
    case (mode)
      0: return ($urandom % 5 < 3) ? 2048 : pick(128, 2048);
      1: return pick(1, 48);
      3: return 2048;
      default: return pick(8, 300);
    endcase
  endfunction

  function automatic void close_chunk(int position, int length, logic [15:0] job, int offset, logic final_chunk);
    chunk_position[chunk_total]   = position;
    chunk_length[chunk_total]     = length;
    chunk_job[chunk_total]        = job;
    chunk_offset[chunk_total]     = offset;
    chunk_final[chunk_total]      = final_chunk;
    chunk_first_word[chunk_total] = word_total;
    chunk_hold[chunk_total]       = hold_next || chunk_total % 37 == 5;
    hold_next                     = 1'b0;
    for (int word = 0; word < words_of(length); word++) begin
      word_chunk[word_total + word] = chunk_total;
    end
    word_total  += words_of(length);
    chunk_total += 1;
  endfunction

  // One job: lengths and cuts follow the chunker's beat rules, with at most
  // one non-final end a beat and the final end on the job's last byte.
  function automatic void plan_job();
    int          mode;
    int          length;
    int          done_bytes;
    int          chunk_bytes;
    int          chunk_start;
    int          target;
    logic [15:0] job;
    beat_t       beat;

    mode = pick(0, 9);
    mode = (mode < 4) ? 0 : (mode < 7) ? 1 : 2;
    if (job_total % 8 == 3) begin
      mode = 3;
    end
    case (mode)
      0: length = pick(2000, 12000);
      1: length = pick(1, 600);
      3: length = pick(30000, 45000);
      default: length = pick(1, 2500);
    endcase
    job         = 16'($urandom);
    done_bytes  = 0;
    chunk_bytes = 0;
    chunk_start = 0;
    target      = chunk_target(mode);
    hold_next   = mode == 3;

    while (done_bytes < length) begin
      int count;
      int need;
      count = ($urandom % 8 < 6) ? 8 : pick(1, 8);
      if (count > length - done_bytes) begin
        count = length - done_bytes;
      end
      beat.data     = {$urandom, $urandom};
      beat.count    = 4'(count);
      beat.job      = job;
      beat.first    = done_bytes == 0;
      beat.last     = done_bytes + count == length;
      beat.cut      = 1'b0;
      beat.cut_lane = 3'd0;
      for (int lane = 0; lane < count; lane++) begin
        stream[byte_total + done_bytes + lane] = beat.data[8*lane +: 8];
      end
      need = target - chunk_bytes;
      if (need <= count && !(beat.last && need == count)) begin
        beat.cut      = 1'b1;
        beat.cut_lane = 3'(need - 1);
        close_chunk(byte_total + chunk_start, target, job, chunk_start, 1'b0);
        chunk_start = done_bytes + need;
        chunk_bytes = count - need;
        target      = chunk_target(mode);
        if (!beat.last && target <= chunk_bytes) begin
          target = chunk_bytes + 1;
        end
      end else begin
        chunk_bytes += count;
      end
      if (beat.last) begin
        close_chunk(byte_total + chunk_start, chunk_bytes, job, chunk_start, 1'b1);
      end
      beats[beat_total] = beat;
      beat_total += 1;
      done_bytes += count;
    end
    byte_total += length;
    job_total  += 1;
  endfunction

  // beat driver with random gaps
  int beat_index = 0;

  always @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      if (beat_valid && beat_ready) begin
        beat_index += 1;
      end
      if (beat_valid && !beat_ready) begin
        if (u_dut.u_writer.records_used >= 5'(RECORDS - 2)) begin
          stall_records += 1;
        end
        if (u_dut.u_writer.words_used >= 11'(WORDS - 8)) begin
          stall_words += 1;
        end
        if (u_dut.u_writer.queue_count >= 3'd2) begin
          stall_queue += 1;
        end
      end
      if (beat_valid && !beat_ready) begin
        beat_valid <= 1'b1;
      end else if (beat_index < beat_total && (cycle / PHASE % 3 == 0 || $urandom % 8 != 0)) begin
        beat_valid    <= 1'b1;
        beat_data     <= beats[beat_index].data;
        beat_count    <= beats[beat_index].count;
        beat_job      <= beats[beat_index].job;
        beat_first    <= beats[beat_index].first;
        beat_cut      <= beats[beat_index].cut;
        beat_cut_lane <= beats[beat_index].cut_lane;
        beat_last     <= beats[beat_index].last;
      end else begin
        beat_valid    <= 1'b0;
        beat_data     <= {$urandom, $urandom};
      end
    end
  end

  // core model state
  typedef enum logic [1:0] {IDLE, READ, FINISH, REST} core_state_t;

  core_state_t state [NUM_CORES];
  int          core_chunk [NUM_CORES];
  logic [3:0]  core_record [NUM_CORES];
  int          next_word [NUM_CORES];
  int          read_order [NUM_CORES][$];
  int          received [NUM_CORES];
  int          delay [NUM_CORES];
  int          waiting [NUM_CORES];
  int          passed_over [NUM_CORES];
  int          issued_word [NUM_CORES][$];
  int          issued_cycle [NUM_CORES][$];
  logic        chunk_done [MAX_CHUNKS];
  logic        chunk_written [MAX_CHUNKS];
  int          retire_index = 0;

  // phase of the run: 0 fast cores, 1 slow completion, 2 busy cores
  function automatic int phase();
    return cycle / PHASE % 3;
  endfunction

  // Some chunks are held for a long time, so that the chunks behind them
  // fill the record queue or the buffer.
  function automatic int done_delay(int chunk);
    if (chunk_hold[chunk]) begin
      return pick(5000, 6000);
    end
    case (phase())
      0: return pick(0, 4);
      1: return ($urandom % 4 == 0) ? pick(500, 3000) : pick(0, 40);
      default: return pick(0, 100);
    endcase
  endfunction

  function automatic int rest_delay();
    case (phase())
      0: return pick(0, 2);
      1: return pick(0, 10);
      default: return ($urandom % 3 == 0) ? pick(100, 800) : pick(0, 20);
    endcase
  endfunction

  function automatic int request_gap();
    case ($urandom % 4)
      0, 1: return 0;
      2: return pick(1, 3);
      default: return pick(0, 12);
    endcase
  endfunction

  function automatic logic [10:0] word_address(int word);
    int position;
    position = word % WORDS;
    return {8'(position / 6), 3'(position % 6)};
  endfunction

  // grants seen in the previous cycle, checked on the SRAM pins
  logic [5:0]       granted_bank;
  logic [5:0][7:0]  granted_row;

  // Bank arbitration. A bank that the writer takes grants no core, and
  // otherwise the first requesting core after the one it granted last. It
  // is judged at the falling edge, where every input of the arbiter has
  // settled for the cycle.
  int last_granted [6] = '{default: NUM_CORES - 1};
  int turn_checks = 0;

  always @(negedge clk) begin
    if (rst) begin
      last_granted = '{default: NUM_CORES - 1};
    end else begin
      for (int bank = 0; bank < 6; bank++) begin
        logic [NUM_CORES-1:0] requests;
        logic [NUM_CORES-1:0] granted;
        logic [NUM_CORES-1:0] expected;
        for (int core = 0; core < NUM_CORES; core++) begin
          requests[core] = rd_req[core] && rd_bank[core] == 3'(bank);
          granted[core]  = rd_grant[core] && rd_bank[core] == 3'(bank);
        end
        expected = '0;
        if (!(u_dut.u_banks.write_valid && u_dut.u_banks.write_bank == 3'(bank))) begin
          for (int step = 1; step <= NUM_CORES && expected == '0; step++) begin
            if (requests[(last_granted[bank] + step) % NUM_CORES]) expected[(last_granted[bank] + step) % NUM_CORES] = 1'b1;
          end
        end
        if (granted !== expected) begin
          $error("bank %0d: grants %b for requests %b after core %0d, expected %b", bank, granted, requests,
                 last_granted[bank], expected);
          errors++;
        end
        if ($countones(requests) > 1) turn_checks += 1;
        for (int core = 0; core < NUM_CORES; core++) if (granted[core]) last_granted[bank] = core;
      end
    end
  end

  // Bank pins, then the digest cores, in one block so that a chunk whose
  // last word reaches the pins in this cycle counts as written.
  int written_word = 0;

  always @(posedge clk) begin
    cycle += 1;
    if (cycle > TIMEOUT) begin
      $fatal(1, "staging_tb: time-out after %0d cycles", cycle);
    end

    // bank pins: writes in order, never over a live word, reads where granted
    if (rst) begin
      granted_bank <= '0;
    end else begin
      for (int bank = 0; bank < 6; bank++) begin
        logic ce;
        logic we;
        logic [7:0] addr;
        ce   = u_dut.u_banks.bank_ce[bank];
        we   = u_dut.u_banks.bank_we[bank];
        addr = u_dut.u_banks.bank_addr[bank];
        if (granted_bank[bank]) begin
          if (!ce || we || addr != granted_row[bank]) begin
            $error("bank %0d: granted read of row %0d not issued (ce %b we %b row %0d)", bank, granted_row[bank], ce, we, addr);
            errors++;
          end
        end
        if (ce && we) begin
          int chunk;
          int word_in_chunk;
          if (written_word >= word_total) begin
            $error("write beyond the planned words");
            errors++;
          end else begin
            chunk         = word_chunk[written_word];
            word_in_chunk = written_word - chunk_first_word[chunk];
            if ({addr, 3'(bank)} != word_address(written_word)) begin
              $error("word %0d written at bank %0d row %0d", written_word, bank, addr);
              errors++;
            end
            if (retire_index < chunk_total && written_word >= chunk_first_word[retire_index] + WORDS) begin
              $error("word %0d overwrites chunk %0d before it retired", written_word, retire_index);
              errors++;
            end
            for (int lane = 0; lane < 16; lane++) begin
              if (16 * word_in_chunk + lane < chunk_length[chunk]
                  && u_dut.u_banks.bank_wdata[8*lane +: 8] !== stream[chunk_position[chunk] + 16 * word_in_chunk + lane]) begin
                $error("word %0d byte %0d written wrong", written_word, lane);
                errors++;
              end
            end
            if (word_in_chunk == words_of(chunk_length[chunk]) - 1) begin
              chunk_written[chunk] = 1'b1;
            end
          end
          written_word += 1;
          words_written += 1;
        end
      end

      granted_bank <= '0;
      for (int bank = 0; bank < 6; bank++) begin
        int winners;
        winners = 0;
        for (int core = 0; core < NUM_CORES; core++) begin
          if (rd_grant[core] && rd_bank[core] == 3'(bank)) begin
            winners += 1;
            granted_bank[bank]   <= 1'b1;
            granted_row[bank]    <= rd_row[core];
          end
        end
        if (winners > 1) begin
          $error("bank %0d: %0d grants in one cycle", bank, winners);
          errors++;
        end
      end

      if (written_word > 0) begin
        int live_words;
        int live_records;
        live_words   = (retire_index < chunk_total) ? written_word - chunk_first_word[retire_index] : 0;
        live_records = 0;
        for (int chunk = retire_index; chunk < chunk_total && chunk_first_word[chunk] < written_word; chunk++) begin
          live_records += 1;
        end
        if (live_words > max_live_words) begin
          max_live_words = live_words;
        end
        if (live_records > max_live_records) begin
          max_live_records = live_records;
        end
      end
    end

    // control outputs are never unknown once out of reset
    if (!rst && $isunknown({beat_ready, task_valid, rd_grant, rd_valid})) begin
      $error("unknown control output: beat_ready %b task_valid %b rd_grant %b rd_valid %b", beat_ready, task_valid, rd_grant, rd_valid);
      errors++;
    end

    // digest cores
    if (rst) begin
      core_idle <= '1;
      rd_req    <= '0;
      rd_done   <= '0;
      for (int core = 0; core < NUM_CORES; core++) begin
        state[core] = IDLE;
        issued_word[core].delete();
        issued_cycle[core].delete();
      end
    end else begin
      int  takers;
      int  lowest_idle;
      takers      = 0;
      lowest_idle = -1;
      for (int core = NUM_CORES - 1; core >= 0; core--) begin
        if (core_idle[core]) begin
          lowest_idle = core;
        end
      end

      // dispatch rules
      if (task_valid != '0 && tasks_seen >= chunk_total) begin
        $error("task beyond the planned chunks");
        errors++;
      end
      if (task_valid == '0 && lowest_idle >= 0 && tasks_seen < chunk_total && chunk_written[tasks_seen]) begin
        $error("chunk %0d written but not given to idle core %0d", tasks_seen, lowest_idle);
        errors++;
      end

      for (int core = 0; core < NUM_CORES; core++) begin
        rd_done[core] <= 1'b0;

        // task
        if (task_valid[core]) begin
          takers += 1;
          if (!core_idle[core] || core != lowest_idle) begin
            $error("task for core %0d, lowest idle core is %0d", core, lowest_idle);
            errors++;
          end
          if (tasks_seen < chunk_total) begin
            int chunk;
            chunk = tasks_seen;
            if (!chunk_written[chunk]) begin
              $error("chunk %0d given out before its last word was written", chunk);
              errors++;
            end
            if ({task_row, task_bank} !== word_address(chunk_first_word[chunk])
                || 32'(task_length) !== 32'(chunk_length[chunk])
                || task_job !== chunk_job[chunk]
                || 32'(task_offset) !== 32'(chunk_offset[chunk])
                || task_final !== chunk_final[chunk]
                || task_record !== 4'(chunk)) begin
              $error("chunk %0d: task bank %0d row %0d length %0d job %h offset %0d final %b record %0d, expected word %0d length %0d job %h offset %0d final %b",
                     chunk, task_bank, task_row, task_length, task_job, task_offset, task_final, task_record,
                     chunk_first_word[chunk] % WORDS, chunk_length[chunk], chunk_job[chunk], chunk_offset[chunk], chunk_final[chunk]);
              errors++;
            end
            core_chunk[core]  = chunk;
            core_record[core] = task_record;
            next_word[core]   = 0;
            read_order[core].delete();
            if ($urandom % 10 < 3) begin
              // same bank over and over, to load the arbitration
              for (int start = 0; start < 6; start++) begin
                for (int word = start; word < words_of(chunk_length[chunk]); word += 6) begin
                  read_order[core].push_back(word);
                end
              end
            end else begin
              for (int word = 0; word < words_of(chunk_length[chunk]); word++) begin
                read_order[core].push_back(word);
              end
            end
            received[core]    = 0;
            delay[core]       = pick(0, 3);
            waiting[core]     = 0;
            passed_over[core] = 0;
            state[core]       = READ;
            core_idle[core]  <= 1'b0;
          end
          tasks_seen += 1;
        end

        // returned words
        if (rd_valid[core]) begin
          if (issued_word[core].size() == 0) begin
            $error("core %0d: word returned without a grant", core);
            errors++;
          end else begin
            int word;
            int chunk;
            int grant_cycle;
            word        = issued_word[core].pop_front();
            grant_cycle = issued_cycle[core].pop_front();
            chunk       = core_chunk[core];
            if (cycle != grant_cycle + LATENCY) begin
              $error("core %0d: word %0d returned %0d cycles after its grant", core, word, cycle - grant_cycle);
              errors++;
            end
            for (int lane = 0; lane < 16; lane++) begin
              if (16 * word + lane < chunk_length[chunk]
                  && rd_data[core][8*lane +: 8] !== stream[chunk_position[chunk] + 16 * word + lane]) begin
                $error("core %0d: chunk %0d word %0d byte %0d is %h, sent %h", core, chunk, word, lane,
                       rd_data[core][8*lane +: 8], stream[chunk_position[chunk] + 16 * word + lane]);
                errors++;
              end
            end
            received[core] += 1;
            words_checked  += 1;
          end
        end

        // read requests
        if (rd_grant[core] && !rd_req[core]) begin
          $error("core %0d: grant without a request", core);
          errors++;
        end
        if (state[core] == READ) begin
          if (rd_req[core] && rd_grant[core]) begin
            issued_word[core].push_back(read_order[core][next_word[core]]);
            issued_cycle[core].push_back(cycle);
            next_word[core]  += 1;
            waiting[core]     = 0;
            passed_over[core] = 0;
            delay[core]      = request_gap();
          end else if (rd_req[core]) begin
            for (int other = 0; other < NUM_CORES; other++) begin
              if (other != core && rd_grant[other] && rd_bank[other] == rd_bank[core]) begin
                passed_over[core] += 1;
              end
            end
            if (passed_over[core] == NUM_CORES) begin
              $error("core %0d: passed over %0d times on bank %0d", core, NUM_CORES, rd_bank[core]);
              errors++;
            end
            waiting[core] += 1;
            if (waiting[core] == STARVE) begin
              $error("core %0d: no grant for %0d cycles", core, STARVE);
              errors++;
            end
          end
          if (rd_req[core] && !rd_grant[core]) begin
            rd_req[core] <= 1'b1;
          end else if (next_word[core] < words_of(chunk_length[core_chunk[core]]) && delay[core] == 0) begin
            logic [10:0] address;
            address = word_address(chunk_first_word[core_chunk[core]] + read_order[core][next_word[core]]);
            if (rd_req[core] && rd_grant[core]) begin
              back_to_back_grants += 1;
            end
            rd_req[core]  <= 1'b1;
            rd_bank[core] <= address[2:0];
            rd_row[core]  <= address[10:3];
          end else begin
            rd_req[core]  <= 1'b0;
            rd_bank[core] <= 3'($urandom);
            rd_row[core]  <= 8'($urandom);
            if (delay[core] > 0) begin
              delay[core] -= 1;
            end
          end
          if (received[core] == words_of(chunk_length[core_chunk[core]])) begin
            state[core] = FINISH;
            delay[core] = done_delay(core_chunk[core]);
          end
        end else if (state[core] == FINISH) begin
          if (delay[core] > 0) begin
            delay[core] -= 1;
          end else begin
            int chunk;
            chunk = core_chunk[core];
            rd_done[core]        <= 1'b1;
            rd_done_record[core] <= core_record[core];
            chunk_done[chunk]     = 1'b1;
            if (chunk != retire_index) begin
              done_out_of_order += 1;
            end
            while (retire_index < tasks_seen && chunk_done[retire_index]) begin
              retire_index += 1;
            end
            state[core] = REST;
            delay[core] = rest_delay();
          end
        end else if (state[core] == REST) begin
          if (delay[core] > 0) begin
            delay[core] -= 1;
          end else begin
            state[core]      = IDLE;
            core_idle[core] <= 1'b1;
          end
        end
      end
      if (takers > 1) begin
        $error("%0d tasks in one cycle", takers);
        errors++;
      end
    end
  end

  // run
  initial begin
    rst            = 1'b1;
    scan_en        = 1'b0;
    beat_valid     = 1'b0;
    rd_req         = '0;
    rd_done        = '0;
    rd_done_record = '0;
    rd_bank        = '0;
    rd_row         = '0;
    core_idle      = '1;
    for (int chunk = 0; chunk < MAX_CHUNKS; chunk++) begin
      chunk_done[chunk]    = 1'b0;
      chunk_written[chunk] = 1'b0;
    end
    while (byte_total < TOTAL_BYTES) begin
      plan_job();
    end
    $display("staging_tb: %0d jobs, %0d bytes, %0d beats, %0d chunks, %0d words", job_total, byte_total, beat_total, chunk_total, word_total);

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    wait (retire_index == chunk_total && beat_index == beat_total);
    repeat (20) @(posedge clk);

    if (tasks_seen != chunk_total) begin
      $error("%0d tasks for %0d chunks", tasks_seen, chunk_total);
      errors++;
    end
    if (words_written != word_total || words_checked != word_total) begin
      $error("%0d words written, %0d read back, %0d planned", words_written, words_checked, word_total);
      errors++;
    end
    if (u_dut.u_writer.words_used != 11'd0 || u_dut.u_writer.records_used != 5'd0) begin
      $error("after the run %0d words and %0d records are still in use", u_dut.u_writer.words_used, u_dut.u_writer.records_used);
      errors++;
    end
    if (written_word < 3 * WORDS) begin
      $error("buffer wrapped fewer than three times");
      errors++;
    end
    if (stall_records == 0 || stall_words == 0 || stall_queue == 0 || done_out_of_order == 0 || back_to_back_grants == 0) begin
      $error("coverage: stalls on records %0d, on words %0d, on the queue %0d, out-of-order completions %0d, back-to-back grants %0d",
             stall_records, stall_words, stall_queue, done_out_of_order, back_to_back_grants);
      errors++;
    end
    $display("staging_tb: %0d cycles, %0d words checked, %0d wraps, %0d out-of-order completions, %0d back-to-back grants",
             cycle, words_checked, written_word / WORDS, done_out_of_order, back_to_back_grants);
    $display("staging_tb: %0d bank cycles with two or more core requests", turn_checks);
    $display("staging_tb: stall cycles on records %0d, on buffer words %0d, on the word queue %0d; most live words %0d, records %0d",
             stall_records, stall_words, stall_queue, max_live_words, max_live_records);
    if (errors != 0) begin
      $fatal(1, "staging_tb: FAIL with %0d errors", errors);
    end
    $display("staging_tb: PASS");
    $finish;
  end

endmodule
