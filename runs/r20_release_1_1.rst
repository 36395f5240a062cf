=========================================================
r20: release 1.1, make signoff from a clean checkout
=========================================================

``make signoff TOOL_THREADS=6 SIGNOFF_FLAGS=--release`` ran in a fresh clone
of commit c3e7389, beside a copy of the locked limits' folder, with an empty
build folder and an empty home folder, from 21:43 to 00:47 (3 h 03 min), on a
machine shared with the landing checks and the proofs of run r21. It rebuilt
revision a0 of both levels from the RTL, applied the b0 ECO scripts with their
spare cells to the routed a0 databases, made revision b1 in metal on the
routed b0 top, ran the sign-off command with the release bars on every level
and revision, ran every own check, and built the hand-off views of a0, b0 and
b1. The target ended with exit status 2, as the README says it does while the
insertion row stands.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - a0 slice and top, RTL to GDS and views
     - built
   * - ``signoff run signoff/nx_slice.toml --release``
     - SIGNOFF PASS, 29 checks passed, record within 2% of run r12
   * - ``signoff run signoff/nx_exchange.toml --release``
     - SIGNOFF FAIL, 29 checks passed, failed: ir (3.5146% and 3.5176%, the
       drop row of ``signoff/pending``); record within 2% of run r12
   * - targets, IR split, flat timing, scan shift (a0)
     - pass: channels 11.92 to 11.97 um, SLVT 2.31% and 0.69%; drop shares
       4.04 mV and 5.50 / 5.39 mV of 0.63 V; flat +20.7 ps setup at SS,
       +6.2 ps hold at FF; 2 chains of the slice and 20 of the top shifted
   * - clock report (a0)
     - window 21.5 ps at SS, 18.2 ps at FF (pass); insertion 433.4 ps at SS
       fails against 400 ps
   * - b0 ECO scripts with spares on the clone's a0
     - built
   * - ``signoff run signoff/nx_slice_b0.toml --release``
     - SIGNOFF PASS, 30 checks passed incl. frozen, goals (disturbance 381)
       and record within 2% of run r17
   * - ``signoff run signoff/nx_exchange_b0.toml --release``
     - SIGNOFF FAIL, 30 checks passed incl. frozen, levels, goals
       (disturbance 144) and record within 2% of run r17, failed: ir (3.523%
       and 3.526%, the drop row)
   * - b0 flat timing, clock report, scan shift, equivalence, macros and grid
     - flat +19.2 ps setup, +6.2 ps hold; window 21.5 and 18.2 ps, insertion
       433.8 ps fails against 400 ps; scan shift, ``make eq-b0`` (both
       programs) and ``make macros-grid-b0`` pass
   * - b1 metal-only script on the clone's b0 top
     - built
   * - ``signoff run signoff/nx_exchange_b1.toml --release``
     - SIGNOFF FAIL, 30 checks passed incl. frozen with base layers, levels,
       goals (disturbance 0, 28 nets rerouted) and record within 2% of run
       r18, failed: ir (3.523% and 3.526%, the drop row)
   * - b1 flat timing, clock report, scan shift, equivalence, macros and grid
     - flat +19.2 ps setup, +6.2 ps hold, aclk to clk +26.6 ps; window 21.5
       and 18.2 ps, insertion 433.9 ps fails against 400 ps; scan shift,
       ``make eq-b1`` (both programs) and ``make macros-grid-b1`` pass
   * - ``make handoff REV=a0``, ``REV=b0``, ``REV=b1``
     - built

Under ``--release`` an open item fails: the drop row of ``signoff/pending``,
which stands for all three tops, turns each top's verdict from SIGNOFF OPEN
into SIGNOFF FAIL, and no other check of any level fails. The three
flat-clocks steps fail on the insertion row alone. The final DEFs of all five
layouts (a0 slice and top, b0 slice and top, b1 top) are byte for byte those
of the working builds that runs r12, r17 and r18 recorded, so the layouts
rebuild from the committed files at a fixed thread count.

The drop row, run again
=======================

Sign-off command 1.6d was run again on the a0 top's layout of commit c3e7389
with ``--only ir`` and its own ``--out``, before the release run (21:44 to
22:00). It read 3.5146% on VDD and 3.5176% on VSS, as in runs r12 and r15,
and its current file shows the same model as run r10: each slice's current
enters at its M5 pin shapes' middles, one row at the slice's mid-height
(94.254 um at the top; on the strap at x 359.514 um of u_slice3, 4.4 mA in
the segment from that row to the next via against under 1 uA a segment away
from it). The three drop rows stay open with reasons that start with 'tool:'.

The slice's timing views
========================

Each slice view is written in a session of its own, one corner loaded, from
the slice's SDC with its set_driving_cell lines taken out
(``flow/slice/views.tcl``). In this run's views, the first clock-to-output
arc of the fast view reads 171 to 295 ps over its table and the slow view's
278 to 535 ps, so the fast view carries the fast delays; the sign-off
command's corners check passed at each top.
