Top layout, first run on the routed engine
==========================================

The top was taken from synthesis through floorplan, placement, clock tree,
routing and fill to a GDS merged with the engine's own GDS. It ran on the
engine's routed views (abstract LEF and slow, typical and fast Liberty
from its final database). Slacks are the layout flow's own, at the slow
corner (SS) for setup and the fast one (FF) for hold, with 5% derates and
scan_en and test_mode left free up to routing. The final figures are on
extracted wires in functional mode. Each stage is one make target
(``make synth-top`` up to ``final-top``, then ``pictures-top``), with
``PNR_THREADS=8 PNR_CPUS=7-14``. The whole chain from the floorplan took
about three minutes.

Floorplan
---------

The engine is 375.246 x 135.000 um. Two engines side by side with 5 um at
each end and a 10 um channel give 770.688 um, and two rows of them over a
40.5 um spine (150 rows) give 310.500 um.

This record is of the first full layout. The outline fixed at RTL freeze,
and used by every later run, is 375.03 x 135.00 um for the engine and
770.256 x 310.5 um for the top.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 770.688 x 310.500 um (2.48:1)
   * - Engines
     - u_engine_0 NW R0, u_engine_1 SW MX, u_engine_2 NE MY, u_engine_3 SE R180
   * - Channel between west and east engines
     - 10.10 um
   * - End channels
     - 5.08 um west, 5.02 um east
   * - Signal layers
     - M2 to M7
   * - Grid
     - M1 and M2 rails, M5 to M7 straps, M8 and M9 at 25 um for bumps 50 um apart on each net

Every engine pin lies on an M3 track of the top in all four orientations,
which the floorplan script checks. Pin edges, orientations, channels and
the nine scan chains of the top (eight of 1,839 flops on core_clk, one of
122 on ring_clk) pass ``scripts/check_floorplan.py`` against
``flow/dedup_top/targets.json``. A copy of the targets with u_engine_2 in
R0, a 5 um channel limit and the scan outputs on the west edge failed with
59 problems.

Results by stage
----------------

The figures are from the last run (run C below), whose layout is the one
under ``build/dedup_top``.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
   * - Synthesis (estimate)
     - +2
     -
     -
     - 51,029 own, 14,844 registers
   * - Placement, after the first repair
     - -104.2
     -
     -
     -
   * - Placement, late port nets on M6 and M7
     - -24.8
     - -47.9
     - +40.1 (SS)
     - 67,622 own with 8,536 taps
   * - Clock tree
     - -59.4
     - -6,340.3
     - +6.7
     - 794 clock buffers, 1,365 hold buffers
   * - Global routes
     - -75.6
     -
     - +7.9
     -
   * - Detailed routes, after repair
     - -69.0
     - -3,631.0
     - +10.1
     -
   * - Final, extracted, functional mode
     - -69.0
     - -3,593.8
     - +10.1
     - 78,063 own, 826,829 fillers

Detailed routing ends with no violations, and the final wiring and rule
checks report none. Global routing ends with no gcell edge over its
tracks, and with 8 edges (19 after repair) over the 10% that the layer
adjustment keeps in hand. Signal wire is 784,635 um, of which 34% on M4
and 22% on M6. The standard cells take 10,938 um2.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Engine views
     - Change
     - Placement WNS
     - Final WNS
     - Final TNS
   * - A
     - routed engine, first views
     - port nets on M6 and M7 at placement
     - +4.8
     - -2.4
     - -6.8
   * - B
     - routed engine, second views
     - none
     - -24.8
     - -80.3
     - -3,125.5
   * - C
     - routed engine, second views
     - port nets on M6 and M7 after the tree too
     - -24.8
     - -69.0
     - -3,593.8

The second engine views came with a new engine layout, and synthesis of
the top then gave 51,029 cells in place of 52,809. The same scripts lost
some 80 ps on the same port paths, so the closure of these paths depends
on small changes and is not to be trusted.

Worst paths
-----------

After the first repair at placement three kinds of path miss: the core
reset from the west pin to the east engines' core_rst_n (the engine's view
asks 250 ps of setup at that pin), the reset synchronizer to m_axis_tvalid
at the east edge and to s_axis_tready, and s_axis_tvalid into the
distributor. All run up to 500 um, and the estimate prices them on the
average layers. The nets of the paths that still miss are given M6 and M7
and repaired again, at placement (34 nets) and after the tree (330 nets).
The ring reset had missed the east engines by 240 ps against a bound of
one core period, and now has one ring period.

After the tree the registers' clocks run some 700 ps behind the root,
because the engines' views ask for 372 ps of insertion at SS and the tree
must reach the far engines' pins first. The 5% derates on that latency
cost some 60 ps on each port path, whose budget counts from the mean
arrival. What is left at the end is s_axis_tvalid, which enables every
input register of the distributor through a tree of buffers:

.. code-block:: text

   s_axis_tvalid -> u_distributor.in_data[205]   -69.0
   s_axis_tvalid -> u_distributor.in_data[26]    -65.5
   s_axis_tvalid -> u_distributor.in_data[210]   -59.6

Hold repair also put three buffers on the D pins of some of these
registers, which the data inputs need and the enable path pays for.

Two RTL changes would remove the port paths for good. The input registers
of the distributor should load on every cycle, so that s_axis_tvalid
drives one register and not some 300 enables. m_axis_tvalid and
s_axis_tready are masked by the core reset from the synchronizer, so each
mask should come from a register beside its port.

Sign-off
--------

Slack and electrical checks ran on the layout just before run A, made
with the first engine views and without the grid's halo (the M6 straps of
the middle channel then reached 40 nm into the west engines, and a halo
of 0.5 um now keeps them out). Electrical passed, and setup in functional
mode at SS missed by 14.1 ps at s_axis_tvalid to
u_distributor.in_data[148] (13 of 30,639 ends, 61.8 ps in all), against
-11.0 ps in the flow's own final timing of that layout. Hold and the
shift mode passed at every corner. The clock checks of that run did not
end within 25 minutes and were stopped.

The placement, grid, macros, routing, electrical and slack checks then
ran on run C, in 22 minutes:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, grid, macros, routing
     - passed (no router violations, 783,730 um of signal wire)
   * - electrical
     - failed port_buffers: m_axis_tready and s_axis_tvalid meet logic with no buffer, since repair took the port buffers out
   * - slack
     - setup func SS -90.5 ps at s_axis_tvalid to u_distributor.in_data[205], 299 of 30,639 ends, 7.5 ns in all; hold +9.9 ps

Sign-off reads 21 ps more setup miss than the flow's own final timing.

Not checked here: the clock checks, IR drop (the configuration names no
bump positions yet, ``flow/dedup_top/bumps.py`` prints 96 a net from the
final DEF), DRC and LVS of the GDS, and a flat timing run across the
engine boundary.

Pictures: ``runs/dedup_top_placed.png`` (rows of the spine, grid from M2
up hidden) and ``runs/dedup_top_routed.png`` (wires up to M6).
