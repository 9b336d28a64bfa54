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
now gives the RTL's behaviour, and the ``core_reset`` run checks it (see
counter reads in a core reset below).

Rule checks
-----------

The ``timing`` signatures show that something moved, but not which rule
broke. Three checks now follow stated rules, and the signatures stay as a
regression.

.. list-table::
   :header-rows: 1

   * - Check
     - Where
     - Rule
   * - Turns at a shard
     - ``timing`` run, after batch 3
     - lookups waiting for one shard are taken from the engine after the
       one taken last (``interface.rst``, where requests meet)
   * - Bank arbitration
     - ``tb/unit/staging_banks_tb.sv`` (new) and ``tb/unit/staging_tb.sv``
     - every bank serves the writer first and then one core by round
       robin (``spec.rst``, staging)
   * - Counter reads in a core reset
     - ``core_reset`` run
     - a read in a core reset returns the counts from before it, and one
       from 16 ``ring_clk`` cycles after it the counts since (``interface.rst``,
       the ring)

Turns at a shard
~~~~~~~~~~~~~~~~

The bench puts each two-beat job on a known engine, since the first beats
go out in TID order and each takes the lowest engine that holds no job.
Engines 0 and 3 then look up one new shard-3 digest from jobs whose last
beats are ``delta`` cycles apart, and the literal tells which lookup the
shard took first. Just before each pair, engine 1 and then engine 3 are
served at shard 3, or engine 1 and then engine 2. Engine 3's lookup must
wait in the hub's output register while the shard is busy with engine 1's,
because only then does the mutant at ``lookup_hub.sv:113`` clear its bit.
The 56-byte job brings it to the hub two cycles after engine 1's, in the
middle of the three cycles in which it waits.

If the lookups tie, round robin gives the pair to engine 0 after engine 3
and to engine 3 after engine 2. Over ``delta`` from -9 to 5, engine 0 must
therefore start to win one step earlier after engine 3. The bench needs no
cycle count of the engines for this, only the two switch points.

.. list-table::
   :header-rows: 1

   * - Design
     - Switch after engine 3
     - Switch after engine 2
     - Result
   * - RTL, seeds 1 to 6 in Verilator and 1 to 3 in the simulator
     - -2
     - -1
     - pass
   * - ECO design (``make eco-src``)
     - -2
     - -1
     - pass
   * - ``lookup_hub.sv:113`` on a scratch copy, seeds 1 to 6
     - -1
     - -1
     - fail

The mutant runs were made with ``+trace_record``, so that the signatures
were not what failed. On the sign-off's own netlist, mutant 107 of the top
level's draw fails the same way with ``+trace_record``. The sweep adds
16,600 cycles and 0.3 s to the ``timing`` run.

Bank arbitration
~~~~~~~~~~~~~~~~

The interface says nothing about the staging banks, and the top-level
bench cannot look inside the engine. At the ports the mutant at
``staging_banks.sv:99`` only moves a descriptor when it delays a word that
core 7 of engine 0 needs at once from bank 2, such as the first word of a
chunk, and the bench cannot arrange such a tie without a cycle model of
the engine. The rule is therefore checked at the unit
level. The new ``staging_banks_tb`` drives the writer and eight cores at
random on rows 0 to 7 and checks every grant against the rule and every
word three cycles later. In 40,000 cycles it sees about 58,000 contended
bank cycles, 20,000 of them with core 7, and it fails on the mutant at
cycle 66 (seed 1) and 61 (seed 2). The same check in ``staging_tb`` sees
only about 200 contended cycles, in seed 1 none with core 7 at bank 2, so it
passes on that mutant, but it fails on a fixed-priority arbiter. At the
sign-off the mutant is still caught only by the ``timing`` signatures
(batch 2 on the sign-off's netlist).

The restart at ``sha256_core.sv:213`` breaks no ordering rule but the
digest, which the scoreboard checks on every chunk. What is missing there
is a stimulus with three requesters ahead of a core on one bank.

Clock gate of a digest core
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``core_reset`` run now lets every core go idle, holds a core reset of
3,000 cycles, and sends 12 chunks to every engine, so that each core's
first chunk after the reset is checked. With the mutant at
``clock_gate.sv:14`` (engine 3, core 1) on a scratch copy it passes from
the simulator's zero start and from all ones.

No register behind the gate resets asynchronously. Every reset is
synchronous, as the kit's scan flops require, so a gate held shut through
the reset does keep these registers from resetting.

.. list-table::
   :header-rows: 1

   * - Registers behind the gate
     - Reset
     - State of an idle core
   * - ``busy``, ``done_valid``, ``run``, ``step``, ``tail``, ``head``,
       ``load``, ``from_hash``, ``fold``, ``add_d``, ``add_c``, ``add_b``,
       ``capture``, ``rd_req``, ``rd_done``
     - synchronous, to 0
     - 0, the reset value
   * - ``rd_bank``, ``rd_row``, ``requested``, ``arrived``, ``block``,
       ``remain``, ``retry``, ``round_last``
     - synchronous, to 0
     - the last chunk's values, loaded again by the next task
   * - ``length``, ``job``, ``offset``, ``final_chunk``, ``record``,
       ``word_count``, ``buffer``
     - none
     - loaded by the next task or word
   * - ``a``, ``b``, ``c``, ``e``, ``f``, ``g``, ``hkw``, ``dhkw``,
       ``k_reg``, ``hash`` (``sha256_round``), ``window``
       (``sha256_schedule``)
     - none
     - loaded by the next task (``hash`` from the IV) or by its rounds

The gate can only be shut while ``busy`` is 0, and an idle core already
holds the reset value in every register of the first row. With the mutant,
engine 3's core 1 kept ``rd_bank`` 3, ``rd_row`` 223, ``requested`` 13,
``block`` 4 and ``round_last`` 1 through the reset, but the next task loads
all of them before any is read, and the gate opens on ``task_valid`` so
that the core sees that edge. A busy core has its gate open at the first
reset edge, and all its registers reset together. The mutant therefore
only differs from a power-up state with ``busy`` at 0 and another register
of the first row at 1, which no reset leads to. The sign-off's mutant runs
start every register at 1, ``busy`` included, so for them the mutant is
equivalent. From Verilator's random start (``+verilator+rand+reset+2``)
the ``directed`` run with the mutant failed on seeds 9 and 11 of 7 to 14,
by a core assertion and by a descriptor of an unknown job. Seed 13 failed
on a slot assertion that the RTL also shows from such a start (seeds 4
and 5 of 1 to 6), because ``reset_seen`` can start at 1, so that start
cannot be used in the bench.

Counter reads in a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset stops the snapshot link from loading, so the ring keeps the
counts it took last. The ``core_reset`` run reads all 17 counters twice in
a reset of 3,000 cycles, first with the traffic drained and then with it in
flight, and once more 16 ``ring_clk`` cycles after the reset.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
   * - traffic drained, in the reset
     - the values read before the reset, and equal in both reads
   * - traffic in flight, in the reset
     - ``JOBS`` and ``DESCRIPTORS`` within the bench's counts of the last
       16 ``ring_clk`` cycles before the reset (122 core cycles with a
       4-cycle lag), and equal in both reads
   * - 16 ``ring_clk`` cycles after the reset
     - 0, since the ingress is still stopped

The first read after the end of the reset, which passes the node about 8
``ring_clk`` cycles after it, still returned the old count in 2 of 6
trials, and every later read returned 0. Loading the copy in the reset
(the earlier ``snapshot_link.sv:44`` survivor) now fails the run, with
``JOBS`` reading 0 in the reset against 46 before it, and 0 against 59 to
61 with the traffic in flight. A copy that stays stale for 150 cycles after
the reset fails the read at 16 ``ring_clk`` cycles. The run grows from
26,400 to 48,100 cycles and from 0.5 s to 1.0 s.

The same run found a fault of the bench itself. The egress masks
``m_axis_tvalid`` as soon as its own reset synchronizer rises, one edge
ahead of the bench's reset mirror, so a descriptor waiting at the start of
a core reset was reported as withdrawn (seed 2). The check now stops one
edge earlier.

Sign-off with the new checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/dedup_NAME.toml --only bench,coverage -j 3`` and then
``--only mutants -j 3`` at both levels, on the frozen RTL. The draws are
those of the release run, and so are the survivors.

.. list-table::
   :header-rows: 1

   * - Level
     - bench
     - coverage
     - mutants, release run
     - mutants, now
   * - engine
     - 16 of 16 items
     - pass
     - 47 caught of 50 (29 of 30 and 18 of 20)
     - 47 caught of 50 (29 of 30 and 18 of 20), 418 s
   * - top
     - 16 of 16 items
     - pass
     - 47 caught of 50 (29 of 30 and 18 of 20)
     - 47 caught of 50 (29 of 30 and 18 of 20), 955 s

The survivors are ``snapshot_link.sv:54``, ``index_shard.sv:309`` and
``sha256_core.sv:125`` at the engine, and ``clock_gate.sv:14``,
``sha256_core.sv:213`` and ``index_shard.sv:279`` at the top. At the
engine most mutants are now reported against ``ring_reset`` rather than
``directed``, and two of them hang it, which counts as caught.
