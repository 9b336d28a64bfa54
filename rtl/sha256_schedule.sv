// Message schedule of the SHA-256 core. A sixteen-word window shifts every
// cycle and its newest word is the W of the next round. The first sixteen
// words of a block are injected from the message, and every later word is
// expanded from the window with one carry-save stage pair and one adder.
// The window runs freely, so it needs neither reset nor enable.
module sha256_schedule (
  input  logic        clk,
  input  logic        inject,
  input  logic [31:0] message,
  output logic [31:0] next_word
);

  // Odd places hold the complement of their word. The kit's flops have
  // only an inverted output, which then drives the next place directly and
  // saves an inverter a bit.
  logic [15:0][31:0] window;
  logic [31:0]       word0;
  logic [31:0]       word1;
  logic [31:0]       word9;
  logic [31:0]       word14;

  logic [31:0] small0;
  logic [31:0] small1;
  logic [31:0] sum1;
  logic [31:0] carry1;
  logic [31:0] sum2;
  logic [31:0] carry2;
  logic [31:0] expanded;

  assign word0  = window[0];
  assign word1  = ~window[1];
  assign word9  = ~window[9];
  assign word14 = window[14];

  // sigma0 of W[t-15], sigma1 of W[t-2]
  assign small0 = {word1[6:0], word1[31:7]}
                ^ {word1[17:0], word1[31:18]}
                ^ {3'b000, word1[31:3]};
  assign small1 = {word14[16:0], word14[31:17]}
                ^ {word14[18:0], word14[31:19]}
                ^ {10'b0, word14[31:10]};

  // W[t-16] + W[t-7] + sigma0 + sigma1
  assign sum1     = word0 ^ word9 ^ small0;
  assign carry1   = {(word0[30:0] & word9[30:0])
                   | (word0[30:0] & small0[30:0])
                   | (word9[30:0] & small0[30:0]), 1'b0};
  assign sum2     = sum1 ^ carry1 ^ small1;
  assign carry2   = {(sum1[30:0] & carry1[30:0])
                   | (sum1[30:0] & small1[30:0])
                   | (carry1[30:0] & small1[30:0]), 1'b0};
  assign expanded = sum2 + carry2;

  always_ff @(posedge clk) begin
    for (int place = 0; place < 15; place++) begin
      window[place] <= ~window[place + 1];
    end
    window[15] <= inject ? ~message : ~expanded;
  end

  assign next_word = ~window[15];

endmodule
