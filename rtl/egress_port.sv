// Egress port at the east edge. Descriptors arrive without flow control,
// under credits that the merge holds, and wait in a small queue whose head
// is the m_axis output register. A credit goes back for every handshake.
module egress_port
  import dedup_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              in_valid,
  input  logic [DESC_W-1:0] in_desc,
  output logic              credit,

  output logic              m_axis_tvalid,
  input  logic              m_axis_tready,
  output logic [127:0]      m_axis_tdata,
  output logic              m_axis_tlast,

  output logic              count_desc
);

  // the output register is one of the DEPTH places
  localparam int FIFO_DEPTH = DEPTH - 1;
  localparam int FILL_W     = $clog2(FIFO_DEPTH + 1);

  logic [FIFO_DEPTH-1:0][DESC_W-1:0] fifo_desc;
  logic [FIFO_DEPTH-1:0]             write_sel;
  logic [FIFO_DEPTH-1:0]             read_sel;
  logic [FILL_W-1:0]                 fifo_count;
  logic                              fifo_empty;
  logic [DESC_W-1:0]                 fifo_head;
  logic [DESC_W-1:0]                 out_desc;
  logic                              out_valid;
  logic                              load;
  logic                              bypass;
  logic                              push;
  logic                              pop;

  assign load       = !out_valid || m_axis_tready;
  assign fifo_empty = fifo_count == '0;
  assign bypass     = fifo_empty && load;
  assign push       = in_valid && !bypass;
  assign pop        = !fifo_empty && load;

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= !fifo_empty || in_valid;
    end
  end

  // rst masks the port in the first cycle of reset, before out_valid clears
  assign m_axis_tvalid = out_valid && !rst;

  always_ff @(posedge clk) begin
    if (load) begin
      out_desc <= fifo_empty ? in_desc : fifo_head;
    end
  end

  assign m_axis_tdata = {{(128 - DESC_W){1'b0}}, out_desc};
  assign m_axis_tlast = 1'b1;

  // queue behind it, with one-hot pointers
  always_comb begin
    fifo_head = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      fifo_head = fifo_head | (fifo_desc[i] & {DESC_W{read_sel[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_sel  <= FIFO_DEPTH'(1);
      read_sel   <= FIFO_DEPTH'(1);
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_count + FILL_W'(push) - FILL_W'(pop);
      if (push) begin
        write_sel <= {write_sel[FIFO_DEPTH-2:0], write_sel[FIFO_DEPTH-1]};
      end
      if (pop) begin
        read_sel <= {read_sel[FIFO_DEPTH-2:0], read_sel[FIFO_DEPTH-1]};
      end
    end
  end

  // Every arrival is written at the tail, also when it bypasses to the
  // output register, so m_axis_tready stays off the queue's enables. The
  // credits keep the tail free whenever a descriptor arrives.
  always_ff @(posedge clk) begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (in_valid && write_sel[i]) begin
        fifo_desc[i] <= in_desc;
      end
    end
  end

  // credit and counter event
  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 1'b0;
    end else begin
      credit <= m_axis_tvalid && m_axis_tready;
    end
  end

  assign count_desc = credit;

  // checks
  // They run once a reset has been seen: from a random start the state
  // before the first reset is arbitrary.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;
  always @(posedge clk) if (rst === 1'b1) reset_seen <= 1'b1;

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
                   !(in_valid && fifo_count == FILL_W'(FIFO_DEPTH)))
    else $error("egress queue overflow");
`endif

endmodule
