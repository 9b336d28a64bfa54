// Lookup slots of one engine. Each core hands its finished digest to its
// own slot, and the unit sends one lookup at a time to the home shard,
// oldest-first by round robin, once it holds a descriptor credit. The
// response becomes the descriptor in the next cycle and frees the slot.
module lookup_slots
  import dedup_pkg::*;
#(
  parameter int NUM_CORES = 8
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic [NUM_CORES-1:0]        done_valid,
  output logic [NUM_CORES-1:0]        done_ready,
  input  logic [NUM_CORES-1:0][255:0] done_digest,
  input  logic [NUM_CORES-1:0][15:0]  done_job,
  input  logic [NUM_CORES-1:0][15:0]  done_offset,
  input  logic [NUM_CORES-1:0][11:0]  done_length,
  input  logic [NUM_CORES-1:0]        done_final,

  output logic                        lreq_valid,
  input  logic                        lreq_ready,
  output logic [1:0]                  lreq_shard,
  output logic [7:0]                  lreq_set,
  output logic [95:0]                 lreq_tag,
  output logic [3:0]                  lreq_slot,

  input  logic                        lrsp_valid,
  input  logic [3:0]                  lrsp_slot,
  input  logic                        lrsp_hit,
  input  logic [23:0]                 lrsp_ref,

  output logic                        desc_valid,
  output logic [DESC_W-1:0]           desc_data,
  input  logic                        desc_credit
);

  localparam int KEY_W  = 2 + SET_W + TAG_W;
  localparam int INDEX_W = $clog2(NUM_CORES);
  localparam int META_W = 1 + LEN_W + OFFSET_W + JOB_W;

  logic [NUM_CORES-1:0]             full;
  logic [NUM_CORES-1:0][KEY_W-1:0]  slot_key;
  logic [NUM_CORES-1:0][META_W-1:0] slot_meta;

  logic                             in_flight;
  logic [2:0]                       credits;
  logic [INDEX_W-1:0]               current;
  logic [INDEX_W-1:0]               last_issued;

  logic                             response_valid;
  logic [INDEX_W-1:0]               response_slot;
  logic                             response_hit;
  logic [REF_W-1:0]                 response_ref;

  logic                             pick_valid;
  logic [INDEX_W-1:0]               pick;
  logic                             issue;
  logic [META_W-1:0]                current_meta;

  assign done_ready = ~full;

  // slot fill and release
  always_ff @(posedge clk) begin
    for (int core = 0; core < NUM_CORES; core++) begin
      if (rst) begin
        full[core] <= 1'b0;
      end else if (done_valid[core] && !full[core]) begin
        full[core] <= 1'b1;
      end else if (response_valid && response_slot == INDEX_W'(core)) begin
        full[core] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int core = 0; core < NUM_CORES; core++) begin
      if (done_valid[core] && !full[core]) begin
        slot_key[core]  <= {done_digest[core][255:254], done_digest[core][253:246], done_digest[core][245:150]};
        slot_meta[core] <= {done_final[core], done_length[core], done_offset[core], done_job[core]};
      end
    end
  end

  // round robin after the last slot issued
  always_comb begin
    pick_valid = 1'b0;
    pick       = '0;
    for (int step = NUM_CORES; step >= 1; step--) begin
      logic [INDEX_W:0] candidate;
      candidate = {1'b0, last_issued} + (INDEX_W + 1)'(step);
      if (candidate >= (INDEX_W + 1)'(NUM_CORES)) begin
        candidate = candidate - (INDEX_W + 1)'(NUM_CORES);
      end
      if (full[candidate[INDEX_W-1:0]]) begin
        pick_valid = 1'b1;
        pick       = candidate[INDEX_W-1:0];
      end
    end
  end

  assign issue = pick_valid && !in_flight && credits != 3'd0;

  // lookup request
  always_ff @(posedge clk) begin
    if (rst) begin
      lreq_valid  <= 1'b0;
      in_flight   <= 1'b0;
      current     <= '0;
      last_issued <= INDEX_W'(NUM_CORES - 1);
    end else begin
      if (issue) begin
        lreq_valid  <= 1'b1;
        in_flight   <= 1'b1;
        current     <= pick;
        last_issued <= pick;
      end else if (lreq_ready) begin
        lreq_valid <= 1'b0;
      end

      if (response_valid) begin
        in_flight <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      lreq_shard <= slot_key[pick][KEY_W-1 -: 2];
      lreq_set   <= slot_key[pick][TAG_W +: SET_W];
      lreq_tag   <= slot_key[pick][TAG_W-1:0];
      lreq_slot  <= 4'(pick);
    end
  end

  // credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 3'(DESC_CREDITS);
    end else begin
      credits <= credits - 3'(issue) + 3'(desc_credit);
    end
  end

  // response register
  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= lrsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lrsp_valid) begin
      response_slot <= lrsp_slot[INDEX_W-1:0];
      response_hit  <= lrsp_hit;
      response_ref  <= lrsp_ref;
    end
  end

  // descriptor
  assign current_meta = slot_meta[response_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= response_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid) begin
      desc_data <= {response_ref, current_meta[META_W-1], response_hit, current_meta[META_W-2:0]};
    end
  end





  logic unused_scan_en;
  assign unused_scan_en = scan_en;

  // checks
  // They run once a reset has been seen: from a random start the state
  // before the first reset is arbitrary.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;
  always @(posedge clk) if (rst === 1'b1) reset_seen <= 1'b1;

  // protocol checks
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) lrsp_valid |-> in_flight && !lreq_valid && lrsp_slot == 4'(current))
    else $error("lookup response without a lookup in flight for its slot");

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(issue && (in_flight || response_valid)))
    else $error("second lookup issued with one in flight");

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) credits <= 3'(DESC_CREDITS))
    else $error("descriptor credits above their limit");

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(credits == 3'(DESC_CREDITS) && desc_credit))
    else $error("descriptor credit returned with every credit held");
`endif

endmodule
