SLVT share of the whole block
=============================

The requirement allows SLVT on at most 35% of the cells. Our SLVT check
(``make check-vt``, and ``check-vt-eco`` and ``check-vt-metal`` for the
ECO and metal engines) used to add the engine's final netlist to the top's
and count every standard-cell instance line in them. Two things made that
figure about a third of the true one. The top's netlist holds the four
engines as macros, so the engine's cells were counted once, not four
times. Both final netlists are written after filler placement, so every
filler, decap and tap cell counted as a cell, and the SLVT fillers as SLVT
cells. It printed 3.9% for the frozen block and 4.0% with the ECO engine,
and it would have passed an engine far over 35% once fill diluted it.

The check (``scripts/check_vt.py``) now counts logic cells only, leaving
filler, decap and tap cells out and listing the memories without counting
them. It weights the engine by the number of ``dedup_engine`` instances in
the top's netlist, which must be four, prints the share of each level and
of the whole block, and fails when the whole block's share exceeds 35%.

Run
---

``make check-vt check-vt-eco check-vt-metal`` at ``5028823`` on a new
build of the layouts (``make final-engine views-engine final-top``, then
the ECO and metal stages), 13:36 on 2026-12-26. The final DEFs have the
same SHA-256 as those of the release run of 1.1 and of the metal engine
in ``runs/metal_signoff.rst``: engine ``9150e94c...``, top
``5a26c911...``, ECO engine ``d9cb139b...``, metal engine
``90908f4e...``. No layout run was made for this record.

.. code-block:: text

   == make check-vt
   engine: L=103935 SL=14559 logic=118494 slvt=14559 (12.3%); filler, decap and tap cells left out: 493913
   top: L=70726 SL=416 logic=71142 slvt=416 (0.6%); filler, decap and tap cells left out: 823752
   whole block (4 engines and the top): logic=545118 slvt=58652
   slvt share 10.8%, limit 35.0%
   == make check-vt-eco
   engine: L=105084 SL=16002 logic=121086 slvt=16002 (13.2%); filler, decap and tap cells left out: 482877
   whole block (4 engines and the top): logic=555486 slvt=64424
   slvt share 11.6%, limit 35.0%

``make check-vt-metal`` prints the same lines as ``check-vt-eco``, since
the metal fix changes no cell.

.. list-table::
   :header-rows: 1

   * - Design
     - Old count
     - Engine
     - Top
     - Whole block
   * - Frozen
     - 3.9%
     - 12.3% of 118,494
     - 0.6% of 71,142
     - 10.8% of 545,118
   * - With the ECO engine
     - 4.0%
     - 13.2% of 121,086
     - 0.6% of 71,142
     - 11.6% of 555,486
   * - With the metal engine
     - 4.0%
     - 13.2% of 121,086
     - 0.6% of 71,142
     - 11.6% of 555,486

The logic counts leave out the 18 memories of each engine and the four
engine macros of the top. Spare cells and tie cells are counted.

Bad inputs
----------

The mended check was run on three altered copies of the frozen netlists
in ``/tmp``:

* The engine with 38,763 of its LVT cells renamed to SLVT (45.0% of its
  logic cells): ``slvt share 39.2%, limit 35.0%``, ``VT CHECK FAILED``,
  exit 1. The old check passed the same input at 6.5%.
* The engine with every LVT cell renamed to SLVT: 87.0%, failed.
* The top with the instance ``u_engine_3`` removed: ``VT CHECK FAILED: 3
  instances of dedup_engine ... expected 4``, exit 1.

Not checked
-----------

The check reads cell names only. It does not compare its counts with the
flow's own reports, which count the memories as cells, so the engine
there reads 18 more (118,512 frozen) and the top four more.
