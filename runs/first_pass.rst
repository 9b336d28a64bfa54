First whole sign-off of both levels
===================================

This record covers the runs from ``8abb275`` to the top's whole run. The
engine's whole sign-off passes on ``08da060``, flat timing across both
levels passes on ``f90043c``, and the top's whole run is recorded below.

Engine
------

The last whole run before this one failed three checks. Two of them
needed no new layout.

* ``sdc``: ``engine_id`` had an input delay of [0, 0], and sign-off wants
  every input delay above zero. The port is tied at the top, so it now
  has a budget of 100 ps, small enough for the ring node's crossing bound.
* ``gatesim``: the merge's queue assertion fired from a random or all-ones
  start, in the cycles before the reset synchronizer had asserted. Every
  module's assertions now sit in one simulation-only block at the module's
  end, with a bit that holds them off until a reset has been seen. A
  first version with the bit on its own failed the design check's rule on
  tool switches in ten modules, so the bit moved in with the assertions.
  Synthesis gives the same netlist, and the layout is unchanged.
* ``record``: the run now writes ``runs/signoff.csv`` (``--record``).

A whole run also fails a pending row under which nothing fails, so the
rows were removed ahead of it. ``signoff run signoff/dedup_engine.toml
--record`` on ``08da060`` then ended in ``SIGNOFF PASS`` after 63 minutes
(``runs/signoff_dedup_engine.txt``).

.. list-table:: Engine, whole sign-off on ``08da060``
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, hold (worst over modes and corners)
     - +4.4 ps, +13.0 ps
   * - Port registers from the mean clock arrival, SS
     - 16.4 ps (limit 33.9 ps)
   * - Clock-pin slew at TT
     - 36.4 ps (limit 60 ps)
   * - Static IR drop, VDD and VSS
     - 0.38%, 0.69% (limit 0.75%)
   * - Power, workload activity
     - 216.0 mW
   * - Line and branch coverage
     - 98.8%, 98.9%
   * - Mutants caught, all and control
     - 27 of 30, 17 of 20
   * - Synthesized cells
     - 89,191

Flat timing
-----------

The flat run of ``make flat-timing`` had read no parasitics for the
engines at all: its filter for the engine instances matched nothing, and
480,496 nets had no wires. Its top-level ports also counted from a mean
clock arrival that took in the engines' 84,648 registers. The -68.9 ps
setup and -95.5 ps hold of the last record came from these two faults.
The run now links the hierarchy, reads each engine's SPEF under its
instance, stops when a loaded net has no parasitics (seen with one
engine's SPEF left out), loads one corner a session, and counts the
top's ports from the register that the top alone takes. It also measures
the skew between the registers on the two sides of each engine's ports.

The flat run then showed what the top's views could not. Keeping the
reset's hold check in the top's flow, to pad the shift-mode hold into the
ingress synchronizer, put eight hold buffers on the shared reset trunk,
and the core reset then missed its bound at the east engines by 29.1 ps,
inside the engines' own padding. The tester holds both resets released
during shift, so the top's shift constraints now hold them at 1 and the
padding is gone.

.. list-table:: Flat timing (setup at SS, hold at FF)
   :header-rows: 1

   * - Check
     - ``97ead8d``, old run
     - ``f90043c``
   * - Worst setup, hold
     - -68.9 ps, -95.5 ps
     - +0.6 ps, +10.0 ps
   * - Out of the engines, setup and hold
     - not measured
     - +14.2 ps, +32.5 ps
   * - Into the engines, setup and hold
     - not measured
     - +225.1 ps, +58.2 ps
   * - Boundary skew, worst engine
     - not measured
     - 4.1 ps at SS, 4.4 ps at FF (limit 34 ps)

Top
---

Two partial runs (``--only slack,electrical,sdc`` and ``--only slack``)
came before the whole run. The first, on ``7c2168d``, read -4.2 ps of
setup at SS from ``s_axis_tdata[148]`` into the distributor, where the
flow had read +1.4 ps, and -24.4 ps of shift-mode hold from
``core_rst_n`` into the ingress synchronizer. The route stage now repairs
setup to a margin of 10 ps, and the shift constraints hold the resets as
above. On ``f90043c`` all 36 slack items pass, with setup +2.1 ps and hold
+9.7 ps. Sign-off reads the top's setup some 11 ps below the flow's
+13.7 ps.

The first whole run on ``f90043c`` was stopped in its DRC step, after 76
minutes, once every other check had reported. It failed three checks:

* ``structure`` on the 59 outputs that are constant by design
  (``m_axis_tdata[127:70]`` and ``m_axis_tlast``);
* ``crossings`` on the reset ports into the engines' pins, which are no
  flops, and on the scan inputs of the engines' chains;
* ``ir``, with 25.48% on VDD and 22.50% on VSS.

The first two were configuration faults. They are now listed with their
reasons, and both checks pass on their own on ``7cc1988``. Every other
check that reported passed: timing (36 of 36 slack items), clocks,
electrical, sdc, LVS, routing, gate-level runs (22 of 22) and mutants.

::

   FAIL  ir           0 of 2 items passed, 2258 s
           fail drop/VDD: 25.482 % (at most 2.25), 178 mV at u_engine_2 (577.719, 241.737)
           fail drop/VSS: 22.504 % (at most 2.25), 158 mV at u_engine_2 (577.719, 241.353)

The worst node of each net is the centre of an engine. The drop solver
ties an instance's whole current to one node, so each engine's 216 mW
(0.31 A) enters the grid at one point, where the engine really draws it
over its 25 M6 pins of each net through the vias of the top's M7 straps.
An own run of the same solver with each engine drawn as 875 small loads
on those pins tied the loads to the nearest M1 rails in the channel
instead and read 125%, so it stands for nothing and was not kept. The
item is open in ``signoff/pending`` as a fault of the tool. What was
measured in its place is the engine's own drop with ideal supplies at its
pins (0.38% VDD, 0.69% VSS). The top grid's share of the engines' current
is not measured.

The second whole run, on the same layout with the configuration of
``7cc1988``, ended in ``SIGNOFF FAIL`` after 99 minutes: 27 checks passed
(structure and crossings among them, and levels on the engine's run),
``ir`` stayed open as above, and ``drc`` failed
(``runs/signoff_dedup_top.txt``)::

   FAIL  drc          3 of 4 items passed, 5902 s
           fail rule/M4.S.2: 56 of 'Min. horizontal spacing between M4 : 40nm' at (556.30, 266.32) in dedup_top, ...
           note: the deck ran on 500 of the die's 2496 windows; --seed draws others

The markers lie in the top cell, inside the area of ``u_engine_2``, which
is mirrored in y. The engine alone passes DRC and the router reported no
violation at the top. The top's DEF has no M4 wire within 3 um of the
first marker, so the shapes most likely come from the merged engine GDS.
The cause was not analysed further, and the item stands in
``signoff/pending``.

Not run here: the whole ``make ci`` end to end, and ``make signoff`` from
a clean checkout.
