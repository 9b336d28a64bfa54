Engine layout, first run on the full netlist
============================================

The engine was taken from the synthesized netlist (89,866 cells, 21,187
registers) through floorplan, placement, clock tree, routing and fill to a
GDS, with its abstract LEF and one Liberty view per corner. Every figure
below is from the layout tool's own timing at the slow (SS), typical (TT)
and fast (FF) corners, with the functional constraints, 5% derates and the
test inputs left free. Each stage is one make target (``make
floorplan-engine`` up to ``final-engine`` and ``views-engine``).

Floorplan
---------

The standard cells after scan take 15,210 um2 and the 18 SRAMs
16,854 um2. At 64% of the core for both, the core is 50,108 um2. The
height solves ``2.5 h^2 + 40 h = area``, so that two engines side by side
over the 40 um spine come out near 2.5:1 at the top, rounded up to an
even row count.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 375.246 x 135.000 um (2.78:1) in this first layout; 375.03 x
       135.00 um from RTL freeze on
   * - Core
     - 374.166 x 133.920 um, 496 rows
   * - Top outline, with a 12 um channel and the 40 um spine
     - about 762 x 310 um (2.46:1)
   * - Logic channels between SRAM pairs
     - 21.6 um
   * - SRAM row
     - 84 um high along the north edge

The pins, SRAM order and orientations, back-to-back pairs and scan chains
pass ``scripts/check_floorplan.py`` against ``flow/dedup_engine/targets.json``
on the placed DEF. A copy of the targets with a narrower aspect, a moved
pin span, one flipped SRAM and a chain limit of 1,800 failed with 113
problems, as it should.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router DRC
     - Area (um2)
     - Cells
     - SLVT
   * - Placement
     - +11.0
     - 0
     - +8.9 (ideal clocks)
     - n/a
     - n/a
     - 33,418
     - 102,959
     - 0%
   * - Clock tree
     - +17.7
     - 0
     - +15.0
     - n/a
     - n/a
     - 34,219
     - 114,279
     - 11.8%
   * - Global route
     - -6.1
     - -7.6
     - +3.7
     - 274
     - n/a
     - 34,453
     - 116,483
     - 12.1%
   * - Detailed route, extracted
     - +22.4
     - 0
     - +12.9
     - n/a
     - 0
     - 34,495
     - 116,996
     - 12.0%

Area includes the SRAMs and leaves out taps and fill. Setup is worst at
SS and hold at FF. The global-route figures are before the repair on
extracted wires, which closes the last 6 ps. The worst hold after routing
is an SRAM input (``u_staging.u_banks.g_bank[2].u_sram.u_macro/wd_in[104]``),
with 12.9 ps beyond its own 50 ps. The chunker's boundary loop (registers
under ``u_chunker.u_boundary``) keeps 128.4 ps of setup slack after
routing. SLVT stays at 12.0% of the cells, against the 35% allowed.

The tree has 1,138 buffers on ``core_clk`` and 22 on ``ring_clk``. As
built, ``core_clk`` reaches its registers after 352 to 363 ps, with 11 ps
of skew. The worst clock-pin
slew is 36.5 ps at TT (52.3 ps at SS).

Cause and fix
-------------

The first tree hung each SRAM clock pin straight on its nearest leaf. The
pin's 25 fF and a wire of up to 60 um slowed those leaves to a slew of
185 ps, and with them every register on the leaf and the chunker's clock
gate. The SRAMs now get a BUFx8 each, beside the pin, fed by the net that
feeds the nearest leaf buffer.

With that mended, the remaining misses were in logic: the digest rounds
and message schedule need over 500 ps of cells in LVT. Setup repair after
the tree and after global routing may therefore use SLVT, while clock and
hold buffers stay LVT.

The first detailed route left 57 markers, all between SRAMs: the columns
of a pair stood 0.01 to 0.02 um apart, and the stacked gear SRAMs touched,
so that wires to their end pins ran into the neighbour. Pairs now stand
at least 0.1 um apart and stacked gear SRAMs 0.96 um.

A sign-off run of slack on the first routed layout failed one end in
shift mode: ``core_rst_n`` into ``u_core_reset_sync.stage1_n`` missed hold
by 48 ps at SS, because the functional constraints, which the flow
repairs against, leave reset hold out. The flow now gives those paths a floor of 90 ps
(``flow/dedup_engine/shift_holds.tcl``), and the functional constraints
keep the reset ports' hold check inside the flow.

``engine_id`` had taken the 271 ps core input budget into the ring node,
under a crossing bound that counts the tree's mean arrival too, and missed
by 156 ps. It is tied at the top and has no budget, so its delay is now 0.

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - WNS (ps)
     - TNS (ps)
     - Hold buffers
   * - SRAM clocks on leaves, LVT only
     - -113.3
     - -24,181
     - 14,004
   * - SRAMs on their own buffers, LVT only
     - -57.7
     - -24,966
     - 11,467
   * - SRAMs on their own buffers, SLVT in setup repair
     - +10.8
     - 0
     - 11,449

Sign-off, partial
-----------------

Sign-off was run on the first routed layout with ``--only`` for slack,
clocks, electrical, sdc, constrained, exceptions, placement, macros, grid,
routing and antenna. That layout differs from the one above only by the
reset floor.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, grid, macros, electrical
     - pass
   * - routing
     - pass, no marker
   * - slack, func
     - setup +89.3 ps at SS, hold +8.6 ps at FF
   * - slack, shift
     - hold -47.7 ps at SS on ``core_rst_n``, since mended
   * - slack on the final layout, func
     - pass: setup +26.6 ps at SS, hold +11.5 ps at FF
   * - slack on the final layout, shift
     - hold +30.8 ps at SS, +21.9 at TT, +11.5 at FF
   * - clocks, constrained
     - pass
   * - exceptions
     - pass on the final constraints (``--early``)
   * - sdc
     - fails: no ``[[timing.port]]`` entry gives budgets for
       ``engine_id``, the scan ports, or any port in shift mode
   * - antenna
     - not applicable, the kit has no antenna rules

Open points
-----------

Global routing ends with 274 tracks of overflow, 131 of them on M6, in
the channel between the second and third staging pairs and under its
ends (x from 180 to 200 um, y from 40 to 60 um). Detailed routing closes
there with no marker. A strip of half
density along the foot of the staging SRAMs cut the overflow to 77 but
cost 70 ps of placement slack, so it was not kept.

The half-density areas at the chunker's end and at the ring node steer
global placement only. They are removed before legalization, and the hold
buffers after the tree partly fill them.

Power, IR drop, DRC and LVS from the GDS, and the equivalence of the final
netlist were not run here. The kit has no layout for the fakeram SRAMs,
so they are empty cells in the GDS, and the kit has no antenna rules.
