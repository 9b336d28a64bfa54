CI step times
=============

The last end-to-end CI run (``.ci/run`` on ``2b67e50``) took 48 minutes,
against an aim of 30, because every step waited for the one before it.
``make ci`` now runs the steps side by side on two sets of cores, each
step pinned to its set with a fixed thread count, and it drops no check.
Every step's start (seconds after CI began), its seconds and its exit
status go to ``build/ci_times.txt``, which is printed at the end, also
when a step fails.

What depends on what
--------------------

* The top's layout reads the engine's views by content, with no make
  dependency on them, so the engine's stages and then the top's run one
  at a time in one lane.
* ``eco-src`` makes the patched copy that the ECO benches and the ECO's
  synthesis read. It runs once, before any of them, because each would
  otherwise remake it and two at once would remove each other's copy.
* The ECO stage reads the frozen engine's final database and the ECO's
  synthesis. It follows the top's layout on the same cores, so that each
  layout session has its eight threads to itself.
* The early sign-off, equivalence, scan shift and floorplan check of a
  level need only that level's layout. The top's scan shift also reads
  the engine's netlist, and the ECO's checks wait for the ECO stage.
* The benches, the unit benches, the model tests and the reset check read
  the RTL only.

Planned order
-------------

The layout's cores are ``PNR_CPUS`` (0 to 7 with ``PNR_THREADS=8``), the
others ``CI_CPUS`` (8 to 14).

.. list-table::
   :header-rows: 1

   * - Cores
     - Steps, in order
     - Estimate (min)
   * - 0 to 7
     - engine layout (4.2), top layout (4.4), ECO synthesis and stage
       (6.5), then the frozen and ECO engine benches side by side at
       ``-j 4`` each (6.5)
     - 21.6
   * - 8 to 14
     - unit benches, model tests and reset check, ``eco-src``, then the
       frozen and ECO top benches side by side at ``-j 3`` each (16 and 18).
       The checks of each level join as its layout ends: early sign-off at
       ``-j 2``, equivalence, scan shift, floorplan and flow checks.
     - about 20

The estimate for the whole run is about 22 minutes, set by the layout
lane. The two top benches are the longest single steps, so they start at
once. The engine benches wait for the layout's cores because they are
about half as long as the top's.

Measured parts
--------------

These were run on two pinned cores of a machine that other jobs were
using at the time, with their outputs outside the work tree.

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Seconds
     - Of which
   * - ``make unit`` (9 benches, two simulators, two seeds)
     - 2 cores
     - 135
     -
   * - ``make model-test``
     - 1
     - 1
     -
   * - ``make xcheck``
     - 1
     - under 1
     -
   * - frozen engine bench (lock, design, bench, coverage, mutants)
     - ``-j 2``
     - 631
     - mutants 629, bench 194, coverage 199
   * - frozen top bench
     - ``-j 2``
     - 1331
     - mutants 1329, bench 194, coverage 237

The mutant check sets the length of every bench run, and it scales with
the jobs it is given. The top's took 726 s at ``-j 4`` in the last CI log
and 1329 s at ``-j 2`` here (2,904 and 2,658 core-seconds). The other
figures in the plan come from the last CI log (mutants at ``-j 4`` took
358 s on the engine, 367 s on the ECO engine and 822 s on the ECO top,
and the early sign-off 180 s and 158 s) and from the file times of the
release build (layout stages, ECO synthesis and stage).

Not checked
-----------

The layout flow and the ECO stage were not run for this record, so the
whole ``make ci`` in the new order has not been timed. Its first run's
``build/ci_times.txt`` replaces the estimates above. The order itself was
tried with every step replaced by a one-second stand-in: the steps started
as planned, each on its own core set, and a failing layout stage ended the
run with exit status 2 and its row in the table. The top benches now run
while the top's layout rewrites ``build/dedup_top/final/final.def``, which
those runs hash into their report's inputs without reading it for the
bench.

Since then the ECO lane also writes the ECO engine's views
(``eco-views-engine``, three timer sessions of about a minute each), which
``make check-flow-eco`` now reads for the clock slew at TT.

Measured end to end
-------------------

``.ci/run`` with an empty ``HOME`` on a fresh clone of ``eb2d154``, with
an empty ``build/`` and nothing else running on the machine, passed in
1,077 seconds (18 minutes), against the aim of 30 and the 48 of the last
run in series. Its ``build/ci_times.txt`` is ``runs/ci_times_eb2d154.txt``.
The layout lane (engine 199 s, top 186 s, ECO synthesis, stage and views
304 s, then the engine benches side by side, 342 s) ended at 1,031 s; the
other lane's longest steps were the two top benches (965 s and 1,038 s,
started at 0 and 39 s) and the early sign-off of each level (347 s and
343 s). The whole run is set by the ECO top's bench.


The same on a fresh clone of ``3b3a10a`` (release 1.1's design and bench
with later records) passed in 1,105 seconds, again set by the ECO top's
bench (1,065 s, started at 40 s).

With the metal fix (``3db5809``), CI also makes the metal fix's patched
copy and synthesis, runs the metal stage, its next-state comparison, its
equivalence proof, its flow and spares check and loop check, and the
metal engine's bench groups. ``.ci/run`` with an empty ``HOME`` on a fresh
clone passed in 1,709 seconds (28.5 minutes). Its ``build/ci_times.txt``
is ``runs/ci_times_3db5809.txt``. A DRC draw of the metal engine was still
running on three of the other lane's cores for the first four minutes.
The run is now set by the layout lane: the metal engine's bench (444 s)
starts at 1,265 s, after the ECO engine's, because the engine benches
take the layout's cores one at a time. The metal checks in the other lane
took 97 s after the metal stage, which ended at 884 s.

On a new machine of the same kind (15 cores, 48 GB), ``.ci/run`` with an
empty ``HOME`` on a fresh clone of ``dd264a8`` passed in 3,608 seconds
(60 minutes), with nothing else running. The steps and their order are
those of ``3db5809``, but every step took about two to two and a half
times as long (``place-engine`` 233 s against 88, ``route-top`` 198 s
against 85, the ECO top's bench 1,463 s against 1,073). The run is set by
the layout lane, whose metal engine bench ended at 3,608 s. Its
``build/ci_times.txt`` is ``runs/ci_times_dd264a8.txt``. The aim of about
30 minutes is not met on this machine, and the cause of the slower steps
was not looked into.
