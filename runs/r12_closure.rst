=========================================
r12: closure runs of revision a0
=========================================

Both levels were rebuilt from the flow of commit 0976abe (the clock trees of
run r11 with the slice's drop repair), the slice's feed points were written
again from the routed top (594 points a rail, with the new strap pair), and
the sign-off command ran whole on each level with ``--record``: the slice
from 04:51 to 05:08 and the top from 05:08 to 05:45, on eight cores beside
other work. Flat timing, the clock report and the IR split then read the
sign-off runs' own netlists and extraction.

Sign-off command
================

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS (ps)
     - Hold at FF / SS (ps)
     - Other figures
   * - nx_slice
     - SIGNOFF PASS, 28 checks passed
     - +81.4
     - +10.2 / +10.6
     - utilization 45.57%, static drop 0.58% (4.04 mV) fed at the top's 594
       crossings, 69.0 mW, mutants 28 of 30 and 20 of 20
   * - nx_exchange
     - SIGNOFF OPEN, 28 checks passed, open: ir
     - +10.9
     - +6.2 / +18.2
     - 564.3 mW, mutants 29 of 30 and 17 of 20, levels PASS on the slice's
       run, drop 3.51% (VDD) and 3.52% (VSS) under the pending row

Excerpt of the top's run::

    PASS  slack        36 of 36 items passed, 457 s
    OPEN  ir           0 of 2 items passed, 1137 s
            fail drop/VDD: 3.5146 % (at most 1), 24.6 mV at u_slice3 (383.047, 94.709) [open: tool: ...]
            fail drop/VSS: 3.5176 % (at most 1), 24.6 mV at u_slice1 (176.571, 94.699) [open: tool: ...]
    PASS  clocks       16 of 16 items passed, 1178 s
    PASS  drc          3 of 3 items passed, 2502 s
            note: the deck ran on 327 of the die's 1634 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN nx_exchange (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Own checks on the sign-off runs
===============================

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing (``make flat-timing``)
     - pass in both modes: setup +20.7 ps at SS and +171.7 ps at FF, hold
       +9.0 ps at SS and +6.2 ps at FF
   * - clock report (``make flat-clocks``)
     - window pass, insertion fail: port registers of both levels within
       21.5 ps (SS) and 18.2 ps (FF) of their mean, aclk registers within
       7.5 ps and 16.5 ps of the clk mean; mean insertion 433.4 ps at SS
       against 400 ps
   * - IR split (``make ir-top ir-check``)
     - pass: slice 4.04 mV (0.64% of 0.63 V), top 5.50 mV on VDD and 5.39 mV
       on VSS (0.87%)

Clock report at SS::

    level     clock registers  mean_ps   min_ps   max_ps window_ps bound_ps
    slice     clk        7952    430.1    417.6    454.9     24.9     30.0
    top       clk        2984    442.2    438.6    445.7      3.6     30.0
    top       aclk         96    448.6    447.5    449.8      7.5     25.0
    both      clk       10936    433.4    417.6    454.9     21.5     30.0

Flat timing by group at SS, func mode (setup / hold, ps): slice links
+150.7 / +29.2, register bus +151.5 / +16.7, cluster ports in +163.1 / +80.2,
cluster ports out +181.7 / +63.8, step outputs +75.2 / +149.7, clk to aclk
+205.0 / +47.5, aclk to clk +150.5 / +105.8.

DRC windows
===========

The DRC check draws a fifth of the windows at random. On the final GDS of
each level it was run again with ``--only drc`` and four further seeds, each
with its own output folder (``build/drc_seeds/``), and the windows that the
draws covered were counted from the window layouts.

.. list-table::
   :header-rows: 1

   * - Level
     - Draws
     - Windows each
     - Windows in the union
     - Markers in judged rules
   * - nx_slice
     - the whole run and seeds 1 to 4
     - 38 of 190
     - 98 of 190
     - none (10,063 to 11,962 markers a draw in the ten rules that stock
       blocks break too, which the check does not judge)
   * - nx_exchange
     - the whole run only
     - 327 of 1,634
     - 327 of 1,634
     - none

The top's further seeds were started and stopped after 32 minutes with 57 of
327 windows done each: a window of the top takes about two minutes of one
core, so four draws need some 40 core-hours, which this session could not
give beside the release run. They stay open.
