Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it, working concrete cases through it. A second reading of the plan added
cases 13 to 18, and the review of the normalized-chunking ECO, from the
requirements and the change's specification alone, cases 19 to 24. The
plan of the metal fix (forced miss, release 1.2) added cases 25 to 29. That
review also ran a beat-level model of the plan against the byte rule on
3,000 jobs at NORMAL values around 0, 128, 640 and 2048, with no mismatch,
and the same model with wrapping or 11-bit thresholds failed. Each row gives the failing case, its severity, the fix
taken into the specification, and the test or run that covers it. Test
names are runs of the top-level testbench (``+test=NAME``) or unit benches
under ``tb/unit``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A chunk that recurs (zero padding) keeps its entry for ever. The
       22-bit count wraps in about 0.2 s, a new literal reuses its ID, and
       the next hit names the wrong bytes.
     - serious
     - A hit on an entry 2^21 or more allocations old is a miss and
       rewrites the entry. The receiver keeps the last 2^21 literals of a
       shard.
     - ``index_shard_tb`` (narrowed count across the wrap),
       ``lookup_exchange`` model
   * - 2
     - The kit's SRAM models OR a write into the old word, so a wrapped
       staging word or a replaced way keeps old bits.
     - serious
     - Own macro models (a write replaces the word), used in every
       simulation and in the sign-off. Read data is captured only in the
       cycle after a read.
     - ``index_shard_tb`` (ones overwritten by zeros), ``workload``
       (wraps every staging buffer)
   * - 3
     - A miss does not age the other ways, so after a few misses one way
       takes every miss.
     - moderate
     - Every lookup writes all four ways back with new ranks. The reset
       sweep writes ranks 0 to 3.
     - ``dedup`` (five and more digests in one set), ``index_shard_tb``
   * - 4
     - A core reset in mid-job makes the rest of the job a new job at
       offset 0.
     - serious
     - A job in flight at a core reset is lost whole. The ingress stays
       stopped until software enables it again.
     - ``core_reset``
   * - 5
     - The configuration toggle handshake depends on history across
       resets, so a core reset after an even number of writes is never
       delivered again.
     - serious
     - Four-phase handshake on the request level, a ``needs_config`` flag
       that makes the ring deliver again, and the gear generator waits for
       the delivery.
     - ``handshake_sweep``, ``ring_tb``
   * - 6
     - A core reset during a counter snapshot lets the ring read a mix of
       old and cleared bits.
     - serious
     - The held snapshot register has no reset, and the acknowledge
       follows the request while the core is in reset.
     - ``handshake_sweep``, ``ring_tb``
   * - 7
     - From a random start an idle core's clock gate stays closed through
       reset, and its registers keep stale values.
     - serious
     - ``clock_gate`` opens while its domain is in reset. The minimum
       reset length counts that cycle.
     - random-start runs of every test, four-state reset check
   * - 8
     - The SHA-256 round misses 678 ps in LVT by about 90 ps.
     - serious
     - ``h + K + W`` and ``d + h + K + W`` a round ahead, a new block
       loaded by gating the carry-save inputs, SLVT allowed on the round.
     - single-core placement at the slow corner (``runs/``)
   * - 9
     - The top's share of the IR drop was too small for the SRAM power.
     - serious
     - 0.75% for the engine and 2.25% for the top, the top fed at bump
       pads on the M9 straps, both grids sized for the SRAM rows.
     - IR of both levels at the first full pass
   * - 10
     - Two lookups of one engine to two shards can answer in one cycle at
       a port with no ready.
     - serious
     - One lookup in flight per engine. The shard holds ``sreq_ready`` low
       while busy and answers at a fixed latency.
     - ``lookup_exchange`` model, hub assertion in every run
   * - 11
     - The hold buffers on 1,716 SRAM inputs per engine were missing from
       the size budget.
     - moderate
     - A line for them in the size budget, SRAM clock pins on the register
       tree after the clock tree.
     - cell count after the clock tree at the first full pass
   * - 12
     - The spine height did not add up (2 x 124 + 36 is 284, not 288).
     - minor
     - The spine is 40 um high in a 720 x 288 um top.
     - floorplan check
   * - 13
     - With the age rule alone, an entry that is never looked up or
       evicted for 2^22 allocations looks fresh again.
     - serious
     - A scrub visits one set every 4,096 allocations and invalidates
       entries of age 2^21 or more, so every entry is seen every 2^20
       allocations.
     - ``index_shard_tb`` (narrowed count and scrub interval)
   * - 14
     - After a core reset the ring sends every register again, enable
       included, so the ingress restarts by itself inside an interrupted
       job.
     - serious
     - The top node clears ``ingress_enable`` when it sees the core's
       ``needs_config`` before it delivers.
     - ``core_reset``, ``ring_tb``
   * - 15
     - If the ring reset ends after the core reset, the node never sees
       the core reset and the gear generator waits for ever.
     - serious
     - ``needs_config`` lives in the core domain and is cleared only by a
       completed delivery, and its level drives the ring node.
     - ``both_resets``, ``ring_tb``
   * - 16
     - ``m_axis_tlast`` had no meaning, and the natural one (final chunk)
       closes a job before its longer chunks leave.
     - moderate
     - ``tlast`` is 1 on every descriptor, the final flag is a field, and a
       job is complete when its lengths add up.
     - every run (job completion check)
   * - 17
     - Output delays count from the clock port, and the top's registers
       balanced to a whole engine tree leave no room for the egress
       budget.
     - serious
     - Port budgets count from the mean clock arrival at the registers
       (``at_mean_arrival``), and the egress and ingress registers sit at
       the edges on short branches of the top's tree.
     - top placement and flat timing
   * - 18
     - A sizing rule "nearest 70,000 cells" can pick fewer than 8 cores,
       which cannot reach 27 bytes a cycle.
     - serious
     - ``NUM_CORES`` stays 8 while the engine fits 110,000 synthesized and
       140,000 placed cells, and the outline follows from that area.
     - first synthesis (``runs/``)
   * - 19
     - ECO: after ``NORMAL`` = 640 and a core reset or a ring reset alone,
       the chunks are not the frozen design's, against "after a reset".
     - low
     - The specification says "after both resets", and that a ring reset
       alone leaves the core with the values it last received.
     - ``ring,normal`` (ECO bench: values kept after a ring reset, sent
       again after a core reset)
   * - 20
     - ECO: with ``NORMAL`` = 2048 and ``n`` = 2045, lanes 3 to 7 select the
       second match bit, against "every threshold is above any length".
     - low
     - The specification says that only lanes past the clamp can select
       it, where the clamp has already ended the chunk.
     - ``ring,normal`` (``NORMAL`` 2047, 2048, 3000 and 4095 against the
       model), and every other ECO run at the reset value
   * - 21
     - ECO: the example's mean chunk is about 680 bytes, not 640.
     - low
     - Figure corrected.
     - ``model/test_dedup_model.py`` (spread test)
   * - 22
     - ECO: a ``SEED`` and ``NORMAL`` write during one job can leave the
       next job on the old gear table with the new ``NORMAL``, so "all four
       are taken at a job's first word" cannot be verified.
     - moderate
     - The specification says that the table is rebuilt only between jobs,
       so a write while a job starts can split a delivery, and software
       changes all four between jobs.
     - none: a write while a job starts is not tested, in the frozen bench
       or the ECO's
   * - 23
     - ECO: a write of 0x1000 to ``NORMAL`` keeps bits 11:0, so every byte
       is tested against ``MASK2``.
     - info
     - As specified (12-bit field, bits 31:12 ignore writes).
     - ``ring,normal`` (writes of 0xFFFFFFFF and 0xFFFFF000 read back 0xFFF
       and 0), model tests of the 12-bit cut
   * - 24
     - ECO: the loop gains a 12-bit compare against a register and a 2:1
       select. No failing case could be shown from the documents.
     - none shown
     - Kept as planned. Should it miss, the select can be registered with
       thresholds 8 lower.
     - the ECO database's boundary-loop report and its sign-off timing
   * - 25
     - Metal fix: a gate on the registered response leaves the old ref,
       count and ``N`` (a digest stored with count 100 while ``N`` is 500
       leaves with ref 100, not 500), and a gate on the age term also
       feeds the scrub, which would clear young ways.
     - serious
     - The term acts on ``hit`` ahead of all its loads. As built it clears
       each way's hit term, since the count write-back reads the terms
       directly. The slack through that point was read first: 67.3 ps
       before, 26.1 ps after at SS.
     - ``dedup,forced`` (ref, count, ``N``, victim, scrub with young
       ways), the equivalence proof and ``make metal-next-state``,
       ``runs/metal_fix.rst``
   * - 26
     - Metal fix: a receiver without a store cannot leave the mode, since
       later hits name literals it never kept, and references served
       before the write can leave after it.
     - serious
     - The mode is for a literal-only stream while the receiver keeps
       storing every literal, and the interface says that earlier
       references can still leave after the write.
     - ``backpressure,forced_traffic`` (six entries and exits under
       egress back-pressure, every reference replayed against the
       literals sent)
   * - 27
     - Metal fix: after a ring reset any register write delivers
       ``LOOKUP`` = 0 to the cores, so lookups between that write and the
       write of ``LOOKUP`` can hit.
     - serious
     - Software writes ``LOOKUP`` first after a ring reset, before any
       other register and before ``ingress_enable``.
     - ``ring_reset,lookup_resets`` (both orders, core reset alone, both
       resets, an access to 0x09 in the first cycle after each reset)
   * - 28
     - Metal fix: the plan buffered the short wire. The long ones run
       about 175 um from the ring node, and one SDFHx1 output on 30 fF
       would pass the 320 ps transition limit.
     - moderate
     - BUFx4 repeaters on the held copy and on the load enable, which is
       tapped through a buffer of its own.
     - slew and capacitance of the metal engine's sign-off, the stage's
       ``metal_nets.rpt`` (at most 152 ps at SS on a new net)
   * - 29
     - Metal fix: the new held copy is a spare flop, which the qualified
       crossing of the configuration link did not list.
     - minor
     - The metal configuration lists the held and core copies with the
       link's held registers.
     - ``crossings`` of the metal engine's sign-off
