Engine port budgets
===================

Every core-domain port of ``dedup_engine`` is driven from, or sampled by,
a register inside the engine, close to its pin. The period of 677.9 ps is
therefore split as 40% (271 ps) for the top's side of each port and 60%
for the engine's side. The figures are external delays, counted from the
mean clock arrival at the engine's registers, and stand in the engine's
constraints (``constraints/dedup_engine.func.sdc``) and its sign-off
configuration.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Top's side, max
     - Min
   * - ``strm_*``
     - in, ``strm_ready`` out
     - 271 ps
     - 0
   * - ``lreq_*``
     - out, ``lreq_ready`` in
     - 271 ps
     - 0
   * - ``lrsp_*``
     - in
     - 271 ps
     - 0
   * - ``sreq_*``
     - in, ``sreq_ready`` out
     - 271 ps
     - 0
   * - ``srsp_*``
     - out
     - 271 ps
     - 0
   * - ``desc_*``
     - out, ``desc_credit`` in
     - 271 ps
     - 0
   * - ``scan_*`` (func mode)
     - in and out
     - 271 ps
     - 0
   * - ``ring_*``
     - in and out, on ``ring_clk``
     - 2.5 ns
     - 0
   * - every port in ``shift`` mode
     - in and out
     - 4.0 ns
     - 0
   * - ``engine_id``
     - in, tied at the top
     - 100 ps
     - 0

Flat timing of the top with the engines' netlists and parasitics
(``make flat-timing``) checks that the two sides together fit the period.
It loads one corner a session (setup at SS, hold at FF), and its top-level
ports count from the register that the top alone takes as its mean, since
in the flat design the engines' registers would move the mean.

Both levels count their budgets from their own mean clock arrival, so the
registers on the two sides of a port must be clocked together. The flat
run therefore compares, for each engine, the mean clock arrival of the
engine's registers behind its core-domain ports with that of the top's
registers on the other side. The difference must stay within 34 ps, which
is 5% of the period.
