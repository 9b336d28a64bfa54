// Carries the ring's configuration registers to the core. The ring loads a
// held copy and raises req, the core takes the copy when its synchronized
// req rises and answers with ack, which simply follows req one core cycle
// later, also in reset, so that a handshake in flight always completes.
// A core reset sets needs_config and the first delivery that answers it
// clears it. The ring delivers while it sees the flag and after every
// register write.
module config_link #(
  parameter int                 WIDTH       = 64,
  parameter logic [WIDTH-1:0]   RESET_VALUE = '0
) (
  input  logic             ring_clk,
  input  logic             ring_rst,
  input  logic [WIDTH-1:0] ring_value,
  input  logic             ring_changed,
  output logic             ring_needs_config,
  output logic             ring_core_ready,

  input  logic             core_clk,
  input  logic             core_rst,
  output logic [WIDTH-1:0] core_value,
  output logic             core_ready
);

  logic             req;
  logic             ack;
  logic             needs_config;
  logic             req_sync;
  logic             ack_sync;
  logic             needs_sync;
  logic             needs_seen;
  logic             pending;
  logic             start;
  logic [WIDTH-1:0] held_value;
  logic             held_answer;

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

  bit_sync u_sync_needs (
    .clk (ring_clk),
    .d   (needs_config),
    .q   (needs_sync)
  );

  assign ring_needs_config = needs_sync;
  assign ring_core_ready   = !needs_sync;

  // ring side handshake
  // needs_seen is one cycle behind needs_sync, so a register that the node
  // clears on needs_sync is already cleared when the held copy loads.
  assign start = !req && !ack_sync && (pending || needs_seen);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      req        <= 1'b0;
      pending    <= 1'b0;
      needs_seen <= 1'b0;
    end else begin
      needs_seen <= needs_sync;
      pending    <= ring_changed || (pending && !start);
      if (start) begin
        req <= 1'b1;
      end else if (ack_sync) begin
        req <= 1'b0;
      end
    end
  end

  // The held copy has no reset, so a ring reset cannot change it while the
  // core may still be sampling it.
  always_ff @(posedge ring_clk) begin
    if (start) begin
      held_value  <= ring_value;
      held_answer <= needs_seen;
    end
  end

  // core side handshake
  // While needs_config is set only a copy loaded after the ring saw the
  // flag is taken, because an older copy can hold values that the node was
  // about to clear.
  always_ff @(posedge core_clk) begin
    ack <= req_sync;
    if (core_rst) begin
      needs_config <= 1'b1;
      core_value   <= RESET_VALUE;
    end else if (req_sync && !ack && (held_answer || !needs_config)) begin
      needs_config <= 1'b0;
      core_value   <= held_value;
    end
  end

  assign core_ready = !needs_config;

endmodule
