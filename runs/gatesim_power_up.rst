Gate-level runs at power-up
===========================

What failed
-----------

The release run of 1.1 (``6b07a3e``, ``runs/release_1_1.rst``) failed the
top's ``gatesim``: all 24 runs (twelve tests on the synthesized and on the
final netlist) stopped from the run with random initial values of seed 2,
at 1 ns, in the first core cycles, with

    ``%Error: lookup_slots.sv:205: Assertion failed in dedup_tb.dut.u_u_engine_0.u_slots: descriptor credit returned with every credit held``

The same runs passed in release 1.0 (``runs/release_dedup_top.txt``), and
the engine's own gate-level runs passed in the 1.1 release run. The RTL
and the top's netlists are those of 1.0 apart from the spare cells; the
top's bench is not (``715eb7d`` added the rule checks of
``runs/bench_mutants.rst``).

Cause
-----

Each engine and the spine take the raw resets through their own two-flop
synchronizers (``rtl/reset_sync.sv``), which release and assert on clock
edges. The gate-level runs start every flop at a random value. An
engine's synchronizer can then read "in reset" at the first edge and
"out of reset" at the second, before the 0 sampled from the port reaches
its second flop, while the spine's merge, behind synchronizers that
started otherwise, still drives its random credit return. The protocol
assertions of ``lookup_slots.sv`` arm once their own reset has been seen
(``reset_seen``), so they judged that one edge. From the third edge every
synchronizer holds its reset, and nothing of it is left once the bench
releases the resets (at least 16 core and 8 ring cycles after time 0).
It is a fault of the checking at power-up, not of the design: the port
resets are held from time 0, and the flops that the assertions read are
all reset before any job enters.

Why 1.1 and not 1.0: the random values come from the simulator's seed
over every variable of the compiled bench and netlist. The bench of 1.1
has more variables, so seed 2 now gives a start that the seed of 1.0 did
not. This reading follows from the synchronizers' RTL and the failing
time; the waveform of the failing run was not looked at.

Fix
---

The bench (``tb/dedup_tb.sv``) switches the assertions off at time 0
(``$assertoff``) and on again (``$asserton``) after four core and three
ring edges, by when every synchronizer holds its reset, and it fails if
either reset was released before then. The RTL is unchanged. A small
case showed that the simulator's ``$assertoff`` and ``$asserton`` act on
concurrent assertions: an assertion that fails at every edge stopped the
run without ``$assertoff`` and stayed quiet with it.

The new check was seen to fail: on a copy of the bench whose
``bring_up`` holds the core reset for two cycles, every test of the
top's RTL bench stopped with ``BENCH FAIL core reset released before its
synchronizers held it`` (``signoff run signoff/dedup_top.toml --only
bench`` on that copy, 0 of 12 passed).

Runs with the fix, on main's build, whose top DEF is the release run's
(SHA-256 ``5a26c911a0552d5f...``):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/dedup_top.toml --only gatesim``
     - ``PASS gatesim 24 of 24 items passed``
   * - ``signoff run signoff/dedup_top_eco.toml --only bench,gatesim``
     - ``PASS bench 16 of 16 items passed``, ``PASS gatesim 24 of 24
       items passed``
   * - ``signoff run signoff/dedup_top_eco.toml --only gatesim`` (again,
       after the release run)
     - ``PASS gatesim 24 of 24 items passed``
   * - ``signoff run signoff/dedup_top.toml --only bench``
     - ``PASS bench 16 of 16 items passed``
   * - ``signoff run signoff/dedup_top.toml --only bench,coverage,mutants``
     - all three pass; coverage and the survivors (23, 94 and 101:
       ``clock_gate.sv:14``, ``sha256_core.sv:213``,
       ``index_shard.sv:279``) are those of the release run

Release run with the fix
------------------------

The second release run of 1.1 (``67bfdff``, ``runs/release_1_1_run2.rst``)
ran both tops' whole sign-offs with the fixed bench: ``gatesim`` passed
24 of 24 items at the frozen top and at the ECO top (every gate-level run
from seeds 1, 2, 3 and from all ones), ``bench`` 16 of 16, and
``coverage`` and ``mutants`` passed at both, with the survivors listed
above (23, 94, and 101 or 102 at the ECO top). The engines' whole
sign-offs passed with it too.

Limits
------

* The first release run's verdicts of the tops stand as they came out,
  with ``gatesim`` failed.
* The change keeps the assertions off until four core and three
  ring edges have passed (at most about 20 ns), before any job can
  enter; the core reset may be released within that time, so the
  assertions miss the first core cycles after it, in which the bench
  sends nothing.
