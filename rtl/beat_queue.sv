// Output queue of the chunker. A word enters when it is taken from the
// stream and its chunk marks enter when the boundary decision reaches them,
// so the head is ready once both are in. The stream side never takes more
// words than the queue holds, so the hash pipeline never has to stall.
module beat_queue #(
  parameter int PTR_W = 3
) (
  input  logic        clk,
  input  logic        rst,

  // word at the stream side
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [3:0]  word_count,
  input  logic [15:0] word_job,
  input  logic        word_first,
  input  logic        word_last,

  // marks from the boundary decision
  input  logic        mark_valid,
  input  logic        mark_cut,
  input  logic [2:0]  mark_lane,

  // beats out
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [63:0] beat_data,
  output logic [3:0]  beat_count,
  output logic [15:0] beat_job,
  output logic        beat_first,
  output logic        beat_cut,
  output logic [2:0]  beat_cut_lane,
  output logic        beat_last
);

  localparam int DEPTH = 1 << PTR_W;

  logic [DEPTH-1:0][63:0] data_q;
  logic [DEPTH-1:0][15:0] job_q;
  logic [DEPTH-1:0][3:0]  count_q;
  logic [DEPTH-1:0]       first_q;
  logic [DEPTH-1:0]       last_q;
  logic [DEPTH-1:0]       cut_q;
  logic [DEPTH-1:0][2:0]  lane_q;

  // pointers carry one wrap bit
  logic [PTR_W:0] word_ptr;
  logic [PTR_W:0] mark_ptr;
  logic [PTR_W:0] read_ptr;
  logic           pop;

  assign pop = beat_valid && beat_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_ptr <= '0;
      mark_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (word_valid) begin
        word_ptr <= word_ptr + 1'b1;
      end
      if (mark_valid) begin
        mark_ptr <= mark_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  // word entries
  always_ff @(posedge clk) begin
    if (word_valid) begin
      data_q[word_ptr[PTR_W-1:0]] <= word_data;
      job_q[word_ptr[PTR_W-1:0]]  <= word_job;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
      first_q <= '0;
      last_q  <= '0;
    end else if (word_valid) begin
      count_q[word_ptr[PTR_W-1:0]] <= word_count;
      first_q[word_ptr[PTR_W-1:0]] <= word_first;
      last_q[word_ptr[PTR_W-1:0]]  <= word_last;
    end
  end

  // mark entries
  always_ff @(posedge clk) begin
    if (rst) begin
      cut_q  <= '0;
      lane_q <= '0;
    end else if (mark_valid) begin
      cut_q[mark_ptr[PTR_W-1:0]]  <= mark_cut;
      lane_q[mark_ptr[PTR_W-1:0]] <= mark_lane;
    end
  end

  // head
  assign beat_valid    = (mark_ptr != read_ptr);
  assign beat_data     = data_q[read_ptr[PTR_W-1:0]];
  assign beat_job      = job_q[read_ptr[PTR_W-1:0]];
  assign beat_count    = count_q[read_ptr[PTR_W-1:0]];
  assign beat_first    = first_q[read_ptr[PTR_W-1:0]];
  assign beat_last     = last_q[read_ptr[PTR_W-1:0]];
  assign beat_cut      = cut_q[read_ptr[PTR_W-1:0]];
  assign beat_cut_lane = lane_q[read_ptr[PTR_W-1:0]];

  // checks
  // They run once a reset has been seen: from a random start the state
  // before the first reset is arbitrary.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;
  always @(posedge clk) if (rst === 1'b1) reset_seen <= 1'b1;

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    word_valid |-> (word_ptr - read_ptr) != (PTR_W + 1)'(DEPTH));

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    mark_valid |-> mark_ptr != word_ptr);
`endif

endmodule
