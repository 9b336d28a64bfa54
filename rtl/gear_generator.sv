// Gear table generator. A start steps xorshift32 from the seed and writes
// one entry a cycle, address 0 to 255.
module gear_generator
  import dedup_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [31:0] seed,
  output logic        wr_en,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data
);

  logic [31:0] state_start;
  logic [31:0] state_in;
  logic [31:0] state_next;

  function automatic logic [31:0] xorshift32(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  // next table entry
  assign state_start = (seed == 32'h0) ? GEAR_ZERO_START : seed;
  assign state_in    = wr_en ? wr_data : state_start;
  assign state_next  = xorshift32(state_in);

  // write sweep
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en   <= 1'b0;
      wr_addr <= 8'h00;
    end else if (start) begin
      wr_en   <= 1'b1;
      wr_addr <= 8'h00;
    end else if (wr_en) begin
      wr_addr <= wr_addr + 8'h01;
      if (wr_addr == 8'hFF) begin
        wr_en <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start || wr_en) begin
      wr_data <= state_next;
    end
  end

  // checks
  // They run once a reset has been seen: from a random start the state
  // before the first reset is arbitrary.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;
  always @(posedge clk) if (rst === 1'b1) reset_seen <= 1'b1;

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) start |-> !wr_en);
`endif

endmodule
