SHA-256 core placed alone
=========================

One ``sha256_core`` was synthesized and placed on its own at the ASAP7
slow corner (SS, LVT only) to see how much of the 677.9 ps core clock its
round loop leaves before it is placed eight times in the engine. The run
was made on two pinned threads with the script ``flow/sha256_core/place.tcl``
and the constraints ``constraints/sha256_core.sdc``. The study is not part
of the block's flow, so both have since left the tree, and commit
``35d2ecd`` is the last one that holds them (with the ``place-sha256-core``
target). Clocks are ideal, and every flop is already the scan flop that
the engine's floorplan swaps in, so its setup time and the ``scan_en``
tree are in the figures.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Cells
     - Area (um2)
   * - Synthesis (estimate of the layout)
     - +3
     -
     -
     - 7,162 (1,693 flops)
     - 1,057
   * - Placement after repair
     - +17.6
     - 0.0
     - +26.8
     - 8,521 (401 taps)
     - 1,269

The core is 43.0 x 43.2 um at 64% before repair and 68% after it. No cell
is SLVT, since the repair was held to LVT as in the engine. Of the 1,012
buffers and inverters the repair added, 514 are the buffers put on every port, which the
core will not have inside the engine. The electrical report lists no
violations. The port paths have room: the worst from the task and staging
ports (``rd_grant`` into ``rd_row``) has 128 ps of slack at the 150 ps
budget, the worst from ``rst`` 100 ps, and ``scan_en`` reaches the flops'
SE pins with 108 ps to spare.

Worst paths
-----------

All ten worst setup paths are inside the round datapath, from and to the
working variables ``a`` and ``e`` or the ``load`` flop.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Through
   * - ``load``
     - ``u_round.e[31]``
     - +17.6
     - the load gating tree (two BUFx12f with fan-outs of 21 and 18, 142 ps
       to the first gate), the gated ``e`` into the round functions (AO221,
       XOR2) and one carry-save level, then the carry chain of the ``e``
       adder
   * - ``u_round.e[14]``
     - ``u_round.a[23]``
     - +18.1
     - the choose function (AO22), three full-adder levels of the ``a``
       carry-save reduction, then the ``a`` adder's carry network
   * - ``u_round.e[14]``
     - ``u_round.a[28]``
     - +18.8
     - the same as the path above up to the carry network, leaving it
       at bit 28

The head of the first path shows where its time goes::

   0.0    0.0 ^ load$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
  62.2   62.2 ^ load$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
  21.9   84.1 v _08243_/Y (INVx3_ASAP7_75t_L)
  31.1  115.2 v rebuffer35/Y (BUFx12f_ASAP7_75t_L)
  26.6  141.8 v fanout989/Y (BUFx12f_ASAP7_75t_L)
  ...
        616.0   data arrival time
        633.6   data required time

What it means for the engine
----------------------------

The core meets the clock at placement with 17.6 ps, which is 2.6% of the
period. The routed wires and the clock tree will take part of that, so
the engine can place the core as it is, but the round loop is where the
engine's slack will go first. The port budgets are not what limits it.
If the loop slips after routing, two changes address the paths above.
The ``load`` flop can be split into one copy for ``a`` and one for ``e``, or
one copy a byte, which takes most of the 80 ps of buffering off the first
path. Synthesis keeps duplicated registers as written, so the copies
survive. The three-level carry-save reduction into ``a`` can be given
SLVT cells, by adding SLVT to ``SYNTH_VT`` and lifting the SLVT bar in the
repair for those paths. No RTL was changed for this run.

Not checked
-----------

There is no clock tree, no routing and no extraction, so the slack is
from placement estimates with ideal clocks. The scan chains are not
stitched, because the core has no scan ports, so shift timing is
unchecked. The hold figure is from the slow corner only, and its worst
path is an input port (``task_row``) with a minimum delay of 0 ps.
