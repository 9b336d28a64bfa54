Top: first floorplan and placement
==================================

This run placed the real top RTL with the four engines as blocks, from the
stand-in engine's abstract and slow-corner model (``runs/engine_first_placement.rst``).

The die is 679.752 x 291.060 um. Each engine is 329.778 x 125.280 um, so the
spine is 40.5 um high (150 rows), the west and east ends leave 5.076 um and
the channel between the west and east engines is 10.3 um. Rows under 14 um
get no tap, so those channels hold no cells.

Scan outputs
------------

The first placement missed setup by 347 ps, on the paths from the engines'
scan outputs to the top's ``scan_out`` ports:

::

    Startpoint: u_engine_1 (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: scan_out[13] (output port clocked by core_clk)
         5.4   33.3  293.5  293.5 v u_engine_1/scan_out[1] (dedup_engine)
    ...
                             734.3   data arrival time
                             386.9   data required time
                            -347.4   slack (VIOLATED)

A west engine's chain ends about 700 um from the east edge, which no core
cycle covers. The scan ports are used only in shift mode, which its own
constraints time at 100 MHz, so the functional constraints now keep only
their hold checks (``set_false_path -setup`` from the scan inputs and to
the scan outputs).

.. list-table::
   :header-rows: 1

   * - Constraints
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - Scan ports timed at 271 ps
     - -347.4
     - -9,347.9
     - +29.2
   * - Scan ports with hold checks only
     - +45.0
     - 0
     - +31.2

The worst path is now ``m_axis_tready`` into the egress queue's count.

Scan chains
-----------

The top's own logic holds 10,168 core-clock flops and 122 ring-clock flops,
but the specification gives it three core chains of at most 2,000 flops.
The scan step stops on this, as it should, so ``make place-top`` fails
until the chain count or the top's flop count changes. The figures above
come from a trial with chains of up to 3,400 flops.

Not checked
-----------

Routing, the clock tree, the IR drop with bumps at 50 um on M9, and timing
against the real engine's views.
