// Staging writer. We pack the chunker's bytes into 16-byte words, start
// every chunk on a fresh word and queue closed words for the banks, which
// take one a cycle. A beat can close three words (a filled word, the tail of
// its chunk and a short final chunk), so beat_ready drops whenever the next
// beat might not fit in the word queue, the buffer or the record queue.
module staging_writer #(
  parameter int WORDS   = 1536,
  parameter int RECORDS = 16
) (
  input  logic             clk,
  input  logic             rst,

  // beats from the chunker
  input  logic             beat_valid,
  output logic             beat_ready,
  input  logic [63:0]      beat_data,
  input  logic [3:0]       beat_count,
  input  logic [15:0]      beat_job,
  input  logic             beat_first,
  input  logic             beat_cut,
  input  logic [2:0]       beat_cut_lane,
  input  logic             beat_last,

  // records, {final, offset, job, length, row, bank}
  output logic [1:0]       push_valid,
  output logic [1:0][55:0] push_record,
  output logic             record_written,
  input  logic             retire_valid,
  input  logic [7:0]       retire_words,

  // bank writes
  output logic             write_valid,
  output logic [2:0]       write_bank,
  output logic [7:0]       write_row,
  output logic [127:0]     write_data
);

  localparam int QUEUE_DEPTH = 4;

  // word address as {row, bank}
  function automatic logic [10:0] advance(input logic [10:0] word, input logic [1:0] step);
    logic [3:0] bank;
    logic [7:0] row;
    bank = {1'b0, word[2:0]} + {2'b00, step};
    row = word[10:3];
    if (bank >= 4'd6) begin
      bank = bank - 4'd6;
      row = row + 8'd1;
    end
    return {row, bank[2:0]};
  endfunction

  logic         accept;

  // packing state
  logic [127:0] word_bytes;
  logic [3:0]   fill;
  logic [10:0]  open_word;
  logic [10:0]  chunk_start;
  logic [11:0]  chunk_length;
  logic [15:0]  chunk_offset;
  logic [15:0]  job_position;

  // word queue
  logic [QUEUE_DEPTH-1:0][127:0] queue_data;
  logic [QUEUE_DEPTH-1:0]        queue_closes;
  logic [1:0]                    queue_head;
  logic [1:0]                    queue_tail;
  logic [2:0]                    queue_count;
  logic [2:0]                    queue_count_next;
  logic [10:0]                   write_word;

  // buffer and record use
  logic [1:0]   words_added;
  logic [10:0]  words_used;
  logic [4:0]   records_used;
  logic [4:0]   records_used_next;

  assign accept = beat_valid & beat_ready;

  // beat split at the cut
  logic [3:0]  head_bytes;
  logic [3:0]  rest_bytes;
  logic        chunk_end;
  logic        short_final;
  logic [4:0]  fill_sum;
  logic        word_full;
  logic        spill_tail;
  logic [1:0]  closed_words;

  assign head_bytes   = beat_cut ? {1'b0, beat_cut_lane} + 4'd1 : beat_count;
  assign rest_bytes   = beat_count - head_bytes;
  assign chunk_end    = beat_cut | beat_last;
  assign short_final  = beat_cut & beat_last;
  assign fill_sum     = {1'b0, fill} + {1'b0, head_bytes};
  assign word_full    = fill_sum[4];
  assign spill_tail   = word_full & chunk_end & (fill_sum[3:0] != 4'd0);
  assign closed_words = {1'b0, word_full | chunk_end} + {1'b0, spill_tail} + {1'b0, short_final};

  // byte alignment
  logic [191:0] shifted;
  logic [15:0]  keep;
  logic [127:0] merged;
  logic [63:0]  spill;
  logic [63:0]  after_cut;
  logic [63:0]  rest;

  assign shifted   = {128'b0, beat_data} << {fill, 3'b000};
  assign keep      = ~(16'hFFFF << fill);
  assign spill     = shifted[191:128];
  assign after_cut = beat_data >> 8;
  assign rest      = after_cut >> {beat_cut_lane, 3'b000};

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      merged[8*lane +: 8] = keep[lane] ? word_bytes[8*lane +: 8] : shifted[8*lane +: 8];
    end
  end

  // closed words in order
  logic [2:0][127:0] slot_data;
  logic [2:0]        slot_valid;
  logic [2:0]        slot_closes;

  assign slot_data[0]   = merged;
  assign slot_data[1]   = spill_tail ? {64'b0, spill} : {64'b0, rest};
  assign slot_data[2]   = {64'b0, rest};
  assign slot_valid[0]  = word_full | chunk_end;
  assign slot_valid[1]  = spill_tail | short_final;
  assign slot_valid[2]  = spill_tail & short_final;
  assign slot_closes[0] = chunk_end & ~spill_tail;
  assign slot_closes[1] = 1'b1;
  assign slot_closes[2] = 1'b1;

  // records closed by this beat
  logic [10:0] final_start;
  logic [15:0] rest_offset;

  assign final_start = advance(open_word, spill_tail ? 2'd2 : 2'd1);
  assign rest_offset = job_position + {12'b0, head_bytes};

  assign push_valid[0]  = accept & chunk_end;
  assign push_valid[1]  = accept & short_final;
  assign push_record[0] = {beat_last & ~beat_cut, chunk_offset, beat_job, chunk_length + {8'b0, head_bytes}, chunk_start};
  assign push_record[1] = {1'b1, rest_offset, beat_job, {8'b0, rest_bytes}, final_start};

  // packing state update
  always_ff @(posedge clk) begin
    if (rst) begin
      fill         <= '0;
      open_word    <= '0;
      chunk_start  <= '0;
      chunk_length <= '0;
      chunk_offset <= '0;
      job_position <= '0;
    end else if (accept) begin
      open_word <= advance(open_word, closed_words);
      if (chunk_end) begin
        chunk_start <= advance(open_word, closed_words);
      end

      if (beat_last) begin
        fill         <= '0;
        chunk_length <= '0;
        chunk_offset <= '0;
        job_position <= '0;
      end else if (beat_cut) begin
        fill         <= rest_bytes;
        chunk_length <= {8'b0, rest_bytes};
        chunk_offset <= rest_offset;
        job_position <= job_position + {12'b0, beat_count};
      end else begin
        fill         <= fill_sum[3:0];
        chunk_length <= chunk_length + {8'b0, head_bytes};
        job_position <= job_position + {12'b0, beat_count};
      end
    end
  end

  // Bytes past the chunk end are left as they are because a chunk's last
  // word need not be cleared.
  always_ff @(posedge clk) begin
    if (accept) begin
      word_bytes[127:64] <= merged[127:64];
      if (beat_cut) begin
        word_bytes[63:0] <= rest;
      end else if (word_full) begin
        word_bytes[63:0] <= spill;
      end else begin
        word_bytes[63:0] <= merged[63:0];
      end
    end
  end

  // word queue fill
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      for (int slot = 0; slot < 3; slot++) begin
        if (accept && slot_valid[slot] && queue_tail + 2'(slot) == 2'(entry)) begin
          queue_data[entry] <= slot_data[slot];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_closes <= '0;
    end else begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        for (int slot = 0; slot < 3; slot++) begin
          if (accept && slot_valid[slot] && queue_tail + 2'(slot) == 2'(entry)) begin
            queue_closes[entry] <= slot_closes[slot];
          end
        end
      end
    end
  end

  // bank writes, one word a cycle
  assign write_valid    = queue_count != 3'd0;
  assign write_data     = queue_data[queue_head];
  assign write_bank     = write_word[2:0];
  assign write_row      = write_word[10:3];
  assign record_written = write_valid & queue_closes[queue_head];

  assign queue_count_next = queue_count + (accept ? {1'b0, closed_words} : 3'd0) - {2'b0, write_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      write_word  <= '0;
    end else begin
      queue_count <= queue_count_next;
      if (accept) begin
        queue_tail <= queue_tail + closed_words;
      end
      if (write_valid) begin
        queue_head <= queue_head + 2'd1;
        write_word <= advance(write_word, 2'd1);
      end
    end
  end

  // buffer and record use
  assign records_used_next = records_used + {4'b0, push_valid[0]} + {4'b0, push_valid[1]} - {4'b0, retire_valid};

  // The words of a beat are counted a cycle late to keep the count off
  // the path from the beat inputs.
  always_ff @(posedge clk) begin
    if (rst) begin
      words_added  <= '0;
      words_used   <= '0;
      records_used <= '0;
    end else begin
      words_added  <= accept ? closed_words : 2'd0;
      words_used   <= words_used + {9'b0, words_added} - (retire_valid ? {3'b0, retire_words} : 11'd0);
      records_used <= records_used_next;
    end
  end

  // Two beats can add four words before a ready computed from this
  // cycle's use takes effect, so we keep four words in hand.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_ready <= 1'b0;
    end else begin
      beat_ready <= (queue_count_next <= 3'd1)
                  && (records_used_next <= 5'(RECORDS - 2))
                  && ({1'b0, words_used} + {10'b0, words_added} + {11'b0, fill != 4'd0} <= 12'(WORDS - 4));
    end
  end

  // checks
  // They run once a reset has been seen: from a random start the state
  // before the first reset is arbitrary.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;
  always @(posedge clk) if (rst === 1'b1) reset_seen <= 1'b1;

  // chunker rules
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) beat_valid |-> beat_count != 4'd0 && beat_count <= 4'd8);

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) beat_valid && beat_cut |-> {1'b0, beat_cut_lane} < beat_count);

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) beat_valid && beat_cut && beat_last |-> {1'b0, beat_cut_lane} < beat_count - 4'd1);

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) accept |-> chunk_length + {8'b0, head_bytes} <= 12'd2048);

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) accept && beat_first |-> job_position == 16'd0 && fill == 4'd0);
`endif

endmodule
