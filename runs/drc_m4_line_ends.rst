M4 line ends at the SRAM pins
=============================

The top's first whole sign-off (``f90043c``, configuration of ``7cc1988``)
failed ``drc`` on 56 markers of M4.S.2, the 40 nm rule for M4 line ends
facing each other along x. The deck read 500 of the die's 2,496 windows
of 10 um. The engine's own whole run (``08da060``) had passed, on 107 of
its 532 windows.

Cause
-----

Each marker was traced back through the merged GDS with KLayout to the
two shapes that it joins. All 56 lie inside ``dedup_engine`` copies, and
every one pairs a ``VIA45`` of the engine's SRAM macro grid with the M4
wire that reaches an SRAM signal pin::

   marker (556.301, 266.316)  u_engine_2 (FN)
     wire  (556.338, 266.316) to (557.298, 266.340)   dedup_engine
     via   (556.255, 266.304) to (556.301, 266.328)   VIA_VIA45 in dedup_engine

Undone into the engine's own coordinates, the via sits at (208.956,
90.816), 0.084 um inside the west edge of ``u_staging`` bank 4 at
x = 208.872. The SRAM's LEF draws its M4 supply rails from x = 0.048 and
its signal pins from 0 to 0.024 on the same rows (``rd_out[0]`` at y 0.048
to 0.072 inside the VSS rail at 0 to 0.096). Where an M5 strap of the
engine grid crosses a rail's first 0.1 um, the grid puts a via there, and
its M4 enclosure ends 37 nm from the router's wire into the pin. The
router does not check this rule, and the SRAM itself has no layout, so
only the via and the wire are in the GDS. The same vias were in every
engine copy, so neither the merge nor the mirrored orientations play a
part: the top cell itself draws no M4 over the engines, and the via
cells are the engine's own.

A whole-die count with ``scripts/m4_tip_gaps.py`` (KLayout, every M4
shape of the GDS, not sampled) found 212 such gaps in the top's GDS, 53
in each engine, against the 28 marker pairs that the sampled windows
held.

Fix
---

``flow/dedup_engine/grid.tcl`` (``32be1a3``) removes every supply via
whose M4 lies within 40 nm along x of an SRAM signal pin that it overlaps
in y, right after the grid is built: 53 in the engine. Each rail keeps the
vias along the rest of its length. The engine flow then gave the same
slack as before (+0.6 ps setup and +13.4 ps hold in its own report).

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``m4_tip_gaps.py``, top GDS, whole die
     - 212
     - 0
   * - ``m4_tip_gaps.py``, engine GDS, whole die
     - 53 (in each copy)
     - 0
   * - sign-off ``drc``, top, default draw
     - 56 markers of M4.S.2 (500 of 2,496 windows)
     - see ``runs/signoff_dedup_top.txt``
   * - sign-off ``drc --seed 1``, engine
     - not run
     - pass, 107 of 532 windows, 951 s
   * - sign-off ``drc --seed 2``, engine
     - not run
     - see below

Sampling
--------

Each seed reads a fifth of the windows, drawn at random, so some 25
seeds would be needed before every window of the engine is likely to have
been read once, and more at the top. At 16 minutes an engine seed and an
hour a top seed this was not done. The whole-die count stands in for the
one rule that failed, and the other rules of the deck are known only on
the windows that the seeds read.
