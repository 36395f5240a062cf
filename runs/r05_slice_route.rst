==============================================
r05: first routed slice and the frozen outline
==============================================

The slice was taken from placement through the clock tree, repair with the
slow and fast corners loaded, global and detailed routing, fill, extraction,
the GDS merge and the hand-off views, first in the trial outline of 88.02 by
176.04 um and then in the outline derived from that pass. Slack is at SS with
5% OCV and 27 ps setup uncertainty, hold at FF with 8 ps. Six threads.

Outline
=======

The first routed pass held 2,945.5 um\ :sup:`2` of cells with taps, tree and
hold buffers, 48.9% of the trial outline. With 4,634.8 um\ :sup:`2` of macros
the 46% rule gives 16,478.8 um\ :sup:`2`, or 90.77 by 181.54 um, and 90.99 by
181.98 um on the site and row grid. The same rule applied to the slice routed
in the new outline (2,975.2 um\ :sup:`2` of cells) gives 90.95 by 181.90 um,
which rounds to the same outline.

Stages in the frozen outline
============================

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold at FF (ps)
     - Bank loop (ps)
     - Read path (ps)
     - Cells (area, um2)
     - Utilization
   * - placement (ideal clock)
     - +124.5 / 0
     - not run
     - 137.5
     - 130.1
     - 15,462 (2,611.6)
     - 44.4%
   * - clock tree and repair
     - +44.0 / 0
     - +10.0
     - 116.0
     - 80.2
     - 17,245 (2,792.7)
     - 45.5%
   * - global route and repair
     - +75.9 / 0
     - +10.4
     - 100.5
     - 75.9
     - 18,134 (2,872.1)
     - 46.0%
   * - routed and extracted
     - +76.6 / 0
     - +10.3
     - 120.0
     - 76.6
     - 18,134 (2,872.1)
     - 45.96%

Cell areas leave out taps. The read path here is the register-bus read data
and ready, from their registers to the ports, whose 0 ps minimum output
delay takes a hold buffer. Sign-off's own worst setup paths are the
reg_write_data inputs at +86.7 ps, so its read path is at least 89.5 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - global route overflow
     - 0
   * - router markers, wiring faults
     - 0, 0
   * - clock tree skew as built
     - 19.7 ps
   * - register insertion delay, routed
     - 313 to 343 ps at SS (mean 324), 167 to 196 ps at FF (mean 176)
   * - port registers against the mean
     - -9 to +18 ps
   * - clock pin slew
     - 62.2 ps at SS, 49.3 ps at typical
   * - buffers added
     - about 2,030 hold, 435 clock, 9 SRAM clock, 177 input port
   * - taps
     - 1,802
   * - layout time, floorplan to views
     - about 70 s, and 20 s for the GDS merge

What the pass changed
=====================

In the trial outline a gated clock leaf ran around the inner list column and
reached 157 ps of slew, and global routing showed 354 crowded edges. In the
new outline the detailed router first left 256, then 38, 6 and 25 markers, at
the mouths of the inner list column and at the bucket macros' dense pin edge,
where M5 strap vias shut pins in. The fixes kept are a 10.8 um channel between
the inner list macros, macros on a 2.16 um grid so that their M4 pins lie on
tracks, the M5 strap offset 2.7 um clear of the bucket pin edge, placement
density 0.5, global route adjustments of 0.25 on M2 to M5 and 0.4 on M2, and a
buffer on every input port. The SRAM clock pins leave the clock net while the
tree is built and each then gets a BUFx12f of its own, fed from the nearest
ungated register leaf.

A whole sign-off run on this layout (r06) failed only its well check, which
led to fill in the hold buffer strips.
