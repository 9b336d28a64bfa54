// Reset check of dedup_top from an unknown start, on its control outputs
module xcheck_tb;

  import dedup_pkg::*;

  localparam int CORE_HALF       = 339;
  localparam int RING_HALF       = 2500;
  localparam int CORE_RESET      = 16;
  localparam int RING_RESET      = 8;
  localparam int SYNC_CYCLES     = 2;
  localparam int QUIET_CYCLES    = 400;
  localparam int PACKET_BYTES    = 6;
  localparam int NODES           = 5;
  localparam int ADDRESSES       = 10;
  localparam int TIMEOUT         = 20_000_000;
  localparam logic [31:0] TOP_ID    = 32'h4A44_5400;
  localparam logic [31:0] ENGINE_ID = 32'h4A44_4500;

  logic                  core_clk = 1'b0;
  logic                  ring_clk = 1'b0;
  logic                  core_rst_n = 1'b0;
  logic                  ring_rst_n = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic [TOP_CHAINS-1:0] scan_out;
  logic                  s_axis_tready;
  logic                  m_axis_tvalid;
  logic [127:0]          m_axis_tdata;
  logic                  m_axis_tlast;
  logic                  ring_in_valid = 1'b0;
  logic [7:0]            ring_in_data = '0;
  logic                  ring_out_valid;
  logic [7:0]            ring_out_data;

  always #CORE_HALF core_clk = ~core_clk;
  always #RING_HALF ring_clk = ~ring_clk;

  dedup_top u_dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   ('0),
    .s_axis_tkeep   ('0),
    .s_axis_tlast   (1'b0),
    .s_axis_tid     ('0),
    .s_axis_tuser   ('0),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // checks armed once each domain is out of reset
  bit core_armed = 1'b0;
  bit ring_armed = 1'b0;
  int errors = 0;

  always @(posedge core_clk) begin
    if (core_armed && $isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast})) begin
      $error("unknown core output: s_axis_tready=%b m_axis_tvalid=%b m_axis_tlast=%b",
             s_axis_tready, m_axis_tvalid, m_axis_tlast);
      errors++;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_armed && ($isunknown(ring_out_valid) || (ring_out_valid === 1'b1 && $isunknown(ring_out_data)))) begin
      $error("unknown ring output: ring_out_valid=%b ring_out_data=%h", ring_out_valid, ring_out_data);
      errors++;
    end
  end

  // bytes back from the ring
  logic [7:0] returned[$];

  always @(posedge ring_clk) begin
    if (ring_armed && ring_out_valid === 1'b1) returned.push_back(ring_out_data);
  end

  initial begin
    #TIMEOUT;
    $fatal(1, "xcheck: time-out");
  end

  // The design's assertions are disabled by its reset, which is unknown for
  // the first two edges of each clock, so they are held off until both
  // domains are in reset.
  initial begin
    $assertoff;
    repeat (SYNC_CYCLES + 1) @(posedge ring_clk);
    $asserton;
  end

  // resets at their minimum lengths
  initial begin
    repeat (CORE_RESET) @(posedge core_clk);
    #1 core_rst_n = 1'b1;
    repeat (SYNC_CYCLES + 1) @(posedge core_clk);
    core_armed = 1'b1;
  end

  initial begin
    repeat (RING_RESET) @(posedge ring_clk);
    #1 ring_rst_n = 1'b1;
    repeat (SYNC_CYCLES + 1) @(posedge ring_clk);
    ring_armed = 1'b1;
  end

  // quiet run, then a read of every address of every node
  initial begin
    int   expected;
    bit   [31:0] value;
    logic [7:0] header;

    wait (core_armed && ring_armed);
    repeat (QUIET_CYCLES) @(posedge core_clk);

    @(posedge ring_clk);
    for (int node = 0; node < NODES; node++) begin
      for (int address = 0; address < ADDRESSES; address++) begin
        for (int index = 0; index < PACKET_BYTES; index++) begin
          #1;
          ring_in_valid = 1'b1;
          case (index)
            0: ring_in_data = {2'b10, 1'b0, 2'b00, 3'(node)};
            1: ring_in_data = 8'(address);
            default: ring_in_data = 8'h00;
          endcase
          @(posedge ring_clk);
        end
      end
    end
    #1 ring_in_valid = 1'b0;
    ring_in_data = '0;

    repeat (4 * NODES) @(posedge ring_clk);
    repeat (QUIET_CYCLES) @(posedge core_clk);

    expected = NODES * ADDRESSES * PACKET_BYTES;
    if (returned.size() != expected) begin
      $error("ring returned %0d bytes, expected %0d", returned.size(), expected);
      errors++;
    end else begin
      for (int packet = 0; packet < NODES * ADDRESSES; packet++) begin
        header = returned[packet * PACKET_BYTES];
        value = {returned[packet * PACKET_BYTES + 5], returned[packet * PACKET_BYTES + 4],
                 returned[packet * PACKET_BYTES + 3], returned[packet * PACKET_BYTES + 2]};
        if (header[5] !== 1'b1) begin
          $error("packet %0d came back unserved: header %h", packet, header);
          errors++;
        end
        if (packet % ADDRESSES == 0) begin
          if (packet == 0 && value != TOP_ID) begin
            $error("top ID read %h", value);
            errors++;
          end
          if (packet != 0 && value != (ENGINE_ID | 32'(packet / ADDRESSES - 1))) begin
            $error("engine %0d ID read %h", packet / ADDRESSES - 1, value);
            errors++;
          end
        end
      end
    end

    if (errors == 0) $display("xcheck: pass, %0d ring bytes read back known", returned.size());
    else $fatal(1, "xcheck: %0d errors", errors);
    $finish;
  end

endmodule
