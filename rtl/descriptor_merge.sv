// Descriptor merge at the centre of the spine. Descriptors of the four
// engines are registered, then written into one queue in engine order, so
// the queue keeps their arrival order exactly. The head leaves towards the
// egress while the merge holds an egress credit, and its engine gets a
// credit back as it leaves.
module descriptor_merge
  import dedup_pkg::*;
#(
  parameter int DEPTH          = 16,
  parameter int EGRESS_CREDITS = 4
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic [3:0]             desc_valid,
  input  logic [3:0][DESC_W-1:0] desc_data,
  output logic [3:0]             desc_credit,

  output logic                   out_valid,
  output logic [DESC_W-1:0]      out_desc,
  input  logic                   egress_credit
);

  localparam int ENGINES  = 4;
  localparam int PTR_W    = $clog2(DEPTH);
  localparam int FILL_W   = $clog2(DEPTH + 1);
  localparam int CREDIT_W = $clog2(EGRESS_CREDITS + 1);

  // input registers
  logic [3:0]             in_valid;
  logic [3:0][DESC_W-1:0] in_desc;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= '0;
    end else begin
      in_valid <= desc_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (desc_valid[e]) begin
        in_desc[e] <= desc_data[e];
      end
    end
  end

  // queue positions in engine order
  logic [3:0][PTR_W-1:0] position;
  logic [2:0]            arrivals;

  logic [DEPTH-1:0][DESC_W-1:0] queue_desc;
  logic [DEPTH-1:0][1:0]        queue_engine;
  logic [PTR_W-1:0]             write_ptr;
  logic [PTR_W-1:0]             read_ptr;
  logic [FILL_W-1:0]            fill;
  logic [CREDIT_W-1:0]          credits;
  logic                         credit_back;
  logic                         pop;

  always_comb begin
    arrivals = '0;
    for (int e = 0; e < ENGINES; e++) begin
      position[e] = write_ptr + PTR_W'(arrivals);
      arrivals    = arrivals + 3'(in_valid[e]);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (in_valid[e]) begin
        queue_desc[position[e]]   <= in_desc[e];
        queue_engine[position[e]] <= 2'(e);
      end
    end
  end

  assign pop = fill != '0 && credits != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      fill      <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_W'(arrivals);
      read_ptr  <= read_ptr + PTR_W'(pop);
      fill      <= fill + FILL_W'(arrivals) - FILL_W'(pop);
    end
  end

  // egress credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_back <= 1'b0;
      credits     <= CREDIT_W'(EGRESS_CREDITS);
    end else begin
      credit_back <= egress_credit;
      credits     <= credits - CREDIT_W'(pop) + CREDIT_W'(credit_back);
    end
  end

  // output and engine credits
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid   <= 1'b0;
      desc_credit <= '0;
    end else begin
      out_valid <= pop;
      for (int e = 0; e < ENGINES; e++) begin
        desc_credit[e] <= pop && queue_engine[read_ptr] == 2'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_desc <= queue_desc[read_ptr];
    end
  end

  // checks
  // They run once a reset has been seen: from a random start the state
  // before the first reset is arbitrary.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;
  always @(posedge clk) if (rst === 1'b1) reset_seen <= 1'b1;

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
                   32'(fill) + 32'(arrivals) - 32'(pop) <= DEPTH)
    else $error("descriptor merge queue overflow");

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
                   32'(credits) + 32'(credit_back) - 32'(pop) <= EGRESS_CREDITS)
    else $error("egress credit returned over the limit");
`endif

endmodule
