Clean rebuild, flat timing and the engine's sign-off
=====================================================

Both levels were rebuilt from an exported checkout of ``863aff6`` with an
empty ``build/`` (``make final-engine views-engine`` and then ``make
final-top``), which also shows that the flow runs from committed files
alone. The engine took about four minutes from synthesis to GDS and the
top about five.

Top timing
----------

The first top layout missed setup by 69 ps after routing. Its worst paths
ran from ``s_axis_tvalid`` through the enable tree of about 300 ingress
registers, and from the spine's reset tree into the masks of
``s_axis_tready`` and ``m_axis_tvalid``. The ingress registers now load in
every cycle and both port masks take their reset from synchronizers of
their own beside the ports.

.. list-table::
   :header-rows: 1

   * - Stage
     - Before (``42fbd27``)
     - After (``863aff6``)
   * - Placement WNS
     - -24.8 ps
     - +34.4 ps
   * - Clock tree WNS
     - -59.4 ps
     - 0.0 ps
   * - Final WNS, TNS, hold
     - -69.0, -3,594, +10.1 ps
     - +5.0, 0, +10.0 ps

Flat timing
-----------

``make flat-timing`` reads the top's and the four engines' routed netlists
with each level's own parasitics. On ``863aff6`` the worst setup path was
the core reset into the east engines' synchronizers (-153.5 ps against one
core period). Any bound serves an asynchronous reset into a synchronizer,
so it now has two periods (``97ead8d``), and the top then reads +0.5 ps
after routing.

.. list-table::
   :header-rows: 1

   * - Check
     - ``863aff6``
     - ``97ead8d``
   * - Setup at SS
     - -153.5 ps
     - -68.9 ps (TNS -681.5)
   * - Hold at FF
     - -81.8 ps
     - -95.5 ps

The remaining setup misses run from ``s_axis_tdata`` into the ingress
registers. Their port budget counts from the mean clock arrival, and in
the flat run that mean takes in the engines' registers, so this part may
belong to how the flat run sets its port delays; it is not analysed yet.
The hold misses run from the engines' ``desc_data`` registers into the
merge, where the engines' clock latency differs from their timing views'.
Both stand in ``signoff/pending``.

Engine sign-off
---------------

The whole run on the rebuilt engine (``signoff run
signoff/dedup_engine.toml``) passed every check it had reported when this
record was written:

::

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  sdc          20 of 21 items passed
           fail input_delay/func: engine_id[0], engine_id[1]: [0, 0] ns
           against the mean clock arrival at SS (max above 0)

Later in the same run routing (6 of 6) and IR (2 of 2, 0.37% worst drop
on VDD against the engine's 0.75%) passed, and gate-level simulation
failed all 22 items: from a random or all-ones start an RTL assertion of
the merge queue (``descriptor_merge.sv:125``) fires on the merge's random
state in the cycles before the reset synchronizer asserts. The assertions
need a guard until a reset has been seen.

The first whole run, on the layout of the older RTL, failed structure (an
unread ``lrsp_slot[3]``) and crossings: the raw ring reset reached ring
registers through the test bypass of the reset synchronizer. The bypass
was taken out and the unread inputs listed (``863aff6``). DRC (3 of 3), mutants and goals then passed. The verdict was SIGNOFF FAIL with 26 checks passed and gatesim, sdc and record failed (``runs/signoff_dedup_engine.txt``). The top's whole run has not been made on the final layout.
