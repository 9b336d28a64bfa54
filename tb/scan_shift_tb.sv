// Scan shift through every chain of the dedup_engine netlist
module scan_shift_tb;

  import dedup_pkg::*;

  localparam int HALF_PERIOD = 5000;
  localparam int EXTRA       = 300;
  localparam int MAX_LENGTH  = 4096;

  logic                     clk = 1'b0;
  logic [ENGINE_CHAINS-1:0] scan_in = '0;
  logic [ENGINE_CHAINS-1:0] scan_out;

  always #HALF_PERIOD clk = ~clk;

  // functional inputs held at 0
  dedup_engine u_dut (
    .core_clk       (clk),
    .ring_clk       (clk),
    .core_rst_n     (1'b1),
    .ring_rst_n     (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .engine_id      (2'd0),
    .strm_valid     (1'b0),
    .strm_ready     (),
    .strm_data      ('0),
    .strm_keep      ('0),
    .strm_last      (1'b0),
    .strm_job       ('0),
    .lreq_valid     (),
    .lreq_ready     (1'b0),
    .lreq_shard     (),
    .lreq_set       (),
    .lreq_tag       (),
    .lreq_slot      (),
    .lrsp_valid     (1'b0),
    .lrsp_slot      ('0),
    .lrsp_hit       (1'b0),
    .lrsp_ref       ('0),
    .sreq_valid     (1'b0),
    .sreq_ready     (),
    .sreq_src       ('0),
    .sreq_slot      ('0),
    .sreq_set       ('0),
    .sreq_tag       ('0),
    .srsp_valid     (),
    .srsp_dst       (),
    .srsp_slot      (),
    .srsp_hit       (),
    .srsp_ref       (),
    .desc_valid     (),
    .desc_data      (),
    .desc_credit    (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  ()
  );

  int length[ENGINE_CHAINS];
  int longest = 0;
  int errors = 0;
  bit sent[ENGINE_CHAINS][$];

  initial begin
    int   cycles;
    int   first;
    bit   expected;
    logic observed;

    // lengths from the chain report
    for (int chain = 0; chain < ENGINE_CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "scan_shift: no +length%0d", chain);
      if (length[chain] < 1 || length[chain] > MAX_LENGTH)
        $fatal(1, "scan_shift: chain %0d length %0d out of range", chain, length[chain]);
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + EXTRA;

    // Each flop's SI reads the previous flop's QN, so a bit leaves a chain
    // of odd length inverted. The pattern goes in a half period before each
    // rising edge, and scan_out is read a half period after it.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < ENGINE_CHAINS; chain++) begin
        first = cycle - length[chain];
        if (first >= 0) begin
          expected = sent[chain][first] ^ length[chain][0];
          observed = scan_out[chain];
          if (observed !== expected) begin
            if (errors < 20)
              $error("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, observed, expected);
            errors++;
          end
        end
        sent[chain].push_back(1'($urandom));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    if (errors == 0)
      $display("scan_shift: pass, %0d chains, longest %0d flops, %0d bits compared a chain at least",
               ENGINE_CHAINS, longest, EXTRA);
    else
      $fatal(1, "scan_shift: %0d mismatches", errors);
    $finish;
  end

endmodule
