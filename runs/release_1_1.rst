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

SIGNOFF_RUNS_11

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
