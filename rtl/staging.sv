// Staging buffer of one engine: writer, record queue with dispatcher, and
// six banks of 256 words of 16 bytes shared by the writer and the cores.
module staging #(
  parameter int NUM_CORES = 8
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // beats from the chunker
  input  logic                        beat_valid,
  output logic                        beat_ready,
  input  logic [63:0]                 beat_data,
  input  logic [3:0]                  beat_count,
  input  logic [15:0]                 beat_job,
  input  logic                        beat_first,
  input  logic                        beat_cut,
  input  logic [2:0]                  beat_cut_lane,
  input  logic                        beat_last,

  // tasks
  output logic [NUM_CORES-1:0]        task_valid,
  input  logic [NUM_CORES-1:0]        core_idle,
  output logic [2:0]                  task_bank,
  output logic [7:0]                  task_row,
  output logic [11:0]                 task_length,
  output logic [15:0]                 task_job,
  output logic [15:0]                 task_offset,
  output logic                        task_final,
  output logic [3:0]                  task_record,

  // word reads
  input  logic [NUM_CORES-1:0]        rd_req,
  input  logic [NUM_CORES-1:0][2:0]   rd_bank,
  input  logic [NUM_CORES-1:0][7:0]   rd_row,
  output logic [NUM_CORES-1:0]        rd_grant,
  output logic [NUM_CORES-1:0]        rd_valid,
  output logic [NUM_CORES-1:0][127:0] rd_data,
  input  logic [NUM_CORES-1:0]        rd_done,
  input  logic [NUM_CORES-1:0][3:0]   rd_done_record
);

  logic [1:0]       push_valid;
  logic [1:0][55:0] push_record;
  logic             record_written;
  logic             retire_valid;
  logic [7:0]       retire_words;
  logic             write_valid;
  logic [2:0]       write_bank;
  logic [7:0]       write_row;
  logic [127:0]     write_data;

  // The staging registers are not clock gated, so the scan enable has no use here.
  logic unused_scan_en;
  assign unused_scan_en = scan_en;

  staging_writer u_writer (
    .clk            (clk),
    .rst            (rst),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_count     (beat_count),
    .beat_job       (beat_job),
    .beat_first     (beat_first),
    .beat_cut       (beat_cut),
    .beat_cut_lane  (beat_cut_lane),
    .beat_last      (beat_last),
    .push_valid     (push_valid),
    .push_record    (push_record),
    .record_written (record_written),
    .retire_valid   (retire_valid),
    .retire_words   (retire_words),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_row      (write_row),
    .write_data     (write_data)
  );

  chunk_dispatcher #(
    .NUM_CORES (NUM_CORES)
  ) u_dispatcher (
    .clk            (clk),
    .rst            (rst),
    .push_valid     (push_valid),
    .push_record    (push_record),
    .record_written (record_written),
    .retire_valid   (retire_valid),
    .retire_words   (retire_words),
    .task_valid     (task_valid),
    .core_idle      (core_idle),
    .task_bank      (task_bank),
    .task_row       (task_row),
    .task_length    (task_length),
    .task_job       (task_job),
    .task_offset    (task_offset),
    .task_final     (task_final),
    .task_record    (task_record),
    .rd_done        (rd_done),
    .rd_done_record (rd_done_record)
  );

  staging_banks #(
    .NUM_CORES (NUM_CORES)
  ) u_banks (
    .clk         (clk),
    .rst         (rst),
    .write_valid (write_valid),
    .write_bank  (write_bank),
    .write_row   (write_row),
    .write_data  (write_data),
    .rd_req      (rd_req),
    .rd_bank     (rd_bank),
    .rd_row      (rd_row),
    .rd_grant    (rd_grant),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data)
  );

endmodule
