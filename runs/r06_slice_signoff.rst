=================================
r06: whole sign-off run, nx_slice
=================================

The whole sign-off command ran three times on the routed slice of r05 (both
modes, func and shift, at SS, TT and FF). The first run failed its well check
alone: 142 n-well pieces between the hold buffer strips and the list macros
reached no tap, because the strips' placement blockages kept fill out. Fill
now closes every row, and the second run (commit 491d28e) passed, with the
slice fed over its full-length M5 straps as ideal supplies. The third run
(commit ae4a1cd) feeds the slice at the 561 points where the top's M6 straps
cross its M5 straps, the top's grid of r07, and passed too. Its figures are
below and in ``runs/signoff.csv``.

Verdict
=======

Excerpt of the command's output:

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 38 of the die's 190 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 561 points of power.sources
   SIGNOFF PASS nx_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func (SS / TT / FF)
     - +86.7 / +133.8 / +159.3 ps
   * - hold slack, func (SS / TT / FF)
     - +10.7 / +9.4 / +9.9 ps
   * - setup slack, shift at SS
     - +9,197.7 ps
   * - clock latency at SS, skew, port-register skew
     - 322.9 ps, 29.7 ps, 18.8 ps
   * - clock pin slew at TT
     - 49.6 ps
   * - utilization
     - 45.96% (2,872.1 um2 of cells without taps, 4,634.8 um2 of macros)
   * - placed cells
     - 18,134
   * - wire length
     - 250,367 um (M2 26,842, M3 82,107, M4 46,263, M5 95,155)
   * - router markers, DRC violations
     - 0, 0 (11,909 markers in rules that stock blocks break too, not judged)
   * - power on the sustained window (5,795 to 7,573 ns)
     - 68.9 mW, of it 57.1 mW in the SRAM macros and 1.17 mW leakage
   * - static IR drop, fed at the top's crossings
     - 0.80% of 0.7 V (5.57 mV), against the slice's 1% share; 0.72% (5.05 mV)
       with the straps as ideal supplies
   * - coverage
     - 99.4% of lines, 97.8% of branches
   * - mutants
     - 28 of 30 drawn, 20 of 20 in control logic
   * - bench
     - 778 per mille sustained, record latency 11, barrier latency 8 cycles

The rtl check rests 14 of 13,484 compare points (the list banks' read parity
and syndrome registers) on 20,000 random cycles rather than a proof. Paths
through the SRAM macros are timed on their typical-only views with 10%
derates. The DRC deck ran on a sample of 38 windows.
