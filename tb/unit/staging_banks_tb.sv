// Unit testbench of the staging banks' arbitration. The writer and eight
// core models request the six banks at random, and every grant is checked
// against the writer-first, round-robin rule and by the word it returns.
module staging_banks_tb;

  localparam int NUM_CORES = 8;
  localparam int BANKS     = 6;
  localparam int CYCLES    = 40_000;
  localparam int LATENCY   = 3;

  logic                        clk = 1'b0;
  logic                        rst = 1'b1;
  logic                        write_valid = 1'b0;
  logic [2:0]                  write_bank = '0;
  logic [7:0]                  write_row = '0;
  logic [127:0]                write_data = '0;
  logic [NUM_CORES-1:0]        rd_req = '0;
  logic [NUM_CORES-1:0][2:0]   rd_bank = '0;
  logic [NUM_CORES-1:0][7:0]   rd_row = '0;
  logic [NUM_CORES-1:0]        rd_grant;
  logic [NUM_CORES-1:0]        rd_valid;
  logic [NUM_CORES-1:0][127:0] rd_data;

  always #5 clk = ~clk;

  staging_banks #(
    .NUM_CORES (NUM_CORES)
  ) u_dut (
    .clk         (clk),
    .rst         (rst),
    .write_valid (write_valid),
    .write_bank  (write_bank),
    .write_row   (write_row),
    .write_data  (write_data),
    .rd_req      (rd_req),
    .rd_bank     (rd_bank),
    .rd_row      (rd_row),
    .rd_grant    (rd_grant),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data)
  );

  // Rows 0 to 7 of each bank only, so that reads often find a word just
  // written. Every row is written once before the cores start.
  logic [127:0] shadow [BANKS][8];
  bit           filled [BANKS][8];
  int           cycle = 0;
  int           errors = 0;
  int           fill_index = 0;
  int           contended = 0;
  int           core_seven = 0;
  int           words_checked = 0;

  // stimulus, at the rising edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      write_valid <= 1'b0;
    end else if (fill_index < BANKS * 8) begin
      write_valid <= 1'b1;
      write_bank  <= 3'(fill_index % BANKS);
      write_row   <= 8'(fill_index / BANKS);
      write_data  <= {$urandom, $urandom, $urandom, $urandom};
      fill_index  <= fill_index + 1;
    end else begin
      write_valid <= ($urandom % 100 < 25);
      write_bank  <= 3'($urandom % BANKS);
      write_row   <= 8'($urandom % 8);
      write_data  <= {$urandom, $urandom, $urandom, $urandom};
    end
    for (int core = 0; core < NUM_CORES; core++) begin
      if (rst || fill_index < BANKS * 8) begin
        rd_req[core] <= 1'b0;
      end else if (!rd_req[core] || rd_grant[core]) begin
        // A core asks again at once or after a pause, on a bank that its
        // neighbours favour, so that requests meet often.
        rd_req[core]  <= ($urandom % 100 < 60);
        rd_bank[core] <= 3'((core / 3 + $urandom % 3) % BANKS);
        rd_row[core]  <= 8'($urandom % 8);
      end
    end
  end

  // checks, at the falling edge, where the arbiter's inputs have settled
  int           last_granted [BANKS] = '{default: NUM_CORES - 1};
  logic [127:0] expected_data [NUM_CORES][$];
  int           expected_cycle [NUM_CORES][$];

  always @(negedge clk) begin
    if (rst) begin
      last_granted = '{default: NUM_CORES - 1};
      if (rd_grant !== '0 || rd_valid !== '0) begin
        $error("grant %b or data valid %b in reset", rd_grant, rd_valid);
        errors++;
      end
    end else begin
      if ($isunknown({rd_grant, rd_valid})) begin
        $error("unknown grant %b or data valid %b", rd_grant, rd_valid);
        errors++;
      end

      for (int bank = 0; bank < BANKS; bank++) begin
        logic [NUM_CORES-1:0] requests;
        logic [NUM_CORES-1:0] granted;
        logic [NUM_CORES-1:0] expected;
        logic                 writer;
        for (int core = 0; core < NUM_CORES; core++) begin
          requests[core] = rd_req[core] && rd_bank[core] == 3'(bank);
          granted[core]  = rd_grant[core] && rd_bank[core] == 3'(bank);
        end
        writer = write_valid && write_bank == 3'(bank);
        expected = '0;
        if (!writer) begin
          for (int step = 1; step <= NUM_CORES && expected == '0; step++) begin
            if (requests[(last_granted[bank] + step) % NUM_CORES]) expected[(last_granted[bank] + step) % NUM_CORES] = 1'b1;
          end
        end
        if (granted !== expected) begin
          $error("cycle %0d bank %0d: grants %b for requests %b after core %0d with writer %b, expected %b", cycle,
                 bank, granted, requests, last_granted[bank], writer, expected);
          errors++;
        end
        if ($countones(requests) > 1 && !writer) begin
          contended++;
          if (requests[NUM_CORES - 1]) core_seven++;
        end
        for (int core = 0; core < NUM_CORES; core++) begin
          if (granted[core]) begin
            last_granted[bank] = core;
            if (!filled[bank][rd_row[core]]) begin
              $error("core %0d reads bank %0d row %0d before any write", core, bank, rd_row[core]);
              errors++;
            end
            expected_data[core].push_back(shadow[bank][rd_row[core]]);
            expected_cycle[core].push_back(cycle + LATENCY);
          end
        end
        if (writer) begin
          shadow[bank][write_row] = write_data;
          filled[bank][write_row] = 1'b1;
        end
      end

      // every word three cycles after its grant
      for (int core = 0; core < NUM_CORES; core++) begin
        bit due;
        due = expected_cycle[core].size() > 0 && expected_cycle[core][0] == cycle;
        if (rd_valid[core] !== due) begin
          $error("cycle %0d core %0d: data valid %b, expected %b", cycle, core, rd_valid[core], due);
          errors++;
        end
        if (due) begin
          if (rd_data[core] !== expected_data[core][0]) begin
            $error("cycle %0d core %0d: word %h, expected %h", cycle, core, rd_data[core], expected_data[core][0]);
            errors++;
          end
          void'(expected_data[core].pop_front());
          void'(expected_cycle[core].pop_front());
          words_checked++;
        end
      end
    end
  end

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    wait (cycle >= CYCLES);
    @(negedge clk);
    if (contended < 1000 || core_seven < 100) begin
      $error("coverage: %0d contended bank cycles, %0d with core %0d", contended, core_seven, NUM_CORES - 1);
      errors++;
    end
    $display("staging_banks_tb: %0d cycles, %0d words checked, %0d contended bank cycles, %0d with core %0d", cycle,
             words_checked, contended, core_seven, NUM_CORES - 1);
    if (errors != 0) begin
      $fatal(1, "staging_banks_tb: FAIL with %0d errors", errors);
    end
    $display("staging_banks_tb: PASS");
    $finish;
  end

endmodule
