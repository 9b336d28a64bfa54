Frozen design: whole sign-off with the timing bench
===================================================

The clean-checkout run of ``63b4bb4`` (``runs/clean_signoff.rst``) used the
bench from before its ``timing`` run (``81f236e``). Both frozen levels were
run whole again on the same layouts with the newer bench, one after the
other, with ``--record``.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, hold
     - Mutants (all, control)
     - Minutes
   * - ``dedup_engine``
     - ``SIGNOFF PASS``, 28 passed
     - +4.4 ps, +13.0 ps
     - 29 of 30, 18 of 20
     - 40 (``-j 7``)
   * - ``dedup_top``
     - 28 passed, ``ir`` failed
     - +15.7 ps, +7.3 ps
     - passed (survivors in the excerpt)
     - 58 (``-j 8``)

The ``ir`` row of the top had been taken out of ``signoff/pending`` just
before, on a reading of the item run alone that left the engines' power
out (``runs/ir_top.rst``), so the top's verdict was ``SIGNOFF FAIL``. With
the row back, as now, the same result is ``SIGNOFF OPEN``: every other
check passes, DRC and LVS among them. Excerpts:
``runs/signoff_dedup_engine.txt`` and ``runs/signoff_dedup_top.txt``. The
engine's surviving mutants are ``snapshot_link.sv:54``,
``index_shard.sv:309`` and ``sha256_core.sv:125``; the top's are
``clock_gate.sv:14``, ``sha256_core.sv:213`` and ``index_shard.sv:279``, all
as listed in ``runs/bench_mutants.rst``.
