// Descriptor checks, with the index replayed in egress order
class scoreboard;

  job_record jobs[int unsigned];
  index_ref  index;
  int        errors;
  int        descriptors;
  int        hits;
  int        literals;
  int        lost_jobs;
  int        done_jobs;
  int        open_count;

  function new();
    index = new();
  endfunction

  function void fail(string message);
    errors++;
    $display("BENCH FAIL %s", message);
    $error("%s", message);
  endfunction

  function void add(job_record job);
    if (jobs.exists(job.id)) fail($sformatf("bench reuses job ID %0d", job.id));
    jobs[job.id] = job;
    open_count++;
  endfunction

  function void check(bit [127:0] word, longint cycle);
    int unsigned job_id = word[15:0];
    int offset = word[31:16];
    int length = word[43:32];
    bit hit = word[44];
    bit is_final = word[45];
    bit [23:0] ref_id = word[69:46];
    bit expect_hit;
    bit [23:0] expect_ref;
    job_record job;
    chunk_t item;
    int i;
    string where = $sformatf("cycle %0d job %0d offset %0d", cycle, job_id, offset);

    if (word[127:70] != 0) fail({where, ": reserved descriptor bits set"});
    if (!jobs.exists(job_id)) begin
      fail({where, ": descriptor of an unknown job"});
      return;
    end
    job = jobs[job_id];
    if (job.state == JOB_LOST) begin
      fail({where, ": descriptor of a job lost in a core reset"});
      return;
    end
    if (job.state == JOB_QUEUED) begin
      fail({where, ": descriptor of a job not yet sent"});
      return;
    end
    if (!job.chunk_at.exists(offset)) begin
      fail($sformatf("%s: no chunk starts there (length %0d final %0d)", where, length, is_final));
      return;
    end
    i = job.chunk_at[offset];
    if (job.seen[i]) begin
      fail({where, ": second descriptor of one chunk"});
      return;
    end
    item = job.chunks[i];
    if (length != item.length || is_final != item.is_final) begin
      fail($sformatf("%s: length %0d final %0d, expected %0d %0d", where, length, is_final, item.length, item.is_final));
    end

    index.lookup(item.digest, expect_hit, expect_ref);
    if (hit != expect_hit || ref_id != expect_ref) begin
      fail($sformatf("%s: hit %0d ref %06h, expected hit %0d ref %06h", where, hit, ref_id, expect_hit, expect_ref));
    end

    job.seen[i] = 1;
    job.seen_count++;
    descriptors++;
    if (hit) hits++;
    else literals++;
    if (job.seen_count == job.chunks.size()) begin
      job.state = JOB_DONE;
      done_jobs++;
      open_count--;
    end
  endfunction

  // every job in flight is lost, the index is empty
  function void core_reset();
    foreach (jobs[id]) begin
      if (jobs[id].state == JOB_SENDING || jobs[id].state == JOB_SENT) begin
        jobs[id].state = JOB_LOST;
        lost_jobs++;
        open_count--;
      end
    end
    index.clear();
    descriptors = 0;
    hits = 0;
    literals = 0;
  endfunction

  function int open_jobs();
    return open_count;
  endfunction

  function void report_open();
    int shown = 0;
    foreach (jobs[id]) begin
      if (jobs[id].state != JOB_DONE && jobs[id].state != JOB_LOST && shown < 4) begin
        fail($sformatf("job %0d incomplete: %0d of %0d chunks, state %s", id,
                       jobs[id].seen_count, jobs[id].chunks.size(), jobs[id].state.name()));
        shown++;
      end
    end
  endfunction

endclass
