Hand-off constraints that stand alone
=====================================

Every SDC in ``constraints/`` sources the sign-off command's procedures
for its port budgets, and the hand-off used to copy those files, so a chip
team's timer stopped at the ``source`` line. ``constraints/`` stays the
source. ``make handoff`` now writes each level's SDC of each mode from a
timing session on the final database (``flow/handoff_sdc.tcl``), reads
every one back in a fresh session that sees only the set
(``flow/handoff_read.tcl``, judged by ``scripts/handoff_timing.py``), and
refuses a set in which any file names a file outside it
(``scripts/handoff.py seal``). The recipes are in ``scripts/handoff.mk``.
All runs below were made on the release build of ``33fc9ca``, read-only,
with ``make handoff-set`` given that build's folders.

Port delays
-----------

The budgets count from the register nearest the mean clock arrival of
the level's own registers at every corner. The written SDC keeps that
register as ``-reference_pin`` on each port delay. This is plain SDC, and
one file serves SS, TT and FF, whereas the mean arrivals as numbers
would need a file for each corner and would only hold with our own
parasitics. A reader that loads the set's SPEF and propagates the clocks
(the SDC asks for it) gets the latency itself.

The reference register depends on when the constraints are read. The
final stage of each level reads them before it extracts, and the hand-off
does the same, so that its port delays count from the registers of the
level's final reports. Read after the SPEF, the top's references move
from ``g_stream[1].g_stage[1].u_pipe.out_data[15]`` and
``u_ring_node.u_port.read_shift[18]`` to two other registers. The input
path from ``s_axis_tdata[113]``, the worst hold path of the final reports,
then gains slack, and the top's hold goes from +6.34 ps to +7.55 ps. The
engine's figures are the same either way.

Kit libraries
-------------

The set carries the blocks' own Liberty, netlists and SPEF and no kit
file. ``lib/dedup_engine_libraries.txt`` and ``lib/dedup_top_libraries.txt``
list, by corner and in reading order, every Liberty file that times the
level. A kit file is named from ``$FLOW_HOME/platforms/asap7/``, and the
engine's views by their names in the set. The lists are recorded from
the files that the level's own stage reads in the writing session, so
they follow ``flow/common.tcl`` and ``flow/dedup_top/corners.tcl``
without a copy.

Read check
----------

Each level and mode is timed from the set's netlist, SPEF, SDC and
libraries list alone, at SS, TT and FF together as in the final stage. A
warning while the SPEF or SDC is read fails the check. So do a name in
the SDC that matches nothing when looked up again, an instance without a
timing view other than fill and tap cells, a loaded net without
parasitics, and a slack more than 1 ps away from the session that wrote
the SDC or, for the functional mode, from the level's final reports.
The ECO's top database is the frozen one, whose reports were made with
the frozen engine's views, so that row is compared with its writing
session alone.

.. list-table:: Worst slack from the set alone, writing session and final reports (ps)
   :header-rows: 1

   * - Set, level, mode
     - Setup
     - Hold
     - Final reports
   * - frozen engine, functional
     - +0.56 (+0.56)
     - +13.43 (+13.43)
     - +0.6, +13.4
   * - frozen engine, shift
     - +5414.94 (+5414.94)
     - +13.43 (+13.43)
     - 
   * - frozen top, functional
     - +12.01 (+12.01)
     - +6.34 (+6.34)
     - +12.0, +6.3
   * - frozen top, shift
     - +4723.73 (+4723.73)
     - +6.34 (+6.34)
     - 
   * - ECO engine, functional
     - +0.57 (+0.57)
     - +13.43 (+13.43)
     - +0.6, +13.4
   * - ECO engine, shift
     - +5325.87 (+5325.87)
     - +13.43 (+13.43)
     - 
   * - ECO top, functional
     - +5.32 (+5.32)
     - +6.34 (+6.34)
     - 
   * - ECO top, shift
     - +4725.45 (+4725.45)
     - +6.34 (+6.34)
     - 

The engine's functional SDC names 3,487 objects and the top's 4,154, and
none is missing. Each set
also keeps the check's report as ``sdc/read_check.rpt``, with the latency
of the reference registers at each corner (the top's core reference at
621.4 ps at SS and 382.4 ps at FF). A whole set takes under two minutes
on three threads.

The check was seen to fail on three bad inputs, each in a copy of the
frozen set:

* A false path to a pin that does not exist, added to the engine's
  functional SDC. The reader warned twice, the lookup listed the pin, and
  the check ended with ``HANDOFF READ CHECK FAILED: 3 faults``.
* The core period cut to 670 ps in the same file, which the reader takes
  without a word. Setup read -7.34 ps against +0.56 ps and +0.6 ps
  (``2 faults``).
* The ECO engine's SPEF in place of the frozen one. The reader warned
  3,006 times while it read the SPEF, 1,193 loaded nets had no parasitics, and both
  slacks moved by over 27 ps (``15 faults``).

A missing libraries list stops the session with an error, and a missing
figures file fails the judge, so neither passes silently.

Files outside the set
---------------------

``handoff.py seal`` looks in every file of the set for absolute paths and
steps upward (``../``), for ``source`` and other reading commands in an
SDC whose file is not in the set, and for list entries that are neither
``$FLOW_HOME`` files nor files of the set. Only then does it write
``MANIFEST.sha256``, so a refused set has no manifest. With the
``constraints/`` copy of the engine's functional SDC put back into the
set, as the hand-off was before, it printed::

   sdc/dedup_engine.func.sdc:39: /opt/signoff/sdc.tcl
   handoff: 1 names of files outside the set in .../demo/set

and exited with 1. A small made-up set with a relative ``source
budgets.tcl``, a list entry for a missing file, an absolute list entry and
a ``../`` path in a document gave four faults, and the same set cleaned
passed. Both sets of the release build pass, with 38 files each.

A second reader
---------------

OpenSTA 3.1 (``sta``) was given the frozen set in the same way, once, as
a trial outside the flow. It read the engine's and the top's functional
SDC and SPEF without a warning. For the engine it gave +0.65 ps setup and
+11.35 ps hold, exactly what it gives with ``constraints/`` and the
sign-off procedures, so the written SDC says the same as the source. Against the
flow's timer it differs by 2.1 ps of hold on a write-data path into an
SRAM. For the top it gave +20.25 ps and +6.88 ps. The flow's worst setup
path (``u_engine_1/sreq_ready`` into ``u_hub.sreq_tag[107]``) reads
+23.09 ps there, because one ``OA332x2`` on it takes 59.7 ps against 70.6
ps in the flow's timer. The differences come from delay calculation, not
from the constraints, but a chip team on OpenSTA will see less hold
margin at the engine's SRAM inputs than our reports give.

Clock latency at the interfaces
-------------------------------

``flow/flat_timing.tcl`` now writes ``interface_latency_SS.rpt`` and
``interface_latency_FF.rpt``, which the hand-off copies into
``flat_timing/``. The interface registers are found as the fan-out and
fan-in registers of each group of ports. Every other report of the
flat runs, frozen and ECO, came out byte for byte as in the release run. ``scripts/latency_table.py``
writes the table of ``doc/integration.rst`` from these reports::

   interface  ports   clock     registers engines      min     mean      max
   ingress    in      core_clk        308       0    617.7    625.9    633.9
   ring       out     ring_clk          9       9    472.2    473.4    474.2

(SS, frozen). The ring's outputs come from the last engine's registers,
so with the ECO engine only that row changes (mean 482.5 ps at SS).

Open
----

* The documents in the set still point to repository files
  (``flow/dedup_top/bumps.py``, ``runs/ir_top.rst``). The seal looks only
  for absolute and upward paths, so these pass.
* The written SDC names the slow corner's buffer library in its
  ``set_driving_cell`` lines. Both timers gave the same figures with and
  without it, but a reader that binds the library strictly will drive
  the inputs with the slow buffer at every corner.
* The figures above are of release 1.0's layout. On release 1.1's build
  (``6b07a3e``) ``make handoff`` wrote both sets again, 38 files each,
  and every SDC read alone within 1 ps of the flow: engine +1.19/+10.43
  ps, top +24.11/+7.33 ps, ECO engine +10.05/+12.07 ps
  (``runs/handoff_release_1_1.txt``).
