// Unit testbench of lookup_slots with a responder and a credit-returning merge
module lookup_slots_tb #(
  parameter int NUM_CORES = 8,
  parameter int DIGESTS   = 3000
);

  import dedup_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic [NUM_CORES-1:0]        done_valid = '0;
  logic [NUM_CORES-1:0]        done_ready;
  logic [NUM_CORES-1:0][255:0] done_digest = '0;
  logic [NUM_CORES-1:0][15:0]  done_job = '0;
  logic [NUM_CORES-1:0][15:0]  done_offset = '0;
  logic [NUM_CORES-1:0][11:0]  done_length = '0;
  logic [NUM_CORES-1:0]        done_final = '0;
  logic                        lreq_valid;
  logic                        lreq_ready = 1'b0;
  logic [1:0]                  lreq_shard;
  logic [7:0]                  lreq_set;
  logic [95:0]                 lreq_tag;
  logic [3:0]                  lreq_slot;
  logic                        lrsp_valid = 1'b0;
  logic [3:0]                  lrsp_slot = '0;
  logic                        lrsp_hit = 1'b0;
  logic [23:0]                 lrsp_ref = '0;
  logic                        desc_valid;
  logic [DESC_W-1:0]           desc_data;
  logic                        desc_credit = 1'b0;

  always #1 clk = ~clk;

  lookup_slots #(
    .NUM_CORES (NUM_CORES)
  ) u_dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .done_valid  (done_valid),
    .done_ready  (done_ready),
    .done_digest (done_digest),
    .done_job    (done_job),
    .done_offset (done_offset),
    .done_length (done_length),
    .done_final  (done_final),
    .lreq_valid  (lreq_valid),
    .lreq_ready  (lreq_ready),
    .lreq_shard  (lreq_shard),
    .lreq_set    (lreq_set),
    .lreq_tag    (lreq_tag),
    .lreq_slot   (lreq_slot),
    .lrsp_valid  (lrsp_valid),
    .lrsp_slot   (lrsp_slot),
    .lrsp_hit    (lrsp_hit),
    .lrsp_ref    (lrsp_ref),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .desc_credit (desc_credit)
  );

  // what each slot holds, as the testbench handed it over
  logic [255:0] held_digest [NUM_CORES];
  logic [44:0]  held_meta   [NUM_CORES];
  bit           held        [NUM_CORES];
  bit           expect_hit  [NUM_CORES];
  logic [23:0]  expect_ref  [NUM_CORES];
  longint       response_cycle [NUM_CORES];

  int     handed;
  int     described;
  int     lookups;
  int     errors;
  int     credits_out;
  int     max_credits_out;
  int     credit_delay [$];
  longint cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // cores: a new chunk after a random pause once the slot is free
  for (genvar core = 0; core < NUM_CORES; core++) begin : g_core
    initial begin
      @(negedge clk);
      wait (!rst);
      forever begin
        if (handed >= DIGESTS) begin
          @(negedge clk);
        end else begin
          repeat ($urandom_range(0, 12)) @(negedge clk);
          done_valid[core]  = 1'b1;
          done_digest[core] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
          // few digest values, so one shard and set recur
          if ($urandom_range(0, 1) == 0) done_digest[core][255:150] = {2'd1, 8'd7, 96'h5a5a};
          done_job[core]    = 16'($urandom);
          done_offset[core] = 16'($urandom);
          done_length[core] = 12'($urandom_range(1, 2048));
          done_final[core]  = 1'($urandom);
          while (!done_ready[core]) @(negedge clk);
          // book-keeping at the edge that takes the digest, after the merge
          // has checked a descriptor of this slot in the same cycle
          @(posedge clk);
          if (held[core]) begin
            $error("slot %0d took a digest while still full", core);
            errors++;
          end
          held[core] = 1;
          held_digest[core] = done_digest[core];
          held_meta[core] = {done_final[core], done_length[core], done_offset[core], done_job[core]};
          handed++;
          @(negedge clk);
          done_valid[core] = 1'b0;
        end
      end
    end
  end

  // responder: one lookup at a time, random latency
  initial begin
    @(negedge clk);
    wait (!rst);
    forever begin
      lreq_ready = ($urandom_range(0, 3) != 0);
      if (lreq_valid && lreq_ready) begin
        int slot;
        logic [1:0]  shard;
        logic [7:0]  set_index;
        logic [95:0] tag;
        slot = lreq_slot;
        shard = lreq_shard;
        set_index = lreq_set;
        tag = lreq_tag;
        lookups++;
        if (credits_out >= DESC_CREDITS) begin
          $error("lookup sent with no descriptor credit");
          errors++;
        end
        credits_out++;
        if (credits_out > max_credits_out) max_credits_out = credits_out;
        if (slot >= NUM_CORES || !held[slot]) begin
          $error("lookup for slot %0d, which holds no digest", slot);
          errors++;
        end else if ({shard, set_index, tag} != held_digest[slot][255:150]) begin
          $error("lookup of slot %0d: shard, set or tag differs from its digest", slot);
          errors++;
        end
        @(negedge clk);
        lreq_ready = 1'b0;
        if (lreq_valid) begin
          $error("lreq_valid held after the request was taken");
          errors++;
        end
        repeat ($urandom_range(3, 14)) @(negedge clk);
        lrsp_valid = 1'b1;
        lrsp_slot  = 4'(slot);
        lrsp_hit   = 1'($urandom);
        lrsp_ref   = 24'($urandom);
        if (slot < NUM_CORES) begin
          expect_hit[slot] = lrsp_hit;
          expect_ref[slot] = lrsp_ref;
          response_cycle[slot] = cycle;
        end
        @(negedge clk);
        lrsp_valid = 1'b0;
        lrsp_slot  = 4'($urandom);
        lrsp_hit   = 1'($urandom);
      end else begin
        if (lreq_valid && $urandom_range(0, 20) == 0) begin
          logic [109:0] previous;
          previous = {lreq_shard, lreq_set, lreq_tag, lreq_slot};
          @(negedge clk);
          if (lreq_valid && {lreq_shard, lreq_set, lreq_tag, lreq_slot} != previous) begin
            $error("lookup request changed while waiting for ready");
            errors++;
          end
        end else begin
          @(negedge clk);
        end
      end
    end
  end

  // merge: checks each descriptor and returns its credit later
  always @(negedge clk) begin
    desc_credit = 1'b0;
    if (credit_delay.size() != 0) begin
      for (int i = 0; i < credit_delay.size(); i++) credit_delay[i]--;
      if (credit_delay[0] <= 0) begin
        void'(credit_delay.pop_front());
        desc_credit = 1'b1;
        credits_out--;
      end
    end

    if (!rst && desc_valid) begin
      int slot;
      slot = -1;
      for (int core = 0; core < NUM_CORES; core++) begin
        if (held[core] && response_cycle[core] == cycle - 2) slot = core;
      end
      if (slot < 0) begin
        $error("descriptor with no response two cycles previous");
        errors++;
      end else if (desc_data != {expect_ref[slot], held_meta[slot][44], expect_hit[slot], held_meta[slot][43:0]}) begin
        $error("descriptor of slot %0d is %h, expected %h", slot, desc_data,
               {expect_ref[slot], held_meta[slot][44], expect_hit[slot], held_meta[slot][43:0]});
        errors++;
      end else begin
        held[slot] = 0;
      end
      described++;
      credit_delay.push_back($urandom_range(1, 30));
    end
  end

  initial begin
    errors = 0;
    for (int core = 0; core < NUM_CORES; core++) begin
      held[core] = 0;
      response_cycle[core] = -10;
    end
    repeat (5) @(negedge clk);
    rst = 1'b0;

    fork
      wait (handed >= DIGESTS && described == handed);
      begin
        repeat (DIGESTS * 40) @(negedge clk);
        $error("time-out: %0d digests handed over, %0d descriptors", handed, described);
        errors++;
      end
    join_any
    repeat (40) @(negedge clk);

    if (described != handed || credits_out != 0) begin
      $error("%0d digests, %0d descriptors, %0d credits out at the end", handed, described, credits_out);
      errors++;
    end
    if (max_credits_out < DESC_CREDITS) begin
      $error("credits never ran out (at most %0d out)", max_credits_out);
      errors++;
    end
    $display("lookup_slots_tb: %0d digests, %0d lookups, %0d descriptors, at most %0d credits out, %0d errors",
             handed, lookups, described, max_credits_out, errors);
    if (errors != 0) begin
      $error("lookup_slots_tb: FAIL");
    end else begin
      $display("lookup_slots_tb: PASS");
    end
    $finish;
  end

endmodule
