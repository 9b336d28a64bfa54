Spare cells at both levels
==========================

Release 1.0 had no spare cells, so its ECO placed 2,884 new cells and
moved 469. Release 1.1 places spare groups at both levels after global
placement (``flow/spares.tcl``, rules in ``doc/spec.rst``), re-closes both
levels with them and reruns the normalized-chunking ECO stage on the new
frozen engine database. The RTL, outlines, pins, ports and scan chains
are as frozen.

Placement
---------

Four placements of the groups were run, each to the end of both levels'
flows at 8 threads:

.. list-table::
   :header-rows: 1

   * - Placement of a group
     - Engine flow setup, hold
     - Top flow setup, hold
     - Top routing
   * - centre of its k-means cluster
     - +25.8, +9.6 ps
     - -60.4 ps, TNS -1,353 ps
     - clean
   * - emptiest 5.4 um bin within 16.2 um
     - +34.2, +9.2 ps
     - +2.4, +5.6 ps (after the VT swap below)
     - 145 violations left after 44 minutes
   * - as above, bins under 0.75 of the mean cell area skipped
     - (not judged)
     - (stopped)
     - 522 violations in the second round
   * - least cell area plus estimated wire, one group a bin (kept)
     - +1.2, +10.4 ps
     - +4.0, +10.0 ps; +24.1, +7.3 ps once the VT swap's margins were
       given in ps (``runs/eco.rst``)
     - clean in 7 minutes

At the centres, the groups sat in the densest part of the spine, and the
hub's shard request registers, fed from the engines' ``sreq_ready``
through a fan-out tree of 200 loads, missed by 60.4 ps. In the emptiest
bins, four distributor groups landed in a 7 x 35 um strip of the spine at
x = 220 um where the wires between the north and south engines cross, and
every one of the 145 routing violations lay in that strip. A bin that
holds few cells is often one that the placer keeps clear for wires, so the
kept rule scores a bin by its cell area plus its RUDY wire estimate
(0.05 um2 a um of wire at the top), skips bins under three quarters of the
mean cell area at the top, and lets a bin take one group at most. The
engine's groups are scored by cell area alone, as its routing is not
crowded. The top's route stage also ends with the VT swap that the ECO
stage uses (``flow/vt_swap.tcl``). In the second run it took the egress
ready path from -2.7 to +2.4 ps. In the kept run it first found nothing,
because its margins were given in ns to a timer in ps, and the sign-off
then read -0.27 ps on two merge registers; with the margins in ps it took
72 cells to SLVT and the top's flow ends at +24.1 ps.

The first check of the top found output-port buffers 157 um from the
nearest group, at the east edge where no spine register lies. The output
pins are now a unit of their own (eight groups along the edges), and a
unit gets a group for every 100 um of its length as well as for every 300
registers.

.. list-table:: Spare groups, from ``make check-floorplan check-floorplan-top check-flow check-flow-eco`` on ``63b2a89``
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Share of cells
     - Share of cell area
     - Nearest group, median and largest
   * - Engine, placed
     - 77
     - 1,463
     - 1.41% (1.64% of synthesized)
     - 1.15%
     - 11.1 um, 34.6 um (bound 40)
   * - Engine, final
     - 77
     - 1,463
     - 1.23%
     - 1.06%
     - 11.0 um, 35.2 um
   * - ECO engine, final
     - 77, all kept
     - 1,463
     - 1.21%
     - 1.05%
     - 11.1 um, 35.2 um
   * - Top, placed
     - 61
     - 1,159
     - 1.93%
     - 1.52%
     - 8.9 um, 76.0 um (bound 90)
   * - Top, final
     - 61
     - 1,159
     - 1.63%
     - 1.36%
     - 9.1 um, 75.8 um

The check fails on a copy of the placed engine DEF without the group
``ring_node_1`` ("group ring_node_1: missing", and the cell it served then
lies 40.2 um from a group, over the bound of 40 um), and on a copy of the final DEF
with one tie pin taken off its net ("not tied low by its group's tie
cell", for each of that tie's 16 inputs).

Timing and size
---------------

.. list-table:: Before (release 1.0, ``33fc9ca``) and after (``99d5903``), flow's final reports
   :header-rows: 1

   * - Figure
     - Engine 1.0
     - Engine 1.1
     - ECO engine 1.0
     - ECO engine 1.1
     - Top 1.0
     - Top 1.1
   * - Setup, hold (ps)
     - +0.6, +13.4
     - +1.2, +10.4
     - +0.6, +13.4
     - +4.3, +12.1
     - +12.0, +6.3
     - +24.1, +7.3
   * - Cells, fill and taps left out
     - 115,863
     - 118,512
     - 118,522
     - 120,968
     - 
     - 71,146
   * - SLVT share of the level
     - 12.8%
     - 12.3%
     - 13.4%
     - 13.2%
     - 
     - 
   * - Design area, macros in (um2)
     - 34,467
     - 34,788
     - 34,787
     - 35,094
     - 213,653
     - 213,754
   * - Spare cells
     - 0
     - 1,463
     - 0
     - 1,463
     - 0
     - 1,159 (7,011 with the engines')

Sign-off figures of both releases are in ``runs/signoff.csv`` and the
release records.

ECO
---

The ECO stage keeps every spare (the netlist comparison leaves them out,
and no step removes a cell that it did not add). It uses none of them,
because the ECO adds 270 registers and 1,488 copied cells, far more than
the spares hold.

Not checked: ``dont_touch`` is not in a DEF, so the check reads it from no
file; the flow sets it on the gates and ties at placement and on the flops
after the tree.
