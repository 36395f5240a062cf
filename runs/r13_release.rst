======================================================
r13: release 1.0, make signoff from a clean checkout
======================================================

``make signoff TOOL_THREADS=6 SIGNOFF_FLAGS=--release`` ran in a fresh clone
of commit b06710f, beside a copy of the locked limits' folder, with an empty
build folder, from 05:50 to 06:40, on a machine shared with other work. It
rebuilt both levels of revision a0 from the RTL, ran the sign-off command on
each with the release bars, ran the own checks and built the a0 hand-off
views, all in 50 minutes. Its revision b0 steps stopped at once: the b0
netlists had no rule in a clean checkout, and the command refuses to record
figures in a release run while none were recorded for b0. After the b0
netlists got their rule (commit 733ff6d) and the figures of run r14 were
committed, the same clone was brought to those commits and the b0 steps of
``make signoff`` ran in it one by one, as the target runs them: ``make b0-slice
b0-top``, the sign-off command with the release bars on each b0 level, flat
timing and the clock report on those runs, ``make scan-shift-b0``, ``make
eq-b0`` and ``make handoff REV=b0`` (06:59 to 08:10).

Under ``--release`` an open item fails: the top's static drop row of
``signoff/pending``, which stands for both revisions, turns each top's verdict
from SIGNOFF OPEN into SIGNOFF FAIL, and nothing else fails.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - a0 slice and top, RTL to GDS and views
     - built
   * - ``signoff run signoff/nx_slice.toml --release``
     - SIGNOFF PASS, 29 checks passed, record within 2% of run r12
   * - ``signoff run signoff/nx_exchange.toml --release``
     - SIGNOFF FAIL, 29 checks passed, failed: ir (the drop row of
       ``signoff/pending``); record within 2% of run r12
   * - targets, IR split, flat timing, scan shift
     - pass, every figure equal to run r12
   * - clock report
     - window pass (21.5 ps at SS, 18.2 ps at FF); insertion 433.4 ps at SS
       fails against 400 ps, as in run r12
   * - b0 ECO scripts on the clone's a0
     - built; the slice's ECO figures and timing equal those of run r14
   * - ``signoff run signoff/nx_slice_b0.toml --release``
     - SIGNOFF PASS, 30 checks passed incl. frozen, goals and record within
       2% of run r14
   * - ``signoff run signoff/nx_exchange_b0.toml --release``
     - SIGNOFF FAIL, 30 checks passed incl. frozen, levels, goals and record
       within 2% of run r14, failed: ir (the drop row)
   * - b0 flat timing and clock report
     - as run r14: setup +18.6 ps, hold +6.2 ps; window 21.4 and 18.2 ps;
       insertion 433.7 ps fails against 400 ps
   * - b0 scan shift, b0 equivalence, hand-off views of both revisions
     - pass

Every figure of the whole runs r12 and r14 repeated within the record
check's 2%, and flat timing, the clock report and the IR split gave the same
numbers, so the layouts rebuild from the committed files at a fixed thread
count.
