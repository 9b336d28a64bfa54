// Staging banks and their read arbitration. In every cycle each bank serves
// the writer if it has a word for that bank, and otherwise one requesting
// core by round robin. The grant loads the bank's input registers, the SRAM
// reads in the next cycle, and its registered output reaches the core three
// cycles after the grant.
module staging_banks #(
  parameter int NUM_CORES = 8
) (
  input  logic                        clk,
  input  logic                        rst,

  // writer
  input  logic                        write_valid,
  input  logic [2:0]                  write_bank,
  input  logic [7:0]                  write_row,
  input  logic [127:0]                write_data,

  // core reads
  input  logic [NUM_CORES-1:0]        rd_req,
  input  logic [NUM_CORES-1:0][2:0]   rd_bank,
  input  logic [NUM_CORES-1:0][7:0]   rd_row,
  output logic [NUM_CORES-1:0]        rd_grant,
  output logic [NUM_CORES-1:0]        rd_valid,
  output logic [NUM_CORES-1:0][127:0] rd_data
);

  localparam int BANKS = 6;

  // SRAM inputs, all from flops
  logic [BANKS-1:0]        bank_ce;
  logic [BANKS-1:0]        bank_we;
  logic [BANKS-1:0][7:0]   bank_addr;
  logic [127:0]            bank_wdata;

  logic [BANKS-1:0][127:0]          sram_rdata;
  logic [BANKS-1:0][127:0]          bank_word;
  logic [BANKS-1:0][NUM_CORES-1:0]  grant;
  logic [BANKS-1:0][NUM_CORES-1:0]  issue_tag;
  logic [BANKS-1:0][NUM_CORES-1:0]  read_tag;
  logic [NUM_CORES-1:0][BANKS-1:0]  route;

  // One data register feeds all six banks, because at most one of them
  // is written in a cycle.
  always_ff @(posedge clk) begin
    bank_wdata <= write_data;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic                 writer_hit;
    logic [NUM_CORES-1:0] request;
    logic [NUM_CORES-1:0] masked;
    logic [NUM_CORES-1:0] pick;
    logic [NUM_CORES-1:0] priority_mask;
    logic [NUM_CORES-1:0] after_grant;
    logic [7:0]           read_row;

    assign writer_hit = write_valid && write_bank == 3'(bank);

    always_comb begin
      for (int core = 0; core < NUM_CORES; core++) begin
        request[core] = rd_req[core] && rd_bank[core] == 3'(bank);
      end
    end

    // round robin from the core after the last grant
    assign masked = request & priority_mask;

    always_comb begin
      logic seen;
      logic [NUM_CORES-1:0] candidates;
      candidates = (masked != '0) ? masked : request;
      seen = 1'b0;
      for (int core = 0; core < NUM_CORES; core++) begin
        pick[core] = candidates[core] & ~seen;
        seen       = seen | candidates[core];
      end
    end

    assign grant[bank] = writer_hit ? '0 : pick;

    always_comb begin
      logic seen;
      seen = 1'b0;
      for (int core = 0; core < NUM_CORES; core++) begin
        after_grant[core] = seen;
        seen              = seen | grant[bank][core];
      end
    end

    always_comb begin
      read_row = '0;
      for (int core = 0; core < NUM_CORES; core++) begin
        read_row = read_row | (grant[bank][core] ? rd_row[core] : 8'd0);
      end
    end

    // bank input registers
    always_ff @(posedge clk) begin
      if (rst) begin
        bank_ce[bank]       <= 1'b0;
        bank_we[bank]       <= 1'b0;
        issue_tag[bank]     <= '0;
        read_tag[bank]      <= '0;
        priority_mask       <= '0;
      end else begin
        bank_ce[bank]   <= writer_hit | (request != '0);
        bank_we[bank]   <= writer_hit;
        issue_tag[bank] <= grant[bank];
        read_tag[bank]  <= issue_tag[bank];
        if (grant[bank] != '0) begin
          priority_mask <= after_grant;
        end
      end
    end

    always_ff @(posedge clk) begin
      bank_addr[bank] <= writer_hit ? write_row : read_row;
    end

    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (bank_ce[bank]),
      .we    (bank_we[bank]),
      .addr  (bank_addr[bank]),
      .wdata (bank_wdata),
      .rdata (sram_rdata[bank])
    );

    // output register, loaded only in the cycle after a read
    always_ff @(posedge clk) begin
      if (read_tag[bank] != '0) begin
        bank_word[bank] <= sram_rdata[bank];
      end
    end
  end

  // routing to the cores
  always_ff @(posedge clk) begin
    if (rst) begin
      route    <= '0;
      rd_valid <= '0;
    end else begin
      for (int core = 0; core < NUM_CORES; core++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          route[core][bank] <= read_tag[bank][core];
        end
        rd_valid[core] <= 1'b0;
        for (int bank = 0; bank < BANKS; bank++) begin
          if (read_tag[bank][core]) begin
            rd_valid[core] <= 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int core = 0; core < NUM_CORES; core++) begin
      rd_data[core] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        rd_data[core] = rd_data[core] | (route[core][bank] ? bank_word[bank] : 128'd0);
      end
    end
  end

  always_comb begin
    rd_grant = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      rd_grant = rd_grant | grant[bank];
    end
  end

  // checks
  // They run once a reset has been seen: from a random start the state
  // before the first reset is arbitrary.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;
  always @(posedge clk) if (rst === 1'b1) reset_seen <= 1'b1;

  // one grant a bank
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) $onehot0(grant[bank]));
  end
`endif

endmodule
