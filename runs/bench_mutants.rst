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

Survivors
---------

Each survivor still needs a better test. They are listed here as open
weaknesses of the bench.

.. list-table::
   :header-rows: 1

   * - Place
     - Change
     - Why no run fails
   * - ``staging_banks.sv:99``
     - reset value of a bank's round-robin mask
     - the first grant after reset goes to another core, which only
       reorders reads
   * - ``clock_gate.sv:14``
     - gate not forced open in reset
     - the bench starts every register from a known value, so a closed
       gate in reset is not seen (the random-start runs of the netlists
       are the check meant for this)
   * - ``sha256_core.sv:213``
     - restart condition of the first block inverted
     - no run starves a core long enough
   * - ``sha256_core.sv:219``
     - ``tail`` inverted
     - not yet analysed
   * - ``index_shard.sv:279``
     - top bit of the scrub set
     - a scrub needs 4,096 allocations at one shard
   * - ``lookup_hub.sv:113``
     - round-robin state of shard 3's arbiter
     - grants still go to a requester, only the order changes
   * - ``ring_port.sv:38``
     - ring reset does not clear the byte count
     - the bench keeps ``ring_in_valid`` low through a ring reset, so the
       count is already 0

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

Still surviving at the engine: ``sha256_core.sv:208`` and ``:216`` (the
restart of a first block whose later word is late, which no run reaches
because words are fetched 48 cycles ahead), ``chunker.sv:204`` (reset of
the lane register, visible only from a random start), ``snapshot_link.sv:44``
(a snapshot loaded during a core reset, which the specification does not
forbid), ``staging_banks.sv:86`` (fairness of one bank, which changed no
cycle count), ``ring_port.sv:38`` (valid high during a ring reset, outside
the specification) and ``index_shard.sv:309`` (equivalent in practice: the
slot register already holds the value).

The engine's whole sign-off on ``08da060`` drew the same mutants and
caught 27 of 30 over all modules and 17 of 20 in control logic. Its
survivors are ``snapshot_link.sv:54`` (``!ack_sync`` stuck at 1, a
request raised again before the acknowledge has dropped, which no run
times), ``staging_banks.sv:86``, ``sha256_core.sv:208`` and ``:216`` as
above, ``index_shard.sv:309`` as above, and ``sha256_core.sv:125`` (one
bit of the read row's reset value, which the first fetch overwrites).
Each still needs a better test.
