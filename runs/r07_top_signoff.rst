=================================================
r07: routed top and its whole sign-off run
=================================================

The top was rebuilt from synthesis on the routed slice's views (r05): scan
swap and stitching by clock domain, placement, a clock tree that counts each
slice's internal insertion, repair with the slow and fast corners loaded,
routing on M2 to M7, extraction and the GDS merge with the slice's layout.
The whole sign-off command then ran at commit ae4a1cd, after the slice's own
run (r06) had passed on the same GDS.

Power grid
==========

A first whole run with M6 strap pairs about 11 um apart and M7 straps at
21.6 um read 12.5% of static drop, with each slice's 68.9 mW drawn at one row
of nodes at its mid-height. The own analysis (``make ir-top``), which draws
each slice's current at the 272 points where the top's M6 straps cross its M5
straps, in proportion to the slice's own current map, read 3.55% (24.9 mV on
VDD), nine tenths of it in the M6 runs between the M7 straps. With both
pitches halved (M6 pairs about 5.5 um apart, M7 at 10.8 um, 561 crossings a
rail) the own analysis reads 0.79% on VDD and 0.75% on VSS, and the sign-off
run, still drawing each slice at one row, 2.86% and 4.14%. The denser grid
cost the producer ports' ready logic 17 ps of setup.

Verdict
=======

Excerpt of the command's output:

::

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.008471 ns (at least 0), prod_data[357] to g_port[5].u_port.prod_ready$_DFF_P_/D; 3 of 8679 endpoints miss, by 0.009562 ns in all
   PASS  routing      6 of 6 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.858 % (at most 1), 20 mV at u_slice3 (383.027, 94.71)
           fail drop/VSS: 4.1353 % (at most 1), 28.9 mV at u_slice1 (176.552, 94.699)
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 327 of the die's 1634 windows; --seed draws others
   PASS  clocks       16 of 16 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF FAIL nx_exchange (not signed off): 27 passed; failed: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record

Both failures are listed in ``signoff/pending`` since this run, the drop with
a reason that starts with 'tool:'.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func (SS / FF)
     - -8.5 / +174.5 ps; shift at SS +4,456 ps
   * - hold slack (worst over modes and corners)
     - +0.07 ps
   * - clock latency, skew, port-register skew
     - 632 ps, 36.4 ps, 22.1 ps
   * - clock pin slew at TT
     - 24.4 ps
   * - outline
     - 850.70 x 188.46 um
   * - placed cells, cell area
     - 23,811, 3,441.4 um2 (10,549 logic cells at synthesis)
   * - cells at all levels
     - 123,285
   * - wire length
     - 369,357 um
   * - router markers, DRC violations
     - 0, 0 (131,696 markers in rules that stock blocks break too, not judged)
   * - power on the sustained window
     - 562.9 mW, of it 550.9 mW in the eight slices
   * - coverage
     - 99.6% of lines, 98.5% of branches
   * - mutants
     - 29 of 30 drawn, 17 of 20 in control logic

The three missing endpoints are producer-port ready registers. Their input
budget of 480 ps counts from the mean arrival at the port registers, which a
register behind a port's clock gate sets at 680 ps at SS, while the ready
registers are clocked at 569 ps. The path itself is six gates. The spine's
insertion of about 590 ps at SS misses the plan's 400 ps, because the tree
adds each slice's 347 ps of internal insertion to the trunk to the outer
slices.
