// Integrated clock gate. The gate is forced open while the domain's reset
// is asserted, so every register behind it sees the synchronous reset
// whatever state it started in.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic rst,
  output logic gclk
);

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable | rst),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
