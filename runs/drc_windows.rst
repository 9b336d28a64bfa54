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
-j 3 --out build/signoff/drc-LEVEL-sN``, run on three cores beside other
work. The default draw (seed 0) of each level on release 1.1's layouts
comes from the first release run's whole sign-off
(``runs/release_1_1.rst``); the second release run
(``runs/release_1_1_run2.rst``) passed its default draws on the same
layouts, and with the further seeds they give the same windows read and
the same unions at the engine and the ECO engine (the first run's window
files are no longer kept, so the two default draws were not compared
window by window). The top's table below reads the second run's default
draw. The further draws read the project's own build of the same
layouts, and the top's seed 5 the second release run's build (the
engine's final DEF has the SHA-256 ``9150e94c7de05190...``, the ECO
engine's ``d9cb139bfc8647ad...`` and the top's ``5a26c911a0552d5f...``
in every build). Since the draw depends
on the seed and the top name, which the ECO keeps, the ECO engine's
further draws use seeds that the frozen engine has not run.

Earlier draws on layouts that 1.1 replaced: the engine's seed 2 (the
08:49 layout of 2026-12-25, passed) and the top's seed 2 (the 09:54 top,
killed twice by the kernel's out-of-memory killer with 427 of its 500
windows checked, no verdict), both while the spare groups were still
being placed (``runs/spares.rst``). On 1.1's top, seed 3 was started at
``-j 2`` beside the release run and stopped after a few windows, since at
that rate it would have taken about four hours; it has no verdict and
counts for nothing below.

Windows read on release 1.1's layouts
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict, seconds
     - Windows read
     - Over SRAMs or engines
   * - Engine
     - seed 0 (release run)
     - pass, 1,392
     - 107
     - 14
   * - Engine
     - seed 3
     - pass, 1,300
     - 107
     - 12
   * - Engine
     - seed 4
     - pass, 1,347
     - 107
     - 17
   * - Engine
     - seed 5
     - pass, 1,289
     - 107
     - 14
   * - Engine
     - the four together
     - 
     - 268 of 532 (50.4%)
     - 44 of 225 (19.6%)
   * - ECO engine
     - seed 0 (release run)
     - pass, 1,500
     - 107
     - 15
   * - ECO engine
     - seed 6
     - pass, 1,388
     - 107
     - 14
   * - ECO engine
     - seed 7
     - pass, 1,347
     - 107
     - 10
   * - ECO engine
     - seed 8
     - pass, 1,138
     - 107
     - 14
   * - ECO engine
     - the four together
     - 
     - 267 of 532 (50.2%)
     - 45 of 225 (20.0%)
   * - Top
     - seed 0 (release runs)
     - pass, 2,716 and 2,346
     - 500 of 2,496 (20.0%)
     - 283 of 2,184 (13.0%)
   * - Top
     - seed 3 (``-j 8``, after the release run)
     - pass, 2,224
     - 500
     - 279
   * - Top
     - seed 4 (``-j 7``)
     - pass, 2,393
     - 500
     - 274
   * - Top
     - seed 5 (``-j 8``, on the build of the second release run)
     - pass, 2,146
     - 500
     - 291
   * - Top
     - the four together
     - 
     - 1,203 of 2,496 (48.2%)
     - 922 of 2,184 (42.2%)

Over SRAMs the share stays low: the four engine draws read half of the
engine's windows but a fifth of those over its SRAMs. At the top the four
draws read 48.2% of the windows and 42.2% of those over the engines,
against 281 of the 312 windows of the spine (90.1%): the draw favours the
spine's signal wire, and a window over an engine is read about a third as
often. With three draws (default, seeds 3 and 4) the shares were 40.4%,
33.9% and 268 of 312.

Windows read on the metal engine
--------------------------------

The metal engine of ``7dc4a14`` (final DEF ``90908f4e...``) on the
project build: the default draw of its whole sign-off run and seeds 9 to
14, each with its own ``--out`` (``build/signoff/drc-metal-sN``), on
2026-12-26. Seeds 12, 13 and 14 ran side by side, each on five cores. The fix's changed nets are the 54 of
``build/dedup_engine_metal/steps/touched.nets`` (the 26 new nets, the
existing nets whose pins moved and the tie nets that lost loads), 1,258 um
of routed wire, and ``--nets`` gives the share of that length inside the
windows read.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict, seconds
     - Windows read
     - Over SRAMs
   * - seed 0 (whole run)
     - pass, 1,129
     - 107
     - 15
   * - seed 9
     - pass, 1,211
     - 107
     - 12
   * - seed 10
     - pass, 1,362
     - 107
     - 10
   * - seed 11
     - pass, 1,317
     - 107
     - 11
   * - seed 12
     - pass, 972
     - 107
     - 13
   * - seed 13
     - pass, 968
     - 107
     - 13
   * - seed 14
     - pass, 958
     - 107
     - 16
   * - the first four together
     -
     - 269 of 532 (50.6%)
     - 36 of 225 (16.0%)
   * - all seven together
     -
     - 336 of 532 (63.2%)
     - 59 of 225 (26.2%)

The first four draws read 715.9 um of the changed nets' 1,258.3 um
(56.9%), all seven 927.7 um (73.7%), or 73.6% without the tie nets. No
draw has a judged marker. The release run
of 1.2 has not been made, so these draws are on the project build only.

Markers
-------

No draw on 1.1's layouts has a judged marker. Every marker lies in a
rule that stock blocks break too and that the command does not judge; the
counts by rule are in the script's output (for example 540,986 in 16
such rules on the top's default draw, 540,771, 537,935 and 546,451 on
seeds 3, 4 and 5, 65,339 to 71,303 in 13 or 14 on each engine draw). ``scripts/m4_tip_gaps.py`` finds no M4 line-end gap under
40 nm in the final GDS of the top, the engine or the ECO engine.

The window reports of the top's unfinished seed 2 on the superseded 09:54
top held 13 markers in rules that a stock block does not break (M4.S.2,
V4.S.1-2-3, M3.S.6, M2.S.6), all in three windows of the spine at x = 220
to 227 um, where that top's detailed route had left 145 violations; that
spare placement was not kept, and the kept placement routes clean.

Not done
--------

The top has three further seeds on 1.1's layout (3, 4 and 5); seed 5 ran
after the second release run, on its build, since a draw at the top takes
about 36 to 40 minutes on eight cores and needs about 7 GB beside a whole
sign-off's 36. The windows over the SRAMs stay the least read: a fifth of
them over four draws at each engine level. More than half of the top's
windows over the engines are still unread.

The tables are printed by::

    python3 scripts/drc_windows.py --def build/dedup_engine/final/final.def \
      --gds build/dedup_engine/final/final.gds --over 'fakeram*' \
      --lef $FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef \
      --lef $FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef \
      RELEASE/signoff/dedup_engine build/signoff/drc-engine-s3 \
      build/signoff/drc-engine-s4 build/signoff/drc-engine-s5

where RELEASE is the release run's build folder; the ECO engine's use
its own DEF, GDS and run folders, and the top's
``--over 'u_engine*'`` with the engine's abstract and the kit's standard
cell LEFs.

The script was seen to fail on a missing run folder, a truncated window
GDS, two files on one square, a file count that differs from the run's
note, a run with no report.json and a DEF instance with no LEF size.
