// Chunk record queue and dispatcher. Records enter in chunk order when the
// writer closes a chunk and become visible once its last word is written.
// The oldest visible record goes to the lowest-numbered idle core, and
// records retire in order once their core has read them, freeing their words.
module chunk_dispatcher #(
  parameter int NUM_CORES = 8
) (
  input  logic                       clk,
  input  logic                       rst,

  // records from the writer, {final, offset, job, length, row, bank}
  input  logic [1:0]                 push_valid,
  input  logic [1:0][55:0]           push_record,
  input  logic                       record_written,
  output logic                       retire_valid,
  output logic [7:0]                 retire_words,

  // tasks
  output logic [NUM_CORES-1:0]       task_valid,
  input  logic [NUM_CORES-1:0]       core_idle,
  output logic [2:0]                 task_bank,
  output logic [7:0]                 task_row,
  output logic [11:0]                task_length,
  output logic [15:0]                task_job,
  output logic [15:0]                task_offset,
  output logic                       task_final,
  output logic [3:0]                 task_record,

  // read completion
  input  logic [NUM_CORES-1:0]       rd_done,
  input  logic [NUM_CORES-1:0][3:0]  rd_done_record
);

  localparam int RECORDS = 16;

  logic [RECORDS-1:0][55:0] records;
  logic [RECORDS-1:0]       done;

  // pointers carry a wrap bit so that a full queue differs from an empty one
  logic [4:0] tail_ptr;
  logic [4:0] written_ptr;
  logic [4:0] dispatch_ptr;
  logic [4:0] head_ptr;

  // record entry
  always_ff @(posedge clk) begin
    if (push_valid[0]) begin
      records[tail_ptr[3:0]] <= push_record[0];
    end
    if (push_valid[1]) begin
      records[tail_ptr[3:0] + 4'd1] <= push_record[1];
    end
  end

  // dispatch
  logic        available;
  logic [55:0] next_record;
  logic        seen_idle;

  assign available   = dispatch_ptr != written_ptr;
  assign next_record = records[dispatch_ptr[3:0]];

  always_comb begin
    seen_idle = 1'b0;
    for (int core = 0; core < NUM_CORES; core++) begin
      task_valid[core] = available & core_idle[core] & ~seen_idle;
      seen_idle        = seen_idle | core_idle[core];
    end
  end

  assign task_bank   = next_record[2:0];
  assign task_row    = next_record[10:3];
  assign task_length = next_record[22:11];
  assign task_job    = next_record[38:23];
  assign task_offset = next_record[54:39];
  assign task_final  = next_record[55];
  assign task_record = dispatch_ptr[3:0];

  // completion and retirement
  logic               retire;
  logic [RECORDS-1:0] done_set;
  logic [11:0]        head_length;

  assign retire      = done[head_ptr[3:0]] & (head_ptr != dispatch_ptr);
  assign head_length = records[head_ptr[3:0]][22:11];

  always_comb begin
    done_set = '0;
    for (int core = 0; core < NUM_CORES; core++) begin
      if (rd_done[core]) begin
        done_set[rd_done_record[core]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_ptr     <= '0;
      written_ptr  <= '0;
      dispatch_ptr <= '0;
      head_ptr     <= '0;
      done         <= '0;
      retire_valid <= 1'b0;
      retire_words <= '0;
    end else begin
      tail_ptr     <= tail_ptr + {4'b0, push_valid[0]} + {4'b0, push_valid[1]};
      written_ptr  <= written_ptr + {4'b0, record_written};
      dispatch_ptr <= dispatch_ptr + {4'b0, available & (|core_idle)};
      if (retire) begin
        head_ptr <= head_ptr + 5'd1;
      end
      for (int entry = 0; entry < RECORDS; entry++) begin
        if (done_set[entry]) begin
          done[entry] <= 1'b1;
        end else if (retire && head_ptr[3:0] == 4'(entry)) begin
          done[entry] <= 1'b0;
        end
      end
      retire_valid <= retire;
      retire_words <= head_length[11:4] + {7'b0, head_length[3:0] != 4'd0};
    end
  end

  // checks
  // They run once a reset has been seen: from a random start the state
  // before the first reset is arbitrary.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;
  always @(posedge clk) if (rst === 1'b1) reset_seen <= 1'b1;

  // queue order
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) 5'(tail_ptr - head_ptr) <= 5'(RECORDS));

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) 5'(written_ptr - dispatch_ptr) <= 5'(tail_ptr - dispatch_ptr));

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) 5'(dispatch_ptr - head_ptr) <= 5'(tail_ptr - head_ptr));
`endif

endmodule
