Metal fix: sign-off on the project build
========================================

These runs judge the metal fix on the project's own build (the frozen
and ECO databases of 1.1, rebuilt from committed files, and the metal
stage of ``7dc4a14``). They are not the release run of 1.2, which is
still to be made from a clean checkout (``make signoff`` with
``--release`` over all six configurations). All were run on 2026-12-26.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict, as printed
     - Run
   * - ``dedup_engine-metal``
     - ``SIGNOFF PASS dedup_engine-metal: 29 passed; not applicable:
       antenna, rebuilt, levels, faults, record``
     - whole run with ``--record`` (``runs/signoff_dedup_engine_metal_1_2.txt``)
   * - ``dedup_top-metal``
     - ``SIGNOFF OPEN dedup_top-metal (not signed off): 29 passed; open:
       frozen, ir; not applicable: antenna, rebuilt, faults``
     - whole run (``runs/signoff_dedup_top_metal_1_2.txt``)

``record`` is not applicable in the engine's run because that run wrote
the figures. The top's figures were recorded by runs of its figure checks
alone, its power after the engine's whole run, whose report the top's
power reads. A first top record taken while the engine had only a partial
report read 53.5 mW, since the top then counts no engine power, and was
replaced by 927.0 mW.

The metal engine keeps the base layers: ``frozen`` reports 0 cells added,
removed, resized and moved and 58 nets routed again (the 26 new nets,
the existing nets whose pins changed and the tie nets that lost loads).
Setup +16.8 ps and hold +11.3 ps, clock slew 52.0 ps at TT, the same as
the ECO engine's. Gate-level simulation passes all 12 runs on the
synthesized and final netlists from three random starts and all ones,
coverage is 100% of lines and branches, and mutants 29 of 30 and 19 of
20 (survivors ``snapshot_link.sv:54`` and ``index_shard.sv:312``, the
same two as the ECO engine's). ``bench_normal_spread_ratio`` is 0.512
here against 0.452 for the ECO, because the ring run now draws more
random numbers for the ``LOOKUP`` checks (limit 0.6).

The top with the metal engine passes every check but its two ``tool:``
rows (setup +17.2 ps, hold +6.9 ps, the ECO top's figures). ``ir`` reads
10.345% VDD and 8.909% VSS with each engine's current at one point, as
for the ECO top; ``frozen`` ends in the command's error on a start equal
to the final layout. The own checks stand in: ``make ir-top-metal``
reads 1.740% VDD and 1.817% VSS at the top (limit 2.25%), at most 2.233%
and 2.242% with the engine's own drop (limit 3%), and ``make
check-top-metal-frozen`` finds the top's DEF equal to the frozen one. Its
mutant survivors are the ECO top's three (``clock_gate.sv:14``,
``sha256_core.sv:213`` and the scrub set's top bit, now at
``index_shard.sv:282``).

One database from committed files
---------------------------------

The metal stage reads only the ECO engine's final database and committed
files. Its final DEF has SHA-256 ``90908f4e...`` in CI's order (fresh
clone of ``3db5809``, empty build, layout then ECO then metal stage) and
on the project build, where the ECO engine's whole sign-off had written
its parasitics before the metal stage ran, as in ``make signoff``'s
order. The ECO DEF is ``d9cb139b...`` in both, as in 1.1.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing-metal``
     - setup +10.1 ps at SS, hold +7.3 ps at FF
   * - ``make metal-next-state``
     - 21,445 registers agree over 3 x 4,096 random states
   * - ``make equiv-engine-metal``
     - equivalent (the proof's certificate accepted)
   * - ``make scan-shift-metal``
     - 12 engine chains (21,418 flops) and 57 top chains pass
   * - ``make check-vt-metal``
     - SLVT 11.6% of the whole block's logic cells, from the mended check
       on the same layout (``runs/slvt_share.rst``)
   * - ``make check-flow-metal``
     - setup +10.1 ps, hold +12.1 ps, no router violation, clock slew
       margin 2.7 ps, spares pass with 26 used in five groups
   * - ``make check-metal-loop``
     - boundary loop 56.0 ps (at least 10)
   * - ``make check-top-metal-frozen``, ``make xcheck-metal``
     - pass
   * - ``make ir-top-metal``
     - as above

Known weaknesses
----------------

* The delivery bound is checked to about 1.5 ``ring_clk`` cycles: the
  lookup race test rests on the specified 18-cycle lookup latency, and the
  design takes 12, so a delivery up to about 1.5 cycles late passes. The
  16 cycles are counted from the edge after the node takes byte 5 of the
  write.
* A core reset's clearing of the core copy cannot be seen at the ports,
  since the ingress stays stopped until the resend. The restore is checked
  before the first lookup after the restart, and a restore held off 511
  cycles passes.
* A scrub while forced is run, and young ways stay valid, but the
  clearing of old ways in such a scrub needs 2^21 allocations and rests on
  the model alone.
* ``forced_traffic`` says little about the exact switching cycle, since
  under back-pressure many lookups fall inside a write's window; its count
  of references served before a write and sent after it was at least 3
  over 12 seeds, so another seed could fail that check.
* The model keeps only the latest pending write when the value is fixed
  at ``core_ready``.
* ``ring,normal`` now runs with ``LOOKUP`` set on some engines after its
  register checks, and it fails at seed 3 (as in the ECO bench) and seed 5
  on its own data construction; sign-off uses seed 1.
* ``make metal-next-state`` is a random simulation, not a proof; the proof
  is ``make equiv-engine-metal`` and sign-off's ``equiv`` and ``rtl``.

Not run here: the release run from a clean checkout, ``.ci/run`` on the
last commit (see ``runs/ci_times.rst``), and the DRC draws beyond those in
``runs/drc_windows.rst``.
