// Copies core-domain counters to the ring domain. The ring runs a
// four-phase handshake without pause: the core loads its held copy when it
// sees req rise and acks, and the ring takes the copy when it sees ack.
// While the core is in reset ack still follows req but the copy is not
// loaded, so the ring only ever takes a stable value.
module snapshot_link #(
  parameter int WIDTH = 96
) (
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic [WIDTH-1:0] core_value,

  input  logic             ring_clk,
  input  logic             ring_rst,
  output logic [WIDTH-1:0] ring_value
);

  logic             req;
  logic             ack;
  logic             req_sync;
  logic             ack_sync;
  logic [WIDTH-1:0] held_value;

  // crossings
  bit_sync u_sync_req (
    .clk (core_clk),
    .d   (req),
    .q   (req_sync)
  );

  bit_sync u_sync_ack (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // core side
  always_ff @(posedge core_clk) begin
    ack <= req_sync;
  end

  // The held copy has no reset, it is only read once ack has been seen.
  always_ff @(posedge core_clk) begin
    if (!core_rst && req_sync && !ack) begin
      held_value <= core_value;
    end
  end

  // ring side
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      req        <= 1'b0;
      ring_value <= '0;
    end else if (!req && !ack_sync) begin
      req <= 1'b1;
    end else if (req && ack_sync) begin
      req        <= 1'b0;
      ring_value <= held_value;
    end
  end

endmodule
