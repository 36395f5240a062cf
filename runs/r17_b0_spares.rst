=========================================
r17: revision b0 with its spare cells
=========================================

The b0 ECO scripts of commit ddada53 place spare cells after the functional
change (*Mooneye-NX net exchange*, section Revisions). ``make b0-slice
b0-top`` ran them on the routed a0 databases of run r15 (16:05 to 16:12), and
the sign-off command then ran whole on each b0 level, one at a time, against
``runs/signoff.csv``. The first slice run failed its record check on the two
figures that the spares move (cells resized 736 against 753 recorded, cells
added and moved 381 against 335); those figures, and the top's disturbance
(144 against 65), were recorded with ``--only frozen,goals --record`` and the
whole runs repeated (16:39 to 17:54).

.. list-table::
   :header-rows: 1

   * - Item
     - nx_slice b0
     - nx_exchange b0
   * - spares placed
     - 3 groups: 33 spares (6 flops) and 3 ties
     - 4 groups: 72 spares (8 flops) and 8 ties
   * - ECO log
     - ECO 1 162 cells, repair 62; cells added 260, moved 121, resized 736,
       removed 0
     - ECO 2 65 cells; cells added 144, moved, resized and removed 0
   * - verdict
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF OPEN, 30 checks passed, ir open (the drop row that starts
       with 'tool:')
   * - setup at SS, hold at FF
     - +19.3 ps, +10.2 ps
     - +10.0 ps, +6.2 ps
   * - disturbance (cells added and moved)
     - 381, at most 400
     - 144, at most 200
   * - utilization, placed cells
     - 45.82% (at most 46%), 17,549
     - 26,623
   * - frozen
     - ports, pins, pin order, outline, clock tree: 0 changes, with the ECO
       flops and the spare flops excepted from the clock tree (16 flops)
     - as the slice (16 flops)
   * - drop
     - 0.577% (VDD) and 0.528% (VSS) of 0.7 V
     - 3.523% and 3.526% in the command, under the pending row
   * - power
     - 69.16 mW
     - 565.8 mW
   * - mutants, coverage
     - 28 of 30 and 20 of 20; 99.4% of lines, 97.8% of branches
     - 29 of 30 and 17 of 20; 99.6% of lines, 98.6% of branches
   * - record
     - within 2% of the recorded figures
     - within 2% of the recorded figures

From the ECO scripts' own timing on extracted wires, the bank arbitration loop
of the slice has 12.6 ps left (14.1 ps without the spares, run r14) and the
top's register read path 35.9 ps (35.3 ps).

The own checks on these runs (18:05 to 18:14):

- Flat timing across both levels: +19.2 ps setup at SS and +9.0 ps hold at
  SS, +6.2 ps hold at FF, in function mode; shift mode passes (run r14:
  +18.6 ps and +6.2 ps).
- Clock report: port-register window 21.5 ps at SS and 18.2 ps at FF (bound
  30 ps); mean insertion 433.8 ps at SS fails against 400 ps, the listed
  row clock_insertion.
- ``make scan-shift-b0``: PASS, slice 2 chains of 1,953 and 1,965 flops, top
  20 chains and 34,970 scan flops with its slices.
- ``make eq-b0``: both ECO netlists EQUIVALENT to the b0 RTL, with the spare
  flops in the netlists.
- ``make macros-grid-b0``: 9 slice macros and 8 slices, and every wiring item
  of VDD and VSS (20,046 and 20,183 in the slice, 54,126 and 54,753 at the
  top), as in a0.

DRC draws on the b0 slice's final GDS: the whole run and ``--only drc --seed
N`` with seeds 1 to 4, each with its own ``--out build/drc_seeds/nx_slice_b0_N``
at three threads (16 to 22 minutes each). ``scripts/drc_union.py`` counts the
windows:

.. list-table::
   :header-rows: 1

   * - Draw
     - New windows
     - Union of 190
   * - whole run
     - 38
     - 38
   * - seed 1
     - 26
     - 64
   * - seed 2
     - 13
     - 77
   * - seed 3
     - 11
     - 88
   * - seed 4
     - 10
     - 98

Every draw passed with no judged marker (10,285 to 12,452 markers a draw in
the 10 rules that stock blocks break too, which the check counts and does not
judge). The other 92 windows of the b0 slice have not been checked by the
deck; the b0 top was drawn only in its whole run (327 of 1,634 windows).
