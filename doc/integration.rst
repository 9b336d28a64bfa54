Integration notes
=================

``dedup_top`` is hardened as one block with four copies of the
``dedup_engine`` partition inside it. The chip sees only the top's ports
(``interface.rst``) and its views. This page gives what the chip team needs
to place it, feed it and time it.

Hand-off views
--------------

``make handoff`` writes three sets of views: the frozen design under
``build/handoff/frozen/``, the design with the normalized-chunking ECO
under ``build/handoff/eco/``, and the ECO design with the forced-miss
metal fix (release 1.2) under ``build/handoff/metal/``. They hold the same
files, the metal set also ``doc/masks.rpt``, and ``MANIFEST.sha256`` in
each lists them with their checksums. The ECO set
differs only in the engine (its GDS, abstract, timing views, netlist and
parasitics), in the top GDS, into which the ECO engine is merged, in the
top's timing views, which are written with the ECO engine's, and in the
flat timing reports. The top's database, netlist and parasitics are the
frozen ones in both. Each timing view is written in a session with one
corner loaded, from the functional constraints without port drivers.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Top GDS, engines merged
     - ``gds/dedup_top.gds``
   * - Engine GDS
     - ``gds/dedup_engine.gds``
   * - Abstracts
     - ``lef/dedup_top.lef``, ``lef/dedup_engine.lef``
   * - Timing views, slow, typical and fast
     - ``lib/dedup_top_{slow,typical,fast}.lib``, and the same for the engine
   * - Netlists after routing
     - ``netlist/dedup_top.v``, ``netlist/dedup_engine.v``
   * - Parasitics (one set of extraction rules serves every corner)
     - ``spef/dedup_top.spef``, ``spef/dedup_engine.spef``
   * - Constraints by mode
     - ``sdc/dedup_top.{func,shift}.sdc``, ``sdc/dedup_engine.{func,shift}.sdc``
   * - Engine port budgets, register map, these notes
     - ``doc/engine_budgets.rst``, ``doc/interface.rst``, ``doc/integration.rst``
   * - Flat timing of the top with the engines' netlists and parasitics
     - ``flat_timing/*.rpt``

Placement in the chip
---------------------

The job DMA sits to the west and the encoder to the east. The ingress,
the ring input, both clocks, both resets and the test inputs have their
pins on the west edge. The egress, the ring output and the scan outputs
are on the east edge. The block routes signals up to M7. M8 and M9 carry
its power grid, and the chip feeds it at bump pads on the M9 straps: 16 um
pads, 50 um apart on each net, with VDD and VSS alternating 25 um apart
along each row, at the places that ``flow/dedup_top/bumps.py`` prints from
the final DEF.

The static drop limit of 3% of the supply is shared between the levels:
2.25% for the top's grid, from the bumps to the engines' pins and the
spine's cells, and 0.75% inside each engine. The chip's grid above the
bumps is not counted in either. Our own check (``make ir-top``), which
draws each engine's current at its pins, gives the figures of the current
release in the README's target table. The sign-off command draws each
engine's whole current at one point and reads about 10%, which is a fault
of the tool (``runs/ir_top.rst``).

Clocks
------

``core_clk`` (1.475 GHz) and ``ring_clk`` (200 MHz) are asynchronous, and
the block has its own clock trees. Port timing counts from the mean clock
arrival at the block's boundary registers, so the chip must balance the
block's clock pin to the registers that talk to it. In scan shift both
clocks run at 100 MHz with ``scan_en`` and ``test_mode`` at 1, and both
resets are held released.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Inside the block
     - Outside, max
   * - ``s_axis_*``
     - registered at the edge
     - 305 ps in and out
   * - ``m_axis_*``
     - registered at the edge
     - 270 ps in and out
   * - ``ring_in_*``, ``ring_out_*``
     - registered at the edge
     - 2.5 ns

Clock latency
~~~~~~~~~~~~~

The port budgets of each clock count from one reference register, the one
whose arrival lies nearest the mean arrival of the top's own registers of
that clock at every corner. The hand-off constraints name it with
``-reference_pin``, so a timer that reads them with the hand-off
parasitics finds its latency by itself, and ``sdc/read_check.rpt`` in
each set lists that latency at every corner. A chip register that talks
to the block should see its clock about as late as the block's registers
at that interface, because any difference comes off the port budget.

The table gives the insertion delay from the block's clock pins to the
registers that the ports fan out to or in from, and to the register that
flat timing counts the ports from. Each register counts midway between
its early and late arrival. The ring output registers lie in the last
engine.

.. clock latency table begin
   Written by scripts/latency_table.py from the flat timing reports.

Measured by ``make flat-timing`` on the release run of 1.1 (67bfdff; the same figures in the first release run of 6b07a3e).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Registers
     - SS min, mean, max (ps)
     - FF min, mean, max (ps)
   * - ``s_axis_*`` inputs
     - ``core_clk``
     - 308
     - 647.1, 650.9, 660.4
     - 392.5, 394.3, 400.8
   * - ``s_axis_tready``
     - ``core_clk``
     - 2
     - 650.6, 654.4, 658.1
     - 394.5, 397.3, 400.0
   * - ``m_axis_tready``
     - ``core_clk``
     - 80
     - 642.2, 644.7, 646.8
     - 394.3, 395.8, 397.9
   * - ``m_axis_*`` outputs
     - ``core_clk``
     - 72
     - 642.2, 644.7, 646.8
     - 394.3, 395.8, 397.9
   * - ``ring_in_*``
     - ``ring_clk``
     - 51
     - 455.9, 456.4, 456.9
     - 277.1, 277.6, 278.0
   * - ``ring_out_*``
     - ``ring_clk``
     - 9, in the last engine
     - 436.2, 437.0, 437.8
     - 276.8, 278.2, 278.9
   * - reference register of flat timing
     - ``core_clk``
     - 1
     - 654.9
     - 397.7
   * - reference register of flat timing
     - ``ring_clk``
     - 1
     - 456.4
     - 277.6

With the ECO engine (``make flat-timing-eco``) these rows differ, and the others are the same:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Registers
     - SS min, mean, max (ps)
     - FF min, mean, max (ps)
   * - ``ring_out_*``
     - ``ring_clk``
     - 9, in the last engine
     - 444.9, 448.7, 454.3
     - 283.8, 284.6, 285.1

.. clock latency table end

Resets
------

Both resets are active low and asynchronous at the pins, with
synchronizers inside. Their minimum lengths and their effects are in
``interface.rst``. At power-up, ``core_rst_n`` must not rise before
``ring_rst_n`` has been low for eight ``ring_clk`` cycles. After a core
reset software must wait for ``core_ready`` and then write
``CONTROL.ingress_enable``, and the job DMA must restart at a job
boundary. Descriptors of a lost job can have left before the reset, so
the receiver must drop every incomplete job at a core reset.

Test
----

Scan is full, with 57 chains: 12 for each engine (11 on ``core_clk``, one
on ``ring_clk``) and 9 of the top's own (8 and 1). Each chain holds at most
2,000 flops, all of one clock. The scan flops have only an inverted
output, so every flop inverts the shifted data. The chain order is in the
scan report of each level's placement. The chains run from
``scan_in[i]`` to ``scan_out[i]``, shift on the rising edge with
``scan_en`` and ``test_mode`` at 1, and are flushed end to end on the
final netlists by ``make scan-shift-engine scan-shift-top`` (and
``make scan-shift-eco`` for the ECO netlist). The ECO's new flip-flops are
scan flops, appended to three engine chains (105, 75 and 88 flops, so
that ``scan_0`` of each engine holds exactly the 2,000 allowed), and
the chain count and the ports stay as frozen.

Ring registers
--------------

The register map is in ``interface.rst``. The ECO turns the engine's two
spare addresses into registers and leaves every other address as frozen.

.. list-table:: Engine registers
   :header-rows: 1

   * - Address
     - Frozen design
     - ECO design
   * - 0x00 to 0x06
     - ``ID``, ``STATUS``, ``SEED``, ``MASK``, ``CHUNKS``, ``HITS``, ``BYTES``
     - unchanged
   * - 0x07
     - spare, reads 0
     - ``NORMAL``, RW, reset 0x00000800
   * - 0x08
     - spare, reads 0
     - ``MASK2``, RW, reset 0xFE000000

With both at their reset values the ECO design cuts exactly the frozen
design's chunks, so software written for the frozen design runs unchanged.

The metal fix adds ``LOOKUP`` at 0x09 (spare and read as 0 in the frozen
and ECO designs), whose reset value leaves the ECO design's behaviour as it
was. After a ring reset software writes ``LOOKUP`` before any other
register.

Masks of the metal fix
----------------------

The metal fix changes connections only, so the chip keeps every base
layer of the 1.1 ECO engine. ``make check-metal-masks`` compares the ECO
engine's GDS with the metal engine's layer by layer (XOR of each flattened
layer). The layers that differ are M2, M3, M4, M5 and M6 and the vias V1,
V2, V3, V4 and V5. Every layer up to and including M1 and V0, the pin and
label layers and the Vt layers are the same, and so are the top's own
layers, since the top's database is the frozen one. A chip that carries
the ECO engine needs new masks for those ten layers only. The hand-off's
``doc/masks.rpt`` is the comparison itself.


What is open
------------

These items are not signed off, and each stands in ``signoff/pending``
with its figure.

* The top's static IR drop rests on our own check, since the sign-off
  command draws each engine's whole current at one point of its pins
  (``runs/ir_top.rst``). Every other check of the frozen top passes.
* The ECO engine signs off (``SIGNOFF PASS`` in the release run of 1.1,
  setup +16.8 ps, hold +11.3 ps), and flat timing of the top with the ECO
  engines meets (+10.0 ps setup, +7.3 ps hold;
  ``runs/release_1_1_run2.rst``). The top with the ECO engine is open
  on the same IR item as the frozen top, and on the sign-off command's
  refusal to compare the top database, which the ECO leaves unchanged,
  with itself; ``make check-top-eco-frozen`` compares them byte for byte
  instead.
