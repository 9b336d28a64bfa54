Engine: first floorplan and placement
=====================================

This run set up the engine's floorplan and placement on a stand-in netlist
with the engine's real ports and SRAMs (8 gear, 6 staging and 4 index
macros) and about 8,000 flops of filler logic, while the chunker, staging,
digest, lookup and shard RTL was still being written. The figures are
therefore the flow's, not the design's, and must be taken again on the
full RTL.

Outline
-------

The height holds one row of 84 um macros over a logic band of about
40 um, 124.2 um of core (460 rows) and 0.54 um of margin. The width comes
from the cell area after scan at 64% utilization plus the macros, but
seven macro pairs and eight logic channels of at least 16 um set a floor
of 328.6 um. The stand-in's cells need only 198 um, so this run used the
floor:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cell area after scan
     - 4,948 um2
   * - Macro area
     - 16,854 um2
   * - Core
     - 328.698 x 124.200 um
   * - Die
     - 329.778 x 125.280 um

Every engine pin is on M3 on the south edge. An odd number of sites and
0.54 um margins put the die width at 0.018 um past a multiple of the M3
pitch, so a copy mirrored in x keeps its pins on the top's tracks (checked
on ``core_clk`` at x = 148.437 um, which mirrors to 181.341 um, both on
tracks 0.009 + k x 0.036).

place_macro moved macros by up to 12 nm to its own grid, which pushed a
column past the core edge (MPL-0034) and made two back-to-back columns
overlap (MPL-0041). The macros are now placed with ``-exact`` on positions
that the script puts on the site grid in x and on the M4 pitch in y, so
their pins are on track.

The legalizer refused the half-density areas kept for a later change
(DPL-0033, taps under a partial blockage). They now steer global placement
and are removed before legalization.

Results
-------

Slow corner, LVT only (SLVT barred in this run), ideal clocks, scan flops
in, 5% derates and 10% on the SRAMs, 20 ps setup uncertainty:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
   * - Synthesis estimate
     - +1
     - 0
     -
     - 28,312
   * - Placed
     - +5.8
     - 0
     - +9.3
     - 37,354

The scan step swapped 8,179 flops and left 8 synchronizer flops plain.
The core chains hold 719 to 729 flops each and the ring chain 170. The
repair added 283 buffers for fan-out, slew and the scan enable tree.

A first trial with SLVT open took 4,984 cells to SLVT in repair_timing
(RSZ-0051) and SLVT buffers at every port, so SLVT is now barred until a
path needs it.

Not checked
-----------

Routing, the clock tree, hold at the fast corner and static IR drop. The
grid's M5 pitch (2.7 um) is not yet proved against the 0.75% drop limit.
Pdngen leaves 220 M4 to M5 vias out where two M5 straps fall on the edge
of a gear and a staging macro (PDN-0110).
