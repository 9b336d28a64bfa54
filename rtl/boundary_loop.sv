// Chunk boundary decision, a one-cycle loop on the length of the open chunk.
// Lane k ends the chunk if its mask matched and length >= 127-k, or if
// length == 2047-k; the first such lane wins and the bytes after it start
// the next chunk. Thresholds are constants so the loop stays a compare,
// a priority select and a small add.
module boundary_loop (
  input  logic       clk,
  input  logic       rst,
  input  logic       in_valid,
  input  logic       in_last,
  input  logic [7:0] match,
  input  logic [7:0] lanes,
  output logic       out_valid,
  output logic       out_cut,
  output logic [2:0] out_lane
);

  // Bytes of the open chunk before this beat. The clamp ends a chunk at
  // 2048, so the length never reaches 2048 and 11 bits hold it.
  logic [10:0] length;
  logic [10:0] length_next;
  logic [7:0]  fire;
  logic        cut;
  logic [2:0]  lane;

  // lane tests
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      fire[k] = (match[k] && (length >= 11'(127 - k)))
             || (lanes[k] && (length == 11'(2047 - k)));
    end
  end

  // first lane wins
  always_comb begin
    cut  = 1'b0;
    lane = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (fire[k]) begin
        cut  = 1'b1;
        lane = 3'(k);
      end
    end
  end

  // new length; a job end restarts at zero
  always_comb begin
    if (in_last) begin
      length_next = 11'd0;
    end else if (cut) begin
      length_next = {8'd0, ~lane};
    end else begin
      length_next = length + 11'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      length <= 11'd0;
    end else if (in_valid) begin
      length <= length_next;
    end
  end

  // decision register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_cut   <= 1'b0;
      out_lane  <= 3'd0;
    end else begin
      out_valid <= in_valid;
      out_cut   <= in_valid && cut;
      out_lane  <= lane;
    end
  end

  // checks
  // They run once a reset has been seen: from a random start the state
  // before the first reset is arbitrary.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;
  always @(posedge clk) if (rst === 1'b1) reset_seen <= 1'b1;

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) in_valid && !in_last |-> lanes == 8'hFF);
`endif

endmodule
