// Lane hashes and mask tests of one beat. Lane k needs
// h_k = (h << (k+1)) + S_k with S_k = sum of gear[j] << (k-j) for j <= k.
// We register window sums T_k of up to four gear values first, then
// S_k = (T_{k-4} << 4) + T_k folds into the lane's hash add, so the only
// loop is h' = (h << 8) + (T_3 << 4) + T_7, one three-input add a beat.
module gear_hash (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             gear_valid,
  input  logic [7:0][31:0] gear,
  input  logic             sum_valid,
  input  logic             sum_first,
  input  logic [7:0]       sum_lanes,
  input  logic [31:0]      cfg_mask,
  output logic [7:0]       match
);

  logic             sum_clk;
  logic [7:0][31:0] window;
  logic [7:0][31:0] window_sum;
  logic [31:0]      hash;
  logic [31:0]      hash_base;
  logic [63:0]      hash_step;
  logic [31:0]      hash_next;
  logic [31:0]      mask;
  logic [31:0]      mask_use;
  logic [7:0][31:0] lane_hash;
  logic [7:0]       lane_match;

  // Carry-save step for three words. The sums below are written as explicit
  // compressor trees so that each stage ends in a single carry-propagate add.
  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b,
                                           input logic [31:0] c);
    logic [31:0] sum;
    logic [31:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // window sums
  always_comb begin
    logic [63:0] first_step;
    logic [63:0] second_step;
    window[0] = gear[0];
    window[1] = (gear[0] << 1) + gear[1];
    first_step = compress(gear[0] << 2, gear[1] << 1, gear[2]);
    window[2] = first_step[63:32] + first_step[31:0];
    for (int k = 3; k < 8; k++) begin
      first_step  = compress(gear[k-3] << 3, gear[k-2] << 2, gear[k-1] << 1);
      second_step = compress(first_step[63:32], first_step[31:0], gear[k]);
      window[k]   = second_step[63:32] + second_step[31:0];
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gear_valid),
    .test_enable (scan_en),
    .rst         (rst),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    window_sum <= window;
  end

  // carried hash, zero at a job's first beat
  assign hash_base = sum_first ? 32'h0 : hash;
  assign hash_step = compress(hash_base << 8, window_sum[3] << 4, window_sum[7]);
  assign hash_next = hash_step[63:32] + hash_step[31:0];

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      hash <= hash_next;
    end
  end

  // mask latched at the first beat
  assign mask_use = sum_first ? cfg_mask : mask;

  always_ff @(posedge clk) begin
    if (sum_valid && sum_first) begin
      mask <= cfg_mask;
    end
  end

  // lane hashes and mask tests
  always_comb begin
    logic [63:0] lane_step;
    for (int k = 0; k < 8; k++) begin
      if (k < 4) begin
        lane_hash[k] = (hash_base << (k + 1)) + window_sum[k];
      end else begin
        lane_step    = compress(hash_base << (k + 1), window_sum[k-4] << 4, window_sum[k]);
        lane_hash[k] = lane_step[63:32] + lane_step[31:0];
      end
      lane_match[k] = ((lane_hash[k] & mask_use) == 32'h0) && sum_lanes[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      match <= 8'h00;
    end else begin
      match <= sum_valid ? lane_match : 8'h00;
    end
  end

endmodule
