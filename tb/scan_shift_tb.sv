// Scan shift through every chain of the dedup_engine netlist
module scan_shift_tb;

  import dedup_pkg::*;
  import scan_shift_chains::*;

  logic              core_clk;
  logic              ring_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  initial if (CHAINS != ENGINE_CHAINS) $fatal(1, "scan_shift: %0d chains, the engine has %0d", CHAINS, ENGINE_CHAINS);

  scan_shift_check u_check (
    .core_clk (core_clk),
    .ring_clk (ring_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // shift mode, functional inputs held at 0
  dedup_engine u_dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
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

endmodule
