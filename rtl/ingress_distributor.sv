// Ingress distributor at the west edge. Beats are registered at the port,
// then each is steered to the engine that holds its TID's job, or for a
// first beat to the lowest-numbered engine with no job. Every engine has a
// queue of four beats and an unpacker that sends one 64-bit word a cycle
// and drops the words past the job's last byte.
module ingress_distributor #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             port_rst,
  input  logic             ingress_enable,

  // ingress port
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  input  logic [255:0]     s_axis_tdata,
  input  logic [31:0]      s_axis_tkeep,
  input  logic             s_axis_tlast,
  input  logic [1:0]       s_axis_tid,
  input  logic [15:0]      s_axis_tuser,

  // engine streams
  output logic [3:0]       strm_valid,
  input  logic [3:0]       strm_ready,
  output logic [3:0][63:0] strm_data,
  output logic [3:0][7:0]  strm_keep,
  output logic [3:0]       strm_last,
  output logic [3:0][15:0] strm_job,

  output logic             count_job
);

  localparam int ENGINES = 4;
  localparam int PTR_W   = $clog2(QUEUE_DEPTH);
  localparam int FILL_W  = $clog2(QUEUE_DEPTH + 1);

  // ready falls one cycle late, and one more beat may sit in the input
  // register, so two places must stay free in every queue
  localparam int READY_LIMIT = QUEUE_DEPTH - 2;

  logic ready_q;

  // input register
  logic         in_valid;
  logic [255:0] in_data;
  logic [31:0]  in_keep;
  logic         in_last;
  logic [1:0]   in_tid;
  logic [15:0]  in_user;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= s_axis_tvalid && ready_q;
    end
  end

  // The beat registers load in every cycle, so s_axis_tvalid drives only
  // in_valid and no enable tree. They are read only when in_valid is set.
  always_ff @(posedge clk) begin
    in_data <= s_axis_tdata;
    in_keep <= s_axis_tkeep;
    in_last <= s_axis_tlast;
    in_tid  <= s_axis_tid;
    in_user <= s_axis_tuser;
  end

  // job state per TID and engine
  logic [3:0]       tid_open;
  logic [3:0][1:0]  tid_engine;
  logic [3:0][15:0] tid_job;
  logic [3:0]       engine_busy;

  logic [1:0]  free_engine;
  logic [1:0]  target;
  logic [15:0] in_job;
  logic        job_open;

  always_comb begin
    free_engine = 2'd3;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (!engine_busy[e]) begin
        free_engine = 2'(e);
      end
    end
  end

  assign job_open = tid_open[in_tid];
  assign target   = job_open ? tid_engine[in_tid] : free_engine;
  assign in_job   = job_open ? tid_job[in_tid] : in_user;

  always_ff @(posedge clk) begin
    if (rst) begin
      tid_open    <= '0;
      engine_busy <= '0;
    end else if (in_valid) begin
      if (in_last) begin
        tid_open[in_tid]    <= 1'b0;
        engine_busy[target] <= 1'b0;
      end else if (!job_open) begin
        tid_open[in_tid]    <= 1'b1;
        engine_busy[target] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && !job_open) begin
      tid_engine[in_tid] <= target;
      tid_job[in_tid]    <= in_user;
    end
  end

  // last word and its keep
  logic [1:0] in_words;
  logic [7:0] in_tail_keep;

  always_comb begin
    in_words = 2'd3;
    if (in_last) begin
      if (!in_keep[24]) in_words = 2'd2;
      if (!in_keep[16]) in_words = 2'd1;
      if (!in_keep[8])  in_words = 2'd0;
    end
  end

  assign in_tail_keep = in_last ? in_keep[8 * in_words +: 8] : 8'hFF;

  // beat queues and unpackers
  logic [ENGINES-1:0][FILL_W-1:0] queue_count_next;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic [QUEUE_DEPTH-1:0][255:0] queue_data;
    logic [QUEUE_DEPTH-1:0]        queue_last;
    logic [QUEUE_DEPTH-1:0][1:0]   queue_words;
    logic [QUEUE_DEPTH-1:0][7:0]   queue_tail_keep;
    logic [QUEUE_DEPTH-1:0][15:0]  queue_job;
    logic [PTR_W-1:0]              write_ptr;
    logic [PTR_W-1:0]              read_ptr;
    logic [FILL_W-1:0]             queue_count;
    logic [1:0]                    word;
    logic                          push;
    logic                          pop;
    logic                          beat_end;

    assign push     = in_valid && target == 2'(e);
    assign beat_end = word == queue_words[read_ptr];
    assign pop      = strm_valid[e] && strm_ready[e] && beat_end;

    assign queue_count_next[e] = queue_count + FILL_W'(push) - FILL_W'(pop);

    always_ff @(posedge clk) begin
      if (rst) begin
        write_ptr   <= '0;
        read_ptr    <= '0;
        queue_count <= '0;
        word        <= '0;
      end else begin
        queue_count <= queue_count_next[e];
        if (push) begin
          write_ptr <= write_ptr + 1'b1;
        end
        if (pop) begin
          read_ptr <= read_ptr + 1'b1;
        end
        if (strm_valid[e] && strm_ready[e]) begin
          word <= beat_end ? 2'd0 : word + 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        queue_data[write_ptr]      <= in_data;
        queue_last[write_ptr]      <= in_last;
        queue_words[write_ptr]     <= in_words;
        queue_tail_keep[write_ptr] <= in_tail_keep;
        queue_job[write_ptr]       <= in_job;
      end
    end

    assign strm_valid[e] = queue_count != '0;
    assign strm_data[e]  = queue_data[read_ptr][64 * word +: 64];
    assign strm_last[e]  = queue_last[read_ptr] && beat_end;
    assign strm_keep[e]  = beat_end ? queue_tail_keep[read_ptr] : 8'hFF;
    assign strm_job[e]   = queue_job[read_ptr];
  end

  // registered ready
  logic room;

  always_comb begin
    room = 1'b1;
    for (int e = 0; e < ENGINES; e++) begin
      if (queue_count_next[e] > FILL_W'(READY_LIMIT)) begin
        room = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ingress_enable && room;
    end
  end

  // The synchronous reset clears ready_q one cycle after rst rises, so the
  // port is also masked from the first cycle of reset. The mask comes from
  // a synchronizer of its own beside the port, to keep it off the long
  // reset tree.
  assign s_axis_tready = ready_q && !port_rst;

  // job counter event
  always_ff @(posedge clk) begin
    if (rst) begin
      count_job <= 1'b0;
    end else begin
      count_job <= in_valid && in_last;
    end
  end

  // checks
  // They run once a reset has been seen: from a random start the state
  // before the first reset is arbitrary.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;
  always @(posedge clk) if (rst === 1'b1) reset_seen <= 1'b1;

  // no push into a full queue
  for (genvar e = 0; e < ENGINES; e++) begin : g_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
                     !(g_engine[e].push && !g_engine[e].pop && g_engine[e].queue_count == FILL_W'(QUEUE_DEPTH)))
      else $error("engine %0d beat queue overflow", e);
  end
`endif

endmodule
