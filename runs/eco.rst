ECO: normalized chunking on the frozen engine
=============================================

The ECO adds ``NORMAL`` and ``MASK2`` (``doc/interface.rst``) to the engine
master as a patch (``eco/rtl.patch``) and one scripted layout stage on the
frozen engine's final database (``flow/dedup_engine/eco.tcl``, made by
``make eco-engine``). ``scripts/eco_netlist.py`` compares the patched
synthesis with the frozen final netlist by register name, copies the cones
of new and changed registers, cut at registers, ports and nets that equal
a net of the frozen netlist (the lane hashes among them), and checks every
register input of the edited netlist against the new synthesis by random
simulation before it writes the edits. Spare cells are no part of the
comparison, so the edits keep every one of them. The stage times the
frozen database on the flow's own extraction (up to release 1.0 it read the
frozen sign-off's parasitics where they existed), places the new cells
between their neighbours with every frozen cell locked, stitches the new
scan flops onto four chain ends, repairs, routes the changed nets
incrementally, fills and writes the GDS. The runs below up to release 1.0
are of the frozen layout without spares. Release 1.1's run is at the end.

Runs
----

Timing is the stage's own, on extracted wires at SS, TT and FF; the frozen
database started at +0.1 ps setup and +13.0 ps hold on the sign-off
parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS
     - Hold
     - Boundary loop
     - What it showed
   * - Whole cones copied (2,961 cells)
     - stopped
     - 
     - 
     - repair resized over 3,000 cells and detailed routing stalled at
       about 22,000 violations, so cones are now cut at nets equal to old
       ones (the lane hash adders are shared, not copied)
   * - Shared nets, frozen cells free
     - -41.9 ps
     - 12.4 ps
     - -6.3 ps
     - repair resized about 5,000 frozen cells and SHA-256 paths lost 27 ps
   * - Frozen cells held, new flops on nearest leaves
     - -77.2 ps
     - 12.7 ps
     - -16.8 ps
     - leaves that took all the new flops of a cone came out 80 ps late,
       so a leaf now takes at most four
   * - Buffers on shared nets
     - -91.6 ps
     - -0.3 ps
     - -44.8 ps
     - worse, dropped; sign-off -80.8 ps
   * - Frozen cells in failing cones freed for the routed repair
     - -43.6 ps
     - 13.1 ps
     - +55.0 ps
     - sign-off -32.9 ps: ``engine_id`` through the node match into the
       wider read mux (crossing bound), and the match registers
   * - Patch: ``engine_id`` registered in the ring domain for ID reads,
       second mask test as 64 registered 4-bit group results
     - -58.6 ps
     - 7.1 ps
     - +54.3 ps
     - router clean; ``engine_id`` still reached the read mux through the
       node match, and ``match[6]`` started late from ``sum_first``, whose
       buffer tree now also fed some 200 new loads
   * - Patch: node number from the ring-domain copy too, and copies of
       ``sum_valid`` and ``sum_first`` for the new logic
     - stopped
     - 
     - 
     - global route -58.6 ps; detailed routing still had 1,555 violations
       at its 27th iteration, and the run was stopped
   * - As above, with a clock buffer before each of 27 leaves' match
       registers (useful skew, the loop stage keeps about 50 ps)
     - stopped
     - 
     - 
     - global route -66.0 ps, most match ends -20 to -35 ps; detailed
       routing kept 787 to 967 violations, all in one 50 x 15 um spot, and
       the run was stopped
   * - **First patch again** (``214e580``)
     - **-43.6 ps**
     - **13.1 ps**
     - **+55.0 ps**
     - router clean, 1,686 cells added and 204 removed, 47 registers
       changed, 268 new, TNS -392 ps, SLVT 13.3%
   * - VT swap alone, on the database above (a trial script, not the
       stage): cells of paths within 10 ps of missing take their SLVT
       masters, in six rounds
     - -38.6 ps
     - 11.8 ps
     - 
     - 202 cells swapped; every match path but ``match2[6]`` met, TNS
       -392 to -86 ps; the ``engine_id`` paths stayed (-38.6 ps), and
       ``match2[6]`` kept -21.3 ps on a chain of the new logic that
       starts at the core reset, all of it SLVT already
   * - **Patch: the first one, with the node number and ID reads from a
       ring-domain copy of** ``engine_id``\ **; VT swap as the stage's
       last step**
     - **+0.6 ps**
     - **13.4 ps**
     - **+40.9 ps**
     - the kept database: router clean, 1,764 cells added and 225
       removed, 49 registers changed, 270 new; routed repair left 5
       ends within 10 ps and the swap took 33 cells to SLVT; TNS 0,
       SLVT 13.4%; sign-off ``--only slack,electrical``: setup +4.4 ps,
       hold +12.7 ps

The first patch's database (``214e580``) missed setup at sign-off by
32.9 ps (a run of it with ``--only equiv,structure,frozen,slack,electrical,placement,routing``,
which passed every other check it ran; ``frozen`` was then read from the
ODB, which the sign-off's tools cannot open, and passed once it read the
DEF: ports, pins, pin order and outline unchanged, 2,964 cells added, 204
removed, 15 resized, 352 moved and 5,788 nets rerouted).

Cause and fix
-------------

Two groups of paths missed. The first ran from ``engine_id`` (a
``core_clk`` port with 100 ps of input budget) through the node match of
the ring port into the ID read mux and ``out_data``, under the one-period
bound of the core-to-ring crossing. The ECO widens that mux, and its new
cells are placed among the frozen ones. The kept patch takes the node
number and the ID read from a two-bit ring-domain register of the static
``engine_id``; the port then meets with 181 ps to spare at the register.
The second group ended at the match registers: the second mask's test taps
every lane-hash bit, whose adders the first test already takes to the end
of the period in the frozen design. The routed repair won most of it back,
and the stage's last step now swaps the cells of paths within 10 ps of
missing to SLVT. The kit's LVT, RVT and SLVT cells of one name differ only
in their implant layers, so the swap moves no cell and changes no wire,
and its database needs no further routing. The trial on the first patch's
database showed that the swap alone closes the match paths but not the
``engine_id`` ones, which is why both changes went into one run.

The reworks of ``9cc68d9`` and ``3b9fe7b`` also split the second test into
registered groups and copied the sum-stage flags, and those parts are the
ones that did not route (router violations in one 50 x 15 um spot among
the lane hashes); the kept patch has neither.

Sign-off of the kept database
-----------------------------

The release run (``runs/release.rst``) ran the whole sign-off of the kept
database with ``--release``: ``SIGNOFF PASS dedup_engine-eco: 30
passed``, setup +4.4 ps, hold +12.7 ps, ports, pins, pin order and outline
as frozen. The top with the ECO engines passed 29 checks and failed only
on the tool's two items (``ir``, ``frozen``), with our own checks passing
in their place.

Sign-off of the first patch's database
--------------------------------------

These runs are of ``214e580``'s database, before the fix above; their
excerpts are ``runs/signoff_dedup_engine_eco_214e580.txt`` and
``runs/signoff_dedup_top_eco_214e580.txt``.

``dedup_engine-eco``, whole run: ``SIGNOFF OPEN``, 28
checks passed (equiv, frozen with ports, pins, pin order and outline kept,
DRC, LVS, gate-level runs, mutants 29 of 30, coverage, goals with the spread
ratio at 0.452), and only ``slack`` open: setup -32.9 ps on 13 endpoints,
hold +12.9 ps.

``dedup_top-eco``, every group but DRC, which takes over an hour at the top
and was left out for time: 25 passed; ``slack`` failed on the minimum
period that the ECO engine's view carries (-37.2 ps at each engine's
``core_clk`` pin, the engine's own miss), ``levels`` is open because the
ECO engine is, ``ir`` is open on the tool's row, and ``frozen`` stopped with
"frozen.start is the final layout itself": the ECO leaves the top database
unchanged, and the command refuses to compare a layout with itself.
``make check-top-eco-frozen`` (a byte compare of the two DEFs, seen failing
on a changed copy) stands in. Our own IR check on this run reads 1.736% VDD
and 1.814% VSS at the top, 2.31% at most with the engine's own
(``make ir-top-eco``). Flat timing with the ECO engines meets at every
boundary (skew at most 2.3 ps) and misses by 37.2 ps inside the engines
(``make flat-timing-eco``). Scan shift passes through the 12 and 57 chains
of the ECO netlists, and the equivalence tool proves the ECO netlist equal
to the patched RTL.

Release 1.1: the ECO on the frozen engine with spares
-----------------------------------------------------

The stage ran again on the frozen engine with its 77 spare groups
(``runs/spares.rst``). Two things changed in the stage itself. It now
times the frozen database on the flow's own extraction and reads nothing
that a sign-off run writes, so that ``make eco`` gives one database from
committed files whatever ran before it. Up to 1.0 it read the frozen
sign-off's parasitics where they existed, and CI and ``make signoff``
built different databases (+1.1 and +0.6 ps). The step that destroyed the
old wires of the changed nets before the detailed route is dropped. It
took off none ("wires of 0 nets taken off"), because the incremental
global routes before it already had: on 1.0's saved step databases,
1,136 of the changed nets still held wires after the edits and none after
the placed step, whose ``global_route -end_incremental`` routes them
again.

With the repair at no margin, one ``match2`` register of the second mask
ended 0.2 ps short with every cell of its path SLVT. The routed repair
now aims at a 5 ps setup margin.

The VT swap's margins were given in ns (0.010) to a timer that works in
the libraries' ps, so up to this run the swap took only the cells of
paths that missed, with a hold bound of 0.01 ps, not those within 10 ps
with a 10 ps bound as the runs above say. The 1.0 figures stand as they
were measured, since each of those runs was signed off on its own
database; the stage now passes 10 and 10 ps. The top's route stage, which
uses the same swap, found nothing to swap for the same reason, and its
sign-off then read -0.27 ps on two merge registers where the flow read
+4.0 ps.

.. list-table:: ECO stage on ``99d5903``, the stage's own timing on extracted wires
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added, removed
     - 1,758, 225 (49 registers changed, 270 new)
   * - Setup, TNS, hold
     - +4.3 ps, 0, +12.1 ps
   * - Router violations
     - 0
   * - Boundary loop
     - +46.2 ps
   * - VT swap
     - 150 cells to SLVT (SLVT share of the engine 13.2%)
   * - Spares
     - 77 groups, all 1,463 cells kept
   * - Final DEF, SHA-256
     - ``2fee3e3faef280a3...``

The stage was run twice on these inputs at 8 threads: once straight after
the layout, as CI runs it, and once from the same edits in a folder of its
own after a whole sign-off of the frozen engine had written
``build/signoff/dedup_engine/parasitics``, as ``make signoff`` runs it.
Both final DEFs have the SHA-256 ``2fee3e3faef280a3...``.

Clocks of the new flops
-----------------------

The whole sign-off of the database above (``runs/signoff_dedup_engine_eco_1_1.txt``)
failed ``clocks``: clock slew 64.4 ps at TT, against the limit of 60, on
seven clock pins of the config link's new ``core_value`` flops. The stage
hung each new flop on the leaf whose sinks lie nearest, at most four a
leaf, with no bound on the distance. The config link sits beside the ring
node, where ``core_clk`` has few leaves; once these had taken four flops
each, the last flops went to ``clknet_leaf_102_core_clk``, whose sinks lie
65 um away among the staging writer's registers (read in the final
database with a probe script). The
frozen engine's worst clock slew at TT is 37.2 ps by the same measure.

The stage now takes a leaf only when its sinks' mean place lies within
15 um of the flop. The flops left over are grouped in 20 um bins, at most
16 a group, and each group gets a leaf of its own: a buffer of the nearest
leaf buffer's master, fed from that buffer's input net and placed at the
group's centre. ``scripts/check_flow.py`` now also reads the views' worst
clock pin slew at TT (``make check-flow`` for the engine and ``make
check-flow-eco``), against the sign-off's 60 ps less 3 ps, since the
sign-off's extraction read 2.1 ps more than the flow's at the same pin
(64.4 against 62.3 ps). On the database above it fails:
``FAIL flow-dedup_engine_eco-clock-slew-margin: -2.3``.

.. list-table:: ECO stage on the frozen engine of ``99d5903``, the stage's own timing on extracted wires
   :header-rows: 1

   * - Run
     - Setup
     - Hold
     - Worst clock slew at TT
     - What it showed
   * - Nearest leaf, at most four a leaf (the database above)
     - +4.3 ps
     - +12.1 ps
     - 62.3 ps
     - seven flops on a leaf 65 um away
   * - Leaves within 15 um, 18 new leaves for the other flops
     - -8.4 ps
     - +12.1 ps
     - 51.8 ps
     - the new leaves drive 7 to 16 flops where their neighbours drive
       about 21, and came out early: ``match2[5]`` of the second mask
       test was captured 25 ps earlier than on the leaves beside it, and
       three ``match2`` ends missed after the routed repair
   * - As above, and before each new leaf up to two ``BUFx2``, as many as
       bring its arrival nearest its neighbours' mean on placement
       estimates (6 buffers before 6 of the 18 leaves)
     - +10.0 ps
     - +12.1 ps
     - 54.3 ps
     - kept; router clean, boundary loop +56.0 ps, 157 cells to SLVT
       (13.2% of the engine), 1,758 cells added by the edits and 24 clock
       buffers by the leaves

Under the earlier rule ``match2[5]`` hung on the same far leaf, whose late
clock had given its path some 25 ps of setup by chance. With balanced
leaves the routed repair and the VT swap meet it.


A recording run of the kept database (``signoff run
signoff/dedup_engine_eco.toml --only size,slack,power,routing,exceptions,bench,clocks
--record``, excerpt ``runs/signoff_dedup_engine_eco_rec_7e1e256.txt``)
passed every clock item: worst slew 52.016 ps at TT on
``u_chunker.u_hash.mask2[0]`` (the flow had read 54.3 ps there), port skew
of ``core_clk`` 31.8 ps at SS against 33.9, setup +16.8 ps, hold +11.3 ps,
218.4 mW. Its ``clocks`` verdict read FAIL only because the row of the
miss was still in ``signoff/pending`` ("nothing fails under the pending
row"), and the row is removed.

In the release run of 1.1 (``6b07a3e``) the whole sign-off of this
database passed: ``SIGNOFF PASS dedup_engine-eco: 30 passed``, setup
+16.8 ps, hold +11.3 ps, worst clock slew 52.0 ps at TT, ports, pins, pin
order and outline as frozen (``runs/release_1_1_dedup_engine_eco.txt``).
Its ECO DEF, built there after the frozen engine's whole sign-off, has the
same SHA-256 (``d9cb139bfc8647ad...``) as the one built straight after the
layout in the project's own build. The second release run of 1.1 (``67bfdff``,
``runs/release_1_1_run2.rst``) built the same DEF again and passed it the
same way (``SIGNOFF PASS dedup_engine-eco: 30 passed``).
