// SHA-256 digest core. It takes one chunk at a time from staging, reads
// its 16-byte words into a four-word buffer and pads the message itself
// while feeding the schedule. Rounds run one a cycle, and the next block's
// first two words enter during the last two rounds of the current one, so
// chained blocks take 64 cycles each. A block starts only once its words
// are buffered, except the first block of a chunk, which starts on its
// first word and restarts from H if a later word comes too late.
module sha256_core (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         task_valid,
  output logic         idle,
  input  logic [2:0]   task_bank,
  input  logic [7:0]   task_row,
  input  logic [11:0]  task_length,
  input  logic [15:0]  task_job,
  input  logic [15:0]  task_offset,
  input  logic         task_final,
  input  logic [3:0]   task_record,
  output logic         rd_req,
  output logic [2:0]   rd_bank,
  output logic [7:0]   rd_row,
  input  logic         rd_grant,
  input  logic         rd_valid,
  input  logic [127:0] rd_data,
  output logic         rd_done,
  output logic [3:0]   rd_done_record,
  output logic         done_valid,
  input  logic         done_ready,
  output logic [255:0] done_digest,
  output logic [15:0]  done_job,
  output logic [15:0]  done_offset,
  output logic [11:0]  done_length,
  output logic         done_final
);

  logic gclk;
  logic busy;
  logic accept;

  // The gate opens on task_valid as well, because an idle core must see
  // the edge that takes its task.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | task_valid),
    .test_enable (scan_en),
    .rst         (rst),
    .gclk        (gclk)
  );

  assign idle   = ~busy;
  assign accept = task_valid & ~busy;

  // task fields
  logic [11:0] length;
  logic [15:0] job;
  logic [15:0] offset;
  logic        final_chunk;
  logic [3:0]  record;
  logic [7:0]  word_count;

  always_ff @(posedge gclk) begin
    if (accept) begin
      length      <= task_length;
      job         <= task_job;
      offset      <= task_offset;
      final_chunk <= task_final;
      record      <= task_record;
      word_count  <= 8'((13'(task_length) + 13'd15) >> 4);
    end
  end

  // sequencer state
  logic       run;
  logic [5:0] step;
  logic       tail;
  logic       head;
  logic       retry;
  logic       round_last;
  logic       load;
  logic       from_hash;
  logic       fold;
  logic       add_d;
  logic       add_c;
  logic       add_b;
  logic       capture;

  // block position
  logic [7:0]  requested;
  logic [7:0]  arrived;
  logic [5:0]  block;
  logic [7:0]  block_word;
  logic [12:0] remain;
  logic        block_full;
  logic        block_partial;
  logic        block_last;
  logic        block_exists;
  logic [3:0]  word_ready;

  // Remain is signed, the chunk's bytes from this block's first byte on. A
  // block exists down to -8, where only the length word is left.
  assign block_full    = ~remain[12] & (remain[11:6] != 6'd0);
  assign block_partial = ~remain[12] & (remain[11:6] == 6'd0);
  assign block_last    = remain[12] | (block_partial & (remain[5:0] < 6'd56));
  assign block_exists  = ~remain[12] | (&remain[12:3]);

  assign block_word = {block, 2'b00};

  for (genvar k = 0; k < 4; k++) begin : g_ready
    logic [8:0] word_index;

    assign word_index    = 9'(block_word) + 9'(k);
    assign word_ready[k] = (9'(arrived) > word_index) | (9'(word_count) <= word_index);
  end

  // staging reads
  logic can_request;

  assign can_request = busy
                     & (requested < word_count)
                     & (9'(requested) < 9'(block_word) + 9'd4);

  always_ff @(posedge gclk) begin
    if (rst) begin
      rd_req    <= 1'b0;
      rd_bank   <= 3'd0;
      rd_row    <= 8'd0;
      requested <= 8'd0;
    end else if (accept) begin
      rd_req    <= 1'b1;
      rd_bank   <= task_bank;
      rd_row    <= task_row;
      requested <= 8'd0;
    end else begin
      if (rd_req & rd_grant) begin
        requested <= requested + 8'd1;
        if (rd_bank == 3'd5) begin
          rd_bank <= 3'd0;
          rd_row  <= rd_row + 8'd1;
        end else begin
          rd_bank <= rd_bank + 3'd1;
        end
      end
      rd_req <= rd_req ? ~rd_grant : can_request;
    end
  end

  // input buffer, one slot per word of a block
  logic [3:0][127:0] buffer;

  always_ff @(posedge gclk) begin
    if (rd_valid) begin
      buffer[arrived[1:0]] <= rd_data;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      arrived <= 8'd0;
      rd_done <= 1'b0;
    end else begin
      rd_done <= rd_valid & (arrived + 8'd1 == word_count);
      if (accept) begin
        arrived <= 8'd0;
      end else if (rd_valid) begin
        arrived <= arrived + 8'd1;
      end
    end
  end

  assign rd_done_record = record;

  // message word with padding
  logic [127:0]     slot_word;
  logic [31:0]      raw_word;
  logic [3:0][7:0]  message_bytes;
  logic [31:0]      message;

  assign slot_word = buffer[step[3:2]];
  assign raw_word  = slot_word[32 * step[1:0] +: 32];

  for (genvar i = 0; i < 4; i++) begin : g_pad
    logic [5:0] byte_offset;
    logic       keep;
    logic       marker;

    assign byte_offset = {step[3:0], 2'(i)};
    assign keep        = block_full | (block_partial & (byte_offset < remain[5:0]));
    assign marker      = block_partial & (byte_offset == remain[5:0]);

    // big-endian: byte 0 of the word is the top byte of W
    assign message_bytes[3 - i] = keep ? raw_word[8 * i +: 8] : {marker, 7'b0};
  end

  assign message = (block_last & (step[3:0] == 4'd15)) ? {17'b0, length, 3'b000}
                                                       : message_bytes;

  // block sequencing
  logic start;
  logic abort;
  logic finish;
  logic release_block;

  assign start = busy
               & block_exists
               & ~capture
               & ((&word_ready) | ((block == 6'd0) & ~retry & word_ready[0]));

  assign abort = run
               & (step[5:4] == 2'd0)
               & (step[1:0] == 2'd0)
               & (step[3:2] != 2'd0)
               & ~word_ready[step[3:2]];

  assign finish        = run & (step == 6'd1) & tail & ~head;
  assign release_block = run & (step == 6'd15);

  always_ff @(posedge gclk) begin
    if (rst) begin
      run        <= 1'b0;
      step       <= 6'd0;
      tail       <= 1'b0;
      head       <= 1'b0;
      load       <= 1'b0;
      from_hash  <= 1'b0;
      fold       <= 1'b0;
      add_d      <= 1'b0;
      add_c      <= 1'b0;
      add_b      <= 1'b0;
      capture    <= 1'b0;
    end else begin
      if (!run) begin
        run  <= start;
        step <= start ? 6'd1 : 6'd0;
      end else if (abort | finish) begin
        run  <= 1'b0;
        step <= 6'd0;
      end else begin
        step <= step + 6'd1;
      end

      tail <= (run & (step == 6'd63)) | (tail & (step == 6'd0));
      head <= (run & (step == 6'd63) & start) | (head & (step == 6'd0));

      // datapath controls, one cycle ahead
      load      <= ~run & start;
      from_hash <= (~run & start) | (run & (step == 6'd0));
      fold      <= run & (step == 6'd63);
      add_d     <= run & (step == 6'd62);
      add_c     <= run & (step == 6'd63);
      add_b     <= run & (step == 6'd0);
      capture   <= add_b;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      block      <= 6'd0;
      remain     <= 13'd0;
      retry      <= 1'b0;
      round_last <= 1'b0;
    end else if (accept) begin
      block      <= 6'd0;
      remain     <= 13'(task_length);
      retry      <= 1'b0;
      round_last <= 1'b0;
    end else if (release_block) begin
      block      <= block + 6'd1;
      remain     <= remain - 13'd64;
      retry      <= 1'b0;
      round_last <= block_last;
    end else if (abort) begin
      retry <= 1'b1;
    end
  end

  // schedule and rounds
  logic [31:0] next_word;

  sha256_schedule u_schedule (
    .clk       (gclk),
    .inject    (step[5:4] == 2'd0),
    .message   (message),
    .next_word (next_word)
  );

  sha256_round u_round (
    .clk       (gclk),
    .init      (accept),
    .waiting   (~run),
    .load      (load),
    .fold      (fold),
    .from_hash (from_hash),
    .add_d     (add_d),
    .add_c     (add_c),
    .add_b     (add_b),
    .capture   (capture),
    .k_index   (step),
    .w         (next_word),
    .digest    (done_digest)
  );

  // result
  always_ff @(posedge gclk) begin
    if (rst) begin
      busy       <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
      end else if (done_valid & done_ready) begin
        busy <= 1'b0;
      end

      if (capture & round_last) begin
        done_valid <= 1'b1;
      end else if (done_ready) begin
        done_valid <= 1'b0;
      end
    end
  end

  assign done_job    = job;
  assign done_offset = offset;
  assign done_length = length;
  assign done_final  = final_chunk;

  // checks
  // They run once a reset has been seen: from a random start the state
  // before the first reset is arbitrary.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;
  always @(posedge clk) if (rst === 1'b1) reset_seen <= 1'b1;

  // protocol checks
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) task_valid |-> idle);

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) rd_grant |-> rd_req);

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) rd_valid |-> (arrived < requested));
`endif

endmodule
