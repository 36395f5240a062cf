=================================================
r10: static drop of the top in the sign-off run
=================================================

The top's whole sign-off run of r07 (repeated in r09) reads 2.86% of static
drop on VDD and 4.14% on VSS, where the project's own analysis (``make ir-top
ir-check``) reads 0.79% and 0.75% of 0.7 V. This record takes the difference
apart from the command's own output of that run: the current of every grid
segment (``ir/VDD.current.csv``, ``ir/VSS.current.csv``), the voltage of every
instance (``ir/*.voltage.csv``), the scripts and logs of its two solver
sessions, and the slice's abstract (``nx_slice.lef``) that the run read. The
run's inputs list the same hashes of the top's DEF and the slice's LEF as the
build folder holds. Both sessions run one model: each slice draws 68.87 mW
(98.38 mA at 0.7 V), the net is fed at its 79 M7 pin shapes, and the layer
resistances are the same for both rails.

Where a slice draws its current
===============================

Inside each slice outline the command's network holds only the slice's M5 pin
shapes and the top's M6 and M7 straps. Every slice's whole current enters the
network at one node on each of its 17 M5 pin shapes a rail, at the middle of
the shape. The shapes of both rails run the full height of the slice, so the
17 nodes of each rail form one row at the slice's mid-height (90.99 um in the
slice, 94.254 um at the top). In every slice these rows carry 98.38 mA, and
the M5 to M6 vias of the slice pass the same current on. The currents at the
17 nodes are not equal, because the nodes are tied to the instance and the
grid sets the split.

The two rails differ in what lies under that row. The VDD strap of an M6 pair
is centred 0.050 um above the row, inside the via's footprint, so the row's
nodes are the vias' own M5 nodes. The nearest VSS strap is centred 0.622 um
below the row, so every VSS strap gains a node of its own there and a run of
M5 down to the via. These lines of the current file, on the strap at x 359.5
(VDD) and 359.3 um (VSS) in u_slice3, show it:

::

   M5,359.5140,88.8640,M5,359.5140,94.2540,7.998e-04
   M5,359.5140,94.2540,M5,359.5140,99.7440,7.877e-04
   M5,359.5140,94.2540,M6,359.5140,94.3040,3.854e-03

   M5,359.3220,88.1920,M5,359.3220,93.6320,6.906e-04
   M5,359.3220,93.6320,M5,359.3220,94.2540,4.759e-03
   M5,359.3220,93.6320,M6,359.3220,93.6320,4.068e-03
   M5,359.3220,94.2540,M5,359.3220,99.0720,1.280e-03

.. list-table:: Slice current in the command's network, each slice
   :header-rows: 1

   * - Item
     - VDD
     - VSS
   * - nodes that draw the current
     - 17, on M5
     - 17, on M5
   * - their x in the slice (um)
     - 4.458 + 5.4 k, k = 0 to 16
     - 4.266 + 5.4 k, k = 0 to 16
   * - their y in the slice (um)
     - 90.990
     - 90.990
   * - nearest M6 strap of the rail
     - 0.050 above, node shared with its via
     - 0.622 below, 4.818 above the next
   * - M5 nodes on each strap
     - 33 (the vias)
     - 34 (the vias and the row)
   * - M5 segments in the slice
     - 544
     - 561
   * - M5 to M6 vias in the slice
     - 561
     - 561
   * - current at one node, over all slices (mA)
     - 2.1 to 9.7
     - 4.4 to 7.3
   * - current into the nearest M6 strap, u_slice1 and u_slice3
     - 73.4% and 72.4%
     - 65.4% and 65.9% (18.6% and 18.4% into the strap above)

The M1 and M2 pin shapes of the slice, 18 nm squares at the ends of its rails,
touch no wire of the top and take no current in either session.

The slice's supply pins
=======================

.. list-table:: Supply pin shapes of nx_slice, from its LEF
   :header-rows: 1

   * - Rail
     - Layer
     - Shapes
     - Position (um)
   * - VDD
     - M5
     - 17
     - 0.12 wide at x 4.458 to 90.858 (centres, 5.4 apart), y -0.009 to 181.989
   * - VSS
     - M5
     - 17
     - 0.12 wide at x 4.266 to 90.666 (centres, 5.4 apart), y -0.023 to 182.003
   * - VDD
     - M1, M2
     - 428 each
     - rail ends at the east edge (337) and the west edge (91)
   * - VSS
     - M1, M2
     - 433 each
     - rail ends at the east edge (338) and the west edge (95)

Both rails' M5 shapes are centred at y 90.99 um, the middle of the 181.98 um
outline. The slice's 674 rows give 338 VSS rails and 337 VDD rails, and the far
list column cuts most of them short of the west edge.

Why VSS reads higher
====================

With the same model on both rails, the drop at a slice is set by two
distances: from the row of nodes to the rail's nearest M6 strap, and from
each slice strap along M6 to the rail's nearest M7 strap. The M7 straps are
ideal sources in the command, and their own segments carry no current.

The first distance adds about 11 mV to VSS on every slice. At the command's
0.463 ohm a square, 0.622 um of the 0.12 um strap is 2.40 ohms, and in
u_slice1 each strap carries 4.5 mA on average (5.1 mA at most) down that run
before any via. VDD has no such run, although its current crowds more into
one M6 strap (73% against 65%). The second distance sets the spread between
slices. It differs from slice to slice because the slices stand 102.96 um
apart, which is not a whole number of the 10.8 um M7 pitch, and the east
slices are mirrored. Where a VDD M7 strap lands 0.12 um from a slice strap
(u_slice6) that slice reads 8.9 mV, and where the nearest lies 2.46 um away
(u_slice3) it reads 20.0 mV.

.. list-table:: The command's drop at each slice, and the distance from a slice strap to the rail's nearest M7 strap
   :header-rows: 1

   * - Slice
     - Orientation
     - VDD drop (mV)
     - VDD strap to M7 (um)
     - VSS drop (mV)
     - VSS strap to M7 (um)
   * - u_slice0
     - R0
     - 17.7
     - 1.43 to 3.97
     - 28.7
     - 2.29 to 3.11
   * - u_slice1
     - R0
     - 19.1
     - 1.79 to 3.61
     - **28.9**
     - 2.65 to 2.75
   * - u_slice2
     - R0
     - 19.5
     - 2.15 to 3.25
     - 28.9
     - 2.39 to 3.01
   * - u_slice3
     - R0
     - **20.0**
     - 2.46 to 2.94
     - 28.5
     - 2.08 to 3.32
   * - u_slice4
     - MY
     - 15.0
     - 0.84 to 4.56
     - 23.7
     - 0.41 to 4.99
   * - u_slice5
     - MY
     - 13.5
     - 0.48 to 4.92
     - 25.8
     - 0.77 to 4.63
   * - u_slice6
     - MY
     - 8.9
     - 0.12 to 5.28
     - 26.5
     - 1.13 to 4.27
   * - u_slice7
     - MY
     - 9.5
     - 0.19 to 5.21
     - 27.7
     - 1.44 to 3.96

The own analysis spreads each slice's current over its 561 crossings a rail,
so neither distance weighs much there, and the two rails read alike.

How the rails' grids differ
===========================

The grid stages of both levels were run again into a scratch build folder,
the slice's floorplan with its grid and the top's floorplan and grid, and the
two rails compared in the databases. The slice's scratch grid is the built one
wire for wire, and the top's has the counts of the routed top. Both levels build their straps in VSS
and VDD pairs, so every strap of one rail has a partner of the other at a
fixed offset. The widths, pitches, strap counts and via arrays of the top are
the same for both rails. The row rails differ by one at each level, because an
even number of rows has one VSS rail more than VDD rails.

.. list-table:: Top grid, before and after the change
   :header-rows: 1

   * - Item
     - VDD before
     - VSS before
     - VDD after
     - VSS after
   * - M5 straps of the top (first centre)
     - 294 on 158 tracks (1.392)
     - 294 on 158 tracks (1.200)
     - unchanged
     - unchanged
   * - M6 straps, 5.44 um pitch (first centre)
     - 35 (1.824)
     - 35 (1.152)
     - 35 (2.110)
     - 35 (1.438)
   * - M7 straps, 10.8 um pitch (first centre)
     - 79 (6.056)
     - 79 (5.000)
     - unchanged
     - unchanged
   * - M1 and M2 rails, stacks from M2 to M5
     - 349, 9,000
     - 350, 9,156
     - unchanged
     - unchanged
   * - M5 to M6 vias over each slice, cuts a crossing
     - 561 (33 rows of 17), 2
     - 561 (33 rows of 17), 2
     - 561 (33 rows of 17), 2
     - 561 (33 rows of 17), 2
   * - M6 to M7 vias, cuts a crossing
     - 2,765, 28 (4 x 7)
     - 2,765, 28 (4 x 7)
     - unchanged
     - unchanged
   * - nearest M6 strap to the slices' mid-height
     - **+0.050**
     - **-0.622**
     - +0.336
     - -0.336
   * - pin shapes
     - M7 79, M6 35, M2 349, M1 349
     - M7 79, M6 35, M2 350, M1 350
     - unchanged
     - unchanged

.. list-table:: Slice grid at the floorplan, unchanged
   :header-rows: 1

   * - Item
     - VDD
     - VSS
   * - M5 straps (centres)
     - 17 (4.458 + 5.4 k)
     - 17 (4.266 + 5.4 k)
   * - M1 and M2 rails
     - 337
     - 338
   * - stacks from M2 to M5 (3 and 2 cuts)
     - 3,799
     - 3,833
   * - M4 to M5 vias onto the macros
     - 1,001 of 2 cuts, **176 of 1 cut**
     - 1,177 of 2 cuts
   * - pin shapes
     - M5 17, M2 428, M1 428
     - M5 17, M2 433, M1 433

The 176 single-cut vias sit on the VDD strap at x 85.458 um, whose edge lies
8 nm inside the east edge of the four bucket banks, where the banks' M4 supply
pins end at x 85.478 um. Only 80 nm of pin lies under that strap, room for one
cut, while the VSS strap beside it lies wholly over the pins.

The grid change
===============

``flow/top/pdn.tcl`` now centres the M6 pair nearest the slices' mid-height
on it, with the pitch of 5.44 um, the widths and the spacing kept. The first
VSS strap moves from 1.152 to 1.438 um, and every M6 strap moves up 0.286 um.
The VDD and VSS straps then lie 0.336 um either side of the row at which the
command draws each slice's current, on all eight slices. The end pairs stay
inside the edge strips (1.774 and 186.734 um against the strips' middles of
1.632 and 186.852 um), and the stage stops with an error if a change of the
outline puts them over a slice. That check was seen to fail on a copy of the
script with 33 pairs in place of 34 ("M6 pairs from 3.806 um miss the edge
strips"). On the scratch grid every shape of VDD and of VSS is connected
(``check_power_grid``), as before the change.

The slice's grid is left as it is. Its single-cut vias at the bucket banks'
east edge lie inside the slice, where its own check already counts them
(0.80% at the top's crossings, run r06), and the top's run does not see them.
Moving the straps would move the slice's pins after its sign-off. The M7
straps are also left as they are, because no offset gives both rails the same
distances on all eight slices while the slices' spacing is not a multiple of
the M7 pitch.

Power behind the figures
========================

Each slice draws 68.87 mW in the sustained window of the workload run, of it
57.12 mW in its nine SRAM macros. That is the Liberty power of each macro
(15.95 mW for the five list banks and 24.76 mW for the four bucket banks)
plus the macro power that the specification adds to each instance (2.0 mW a
list bank and 1.6 mW a bucket bank, 16.4 mW in all). The macro models are
typical-only, and both counts are added, so every drop figure here rests on
an estimate that is conservative on that count.

Outcome
=======

The top was routed again with the centred M6 pair (run r12, with the clock
trees of run r11). The command then read 3.51% on VDD and 3.52% on VSS, so the
two rails now agree under its model, and both stay above its 1% limit; the
row in ``signoff/pending`` keeps its reason. The feed points were written
again (594 a rail, with the slice's new strap pair east of the bucket banks),
the slice's fed drop reads 0.58% (4.04 mV), and the own analysis of the top
reads 5.50 mV on VDD and 5.39 mV on VSS (0.87% of 0.63 V). The producer
ports' setup at SS passes (+10.9 ps over the whole top).
