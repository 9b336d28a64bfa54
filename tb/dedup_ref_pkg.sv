`timescale 1ns/1ps

// Reference classes of the dedup testbench
package dedup_ref_pkg;

  localparam int MIN_CHUNK = 128;
  localparam int MAX_CHUNK = 2048;
  localparam bit [31:0] SEED_DEFAULT = 32'h243F_6A88;
  localparam bit [31:0] MASK_DEFAULT = 32'hFF80_0000;
  localparam int AGE_LIMIT = 1 << 21;

  typedef struct {
    int        offset;
    int        length;
    bit        is_final;
    bit [255:0] digest;
  } chunk_t;

  typedef enum int {JOB_QUEUED, JOB_SENDING, JOB_SENT, JOB_DONE, JOB_LOST} job_state_t;

  `include "random_source.svh"
  `include "sha256_ref.svh"
  `include "gear_ref.svh"
  `include "job_record.svh"
  `include "index_ref.svh"
  `include "scoreboard.svh"

endpackage
