Release 1.1
===========

Release 1.1 keeps the RTL at its freeze and the outlines, pins, ports and
scan chains as frozen. It adds spare cells, makes the hand-off stand alone
and mends what a reading of release 1.0 as chip integration would receive
it found. The 1.0 databases stay buildable from ``33fc9ca``; main builds
1.1. This record lists each item and where its record is, then the first
release run, of ``6b07a3e``. Its tops failed ``gatesim`` on a bench fault
at power-up; release 1.1 is declared on the second release run, of
``67bfdff`` with the bench fixed (``runs/release_1_1_run2.rst``).

Items
-----

.. list-table::
   :header-rows: 1

   * - Item
     - What changed
     - Record
   * - Spare cells
     - 77 groups (1,463 cells) in each engine and 61 (1,159) in the spine,
       placed after global placement by ``flow/spares.tcl``; the floorplan
       and flow checks hold them to ``spares.json``; both levels and the ECO
       closed again with them
     - ``runs/spares.rst``, ``doc/spec.rst``
   * - Hand-off constraints
     - each level's SDC of each mode written from the final database with
       its reference registers, read back alone within 1 ps of the flow;
       ``make handoff`` refuses a file that names a path outside its set
     - ``runs/handoff_sdc.rst``
   * - Clock latency
     - insertion delay to each interface's registers at SS and FF, from
       flat timing, in ``doc/integration.rst`` and in the hand-off
     - ``doc/integration.rst``
   * - DRC draws
     - further seeds at the engine, the ECO engine and the top, and the
       share of windows read
     - ``runs/drc_windows.rst``
   * - One ECO database
     - the ECO stage times the frozen database on the flow's own extraction
       only; the dead wire-removal step is dropped; the ECO's new flops get
       leaves of their own where no leaf lies within 15 um, balanced to
       their neighbours
     - ``runs/eco.rst``
   * - Single-core study
     - its scripts, SDC, make target and picture removed
     - ``runs/sha256_core_alone.rst``
   * - scipy
     - ``make python-deps``, run first by ``make signoff`` and ``ir-top``
     - README
   * - IR supply and via ends
     - the supply read from the power corner's Liberty; the via ends on no
       wire explained
     - ``runs/ir_top.rst``
   * - Bench rules
     - checks of the hub's turns and the banks' grant order, counter reads
       during a core reset specified and tested, ``clock_gate.sv:14``
       tried again
     - ``runs/bench_mutants.rst``
   * - CI time
     - steps side by side on pinned cores, each step timed
     - ``runs/ci_times.rst``
   * - Gate-level runs at power-up
     - the bench keeps the RTL's assertions off until every reset
       synchronizer holds its reset (found by the release run)
     - ``runs/gatesim_power_up.rst``


Release run
-----------

``make signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--release PNR_THREADS=8
PNR_CPUS=0-7`` was started at 15:15 on 2026-12-25 on a new work tree of
``6b07a3e`` under ``/var/cache``, with an empty ``build/``. It synthesized
and laid out both frozen levels, ran the frozen engine's whole sign-off,
built the ECO (patched synthesis, ECO stage, views, merged top GDS), ran
the other three whole sign-offs, and then the project's own checks. Each
verdict below is the one it printed; the excerpts are the whole log of
each configuration. Before the run, the ECO engine's and the ECO top's
figures had been recorded in ``runs/signoff.csv`` by runs of their own
(``runs/eco.rst``), since ``--release`` compares with the record and
refuses ``--record``.

The work tree had no lock beside it when the frozen engine's run began,
so that run's ``lock`` item read N/A. The lock was put beside the tree
before the other three runs, whose ``lock`` passed, and the engine's
``lock`` item was then run alone on the same tree: PASS
(``runs/release_1_1_lock_engine.txt``).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold
     - What is not signed off
     - Excerpt
   * - ``dedup_engine`` (frozen)
     - ``SIGNOFF PASS dedup_engine: 28 passed``
     - +8.8 ps, +8.1 ps
     - 
     - ``runs/release_1_1_dedup_engine.txt``
   * - ``dedup_top`` (frozen)
     - ``SIGNOFF FAIL dedup_top (not signed off): 28 passed; failed:
       gatesim, ir``
     - +17.2 ps, +6.9 ps
     - ``gatesim``: every gate-level run stopped at 1 ns under the random
       initial values of seed 2 on an assertion of ``lookup_slots.sv``
       ("descriptor credit returned with every credit held"), a fault of
       the checking at power-up that the bench now avoids
       (``runs/gatesim_power_up.rst``); ``ir``: 10.273% VDD, 8.8474% VSS
       from the command's drop solver, which draws each engine's whole
       current at one point, open on its ``tool:`` row
     - ``runs/release_1_1_dedup_top.txt``
   * - ``dedup_engine-eco``
     - ``SIGNOFF PASS dedup_engine-eco: 30 passed``
     - +16.8 ps, +11.3 ps
     - 
     - ``runs/release_1_1_dedup_engine_eco.txt``
   * - ``dedup_top-eco``
     - ``SIGNOFF FAIL dedup_top-eco (not signed off): 28 passed; failed:
       gatesim, frozen, ir``
     - +17.2 ps, +6.9 ps
     - ``gatesim`` as at the frozen top; ``ir``: 10.345% VDD, 8.909% VSS,
       the same lumping; ``frozen``: ERROR ``frozen.start is the final
       layout itself``, since the ECO leaves the top database as frozen;
       both open on their ``tool:`` rows
     - ``runs/release_1_1_dedup_top_eco.txt``

The frozen engine: DRC on the default draw (107 of 532 windows), LVS,
IR drop 0.49% VDD and 0.43% VSS (limit 0.75%), line and branch coverage
98.8% and 98.9%, mutants 96.7% (control 90%), 216.9 mW, worst clock slew
36.8 ps at TT. The ECO engine kept the frozen ports, pins, pin order and
outline (``frozen``: 0 changes each); its goals hold the spread ratio of
normalized chunking at 0.452 (at most 0.6) and the die at 50,629 um2;
coverage 98.8% and 98.9%, mutants 96.7% (control 95%), worst clock slew
52.0 ps at TT (limit 60), 218.4 mW. The frozen top: DRC on the default
draw (500 of 2,496 windows), LVS, levels, coverage 99.1% and 99.1%,
920.95 mW with the engines' own power. Every run's ``record`` check found
its main figures within 2% of ``runs/signoff.csv``.

The ECO database of this run is byte for byte the one made in the
project's own build before it: its DEF has the SHA-256
``d9cb139bfc8647ad...`` in both, built straight after the layout in the
project's build and after the frozen engine's whole sign-off in the
release run (``runs/eco.rst``).

The top with the ECO engine: 28 checks passed, DRC (500 of 2,496
windows), LVS, levels (the ECO engine's run says PASS) and record among
them; setup +17.2 ps, hold +6.9 ps, 927.0 mW, coverage 99.1% and 99.2%.
``gatesim`` failed as at the frozen top; ``ir`` (10.345% VDD, 8.909% VSS)
and ``frozen`` (ERROR ``frozen.start is the final layout itself``) are
open on their ``tool:`` rows.

Own checks
----------

``make signoff`` then ran the project's own checks; each passed, and
``make`` exited 2 only because three sign-off verdicts were not ``SIGNOFF
PASS``. The whole command took 157 minutes 50 seconds (15:15 to 17:53).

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
   * - Flow reports, floorplans, spares, reset check
     - pass (engine clock slew margin 19.8 ps)
     - pass (clock slew margin 2.7 ps); the ECO top's DEF is the frozen
       one byte for byte

After the release
-----------------

* The bench fix for the top's gate-level runs (``36203a6``,
  ``runs/gatesim_power_up.rst``): with it, ``gatesim`` passes 24 of 24
  at the frozen top and 24 of 24 at the ECO top on the release's
  netlists. No release run has been made with it, so both tops stay not
  signed off on ``gatesim`` as well as on their ``tool:`` rows.
* ``make handoff`` on the release build wrote ``build/handoff/frozen`` and
  ``build/handoff/eco``, 38 files each, with no file naming a path
  outside its set; each SDC read alone in a fresh session gave the flow's
  worst setup and hold within 1 ps (engine +1.19/+10.43 ps, top
  +24.11/+7.33 ps, ECO engine +10.05/+12.07 ps;
  ``runs/handoff_release_1_1.txt``).
* DRC draws (``runs/drc_windows.rst``): three further seeds at the
  engine and at the ECO engine passed with no judged marker; with the
  release run's default draws they read 50.4% and 50.2% of the windows,
  and 19.6% and 20.0% of those over SRAMs. At the top two further seeds
  (3 and 4) passed; with the default draw they read 40.4% of the windows
  and 33.9% of those over the engines. A third top seed (5) ran after
  the second release run: with it the top's draws read 48.2% and 42.2%.

Not run
-------

* A release run with the fixed bench, in this record. It was made
  afterwards, on ``67bfdff`` (``runs/release_1_1_run2.rst``): both
  engines ``SIGNOFF PASS``, both tops fail only on their ``tool:`` rows.
* ``.ci/run`` on the release commit itself. It ran after the release,
  on ``eb2d154`` (main with the bench fix and these records), from an
  empty build: passed in 18 minutes (``runs/ci_times.rst``).

Runs on main before the release
-------------------------------

Each run is on main's build of ``99d5903`` (the engine's layout is the
same since ``e68f6f4``) and recorded its figures in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run
     - Verdict
     - Setup, hold (ps)
   * - ``dedup_engine``
     - whole run, ``-j 7 --record``
     - ``SIGNOFF PASS``, 28 passed (``runs/signoff_dedup_engine_1_1.txt``)
     - +8.8, +8.1
   * - ``dedup_engine-eco``
     - whole run, ``-j 12 --record``
     - ``SIGNOFF FAIL``, 28 passed, ``clocks`` failed: clock slew 64.4 ps at
       TT (at most 60) on seven pins of the config link's new flops, which
       the ECO stage hung on one ``core_clk`` leaf 65 um away; fixed in
       the ECO stage (``7e1e256``, ``runs/eco.rst``), after which a
       recording run with ``clocks`` passed every clock item
       (``runs/signoff_dedup_engine_eco_1_1.txt``,
       ``runs/signoff_dedup_engine_eco_rec_7e1e256.txt``)
     - +13.8, +11.3
   * - ``dedup_top``
     - ``--only size,slack,power,routing,exceptions,bench --record``
     - ``SIGNOFF PARTIAL``, the six passed (``runs/signoff_dedup_top_1_1.txt``)
     - +17.2, +6.9
   * - ``dedup_top-eco``
     - the same six
     - five passed; ``power`` failed, because it reads the ECO engine's own
       run, which the out-of-memory killer had ended
       (``runs/signoff_dedup_top_eco_1_1.txt``)
     - +17.2, +6.9

The project's own checks on the same layouts: flow checks of every level
(engine +1.2/+10.4 ps, top +24.1/+7.3 ps, ECO engine +4.3/+12.1 ps, no
router violation), flat timing (+1.2/+7.3 ps frozen, +4.3/+7.3 ps ECO,
boundary skew 11.2 and 11.7 ps against 34), floorplan and spare checks,
SLVT share (10.8% frozen by the mended check, ``runs/slvt_share.rst``;
that ECO layout was not counted again), boundary loop (46.2 ps after the
ECO), scan shift through every chain of the frozen and ECO netlists, equivalence of
the top's final netlist with the RTL, and ``make handoff`` with the
stand-alone SDC read check. Not run on 1.1: ``ir-top`` and ``ir-top-eco``,
which read the tops' whole sign-off runs, and ``xcheck``, whose RTL is
unchanged.

Three runs were lost to the out-of-memory killer while too much shared
the machine (a whole sign-off, two recording runs, DRC draws and a layout
at once): a recording run of the earlier ECO database (its ``routing``),
the ECO engine's first whole run on ``99d5903``, and the top's DRC seed 2.

