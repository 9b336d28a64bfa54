Release run of 1.0
==================

``make signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--release PNR_THREADS=8
PNR_CPUS=0-7`` was started at 23:59 on a new work tree of ``33fc9ca``
beside the project's own, with an empty ``build/`` linked to a folder
under ``/var/cache``. It synthesized and laid out both frozen levels, ran
the frozen engine's whole sign-off, built the ECO (patched synthesis, ECO
stage, views, merged top GDS), ran the other three whole sign-offs, and
then the project's own checks of both designs. Each verdict below is the
one it printed; the excerpts are the whole log of each configuration.

A first start of the same command with ``--record --release`` stopped at
once with ``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``: the ECO engine's figures were
then recorded by ``signoff --only size,slack,power,routing,exceptions,bench
--record`` on the project's own build of the ECO database (made at
``1ce0ee6``), committed as ``33fc9ca``, and the release run was started
again from an empty build.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold
     - What is not signed off
     - Excerpt
   * - ``dedup_engine`` (frozen)
     - ``SIGNOFF PASS dedup_engine: 29 passed``
     - +4.4 ps, +13.0 ps
     - 
     - ``runs/release_dedup_engine.txt``
   * - ``dedup_top`` (frozen)
     - ``SIGNOFF FAIL dedup_top (not signed off): 29 passed; failed: ir``
     - +15.7 ps, +7.3 ps
     - ``ir``: 10.234% VDD, 8.8146% VSS from the command's drop solver,
       which draws each engine's whole current at one point; open with a
       ``tool:`` row, which ``--release`` fails. Our own check stands in
       (below).
     - ``runs/release_dedup_top.txt``
   * - ``dedup_engine-eco``
     - ``SIGNOFF PASS dedup_engine-eco: 30 passed``
     - +4.4 ps, +12.7 ps
     - 
     - ``runs/release_dedup_engine_eco.txt``
   * - ``dedup_top-eco``
     - ``SIGNOFF FAIL dedup_top-eco (not signed off): 29 passed; failed: frozen, ir``
     - +11.6 ps, +7.3 ps
     - ``ir``: 10.305% VDD, 8.8754% VSS, the same lumping as the frozen
       top; ``frozen``: ERROR ``frozen.start is the final layout itself``,
       since the ECO leaves the top database as frozen. Both are open with
       ``tool:`` rows, which ``--release`` fails; our own checks stand in
       (below). DRC (500 of 2,496 windows), LVS, levels and record pass.
     - ``runs/release_dedup_top_eco.txt``

The ECO engine's run kept the frozen ports, pins, pin order and outline
(``frozen``: 0 changes each) with 2,884 cells added, 225 removed, 219
resized, 469 moved and 5,945 nets rerouted, against the frozen final
database. Its mutants caught 29 of 30 and 19 of 20, and its goals hold the
spread ratio of normalized chunking at 0.452 (at most 0.6). Every run's
``record`` check found its main figures within 2% of ``runs/signoff.csv``.

The ECO database of this run is byte for byte the one made in the project's
own build before it (the same DEF and netlist), which is where the
figures of ``runs/eco.rst`` come from.

Own checks
----------

``make signoff`` then ran the project's own checks; each passed, and
``make`` exited 2 only because three sign-off verdicts were not
``SIGNOFF PASS``. The whole command took 178 minutes 53 seconds.

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen design
     - ECO design
   * - IR split (``make ir-top``, ``make ir-top-eco``), each engine's
       current drawn at its pins
     - top 1.715% VDD, 1.787% VSS (at most 2.25%); with the engine's own
       drop at most 2.098% and 2.477% (at most 3%)
     - top 1.735% VDD, 1.815% VSS; with the engine's own drop at most
       2.119% and 2.505%
   * - Four-state reset check (``xcheck``)
     - pass, 300 ring bytes read back known
     - pass, 300 ring bytes read back known
   * - Scan shift of the final netlists
     - engine 12 chains, 21,148 flops; top 57 chains, 99,422 flops
     - engine 12 chains, 21,418 flops; top 57 chains, 100,502 flops
   * - Flat timing of both levels, setup at SS and hold at FF
     - +0.6 ps, +7.5 ps
     - +0.6 ps, +7.5 ps
   * - SLVT share of the whole block (at most 35%)
     - 3.9% by the old count, which counted fill and each engine once
       (``runs/slvt_share.rst``)
     - 4.0% by the old count
   * - Flow reports (setup, hold, router violations)
     - engine +0.6 ps, +13.4 ps, 0; top +12.0 ps, +6.3 ps, 0
     - ECO engine +0.6 ps, +13.4 ps, 0
   * - Boundary loop setup slack
     - 126.5 ps (at least 100)
     - 40.9 ps (at least 10)
   * - Floorplans of both levels
     - pass
     - (frozen)
   * - ECO top DEF equal to the frozen one (``check-top-eco-frozen``)
     - 
     - pass

Not run here
------------

``make handoff`` was run in the release work tree after the run and wrote
``build/handoff/frozen`` and ``build/handoff/eco``, 33 files each with a
SHA-256 manifest, in 94 seconds.

``.ci/run`` (``make ci``) was then run end to end on ``2b67e50`` in a new
work tree with an empty ``build/`` and an empty ``HOME``: it exited 0 in
48 minutes, with every bench, early sign-off, equivalence (three
``EQUIVALENT``), scan shift, floorplan and flow check passing. With no
frozen sign-off parasitics, as in CI, the ECO stage reads the flow's own
extraction, and its database then differs from the release one (setup
+1.1 ps against +0.6 ps, hold +13.4 ps in both): the parasitics left in
the timer steer the repair. The release database is the one made from the
sign-off parasitics, as the ECO requires; the CI one is only checked by
the flow, equivalence and scan shift. The top configurations' DRC
ran on 500 of 2,496 windows, as the command draws them; other seeds were
not drawn.

Weaknesses seen in this run and listed: the ECO stage's step that takes the
old wires off the changed nets takes off none (``eco: wires of 0 nets
taken off``), so the router's incremental mode alone redraws them (DRC and
LVS pass on the result); the ECO moved 469 frozen cells in its routed
repair and resized 219; the mutant survivors of this run lie at places that
``runs/bench_mutants.rst`` already lists with their reasons
(``snapshot_link.sv:54``, ``index_shard.sv:309`` and ``sha256_core.sv:125``
at the engines, ``clock_gate.sv:14``, ``sha256_core.sv:213`` and
``index_shard.sv:279`` at the tops).
