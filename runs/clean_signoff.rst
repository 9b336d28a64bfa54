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

The top's whole run followed and ended in ``SIGNOFF OPEN`` (27 checks
passed, ``ir`` open on the pending row of the tool), setup +15.7 ps and
hold +7.3 ps, DRC passing on 500 of 2,496 windows. The command's drop
solver read 10.23% VDD and 8.81% VSS. Then the project's own checks ran
and passed: ``ir-top`` 1.715% VDD and 1.787% VSS at the top, the reset
check, scan shift of both levels (12 and 57 chains), flat timing (+0.6 ps,
+7.5 ps), the SLVT share (3.9% by the old count, which counted fill
and each engine once, ``runs/slvt_share.rst``), both floorplans and the flow reports.
``make signoff`` exited 0 after 85 minutes (14:21 to 15:46), with
``--record``; its ``runs/signoff.csv`` is the committed one.

The bench of ``63b4bb4`` is the one before the ``timing`` run
(``81f236e``), whose bench and mutant checks were run with ``--only`` at
both levels (``runs/bench_mutants.rst``). ``make ci`` was not timed end to
end in this session. CI's last full run took 2,358 s, before the scan
shift of the top (19 s) joined it.
