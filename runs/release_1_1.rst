Work for release 1.1
====================

Release 1.1 keeps the RTL at its freeze and the outlines, pins, ports and
scan chains as frozen. It adds spare cells, makes the hand-off stand alone
and mends what a reading of release 1.0 as chip integration would receive
it found. The 1.0 databases stay buildable from ``33fc9ca``; main builds
1.1. This record lists each item, what was run for it and where its
record is. Release 1.1 itself, one ``make signoff`` with ``--release`` from
a clean checkout, has not been run yet.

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
       only; the dead wire-removal step is dropped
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

Runs on main
------------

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
       the ECO stage hung on one ``ring_clk`` leaf; listed in
       ``signoff/pending`` (``runs/signoff_dedup_engine_eco_1_1.txt``)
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
SLVT share (3.9% and 4.0%), boundary loop (46.2 ps after the ECO), scan
shift through every chain of the frozen and ECO netlists, equivalence of
the top's final netlist with the RTL, and ``make handoff`` with the
stand-alone SDC read check. Not run on 1.1: ``ir-top`` and ``ir-top-eco``,
which read the tops' whole sign-off runs, and ``xcheck``, whose RTL is
unchanged.

Three runs were lost to the out-of-memory killer while too much shared
the machine (a whole sign-off, two recording runs, DRC draws and a layout
at once): a recording run of the earlier ECO database (its ``routing``),
the ECO engine's first whole run on ``99d5903``, and the top's DRC seed 2.

Not run
-------

* Release 1.1 (``make signoff`` with ``--release`` from a clean checkout)
  and ``.ci/run`` end to end on main. The CI order and its times are a plan
  with measured parts (``runs/ci_times.rst``), not a measured run.
* Whole sign-off runs of the two tops on main. Their figures were recorded
  with ``--only size,slack,power,routing,exceptions,bench``.
* A clean release build of the ECO database. On main the stage gave the
  same final DEF in both orders: ``2fee3e3faef280a3...`` straight after the
  layout, as CI runs it, and again from the same edits after a whole
  sign-off of the frozen engine had written its parasitics, as
  ``make signoff`` runs it (``runs/eco.rst``).
