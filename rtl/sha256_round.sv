// Compression datapath of the SHA-256 core, one round a cycle. The sums
// h + K + W and d + h + K + W are registered a round ahead, so the new a
// and e are each a carry-save reduction and one adder. The chaining value
// H is added back in the last three rounds: H0 and H4 through the
// precomputed sums of round 63, the other words by two side adders. A block
// is loaded from H by zeroing the round's carry-save inputs: b, c, f and g
// are cleared while the core waits, and a and e are gated in the load.
module sha256_round (
  input  logic         clk,
  input  logic         init,
  input  logic         waiting,
  input  logic         load,
  input  logic         fold,
  input  logic         from_hash,
  input  logic         add_d,
  input  logic         add_c,
  input  logic         add_b,
  input  logic         capture,
  input  logic [5:0]   k_index,
  input  logic [31:0]  w,
  output logic [255:0] digest
);

  localparam logic [7:0][31:0] IV = {
    32'h5be0_cd19, 32'h1f83_d9ab, 32'h9b05_688c, 32'h510e_527f,
    32'ha54f_f53a, 32'h3c6e_f372, 32'hbb67_ae85, 32'h6a09_e667
  };

  // working variables; d and h live only in the precomputed sums
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] c;
  logic [31:0] e;
  logic [31:0] f;
  logic [31:0] g;

  logic [31:0] hkw;
  logic [31:0] dhkw;
  logic [31:0] k_reg;
  logic [31:0] k_value;

  // hash[0] is H0
  logic [7:0][31:0] hash;

  // gated round inputs
  logic [31:0] a_gated;
  logic [31:0] e_gated;

  logic [31:0] big0;
  logic [31:0] big1;
  logic [31:0] majority;
  logic [31:0] choose;

  logic [31:0] a_sum1;
  logic [31:0] a_carry1;
  logic [31:0] a_sum2;
  logic [31:0] a_carry2;
  logic [31:0] a_sum3;
  logic [31:0] a_carry3;
  logic [31:0] a_next;

  logic [31:0] e_sum;
  logic [31:0] e_carry;
  logic [31:0] e_next;

  sha256_k u_k (
    .index (k_index),
    .value (k_value)
  );

  // block load gating; b, c, f and g are already zero in a load
  assign a_gated = a & {32{~load}};
  assign e_gated = e & {32{~load}};

  // round functions
  assign big0 = {a_gated[1:0], a_gated[31:2]}
              ^ {a_gated[12:0], a_gated[31:13]}
              ^ {a_gated[21:0], a_gated[31:22]};
  assign big1 = {e_gated[5:0], e_gated[31:6]}
              ^ {e_gated[10:0], e_gated[31:11]}
              ^ {e_gated[24:0], e_gated[31:25]};
  assign majority = (a & b) | (a & c) | (b & c);
  assign choose   = (e & f) | (~e & g);

  // new e = d + h + K + W + Sigma1 + Ch
  assign e_sum   = dhkw ^ choose ^ big1;
  assign e_carry = {(dhkw[30:0] & choose[30:0])
                  | (dhkw[30:0] & big1[30:0])
                  | (choose[30:0] & big1[30:0]), 1'b0};
  assign e_next  = e_sum + e_carry;

  // new a = h + K + W + Sigma1 + Ch + Sigma0 + Maj
  assign a_sum1   = hkw ^ majority ^ choose;
  assign a_carry1 = {(hkw[30:0] & majority[30:0])
                   | (hkw[30:0] & choose[30:0])
                   | (majority[30:0] & choose[30:0]), 1'b0};
  assign a_sum2   = a_sum1 ^ a_carry1 ^ big0;
  assign a_carry2 = {(a_sum1[30:0] & a_carry1[30:0])
                   | (a_sum1[30:0] & big0[30:0])
                   | (a_carry1[30:0] & big0[30:0]), 1'b0};
  assign a_sum3   = a_sum2 ^ a_carry2 ^ big1;
  assign a_carry3 = {(a_sum2[30:0] & a_carry2[30:0])
                   | (a_sum2[30:0] & big1[30:0])
                   | (a_carry2[30:0] & big1[30:0]), 1'b0};
  assign a_next   = a_sum3 + a_carry3;

  // sums for the next round
  logic [31:0] g_term;
  logic [31:0] c_term;
  logic [31:0] k_term;
  logic [31:0] w_term;
  logic [31:0] a_fold;
  logic [31:0] e_fold;
  logic [31:0] kw_sum;
  logic [31:0] kw_carry;
  logic [31:0] h_sum;
  logic [31:0] h_carry;
  logic [31:0] dh_sum1;
  logic [31:0] dh_carry1;
  logic [31:0] dh_sum2;
  logic [31:0] dh_carry2;

  // While the core waits the sums carry H0 and H4 alone, and the load
  // then passes them into a and e.
  assign g_term = from_hash ? hash[7] : (waiting ? 32'h0 : g);
  assign c_term = from_hash ? hash[3] : (waiting ? 32'h0 : c);
  assign k_term = waiting ? 32'h0 : k_reg;
  assign w_term = waiting ? 32'h0 : w;
  assign a_fold = (fold | waiting) ? hash[0] : 32'h0;
  assign e_fold = (fold | waiting) ? hash[4] : 32'h0;

  assign kw_sum    = g_term ^ k_term ^ w_term;
  assign kw_carry  = {(g_term[30:0] & k_term[30:0])
                    | (g_term[30:0] & w_term[30:0])
                    | (k_term[30:0] & w_term[30:0]), 1'b0};
  assign h_sum     = kw_sum ^ kw_carry ^ a_fold;
  assign h_carry   = {(kw_sum[30:0] & kw_carry[30:0])
                    | (kw_sum[30:0] & a_fold[30:0])
                    | (kw_carry[30:0] & a_fold[30:0]), 1'b0};
  assign dh_sum1   = kw_sum ^ kw_carry ^ c_term;
  assign dh_carry1 = {(kw_sum[30:0] & kw_carry[30:0])
                    | (kw_sum[30:0] & c_term[30:0])
                    | (kw_carry[30:0] & c_term[30:0]), 1'b0};
  assign dh_sum2   = dh_sum1 ^ dh_carry1 ^ e_fold;
  assign dh_carry2 = {(dh_sum1[30:0] & dh_carry1[30:0])
                    | (dh_sum1[30:0] & e_fold[30:0])
                    | (dh_carry1[30:0] & e_fold[30:0]), 1'b0};

  // side adders for H1-H3 and H5-H7
  logic [31:0] a_side_hash;
  logic [31:0] e_side_hash;
  logic [31:0] a_side;
  logic [31:0] e_side;

  assign a_side_hash = add_d ? hash[3] : (add_c ? hash[2] : hash[1]);
  assign e_side_hash = add_d ? hash[7] : (add_c ? hash[6] : hash[5]);
  assign a_side      = a_side_hash + a;
  assign e_side      = e_side_hash + e;

  // state
  always_ff @(posedge clk) begin
    a     <= a_next;
    e     <= e_next;
    hkw   <= h_sum + h_carry;
    dhkw  <= dh_sum2 + dh_carry2;
    k_reg <= k_value;

    if (from_hash) begin
      b <= add_b ? a_side : hash[1];
      c <= hash[2];
      f <= add_b ? e_side : hash[5];
      g <= hash[6];
    end else if (waiting) begin
      b <= 32'h0;
      c <= 32'h0;
      f <= 32'h0;
      g <= 32'h0;
    end else begin
      b <= a;
      c <= b;
      f <= e;
      g <= f;
    end
  end

  // chaining value
  always_ff @(posedge clk) begin
    if (init) begin
      hash <= IV;
    end else begin
      if (add_d) begin
        hash[3] <= a_side;
        hash[7] <= e_side;
      end
      if (add_c) begin
        hash[2] <= a_side;
        hash[6] <= e_side;
      end
      if (add_b) begin
        hash[1] <= a_side;
        hash[5] <= e_side;
      end
      if (capture) begin
        hash[0] <= a;
        hash[4] <= e;
      end
    end
  end

  assign digest = {hash[0], hash[1], hash[2], hash[3],
                   hash[4], hash[5], hash[6], hash[7]};

endmodule
