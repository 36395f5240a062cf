============================================================
r11: one clock arrival for the port registers, and insertion
============================================================

Run r07 left the top's port budgets counting from the mean arrival of the
top's own registers (632.7 ps at SS), while the cluster and trace paths end on
registers inside the slices (606 ps) and the producer-port ready registers were
clocked at 569 ps. The flat clock report of r08 put the port registers of both
levels within 34.7 ps of one mean at SS. This record covers the designed
changes that followed, each measured on the routed, extracted levels of the
flow (``make flat-clocks flat-timing FLAT_INPUTS=flow``) at commit 105d64f
unless a row says it was a trial at placement.

Cause
=====

The tree builder balanced the spine's registers against each slice's clk pin
plus the latest insertion in the slice's timing view (its
``max_clock_tree_path``), which includes registers that no port path reaches.
With 6 to 7 regular-threshold buffer levels at 45 to 50 ps each at SS, the
slice's own tree took 336 ps to its port registers, and the top's tree 264 to
287 ps to the slices' clk pins.

Changes
=======

.. list-table::
   :header-rows: 1

   * - Step
     - What changed
     - Port registers, both levels, SS / FF (ps from one mean)
     - Mean insertion at SS (ps)
   * - r07, r08
     - first pass
     - 34.7 / 20.3
     - 613 (slices 606, top 633)
   * - 1
     - low-threshold tree cells at both levels; the slice states its
       port-register arrival by corner in its view folder; a buffer at each
       slice's clk pin chosen on global routes and sized again on extracted
       wires, to the mean of the top's port registers
     - 17.2 / 14.4
     - 459
   * - 2
     - SLVT tree cells at both levels (only the trees use them, 2.3% of the
       slice's cells); the spine's tree built with the slices' pins off the
       clk net; a trunk of the slices' own from a root cell beside the clk
       port; a delay chain in front of the spine's tree sized to the latest
       slice's port registers without its pin buffer
     - 15.4 / 10.3
     - 408.6 (slices 402 to 409, top 418)

   * - 3
     - the slice's static drop, which step 2 raised to 1.17% and 1.61%, is
       brought under 1% by moving the slice's clock cells to within a quarter
       pitch of a strap pair and by one more strap pair east of the bucket
       banks; the new floorplan gave the slice another placement and tree,
       whose port registers sit 200 ps after its pin (186 in step 2)
     - 21.5 / 18.2 (on the sign-off extraction of run r12)
     - 433.4 (slices 427 to 435, top 442)

Flat timing after step 2 meets setup (+26.4 ps at SS) and hold (+6.2 ps at
FF, +8.1 ps at SS) in both modes.

Trials at placement
===================

The trials below ran the tree builder alone on the placed slice or top and
read the builder's own latency report, which runs 10 to 40 ps above the routed
figure.

.. list-table::
   :header-rows: 1

   * - Level
     - Tree
     - Latency (ps)
   * - slice
     - regular-threshold buffers, 20 ps skew, 50 ps slew (first pass)
     - 314 to 334
   * - slice
     - low-threshold buffers
     - 228 to 249
   * - slice
     - low-threshold, 62 ps slew bound
     - 264 to 280
   * - slice
     - low-threshold, 40 ps slew bound
     - 275 to 292
   * - slice
     - low-threshold, 32 sinks a cluster
     - 256 to 278
   * - slice
     - low-threshold, 48 sinks a cluster
     - 240 to 262
   * - slice
     - low-threshold, 60 um between buffers
     - 254 to 272
   * - slice
     - SLVT buffers
     - 181 to 209
   * - top
     - low-threshold, slices' pins (trunk) with 30 or 15 ps skew, or with the
       wires estimated on M6
     - 231 to 252 (no difference between the three)
   * - top
     - low-threshold, 120 um between buffers
     - 214 to 248
   * - top
     - low-threshold, buffer distance 150 um and the non-default rule on every
       level
     - as the first top row
   * - top
     - SLVT, spine alone with the slices' pins off the clk net
     - 152 to 159
   * - top
     - SLVT, slices' own trunk with 15, 40 or 80 ps skew
     - 215 to 234 at the pins (no difference)

Insertion: what limits it
=========================

The slices' trunk reaches the outer slices' pins in six stages of 30 to 40 ps,
over 78 um from the clk port on the spine's north edge to the strip's
mid-height and 331 um along it. Each 100 um hop of the trunk costs about 40 ps
at SS with SLVT BUFx24 cells, so a trunk by hand with one stage fewer would
reach the pins about 20 ps sooner. The slice adds 186 ps to its port
registers (200 after step 3), of which the clock gates and the leaves behind
them take about 55 ps. After step 2 the slices' port registers arrived at 402
to 409 ps at SS and the spine, which waits for the latest slice, at 418 ps,
408.6 ps over both levels. Step 3, which the slice's static drop needed, took
the figure to 433.4 ps on the sign-off extraction (run r12). The spine's chain
leaves the spine 12 ps after the slices' mean at SS and 11 ps before it at FF,
because its cells scale with the corner and the slices' trunk wires do not.
The 400 ps target stays open in ``signoff/pending`` with the figure of run
r12.
