// One job with its expected chunks
class job_record;

  int unsigned id;
  int          tid;
  bit [31:0]   seed;
  bit [31:0]   mask;
  byte unsigned data[$];
  chunk_t      chunks[$];
  int          chunk_at[int];
  bit          seen[$];
  int          seen_count;
  int          sent_bytes;
  longint      last_beat_cycle;
  job_state_t  state;

  function new(int unsigned job_id, int tid_value);
    id = job_id;
    tid = tid_value;
    state = JOB_QUEUED;
  endfunction

  function void expect_chunks(gear_ref gear, bit [31:0] mask_value);
    seed = gear.seed;
    mask = mask_value;
    gear.chunk(data, mask_value, chunks);
    chunk_at.delete();
    seen.delete();
    foreach (chunks[i]) begin
      chunk_at[chunks[i].offset] = i;
      seen.push_back(0);
    end
    seen_count = 0;
  endfunction

endclass
