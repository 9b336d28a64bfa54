// Ring node of the top level. It holds CONTROL in the ring domain and
// sends ingress_enable to the core, and shows the JOBS and DESCRIPTORS
// counters. CONTROL is cleared while the core asks for configuration, so
// the ingress stays stopped after a core reset until software writes it.
module top_ring_node
  import dedup_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst,
  input  logic       core_clk,
  input  logic       core_rst,

  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,

  output logic       cfg_ready,
  output logic       ingress_enable,

  input  logic       count_job,
  input  logic       count_desc
);

  logic [7:0]  reg_address;
  logic [31:0] read_data;
  logic        write_strobe;
  logic [31:0] write_data;

  logic        control_ingress;
  logic        needs_config;
  logic        core_ready;

  logic        job_event;
  logic        desc_event;
  logic [31:0] job_count;
  logic [31:0] desc_count;
  logic [31:0] ring_jobs;
  logic [31:0] ring_descs;

  // ring port
  ring_port u_port (
    .clk          (ring_clk),
    .rst          (ring_rst),
    .node         (3'd0),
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
  // The clear wins over a write in the same cycle.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      control_ingress <= 1'b0;
    end else if (needs_config) begin
      control_ingress <= 1'b0;
    end else if (write_strobe && reg_address == TOP_REG_CONTROL) begin
      control_ingress <= write_data[0];
    end
  end

  always_comb begin
    case (reg_address)
      TOP_REG_ID:          read_data = TOP_ID_VALUE;
      TOP_REG_STATUS:      read_data = {31'd0, core_ready};
      TOP_REG_CONTROL:     read_data = {31'd0, control_ingress};
      TOP_REG_JOBS:        read_data = ring_jobs;
      TOP_REG_DESCRIPTORS: read_data = ring_descs;
      default:             read_data = '0;
    endcase
  end

  // configuration to the core
  config_link #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_config_link (
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .ring_value        (control_ingress),
    .ring_changed      (write_strobe),
    .ring_needs_config (needs_config),
    .ring_core_ready   (core_ready),
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .core_value        (ingress_enable),
    .core_ready        (cfg_ready)
  );

  // core counters
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      job_event  <= 1'b0;
      desc_event <= 1'b0;
      job_count  <= '0;
      desc_count <= '0;
    end else begin
      job_event  <= count_job;
      desc_event <= count_desc;
      job_count  <= job_count + 32'(job_event);
      desc_count <= desc_count + 32'(desc_event);
    end
  end

  // counters to the ring
  snapshot_link #(
    .WIDTH (64)
  ) u_snapshot_link (
    .core_clk   (core_clk),
    .core_rst   (core_rst),
    .core_value ({desc_count, job_count}),
    .ring_clk   (ring_clk),
    .ring_rst   (ring_rst),
    .ring_value ({ring_descs, ring_jobs})
  );

endmodule
