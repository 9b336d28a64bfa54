Metal fix: slack at the gating point
====================================

The forced miss has to act on the shard's ``hit`` ahead of every load of
it. We read the 1.1 ECO engine's timing through that point first, then
built the fix in three tries on the metal layers alone. The figures below
come from ``flow/metal/gate_slack.tcl`` on the routed database with the
sign-off's own parasitics (setup at SS, hold at FF), unless a line says
"flow", which is the metal stage's own extraction (``make metal``,
``build/dedup_engine_metal/final/reports``). All were run on 2026-12-26.

Before the fix
--------------

The 1.1 ECO engine (final DEF ``d9cb139b...``, sign-off parasitics of its
1.1 run). ``hit`` leaves the tag and age compare on two nets, one of each
polarity, and the write-back of the count takes the four way terms
(valid tag match and age below 2^21) directly.

.. list-table::
   :header-rows: 1

   * - Net
     - Function
     - Setup SS (ps)
     - Hold FF (ps)
   * - ``_082083_`` (NAND2x1, 3 loads)
     - ``hit``
     - 67.3
     - 75.4
   * - ``_082082_`` (AND4x2, 4 loads)
     - ``~hit``
     - 80.5
     - 74.3
   * - ``_039758_`` / ``_082072_``
     - way 0 age term / match
     - 88.5 / 57.4
     - 127.9 / 207.2
   * - ``_070724_`` / ``net15270``
     - way 1 ``~age term`` / ``~match``
     - 82.2 / 67.3
     - 150.8 / 222.1
   * - ``net23151``
     - way 2 ``~match`` (C input of its AO221)
     - 75.1
     - 197.5
   * - ``_070714_`` / ``net15277``
     - way 3 age term / match
     - 81.2 / 80.2
     - 138.0 / 213.1

The worst path through ``hit`` runs from ``u_shard.request_tag[74]``
through the way 1 tag compare to ``u_shard.srsp_ref[11]``.

Tries
-----

1. A gate on ``hit`` and one on ``~hit`` (NOR2 and NAND2 of group
   ``index_shard_1``, 10.7 um from the drivers). The spare NAND2 took
   28.6 ps with its wire, and the flow read 52.7 ps through it. The
   netlist was not equal to the patched RTL: sign-off's ``equiv`` and
   ``rtl`` found 88 registers whose next state differed, the count fields
   of ``u_shard.sram_wdata``, which take the way terms without passing
   ``hit``. The random next-state comparison (``make metal-next-state``)
   finds the same 88. Not kept.
2. The four way terms, each cleared at the gate that forms it, all from
   group ``index_shard_1``: way 0's age term through the AO22 used as an
   AND2, way 1's age term through a NAND2 fed by the existing inverter,
   way 2's match through a NAND2 at the AO221's C input, and way 3's
   match through a NOR2. Equal to the patched RTL (sign-off ``equiv`` and
   ``rtl`` pass, the equivalence proof passes). Kept.
3. As 2, with way 1 gated on its match input from the AND5x1 that forms
   it. The flow read 17.9 ps on that gate and the engine's worst slack
   fell from 10.1 to 2.2 ps, since the weak AND5x1 now drove the extra
   wire and slowed its other paths. Not kept.

After the fix
-------------

The metal engine of try 2 (final DEF ``90908f4e...``), with the
parasitics of its sign-off run.

.. list-table::
   :header-rows: 1

   * - Net
     - Spare cell and its delay at SS
     - Setup SS (ps)
     - Hold FF (ps)
   * - ``metal_fresh_0``
     - AO22x1, 47.6 ps
     - 36.2
     - 77.9
   * - ``metal_stale_1``
     - NAND2x1, 21.6 ps
     - 26.1
     - 74.2
   * - ``metal_unmatched_2``
     - NAND2x1, 31.6 ps
     - 38.3
     - 76.8
   * - ``metal_matched_3``
     - NOR2x1, 47.4 ps
     - 51.3
     - 71.0
   * - ``_082083_`` (``hit``)
     - none
     - 26.1
     - 77.9

So the gating point went from 67.3 ps to 26.1 ps of setup slack, a cost
of 41 ps, inside the 30 to 45 ps that one spare gate with its wire was
expected to take. The engine's worst setup and hold slack at the stage's
own extraction stayed at 10.1 and 12.1 ps. The new flop's own launch into
the gates has 146 ps or more at SS.

Not checked here: the top's flat timing with the metal engine is in the
release record, not in this file.
