// Scan shift through every chain of the dedup_top netlist, the engines' included
module scan_shift_top_tb;

  import dedup_pkg::*;
  import scan_shift_chains::*;

  logic              core_clk;
  logic              ring_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  initial if (CHAINS != TOP_CHAINS) $fatal(1, "scan_shift: %0d chains, the top has %0d", CHAINS, TOP_CHAINS);

  scan_shift_check u_check (
    .core_clk (core_clk),
    .ring_clk (ring_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // shift mode with both resets released, functional inputs held at 0
  dedup_top u_dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (1'b1),
    .ring_rst_n     (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .s_axis_tdata   ('0),
    .s_axis_tkeep   ('0),
    .s_axis_tlast   (1'b0),
    .s_axis_tid     ('0),
    .s_axis_tuser   ('0),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b0),
    .m_axis_tdata   (),
    .m_axis_tlast   (),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  ()
  );

endmodule
