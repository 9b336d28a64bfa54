// Eight copies of the gear table, one per byte lane, with the read register.
module gear_tables (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            ce,
  input  logic            we,
  input  logic [7:0][7:0] addr,
  input  logic [31:0]     wdata,
  input  logic            capture,
  output logic [7:0][31:0] gear
);

  logic             gear_clk;
  logic [7:0][31:0] rdata;

  // table copies
  for (genvar k = 0; k < 8; k++) begin : g_lane
    sram_256x32 u_table (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr[k]),
      .wdata (wdata),
      .rdata (rdata[k])
    );
  end

  // read register
  clock_gate u_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .rst         (rst),
    .gclk        (gear_clk)
  );

  always_ff @(posedge gear_clk) begin
    gear <= rdata;
  end

endmodule
