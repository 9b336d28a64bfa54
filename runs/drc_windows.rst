Windows read by the sampled DRC
===============================

The sign-off DRC cuts the die into a grid of windows of about 10 um and
runs the kit's deck on a draw of a fifth of them: 107 of the engine's 532
and 500 of the top's 2,496. The draw favours windows with more signal wire,
so we expected the windows over the SRAMs, and at the top those over the
engines, to be read seldom. ``scripts/drc_windows.py`` places every window
file of a run on the grid and prints the shares below.

Window grid
-----------

The grid spans the outline of the final GDS. At the top the M9 straps
reach 23 nm past the die on both sides, so the top's grid is 310.546 um
high rather than 310.5 um.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Grid
     - Window (um)
     - Windows over macros
   * - Engine, ECO engine
     - 375.030 x 135.000
     - 38 x 14 = 532
     - 9.869 x 9.643
     - 225 overlap the 18 SRAMs
   * - Top
     - 770.256 x 310.546
     - 78 x 32 = 2,496
     - 9.875 x 9.705
     - 2,184 overlap the four engines

A window file holds every shape that touches the window grown by 0.6 um,
each shape whole, plus the tap cell nearest to the window. The die
boundary and the long supply straps touch every window, so the bounding
box of nearly every file is the whole die and tells nothing. The script
counts, for every grid square, how many of the file's shapes touch the
square's grown box, and takes the square that every shape but the tap
touches. It fails when two squares fit equally, when the shapes that miss
the best square spread over more than 2 um, when two files fall on the
same square, or when the number of files differs from the run's own note.

Runs
----

Each further draw is ``signoff run signoff/CONFIG.toml --only drc --seed N
-j 3 --out build/signoff/drc-LEVEL-sN``. Only two were run, and both read
layouts that were replaced before release 1.1's layouts were final (the
engine of 08:49 and the top of 09:54 on 2026-12-25, while the spare groups
were still being placed; ``runs/spares.rst``). The engine's seed 2 passed
(2,184 s, no judged marker). The top's seed 2 was killed twice by the
kernel's out-of-memory killer while a whole sign-off and two record runs
shared the machine, the second time with 427 of its 500 windows checked,
so it has no verdict. Its window files still show which windows it drew.
The default draw of the frozen engine on main's layout comes from its
whole sign-off run (``runs/signoff_dedup_engine_1_1.txt``).

Windows read
------------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Windows read
     - Over SRAMs or engines
   * - Engine
     - seed 0, release 1.0
     - 107
     - 15
   * - Engine
     - seed 0, main's layout (99d5903)
     - 107
     - 14
   * - Engine
     - seed 2, 08:49 layout
     - 107
     - 14
   * - Engine
     - both on main's build
     - 188 of 532 (35.3%)
     - 25 of 225 (11.1%)
   * - ECO engine
     - seed 0, release 1.0
     - 107 of 532 (20.1%)
     - 15 of 225 (6.7%)
   * - Top
     - seed 0, release 1.0
     - 500
     - 284
   * - Top
     - seed 2, 09:54 layout, no verdict
     - 500
     - 282
   * - Top
     - both
     - 777 of 2,496 (31.1%)
     - 529 of 2,184 (24.2%)

Over the two engine draws on main's build, 35.3% of the windows and 11.1%
of the windows over SRAMs were read (with release 1.0's draw, whose folder
has since been replaced, 35.5% and 11.6%); over the two top draws, 31.1% of the windows
and 24.2% of those over the engines. The two default draws of the engine
share 106 of their 107 windows, and the ECO engine's shares 104 with the
frozen engine's, so the draw depends on the seed and the top name, which
the ECO keeps; further ECO draws need seeds that the frozen engine has not
run.

Markers
-------

No engine draw has a judged marker. The window reports of the top's
unfinished seed 2 hold 13 markers in rules that a stock block does not
break (M4.S.2, V4.S.1-2-3, M3.S.6, M2.S.6), all in three windows of the
spine at x = 220 to 227 um. They lie in the strip where the 09:54 top's
detailed route left 145 violations (``runs/spares.rst``), which is why
those spare placements were not kept. ``scripts/m4_tip_gaps.py`` finds no
M4 line-end gap under 40 nm in the final GDS of main's top, engine or ECO
engine. These markers are not a sign-off result: the run ended without a
verdict, and their count is taken from the window reports.

Not done
--------

The three further seeds at each of the engine, the ECO engine and the top
on release 1.1's layouts were not run: the two runs above were all that
three cores gave in the time, and both read superseded layouts. The top
needs more memory than was left beside a whole sign-off. The README's DRC
line gives what was read.

The tables are printed by::

    python3 scripts/drc_windows.py --def build/dedup_engine/final/final.def \
      --gds build/dedup_engine/final/final.gds --over 'fakeram*' \
      --lef $FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef \
      --lef $FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef \
      build/signoff/dedup_engine build/signoff/drc-engine-s2

The script was seen to fail on a missing run folder, a truncated window
GDS, two files on one square, a file count that differs from the run's
note, a run with no report.json and a DEF instance with no LEF size.
