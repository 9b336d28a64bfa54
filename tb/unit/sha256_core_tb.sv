// Unit testbench of the SHA-256 core with a behavioural staging model
module sha256_core_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;

  logic         task_valid = 1'b0;
  logic         idle;
  logic [2:0]   task_bank = '0;
  logic [7:0]   task_row = '0;
  logic [11:0]  task_length = '0;
  logic [15:0]  task_job = '0;
  logic [15:0]  task_offset = '0;
  logic         task_final = 1'b0;
  logic [3:0]   task_record = '0;
  logic         rd_req;
  logic [2:0]   rd_bank;
  logic [7:0]   rd_row;
  logic         rd_grant = 1'b0;
  logic         rd_valid = 1'b0;
  logic [127:0] rd_data = '0;
  logic         rd_done;
  logic [3:0]   rd_done_record;
  logic         done_valid;
  logic         done_ready = 1'b1;
  logic [255:0] done_digest;
  logic [15:0]  done_job;
  logic [15:0]  done_offset;
  logic [11:0]  done_length;
  logic         done_final;

  sha256_core u_dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .task_valid     (task_valid),
    .idle           (idle),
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
    .rd_done_record (rd_done_record),
    .done_valid     (done_valid),
    .done_ready     (done_ready),
    .done_digest    (done_digest),
    .done_job       (done_job),
    .done_offset    (done_offset),
    .done_length    (done_length),
    .done_final     (done_final)
  );

  int errors = 0;

  // reference model, constants taken from the primes
  logic [31:0] k_table [64];
  logic [31:0] iv_table [8];

  function automatic logic [31:0] root_fraction(input int value, input real power);
    real root;
    real fraction;

    root     = $pow(real'(value), power);
    fraction = root - $floor(root);
    return 32'(longint'($floor(fraction * 4294967296.0)));
  endfunction

  function automatic logic [31:0] rotate(input logic [31:0] x, input int n);
    return (x >> n) | (x << (32 - n));
  endfunction

  initial begin
    int count;
    bit prime;

    count = 0;
    for (int n = 2; count < 64; n++) begin
      prime = 1'b1;
      for (int d = 2; d * d <= n; d++) begin
        if (n % d == 0) begin
          prime = 1'b0;
        end
      end
      if (prime) begin
        k_table[count] = root_fraction(n, 1.0 / 3.0);
        if (count < 8) begin
          iv_table[count] = root_fraction(n, 0.5);
        end
        count++;
      end
    end
  end

  function automatic logic [255:0] sha256_reference(input logic [7:0] message [$]);
    logic [7:0]  padded [$];
    logic [63:0] bit_length;
    logic [31:0] hash [8];
    logic [31:0] w [64];
    logic [31:0] a, b, c, d, e, f, g, h;
    logic [31:0] s0, s1, t1, t2;

    bit_length = 64'(message.size()) * 8;
    padded = message;
    padded.push_back(8'h80);
    while (padded.size() % 64 != 56) begin
      padded.push_back(8'h00);
    end
    for (int i = 7; i >= 0; i--) begin
      padded.push_back(bit_length[8 * i +: 8]);
    end

    for (int i = 0; i < 8; i++) begin
      hash[i] = iv_table[i];
    end

    for (int block = 0; block < padded.size() / 64; block++) begin
      for (int t = 0; t < 16; t++) begin
        w[t] = {padded[64 * block + 4 * t], padded[64 * block + 4 * t + 1],
                padded[64 * block + 4 * t + 2], padded[64 * block + 4 * t + 3]};
      end
      for (int t = 16; t < 64; t++) begin
        s0   = rotate(w[t - 15], 7) ^ rotate(w[t - 15], 18) ^ (w[t - 15] >> 3);
        s1   = rotate(w[t - 2], 17) ^ rotate(w[t - 2], 19) ^ (w[t - 2] >> 10);
        w[t] = w[t - 16] + s0 + w[t - 7] + s1;
      end

      a = hash[0]; b = hash[1]; c = hash[2]; d = hash[3];
      e = hash[4]; f = hash[5]; g = hash[6]; h = hash[7];
      for (int t = 0; t < 64; t++) begin
        s1 = rotate(e, 6) ^ rotate(e, 11) ^ rotate(e, 25);
        t1 = h + s1 + ((e & f) ^ (~e & g)) + k_table[t] + w[t];
        s0 = rotate(a, 2) ^ rotate(a, 13) ^ rotate(a, 22);
        t2 = s0 + ((a & b) ^ (a & c) ^ (b & c));
        h = g; g = f; f = e; e = d + t1;
        d = c; c = b; b = a; a = t1 + t2;
      end
      hash[0] += a; hash[1] += b; hash[2] += c; hash[3] += d;
      hash[4] += e; hash[5] += f; hash[6] += g; hash[7] += h;
    end

    return {hash[0], hash[1], hash[2], hash[3], hash[4], hash[5], hash[6], hash[7]};
  endfunction

  function automatic void text_bytes(input string text, output logic [7:0] bytes [$]);
    bytes.delete();
    for (int i = 0; i < text.len(); i++) begin
      bytes.push_back(8'(text[i]));
    end
  endfunction

  // staging model
  logic [127:0] memory [6][256];

  int grant_delay_max = 0;
  int long_delay_percent = 0;
  int ready_low_percent = 0;
  int task_gap_max = 0;
  bit check_latency = 1'b1;

  bit         request_seen = 1'b0;
  int         grant_wait = 0;
  logic [2:0] expect_bank;
  logic [7:0] expect_row;
  int         words_total = 0;
  int         words_granted = 0;
  int         words_delivered = 0;
  int         done_pulses = 0;
  logic [3:0] current_record;

  logic [2:0]       pipe_valid = '0;
  logic [2:0][10:0] pipe_address;

  function automatic int pick_delay();
    if ($urandom_range(99) < long_delay_percent) begin
      return $urandom_range(60, 10);
    end
    return $urandom_range(grant_delay_max);
  endfunction

  // grant, data exactly three cycles after the grant cycle
  always @(negedge clk) begin
    rd_grant <= 1'b0;
    if (rd_req) begin
      if (!request_seen) begin
        request_seen = 1'b1;
        grant_wait   = pick_delay();
      end
      if (grant_wait == 0) begin
        rd_grant     <= 1'b1;
        request_seen = 1'b0;
      end else begin
        grant_wait--;
      end
    end

    rd_valid <= pipe_valid[2];
    if (pipe_valid[2]) begin
      rd_data <= memory[pipe_address[2][10:8]][pipe_address[2][7:0]];
    end else begin
      rd_data <= {4{$urandom()}};
    end
  end

  always @(posedge clk) begin
    pipe_valid   <= {pipe_valid[1:0], rd_req & rd_grant};
    pipe_address <= {pipe_address[1:0], {rd_bank, rd_row}};

    if (!rst && rd_req && rd_grant) begin
      if (rd_bank !== expect_bank || rd_row !== expect_row) begin
        $error("read of bank %0d row %0d, expected bank %0d row %0d",
               rd_bank, rd_row, expect_bank, expect_row);
        errors++;
      end
      if (words_granted >= words_total) begin
        $error("read beyond the chunk's %0d words", words_total);
        errors++;
      end
      words_granted++;
      if (expect_bank == 3'd5) begin
        expect_bank = 3'd0;
        expect_row  = expect_row + 8'd1;
      end else begin
        expect_bank = expect_bank + 3'd1;
      end
    end
  end

  // result checks
  typedef struct {
    logic [255:0] digest;
    logic [15:0]  job;
    logic [15:0]  offset;
    logic [11:0]  length;
    logic         final_chunk;
    int           blocks;
    bit           latency_bound;
  } expected_t;

  expected_t expected_queue [$];

  longint cycle = 0;
  longint accept_cycle = 0;
  longint last_progress = 0;
  bit     done_seen = 1'b0;
  int     completed = 0;
  int     worst_margin = 1000000;
  int     aborts = 0;
  int     block_waits = 0;

  always @(posedge clk) begin
    cycle++;
    if (!rst) begin
      if ($isunknown({idle, rd_req, rd_done, done_valid})) begin
        $error("unknown value on a control output");
        errors++;
      end

      if (task_valid && idle) begin
        accept_cycle = cycle;
      end

      if (rd_valid) begin
        words_delivered++;
      end

      if (rd_done) begin
        done_pulses++;
        if (words_delivered != words_total || rd_done_record !== current_record) begin
          $error("rd_done after %0d of %0d words, record %0d", words_delivered, words_total,
                 rd_done_record);
          errors++;
        end
      end

      if (u_dut.abort) begin
        aborts++;
      end
      if (u_dut.finish && !u_dut.round_last) begin
        block_waits++;
      end

      if (done_valid && !done_seen) begin
        done_seen = 1'b1;
        if (expected_queue.size() == 0) begin
          $error("digest without a task");
          errors++;
        end else if (expected_queue[0].latency_bound) begin
          int limit;

          limit = 65 * expected_queue[0].blocks + 8;
          if (cycle - accept_cycle > limit) begin
            $error("%0d-byte chunk took %0d cycles, limit %0d", expected_queue[0].length,
                   cycle - accept_cycle, limit);
            errors++;
          end
          if (limit - int'(cycle - accept_cycle) < worst_margin) begin
            worst_margin = limit - int'(cycle - accept_cycle);
          end
        end
      end

      if (done_valid && done_ready && expected_queue.size() != 0) begin
        expected_t expected;

        expected = expected_queue.pop_front();
        if (done_digest !== expected.digest || done_job !== expected.job
            || done_offset !== expected.offset || done_length !== expected.length
            || done_final !== expected.final_chunk) begin
          $error("%0d-byte chunk: digest %h, expected %h", expected.length, done_digest,
                 expected.digest);
          errors++;
        end
        if (done_pulses != 1) begin
          $error("%0d rd_done pulses for one chunk", done_pulses);
          errors++;
        end
        done_seen     = 1'b0;
        last_progress = cycle;
        completed++;
      end

      if (cycle - last_progress > 20000) begin
        $fatal(1, "no digest for 20000 cycles");
      end
    end
  end

  // done_ready with stretches low
  int ready_hold = 0;

  always @(negedge clk) begin
    if (ready_hold > 0) begin
      ready_hold--;
      done_ready <= 1'b0;
    end else if ($urandom_range(99) < ready_low_percent) begin
      ready_hold = $urandom_range(40, 1);
      done_ready <= 1'b0;
    end else begin
      done_ready <= 1'b1;
    end
  end

  // task driver
  logic [7:0] chunk_bytes [$];

  task automatic send_chunk(input int length, input int bank, input int row,
                            input bit preset);
    logic [7:0]   bytes [$];
    logic [127:0] word;
    logic [2:0]   word_bank;
    logic [7:0]   word_row;
    expected_t    expected;
    int           words;

    repeat ($urandom_range(task_gap_max)) @(negedge clk);
    while (!idle || expected_queue.size() != 0) begin
      @(negedge clk);
    end

    // chunk bytes, and garbage after the end of the last word
    if (preset) begin
      bytes = chunk_bytes;
    end else begin
      for (int i = 0; i < length; i++) begin
        bytes.push_back(8'($urandom()));
      end
    end
    words     = (length + 15) / 16;
    word_bank = 3'(bank);
    word_row  = 8'(row);
    for (int w = 0; w < words; w++) begin
      for (int i = 0; i < 16; i++) begin
        word[8 * i +: 8] = (16 * w + i < length) ? bytes[16 * w + i] : 8'($urandom());
      end
      memory[word_bank][word_row] = word;
      if (word_bank == 3'd5) begin
        word_bank = 3'd0;
        word_row  = word_row + 8'd1;
      end else begin
        word_bank = word_bank + 3'd1;
      end
    end

    expected.digest        = sha256_reference(bytes);
    expected.job           = 16'($urandom());
    expected.offset        = 16'($urandom());
    expected.length        = 12'(length);
    expected.final_chunk   = 1'($urandom());
    expected.blocks        = (length + 8) / 64 + 1;
    expected.latency_bound = check_latency;
    expected_queue.push_back(expected);

    expect_bank     = 3'(bank);
    expect_row      = 8'(row);
    words_total     = words;
    words_granted   = 0;
    words_delivered = 0;
    done_pulses     = 0;
    current_record  = 4'($urandom());

    task_valid  = 1'b1;
    task_bank   = 3'(bank);
    task_row    = 8'(row);
    task_length = 12'(length);
    task_job    = expected.job;
    task_offset = expected.offset;
    task_final  = expected.final_chunk;
    task_record = current_record;
    @(negedge clk);
    task_valid  = 1'b0;
    task_bank   = 3'($urandom());
    task_row    = 8'($urandom());
    task_length = 12'($urandom());
    task_job    = 16'($urandom());
    task_offset = 16'($urandom());
    task_final  = 1'($urandom());
    task_record = 4'($urandom());
  endtask

  task automatic wait_all();
    while (expected_queue.size() != 0 || !idle) begin
      @(negedge clk);
    end
  endtask

  function automatic int random_length();
    int pick;

    pick = $urandom_range(9);
    if (pick < 3) begin
      return 64 * $urandom_range(32, 1) + $urandom_range(9) - 5;
    end else if (pick < 5) begin
      return $urandom_range(130, 1);
    end
    return $urandom_range(2048, 1);
  endfunction

  // test sequence
  localparam int DIRECTED_LENGTHS [11] = '{1, 55, 56, 63, 64, 65, 119, 128, 512, 2047, 2048};

  initial begin
    logic [7:0]   text [$];
    logic [255:0] digest;
    int           length;

    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    // reference against known vectors
    text_bytes("abc", text);
    digest = sha256_reference(text);
    if (digest !== 256'hba7816bf_8f01cfea_414140de_5dae2223_b00361a3_96177a9c_b410ff61_f20015ad) begin
      $error("reference gives %h for \"abc\"", digest);
      errors++;
    end
    text_bytes("abcdbcdecdefdefgefghfghighijhijkijkljklmklmnlmnomnopnopq", text);
    digest = sha256_reference(text);
    if (digest !== 256'h248d6a61_d20638b8_e5c02693_0c3e6039_a33ce459_64ff2167_f6ecedd4_19db06c1) begin
      $error("reference gives %h for the 56-byte vector", digest);
      errors++;
    end

    // known vector through the core
    text_bytes("abc", chunk_bytes);
    send_chunk(3, 2, 17, 1'b1);
    wait_all();

    // directed lengths, prompt grants
    for (int i = 0; i < 11; i++) begin
      send_chunk(DIRECTED_LENGTHS[i], i % 6, $urandom_range(255), 1'b0);
    end

    // every start bank, and wrapping past row 255
    for (int bank = 0; bank < 6; bank++) begin
      send_chunk(100 + 37 * bank, bank, 200 + bank, 1'b0);
      send_chunk(2048, bank, 255, 1'b0);
    end
    wait_all();
    $display("directed: %0d chunks, worst latency margin %0d cycles", completed, worst_margin);

    // done_ready held low, random gaps
    ready_low_percent = 30;
    task_gap_max      = 5;
    for (int i = 0; i < 40; i++) begin
      send_chunk(random_length(), $urandom_range(5), $urandom_range(255), 1'b0);
    end
    wait_all();

    // random grant delays, back-to-back tasks
    check_latency      = 1'b0;
    grant_delay_max    = 6;
    long_delay_percent = 8;
    ready_low_percent  = 20;
    task_gap_max       = 0;
    for (int i = 0; i < 150; i++) begin
      length = random_length();
      send_chunk(length, $urandom_range(5), $urandom_range(255), 1'b0);
    end
    wait_all();

    $display("total: %0d chunks, %0d first-block restarts, %0d waits between blocks",
             completed, aborts, block_waits);
    if (aborts == 0 || block_waits == 0) begin
      $error("random phase missed a restart or a wait between blocks");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
