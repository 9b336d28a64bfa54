// Ring node of one engine. It holds the engine's registers in the ring
// domain, sends SEED and MASK to the core through a configuration link
// after every write and every core reset, and shows the core's CHUNKS,
// HITS and BYTES counters through a snapshot link.
module engine_ring_node
  import dedup_pkg::*;
#(
  parameter int NUM_CORES = 8
) (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic [1:0]  engine_id,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        cfg_ready,
  output logic [31:0] cfg_seed,
  output logic [31:0] cfg_mask,

  input  logic        count_chunk,
  input  logic        count_hit,
  input  logic [3:0]  count_bytes
);

  localparam logic [3:0] CORES_FIELD = 4'(NUM_CORES);

  logic [7:0]  reg_address;
  logic [31:0] read_data;
  logic        write_strobe;
  logic [31:0] write_data;

  logic [31:0] seed;
  logic [31:0] mask;
  logic        core_ready;

  logic        chunk_event;
  logic        hit_event;
  logic [3:0]  bytes_event;
  logic [31:0] chunk_count;
  logic [31:0] hit_count;
  logic [31:0] byte_count;
  logic [31:0] ring_chunks;
  logic [31:0] ring_hits;
  logic [31:0] ring_bytes;

  // ring port
  ring_port u_port (
    .clk          (ring_clk),
    .rst          (ring_rst),
    .node         ({1'b0, engine_id} + 3'd1),
    .in_valid     (ring_in_valid),
    .in_data      (ring_in_data),
    .out_valid    (ring_out_valid),
    .out_data     (ring_out_data),
    .reg_address  (reg_address),
    .read_data    (read_data),
    .write_strobe (write_strobe),
    .write_data   (write_data)
  );

  // registers
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      seed <= SEED_DEFAULT;
      mask <= MASK_DEFAULT;
    end else if (write_strobe) begin
      if (reg_address == ENG_REG_SEED) begin
        seed <= write_data;
      end
      if (reg_address == ENG_REG_MASK) begin
        mask <= write_data;
      end
    end
  end

  always_comb begin
    case (reg_address)
      ENG_REG_ID:     read_data = ENG_ID_VALUE | {30'd0, engine_id};
      ENG_REG_STATUS: read_data = {20'd0, CORES_FIELD, 7'd0, core_ready};
      ENG_REG_SEED:   read_data = seed;
      ENG_REG_MASK:   read_data = mask;
      ENG_REG_CHUNKS: read_data = ring_chunks;
      ENG_REG_HITS:   read_data = ring_hits;
      ENG_REG_BYTES:  read_data = ring_bytes;
      default:        read_data = '0;
    endcase
  end

  // configuration to the core
  config_link #(
    .WIDTH       (64),
    .RESET_VALUE ({MASK_DEFAULT, SEED_DEFAULT})
  ) u_config_link (
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .ring_value        ({mask, seed}),
    .ring_changed      (write_strobe),
    .ring_needs_config (),
    .ring_core_ready   (core_ready),
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .core_value        ({cfg_mask, cfg_seed}),
    .core_ready        (cfg_ready)
  );

  // core counters
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      chunk_event <= 1'b0;
      hit_event   <= 1'b0;
      bytes_event <= '0;
      chunk_count <= '0;
      hit_count   <= '0;
      byte_count  <= '0;
    end else begin
      chunk_event <= count_chunk;
      hit_event   <= count_hit;
      bytes_event <= count_bytes;
      chunk_count <= chunk_count + 32'(chunk_event);
      hit_count   <= hit_count + 32'(hit_event);
      byte_count  <= byte_count + 32'(bytes_event);
    end
  end

  // counters to the ring
  snapshot_link #(
    .WIDTH (96)
  ) u_snapshot_link (
    .core_clk   (core_clk),
    .core_rst   (core_rst),
    .core_value ({byte_count, hit_count, chunk_count}),
    .ring_clk   (ring_clk),
    .ring_rst   (ring_rst),
    .ring_value ({ring_bytes, ring_hits, ring_chunks})
  );

endmodule
