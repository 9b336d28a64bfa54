Sign-off from a clean checkout
==============================

``make signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record PNR_THREADS=8
PNR_CPUS=0-7`` was started at 14:21 on a new work tree of ``63b4bb4`` with an
empty ``build/``. Synthesis and the layout of both levels took 6 minutes
from there.

The engine's whole run ended in ``SIGNOFF PASS`` (27 checks passed, lock
not applicable outside the project's shared folder), in 28 minutes at
``-j 10``: setup +4.4 ps, hold +13.0 ps, DRC on 107 of 532 windows, IR
drop within its share. The excerpt is ``runs/signoff_dedup_engine.txt``.
Its recorded figures equal those of ``runs/signoff.csv``. The top's whole
run followed at 14:50.

The top's whole run had not ended when this record was written, so the
top is not signed off on this layout, and the project's own checks of
``make signoff`` had not run in this work tree either. They were run one by one on the same commit in
the main work tree, whose layout is built from the same scripts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift-engine scan-shift-top``
     - pass: 12 chains and 57 chains, 28 s in all
   * - ``make flat-timing``
     - pass: +0.6 ps setup at SS, +7.5 ps hold at FF, boundary skew 2.6 ps
   * - ``make ir-top``
     - pass with the engines at 216.046 mW each: 1.71% VDD, 1.79% VSS at
       the top (``runs/ir_top.rst``)
   * - ``signoff ... --only power,ir,slack,electrical`` (top)
     - pass, setup +15.7 ps, hold +7.3 ps; its ``ir`` passed only because
       the engine's run was of the older GDS, so the engines drew no power
   * - ``scripts/m4_tip_gaps.py`` on the top's GDS
     - 0 gaps (212 on ``f90043c``)

``make ci`` was not timed end to end in this session. CI's last full run
took 2,358 s, before the scan shift of the top (19 s) joined it.
