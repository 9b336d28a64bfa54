Release 1.1, second release run
===============================

The first release run of 1.1 (``6b07a3e``, ``runs/release_1_1.rst``)
signed off both engines, but both tops failed ``gatesim`` besides their
``tool:`` rows: under the random initial values of seed 2 the gate-level
runs stopped at 1 ns on an RTL protocol assertion, a fault of the bench at
power-up (``runs/gatesim_power_up.rst``). The bench was fixed in
``36203a6``. ``67bfdff`` differs from ``6b07a3e`` in ``tb/dedup_tb.sv``,
in the latency table of ``doc/integration.rst`` and in records under
``runs/`` and the README; the RTL, constraints, layout scripts and
sign-off configurations are the same. This second
release run is the one that release 1.1 is declared on, at ``67bfdff``.

Run
---

``make signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--release PNR_THREADS=8
PNR_CPUS=0-7`` was started at 19:53 on 2026-12-25 on a new work tree of
``67bfdff`` under ``/var/cache``, with an empty ``build/`` and the lock
folder beside the tree, and ended at 22:16 (142 minutes). It synthesized
and laid out both frozen levels, ran the frozen engine's whole sign-off,
built the ECO (patched synthesis, ECO stage, views, merged top GDS), ran
the other three whole sign-offs and then the project's own checks. No
other job shared the machine during the run. Each verdict below is the
one it printed; the excerpts are the whole log of each configuration.
``make`` exited 2 only because the two tops' verdicts are not ``SIGNOFF
PASS``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold
     - What is not signed off
     - Excerpt
   * - ``dedup_engine`` (frozen)
     - ``SIGNOFF PASS dedup_engine: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults``
     - +8.8 ps, +8.1 ps
     - 
     - ``runs/release_1_1_run2_dedup_engine.txt``
   * - ``dedup_top`` (frozen)
     - ``SIGNOFF FAIL dedup_top (not signed off): 29 passed; failed: ir;
       not applicable: frozen, antenna, rebuilt, faults``
     - +17.2 ps, +6.9 ps
     - ``ir``: 10.273% VDD, 8.8474% VSS from the command's drop solver,
       which ties each engine's whole current to one point; open on its
       ``tool:`` row (``runs/ir_top.rst``)
     - ``runs/release_1_1_run2_dedup_top.txt``
   * - ``dedup_engine-eco``
     - ``SIGNOFF PASS dedup_engine-eco: 30 passed; not applicable:
       antenna, rebuilt, levels, faults``
     - +16.8 ps, +11.3 ps
     - 
     - ``runs/release_1_1_run2_dedup_engine_eco.txt``
   * - ``dedup_top-eco``
     - ``SIGNOFF FAIL dedup_top-eco (not signed off): 29 passed; failed:
       frozen, ir; not applicable: antenna, rebuilt, faults``
     - +17.2 ps, +6.9 ps
     - ``ir``: 10.345% VDD, 8.909% VSS, the same lumping; ``frozen``:
       ERROR ``frozen.start is the final layout itself``, since an ECO of
       the engine master alone leaves the top database as frozen; both
       open on their ``tool:`` rows
     - ``runs/release_1_1_run2_dedup_top_eco.txt``

Against the first release run, the engine's ``lock`` item now passed in
the run (the lock folder sat beside the tree from the start), and
``gatesim`` passed 24 of 24 items at both tops (every gate-level run from
seeds 1, 2, 3 and from all ones). Every other check gave the same verdict
and the same figures: the layouts are the same, the final DEFs of the
engine, the ECO engine and the top having the same SHA-256 as in the first
release run and in the project's build (``9150e94c7de05190...``,
``d9cb139bfc8647ad...``, ``5a26c911a0552d5f...``). The GDS files differ
in their header dates only.

The frozen engine: DRC on the default draw (107 of 532 windows), LVS, IR
drop 0.49% VDD and 0.43% VSS (limit 0.75%), line and branch coverage 98.8%
and 98.9%, mutants 29 of 30 over all modules and 18 of 20 in control
logic, 216.9 mW, worst clock slew 36.8 ps at TT. The ECO engine kept the
frozen ports, pins, pin order and outline (``frozen``: 4 of 4 items); its
goals hold the spread ratio of normalized chunking at 0.452 (at most 0.6)
and the die at 50,629 um2; coverage 98.8% and 98.9%, mutants 29 of 30 and
19 of 20, worst clock slew 52.0 ps at TT (limit 60), 218.4 mW. The frozen
top: DRC on the default draw (500 of 2,496 windows), LVS, levels, coverage
99.1% and 99.1%, mutants 29 of 30 and 18 of 20, 920.95 mW with the
engines' own power. The top with the ECO engine: DRC, LVS, levels,
coverage 99.1% and 99.2%, mutants 29 of 30 and 18 of 20, 927.0 mW. Every
run's ``record`` check found its main figures within 2% of
``runs/signoff.csv``.

The top mutants that survive are the three that ``runs/bench_mutants.rst``
lists (``clock_gate.sv:14``, ``sha256_core.sv:213``,
``index_shard.sv:279``); at both tops the command set one mutant aside
(a RAM's chip enable stuck at 1, which changes only the RAM's pins while
it is idle) and drew another in its place.

Own checks
----------

Each of the project's own checks passed, with the same figures as in the
first release run.

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen
     - ECO
   * - IR drop at the top (``make ir-top``, ``ir-top-eco``; limit 2.25%)
     - 1.718% VDD, 1.789% VSS
     - 1.740% VDD, 1.817% VSS
   * - IR drop with the engine's own (limit 3%)
     - at most 2.211% VDD, 2.214% VSS
     - at most 2.233% VDD, 2.242% VSS
   * - Flat timing, setup at SS and hold at FF
     - +1.2 ps, +7.3 ps
     - +10.0 ps, +7.3 ps
   * - Clock skew across each engine's boundary (limit 34 ps)
     - at most 11.2 ps
     - at most 11.7 ps
   * - SLVT share of the whole block (limit 35%)
     - 10.8% (mended check on the same layouts, ``runs/slvt_share.rst``)
     - 11.6% (the same)
   * - Boundary-loop setup slack
     - 139.9 ps (at least 100)
     - 56.0 ps (at least 10)
   * - Scan shift of the final netlists
     - 12 and 57 chains pass
     - 12 and 57 chains pass
   * - Four-state reset check (``xcheck``)
     - pass
     - pass
   * - Flow reports, floorplans, spares
     - pass (engine clock slew margin 19.8 ps; 77 and 61 spare groups)
     - pass (clock slew margin 2.7 ps; every spare kept); the ECO top's
       DEF is the frozen one byte for byte

After the run
-------------

* ``make handoff PNR_THREADS=7 PNR_CPUS=0-6`` on the release build wrote
  ``build/handoff/frozen`` and ``build/handoff/eco``, 38 files each, with
  no file naming a path outside its set; each SDC read alone in a fresh
  session gave the flow's worst setup and hold within 1 ps (engine
  +1.19/+10.43 ps, top +24.11/+7.33 ps, ECO engine +10.05/+12.07 ps;
  ``runs/handoff_release_1_1_run2.txt``).
* A third further DRC seed at the top (seed 5) on the release build
  (``signoff run signoff/dedup_top.toml --only drc --seed 5 -j 8``):
  pass in 2,146 s, 500 windows, 291 over the engines, no judged marker.
  With the default draw and seeds 3 and 4 the top's draws read 1,203 of
  2,496 windows (48.2%) and 922 of the 2,184 over the engines (42.2%)
  (``runs/drc_windows.rst``).

Not run
-------

* ``.ci/run`` on ``67bfdff`` itself. It passed on ``eb2d154``, whose
  design, bench and scripts are those of ``67bfdff`` (``67bfdff`` adds
  only the CI time records), from an empty build in 18 minutes
  (``runs/ci_times.rst``).
