// Shift driver and scan output checker shared by the scan shift benches
module scan_shift_check
  import scan_shift_chains::*;
(
  output logic              core_clk,
  output logic              ring_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // The ring clock gets a period of its own, so a chain that picked up a
  // flop of the other domain loses its pattern.
  localparam int CORE_HALF_PERIOD = 5000;
  localparam int RING_HALF_PERIOD = 3500;
  localparam int EXTRA            = 300;
  localparam int MAX_ERRORS       = 20;

  initial core_clk = 1'b0;
  initial ring_clk = 1'b0;
  always #CORE_HALF_PERIOD core_clk = ~core_clk;
  always #RING_HALF_PERIOD ring_clk = ~ring_clk;

  int errors = 0;
  longint compared = 0;
  bit sent[CHAINS][$];

  // Every flop's SI reads the QN of the one before, so a bit leaves its
  // chain inverted when the flops and inverters on the way are odd in
  // number. A bit goes in half a period before a rising edge, and the
  // scan outputs are read half a period after one.
  task automatic shift(input bit ring);
    int   longest = 0;
    int   first;
    bit   expected;
    logic observed;

    for (int chain = 0; chain < CHAINS; chain++)
      if (RING[chain] == ring && LENGTH[chain] > longest) longest = LENGTH[chain];
    if (longest == 0) return;

    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      if (ring) @(negedge ring_clk);
      else @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (RING[chain] != ring) continue;
        first = cycle - LENGTH[chain];
        if (first >= 0) begin
          expected = sent[chain][first] ^ INVERTED[chain];
          observed = scan_out[chain];
          compared++;
          if (observed !== expected) begin
            if (errors < MAX_ERRORS)
              $error("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, observed, expected);
            errors++;
          end
        end
        sent[chain].push_back(1'($urandom));
        scan_in[chain] = sent[chain][cycle];
      end
    end
  endtask

  initial begin
    int total;
    scan_in = '0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) total += LENGTH[chain];
    fork
      shift(1'b0);
      shift(1'b1);
    join
    if (errors != 0)
      $fatal(1, "scan_shift: %0d mismatches in %0d bits", errors, compared);
    $display("scan_shift: pass, %0d chains, %0d flops, %0d bits compared, at least %0d a chain",
             CHAINS, total, compared, EXTRA);
    $finish;
  end

endmodule
