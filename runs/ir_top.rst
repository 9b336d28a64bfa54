Static IR drop of the top grid
==============================

The top's sign-off run on ``f90043c`` reads 25.48% on VDD and 22.50% on
VSS, against 2.25% for the top's share. Where that figure comes from is
set out below; the top grid was then measured with the project's
``scripts/ir_grid.py`` (``make -f scripts/ir.mk ir-top``). The 25% is
an artefact of the sign-off command's drop solver. The grid still misses
its share by about three times, though, with each engine's current
drawn where the engine really draws it.

The grid reaches every engine pin
---------------------------------

In the run's own copy of the final DEF, every one of the 25 M6 pins of
each net of each engine carries an M6-M7 via array under every M7 strap
of its net that crosses it. That is 34 or 35 straps per pin, depending
on where the strap pattern falls on the engine.

.. list-table:: M6-M7 via arrays on the engines' pins
   :header-rows: 1

   * - Engine
     - VDD
     - VSS
   * - ``u_engine_0`` (N), ``u_engine_1`` (FS)
     - 850 (25 x 34), 28 cuts each
     - 875 (25 x 35), 28 cuts each
   * - ``u_engine_2`` (FN), ``u_engine_3`` (S)
     - 875 (25 x 35), 25 of them with 24 cuts
     - 850 (25 x 34), 28 cuts each

Where the sign-off solver draws an engine's current
---------------------------------------------------

The solver's voltage file gives each engine one point, at the engine's
centre in x and on a pin row in y::

    u_engine_2,VDD,M1,577.7190,241.7370,0.521628
    u_engine_0,VDD,M1,192.5910,241.7370,0.527816

Its current file shows the whole 0.3086 A of an engine entering the top
grid at 25 M6 nodes, one on each pin row at the engine's centre x. Such
a node has no via, only the pin's two neighbouring segments, whose
currents both flow into it::

    M6,185.7840,241.7370,M6,192.5910,241.7370,4.002e-03
    M6,192.5910,241.7370,M6,196.5840,241.7370,5.625e-03

The currents into those 25 nodes add up to 0.30864 A for each engine
and each net, and the rows near the middle of the engine carry 9.4 to
20.1 mA each. In the engine's own run the same current enters its pins
through 3475 M5-M6 vias spread along every pin (0.30864 A in all), so
the top run piles the load of a whole engine on a few um of its pins.

Our own check
-------------

The check reads the top's special nets from the run's DEF (every strap,
follow-pin rail and via of each net) and adds the engines' M6 pins from
their LEF. It feeds the net at the 96 bump points of
``signoff/dedup_top.toml`` and solves the resistive network directly
(scipy). Each engine's current is drawn at its pins, shared as the
engine's own run drew it through each M5-M6 via, and scaled to the
power that the top run gives the engine (216.046 mW, all of the run's
macro power split over the four engines). Each spine cell draws its own
power from ``power/instances.tsv`` at its place on the rail of its net.
Wire resistances are the kit's ``setRC.tcl`` values for M1 to M7 and
V1 to V8. M8 and M9 have none there, so the extraction rules' values at
minimum width are used (0.338 and 0.356 ohm/sq). The engine's own drop is
taken per rail from its run's voltage files and checked against its
``report.json``. A run takes about 20 s.

.. list-table:: Top grid, ``f90043c`` (limits 2.25% top, 0.75% engine, 3% sum)
   :header-rows: 1

   * - Rail
     - Top, worst
     - Worst place
     - Engine
     - Sum
     - Current
   * - VDD
     - 7.37%
     - ``u_engine_0`` pin, (73.608, 295.737)
     - 0.38%
     - 7.75%
     - 1.3107 A
   * - VSS
     - 6.42%
     - ``u_engine_0`` pin, (70.576, 295.353)
     - 0.69%
     - 7.11%
     - 1.3107 A

The worst pins are those of the north engines near the die's north
edge, 35.5 um from the last row of bumps. With the sign-off command's
0.401 ohm/sq for M8 and M9 the top figures are 8.07% and 7.01%.

Agreement with the sign-off solver
----------------------------------

With ``--lump-blocks`` the check draws each engine's current at one
point tied to the engine's pins at its centre x, as the sign-off solver
does. With the sign-off command's resistances (M8 and M9 at 0.401
ohm/sq) it then gives these drops at the engines, in mV.

.. list-table:: Lumped engines, own solve against the sign-off run
   :header-rows: 1

   * - Engine
     - VDD own
     - VDD sign-off
     - VSS own
     - VSS sign-off
   * - ``u_engine_0``
     - 170.1
     - 172.2
     - 145.8
     - 136.8
   * - ``u_engine_1``
     - 164.9
     - 172.7
     - 140.3
     - 132.9
   * - ``u_engine_2``
     - 175.9
     - 178.4
     - 165.1
     - 157.5
   * - ``u_engine_3``
     - 171.1
     - 178.3
     - 159.6
     - 153.5

The worst rail figures are 25.13% against 25.48% (VDD) and 23.59%
against 22.50% (VSS). Over the 70,341 spine instances the two solves
correlate at 0.998 (VDD) and 0.999 (VSS), with a mean difference of
-5.1 mV and +3.3 mV and at most 11.9 mV.

Failing inputs and what-ifs
---------------------------

.. list-table::
   :header-rows: 1

   * - Input
     - VDD top
     - VSS top
     - Result
   * - Engines at zero power (spine only)
     - 2.11%
     - 1.91%
     - pass
   * - Same, M8 straps removed from the DEF
     - n/a
     - n/a
     - error: 82,788 loads not connected to any bump
   * - Whole design, M8 straps removed
     - n/a
     - n/a
     - error, as above
   * - Missing engine run folder
     - n/a
     - n/a
     - error: no such file
   * - Bump row at y = 175 um removed
     - 7.48%
     - 6.48%
     - fail
   * - Bumps on every M9 strap, 50 um apart
     - 4.90%
     - 4.34%
     - fail
   * - Bumps on every other strap, 25 um apart
     - 5.60%
     - 5.99%
     - fail
   * - Bumps on every strap, 25 um apart
     - 3.61%
     - 3.79%
     - fail

More bumps alone do not bring the top within 2.25%. On VDD the worst
M9 point is already 44 mV down, of the 52 mV at the worst pin, so the
straps above M6 need more metal (M8 and M9 are 1.6 um wide, of the 2.0 um
that the kit allows, and 25 um apart).

Not checked
-----------

The spine-only case could not be compared with the sign-off command.
It refuses ``macro_mw.dedup_engine = 0.0`` ("must be a macro of the
layout, with a power above zero"). The engine's grid was not solved by
the check. Current drawn through each engine's pins ignores any current
that flows between its pins through the engine's own grid, and bumps
are single points on their strap.

The grid after the fix
----------------------

On ``63b4bb4`` M8 and M9 run 1.92 um straps at a pair pitch of 6.4 um,
and each bump is a 16 um pad fed at every M9 strap of its net under it,
at its centre row and 6 um above and below (``flow/dedup_top/bumps.py``,
720 feed points on VDD and 666 on VSS). The power table came from
``signoff run signoff/dedup_top.toml --only power,ir,slack,electrical``
on that layout. That run gave the engines no power, because the engine's
own run was of its older GDS, so each engine was set to the 216.046 mW of
the ``f90043c`` run in a scratch copy of the run's ``report.json``.

.. list-table:: Top grid, ``63b4bb4``
   :header-rows: 1

   * - Rail
     - Top
     - Worst place
     - Engine
     - Sum
     - Lumped mode
   * - VDD
     - 1.71%
     - ``u_engine_2`` M6 pin, (731.802, 306.537)
     - 0.38%
     - 2.09%
     - 10.72%
   * - VSS
     - 1.79%
     - ``u_engine_0`` M6 pin, (70.576, 306.153)
     - 0.69%
     - 2.48%
     - 9.29%

Both rails are within the top's 2.25% and the 3% in all. The lumped mode,
which draws the engines' current as the sign-off solver does, still reads
over 9%, so the sign-off item is expected to stay open for the tool's
reason. The sign-off command's own reading on this grid, with the engines'
power, was not taken.

The tool's item tried again
---------------------------

The tool's ``ir`` item (signoff 1.6d, the version of the clean run) was
run again alone on the same database (``signoff run signoff/dedup_top.toml
--only ir``, layout of ``63b4bb4``, 930 s), and it passed:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 930 s
     drop/VDD  0.67 % (at most 2.25), 4.69 mV at clkbuf_leaf_558_core_clk (181.818, 155.25)
     drop/VSS  0.65386 % (at most 2.25), 4.58 mV at clkbuf_2_0_0_core_clk (190.998, 153.9)

The tool's row was taken out of ``signoff/pending`` on that reading, which
was wrong. Alone, the item has no engine run to take the engines' power
from, so it counted the spine's cells only. The whole run that followed
(same layout, with the engine's whole run of the same session beside it)
read the engines' current again, lumped as before, and failed:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 2374 s
     fail drop/VDD: 10.234 % (at most 2.25), 71.6 mV at u_engine_0 (192.591, 241.737)
     fail drop/VSS: 8.8146 % (at most 2.25), 61.7 mV at u_engine_3 (577.719, 69.147)

So the tool has the same fault, the row is back in ``signoff/pending``, and our
own check (``make ir-top``) still stands in: 1.71% VDD and 1.79% VSS at the
top, 2.09% and 2.48% with the engine's own drop.

Supply and via ends on the release layout
-----------------------------------------

The supply is read from the runs, not given on the command line. The
check takes the Liberty files that a run's power step read (the run's
``power/power.tcl``), which are those of the typical corner that the
sign-off's power check uses, and every one of them must state the same
``nom_voltage``. The top run's 18 files and the engine run's 17 all
give 0.7 V, and an engine run must be at the top's supply. On the release
build the figures are as before: 1.715% VDD and 1.787% VSS at the top,
1.735% and 1.815% with the ECO engine.

The check also reports 23,890 via ends on no wire for VDD and 25,180 for
VSS. They are the M4 ends of the stacks that join each spine rail to the
M5 straps, one stack at every crossing, 11,945 on VDD and 12,590 on VSS.
A stack is ``VIA23_1_3_36_36``, ``VIA34_1_2_58_52`` and
``VIA45_1_2_58_58`` at one point. The DEF gives its M3 step a short patch
(``SHAPE DRCFILL``, 90 x 34 nm) that the check reads as a wire, but on M4
the only metal is the two vias' own pads, so the top end of the V3 via
and the bottom end of the V4 via land on no wire.

The layout joins them, since the V3 via's M4 pad (92 x 24 nm) lies inside
the V4 via's (104 x 24 nm) at the same point. The model joins them as
well, because both ends take the same grid point, so each stack is its
two via resistances in series. The check now counts such ends apart from
ends that meet nothing, and every one of them here meets another via's
end (0 alone). With each V4 via moved by 1 nm in a copy of the DEF the
ends no longer meet, and the check stops with "69856 loads are not
connected to any bump", so the stacks are the spine's only way from its
rails to M5 and the model does carry them.

.. list-table:: Bad inputs to the supply and via reading, release build
   :header-rows: 1

   * - Input
     - Result
   * - Top run without its power script
     - error: missing file ``power/power.tcl``
   * - One Liberty file of the list without ``nom_voltage``
     - error: the file states no ``nom_voltage``
   * - One slow-corner file (0.63 V) among the typical ones
     - error: Liberty at 0.63 V and 0.7 V
   * - Engine run read at the fast corner (0.77 V)
     - error: the engine run is at 0.77 V and the top run at 0.7 V
   * - Every V4 via of the stacks moved by 1 nm
     - error: 69,856 loads not connected to any bump

Retry on signoff 1.6d
---------------------

On 2026-12-26 the row was tried again on a new build of the 1.1 layouts
(``a71967a``, final DEFs as in the release run of 1.1). The engine's
whole run came first (``SIGNOFF PASS dedup_engine: 29 passed``, as in
the release run), then the top's ``signoff run --only ir``:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1629 s
           fail drop/VDD: 10.273 % (at most 2.25), 71.9 mV at u_engine_0 (192.591, 241.737)
           fail drop/VSS: 8.8474 % (at most 2.25), 61.9 mV at u_engine_3 (577.719, 69.147)

These are the figures of the whole runs of 1.1, with the worst drop again
at an engine's centre. An earlier retry with ``--only ir`` read 0.714%
only because no whole engine run lay beside it, so that it counted no
engine power. The row stays open on its ``tool:`` reason. The rows of the
ECO and metal tops were not run again for ``ir``. Their ``frozen`` rows
were, with ``--only frozen``, and ended in the same error.
