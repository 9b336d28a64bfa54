Testbench, coverage and mutants at the top
==========================================

The first sign-off run of the function group on the full RTL, at commit
``42fbd27`` (``signoff run signoff/dedup_top.toml --only
lock,design,bench`` and then ``--only mutants,coverage``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 14 of 14 items, 10 runs in 55 s
   * - coverage
     - pass, lines and branches at 90% or more
   * - mutants
     - pass, 7 survivors in 50 drawn, 1,248 s

The workload run gives ``bench_bytes_per_cycle`` 29.308 and
``bench_bytes_per_core_cycle`` 0.915 against 27 and 0.85.
With the TIDs served in random order rather than in turn
(``+test=workload +tid_order=random``, all else equal) the ingress
reaches 27.211 bytes a cycle.

Survivors
---------

The ``timing`` run was added for the survivors that only move descriptors
in time. It sends four batches of random jobs with the egress always
ready and the ring quiet, and folds every descriptor with its cycle,
counted from the batch's first beat, into a signature that is compared
with the one recorded from the RTL (``+trace_record`` prints the
signatures and skips the check). The contents come from a generator of
their own and job IDs are left out, so the signatures do not depend on
the seed, the ring clock's phase, the start state or the simulator. Batches
0 and 1 follow the bring-up, batch 2 a core reset, and batch 3 (1,500
jobs of up to 200 bytes) a second core reset. The run takes 1.3 s in
Verilator on the RTL and 2.0 s on the mutated netlist.

With the ``timing`` run in the bench, ``signoff run ... --only
lock,design,bench,coverage,mutants -j 4`` passes at both levels, and the
same mutants are drawn as before.

.. list-table::
   :header-rows: 1

   * - Level
     - bench
     - mutants
     - Survivors
   * - top
     - 16 of 16 items, 114 s
     - 47 caught of 50, 780 s
     - 3 (7 before)
   * - engine
     - 16 of 16 items, 92 s
     - 47 caught of 50, 371 s
     - 3 (6 before)

Each kill below was seen on the sign-off's own mutated netlist with the
new bench (``+signoff_mutant=N``, ``+verilator+rand+reset+1``) and on a
scratch copy of ``rtl/`` with the change made on the named instance.

.. list-table::
   :header-rows: 1

   * - Place
     - Change
     - Now
   * - ``staging_banks.sv:99``
     - bit 7 of bank 2's next round-robin mask inverted in engine 0
     - caught by ``timing``, batch 2
   * - ``sha256_core.sv:219``
     - ``tail`` inverted in engine 2, core 6
     - caught by ``timing``, batch 0
   * - ``lookup_hub.sv:113``
     - shard 3's ``last_grant[0]`` cleared while the shard holds a request
     - caught by ``timing``, batch 3
   * - ``sha256_core.sv:213``
     - restart condition of the first block inverted in engine 0, core 3
     - survives
   * - ``clock_gate.sv:14``
     - gate not forced open in reset (engine 3, core 1)
     - survives
   * - ``index_shard.sv:279``
     - top bit of engine 3's scrub set inverted
     - survives

The change at ``sha256_core.sv:219`` costs a core two cycles on some first
blocks, and the one at ``staging_banks.sv:99`` and ``lookup_hub.sv:113``
only reorders grants. Neither the digests nor the references change, so
only the cycle of a descriptor shows them.

The restart at ``sha256_core.sv:213`` is only needed when word 1, 2 or 3 of
a first block arrives after the round that uses it. That takes three
requesters ahead of the core on one bank within three cycles. The
workload run has one such case in 1,398 chunks (engine 3, core 3, where
the writer and cores 1 and 5 took bank 2), and 48 trial batches of the
``timing`` kind had none. With the mutant a late word gives a wrong
digest, which the scoreboard would report.

The clock gate change leaves the core's registers unreset only when its
``busy`` flop starts at 0. The mutant runs start every register at 1
(``+verilator+rand+reset+1``), so the gate is open through the reset. From
a random start (``+verilator+rand+reset+2``) the ``directed`` run failed
on 6 of 16 seeds with the mutant, by a slot assertion, a core assertion or
a descriptor of an unknown job, and passed on all four seeds tried on the
RTL. The simulator's random start could not
be used, because there the RTL's own assertions fail in the first cycle
on the unmodified RTL as well (``reset_seen`` does not start at 0).

The scrub at ``index_shard.sv:279`` still visits all 256 sets, in another
order. An entry is only invalidated once its age is 2^21 allocations or
more, so the order shows after some 2^21 allocations at one shard, which
is over 10 million cycles and far beyond a run's 40 s.

The ``ring_port.sv:38`` mutant of the last draw was caught by ``directed``.

Engine level
------------

The same groups at the engine, where the engine is tested in place. The
first run at ``42fbd27`` caught 25 of 30 mutants over all modules, one
short of the bar. The ``staging`` run and the longer ``dedup`` run were
added for the survivors at ``chunk_dispatcher.sv:116`` (a record's done
flag stuck) and ``index_shard.sv:286`` (allocation count bit 9), and the
rerun at ``9aad1d7`` passes.

.. list-table::
   :header-rows: 1

   * - Run
     - Over all modules
     - Control logic
   * - ``42fbd27``
     - 25 of 30 (fail)
     - pass
   * - ``9aad1d7``
     - 26 of 30 (pass)
     - pass, 3 survivors

The engine's whole sign-off on ``08da060`` caught 27 of 30 over all
modules and 17 of 20 in control logic. The ``timing`` run now catches
three of its six survivors, each on the mutated engine netlist and on a
scratch copy of the RTL with the change in every engine.

.. list-table::
   :header-rows: 1

   * - Place
     - Change
     - Now
   * - ``staging_banks.sv:86``
     - ``after_grant[3]`` of bank 4 stuck at 1
     - caught by ``timing``, batch 0
   * - ``sha256_core.sv:208``
     - early start allowed for block 8 of core 7, not block 0
     - caught by ``timing``, batch 0
   * - ``sha256_core.sv:216``
     - core 1 finishes on any step with ``tail`` set
     - caught by ``timing``, batch 0
   * - ``snapshot_link.sv:54``
     - ``req`` raised again before ``ack`` is seen low
     - survives
   * - ``index_shard.sv:309``
     - ``srsp_slot`` loaded in every cycle
     - equivalent
   * - ``sha256_core.sv:125``
     - bit 6 of ``rd_row``'s reset value set in core 1
     - equivalent

Core 7 of the ``sha256_core.sv:208`` mutant waits for all four words of
every first block, and core 1 of the ``sha256_core.sv:216`` mutant ends a
chunk one cycle early and then loses two cycles at the start of its next
one. The bank 4 mutant gives cores 3 to 7 priority after any grant. All
three digest correctly, so only the cycle counts show them.

At ``snapshot_link.sv:54`` the ring can take the held copy while the core
loads it again. In RTL simulation that copy is always a whole snapshot, so
the hazard is one of the crossing (a mixed word in silicon) and cannot be
seen from the ports, while the freshness of the counters is unchanged.

``srsp_slot`` is only read with ``srsp_valid``, since the hub masks every
response field with its route, and at ``srsp_valid`` both versions hold the
slot of the lookup. A core's ``rd_row`` is only used while ``rd_req`` is
set, which the reset clears and which rises only after a task has loaded
``rd_row``. Both mutants are therefore equivalent.

Two survivors of earlier draws are not in the last one. Without the reset
of ``read_lanes`` (``chunker.sv:204``) the register still takes 0 in the
second reset cycle, because ``take_valid`` is reset and a core reset lasts
16 cycles, so that mutant is equivalent. Loading the snapshot during a
core reset (``snapshot_link.sv:44``) makes counter reads during the reset
return the cleared values instead of those from before it. The interface
does not say which is right, and the RTL's stale values are older than the
16 ``ring_clk`` cycles that the interface allows, so no test was written
for it.
