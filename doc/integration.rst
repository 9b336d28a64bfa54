Integration notes
=================

``dedup_top`` is hardened as one block with four copies of the
``dedup_engine`` partition inside it. The chip sees only the top's ports
(``interface.rst``) and its views. This page gives what the chip team needs
to place it, feed it and time it.

Hand-off views
--------------

``make handoff`` writes the views under ``build/handoff/``. Each timing
view is written in a session with one corner loaded, from the functional
constraints without port drivers.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Top GDS, engines merged
     - ``dedup_top.gds``
   * - Top abstract
     - ``dedup_top.lef``
   * - Top timing views, slow, typical and fast
     - ``dedup_top_{slow,typical,fast}.lib``
   * - Engine GDS
     - ``dedup_engine.gds``
   * - Engine abstract
     - ``dedup_engine.lef``
   * - Engine timing views, slow, typical and fast
     - ``dedup_engine_{slow,typical,fast}.lib``
   * - Netlists after routing
     - ``dedup_top.v``, ``dedup_engine.v``
   * - Parasitics (one set of extraction rules serves every corner)
     - ``dedup_top.spef``, ``dedup_engine.spef``
   * - Constraints
     - ``dedup_top.func.sdc``, ``dedup_top.shift.sdc`` and the engine's
   * - Engine port budgets
     - ``engine_budgets.rst``

Placement in the chip
---------------------

The job DMA sits to the west and the encoder to the east. The ingress,
the ring input, both clocks, both resets and the test inputs have their
pins on the west edge. The egress, the ring output and the scan outputs
are on the east edge. The block routes signals up to M7. M8 and M9 carry
its power grid, and the chip feeds it at bump pads on the M9 straps: 16 um
pads, 50 um apart on each net, with VDD and VSS alternating 25 um apart
along each row, at the places that ``flow/dedup_top/bumps.py`` prints from
the final DEF. The block's own static drop was measured with its current
drawn at those pads (``make ir-top``).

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

Resets
------

Both resets are active low and asynchronous at the pins, with
synchronizers inside. Their minimum lengths and their effects are in
``interface.rst``. After a core reset software must wait for
``core_ready`` and then write ``CONTROL.ingress_enable``, and the job DMA
must restart at a job boundary.

Test
----

Scan is full, with 57 chains: 12 for each engine (11 on ``core_clk``, one
on ``ring_clk``) and 9 of the top's own (8 and 1). Each chain holds at most
2,000 flops, all of one clock. The scan flops have only an inverted
output, so every flop inverts the shifted data. The chain order is in the
scan report of each level's placement.
