===============================
Mooneye-NX integration notes
===============================

The exchange is placed as a strip across its die half, between the two rows of
clusters that it serves. Each slice faces four clusters to the north and four
to the south, and the spine in the middle of the strip carries the producer
ports, the step outputs, the AXI4-Lite port, the clocks and resets and the
test ports. The chip must meet the rules below for the exchange to work as
specified in *Mooneye-NX interface*.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Port
     - Function mode
     - Shift mode
   * - clk
     - 889 ps (1.125 GHz)
     - 10 ns shift clock
   * - aclk
     - 1778 ps, clk divided by two
     - 10 ns shift clock

aclk is clk divided by two in the chip's clock generator, and each rising edge
of aclk coincides with a rising edge of clk. The block has no synchronizer
between the two, and every path between them is timed as a synchronous path.
The rising edges at the clk and aclk ports must therefore lie within 5 ps of
each other at every corner. The block's constraints add these 5 ps to the
setup and hold uncertainty of every path between clk and aclk, which gives
32 ps for setup and 13 ps for hold. The 27 ps and 8 ps that every path carries
remain for jitter and the clock trees. The same 5 ps bound holds in shift
mode, where the tester drives both ports, because the capture cycle times the
paths between clk and aclk as in function mode.

Port budgets count from the mean arrival of the clock at the block's port
registers, which are the registers on paths through the block's ports and,
inside each slice, through the slice's pins. Their arrival after the clock
ports is given below for revision a0 (run r12), from the flat clock report on
the routed levels; revision b0 keeps the trees of a0. The chip's clock tree
must allow for this insertion at each corner, and the Liberty views carry it
as clock tree paths.

.. list-table::
   :header-rows: 1

   * - Registers on port paths (ps after the clock port)
     - SS mean
     - SS range
     - FF mean
     - FF range
   * - clk, slice port registers
     - 430.1
     - 417.6 to 454.9
     - 290.1
     - 276.5 to 305.4
   * - clk, top port registers
     - 442.2
     - 438.6 to 445.7
     - 279.5
     - 274.0 to 286.1
   * - aclk, top port registers
     - 448.6
     - 447.5 to 449.8
     - 263.9
     - 263.0 to 265.2
   * - clk, both levels
     - 433.4
     - 417.6 to 454.9
     - 287.2
     - 274.0 to 305.4

Revision c0 has trees of its own, built for its gated bank clocks with a
skew bound of 25 ps and a trunk to the slices of strong cells, so its
insertion is lower (flat clock report of run r29, on the sign-off
parasitics):

.. list-table::
   :header-rows: 1

   * - c0: registers on port paths (ps after the clock port)
     - SS mean
     - SS range
     - FF mean
     - FF range
   * - clk, slice port registers
     - 387.5
     - 365.7 to 407.5
     - 253.5
     - 241.3 to 268.6
   * - clk, top port registers
     - 387.7
     - 372.9 to 392.2
     - 244.5
     - 238.0 to 251.1
   * - aclk, top port registers
     - 398.4
     - 397.4 to 399.4
     - 235.9
     - 234.1 to 237.7
   * - clk, both levels
     - 387.6
     - 365.7 to 407.5
     - 251.1
     - 238.0 to 268.6

A chip that takes c0 in place of a0, b0 or b1 sees its clock arrive about
46 ps earlier at SS and 36 ps earlier at FF at the port registers, and must
balance its tree for the revision it carries.

The budgets are given in section Port budgets below and derived in
*Mooneye-NX net exchange*, section Port timing.

Resets
======

rst_n resets the core domain and aresetn the AXI4-Lite interface. Both are
active low and may be asserted at any time without regard to the clocks. Each
passes a synchronizer and acts only when a rising edge of its clock samples
the port low. Inside the block the core reset is stretched to at least 16 clk
cycles after the synchronized reset releases, so any low pulse on rst_n that
the synchronizer samples resets the whole core.

The chip must hold rst_n low for at least three clk cycles and aresetn for at
least three aclk cycles. The synchronizer delays the reset by two edges, so a
shorter pulse can end at the port before the logic behind it has entered
reset. A master that then starts an access in the first cycle after the pulse
has it accepted and abandoned two cycles later, with no response. With three
cycles the ready signals are held low from the third edge until the
synchronized reset releases, and the first access after the reset waits for
them. At power-up both resets are asserted, and either may later be asserted
alone.

The producer and consumer logic of every cluster must be reset with the core
domain, so that no cluster returns, after a core reset, a credit for a beat
that it received before it. A credit that still arrives late leaves the port's
count at twelve and sets the port's bit in CREDIT_ERROR, which software can
read and clear. Beats can still appear until the core reset acts (*Mooneye-NX
interface*, Resets); they belong to records that the reset abandons, and a
cluster discards every beat from the fall of rst_n until then and returns no
credit for it. Records that the exchange held at the reset are lost and the
step in progress is abandoned. The producers start a new step after the reset.

Placement and pins
==================

Slices 0 to 3 lie west of the spine and slices 4 to 7 east of it. The east
slices are mirrored about their vertical axis (MY). Along the north and south
edges their pins run in the reverse order to those of the west slices, and a
given bit of a given local port lies at the same distance from the spine on
either side. The cluster array must take pin positions from the top's LEF and
not assume one bit order along the strip.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
   * - clk, aclk, rst_n, aresetn
     - spine, north
   * - producer ports 0 to 3, AXI4-Lite
     - spine, north
   * - producer ports 4 to 7, step_done, step_skipped
     - spine, south
   * - scan_en, test_mode, scan_in, scan_out
     - spine, south
   * - cluster ports of local ports 0 to 3, trace_in
     - north, above their slice
   * - cluster ports of local ports 4 to 7, trace_out
     - south, below their slice

Each trace_out pin lies directly below the trace_in pin of the same bit.

Flow control
============

.. list-table::
   :header-rows: 1

   * - Port
     - Flow control
     - Depth
   * - producer port
     - prod_valid and prod_ready
     - four-record buffer
   * - cluster port
     - one credit per beat, returned by a one-cycle pulse on clu_credit
     - twelve credits
   * - slice link (inside the block)
     - one credit per record or marker
     - eight credits

A cluster must be able to take twelve beats on its port without returning a
credit. A port runs at one beat per cycle while its cluster returns the credit
of a beat in cycle t no later than cycle t+6. A slower return lowers that
port's rate only.

Lists and software
==================

The list layout depends on LANES, which may lie between 3 and 5. Software
reads LANES from ID[3:0] and lays out each slice's lists for that value, as
given in *Mooneye-NX interface*, section List layout. A slice holds 256 x
LANES list words, and a record may name at most 2 x LANES x 256 entries. A
list word is written by loading LIST_DATA_LO and LIST_DATA_HI and then writing
LIST_CTRL with operation 1, which adds the check bits. A lane can read some
words of a list before a write and others after it, so a list that records of
the current step may use is changed only between steps.

Scan
====

The block has two modes. scan_en and test_mode are held at the values below in
each mode, and test_mode selects the raw reset ports in place of the
synchronizer outputs, so that the tester controls both resets directly.

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_en
     - test_mode
     - Clocks
   * - func
     - 0
     - 0
     - clk and aclk as above
   * - shift
     - 1
     - 1
     - 10 ns shift clock on both clock ports

.. list-table::
   :header-rows: 1

   * - scan_in, scan_out bits
     - Chain
     - Clock
   * - [2s], [2s+1]
     - the two chains of slice s
     - clk
   * - [16], [17], [18]
     - top chains
     - clk
   * - [19]
     - top chain
     - aclk

No chain mixes clk and aclk flops. The chains are stitched in the netlist. In
the RTL, scan_out is tied low. Each scan flop inverts, so a chain returns its
input delayed by its length, and inverted when the length is odd.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops in revision a0
     - Flops in revisions b0 and b1
     - Output
   * - [2s] of each slice
     - 1,951
     - 1,953
     - inverted
   * - [2s+1] of each slice
     - 1,951
     - 1,965
     - inverted
   * - [16]
     - 1,166
     - 1,168
     - not inverted
   * - [17]
     - 1,167
     - 1,169
     - inverted
   * - [18]
     - 1,167
     - 1,179
     - inverted
   * - [19]
     - 110
     - 110
     - not inverted

The flops that the ECOs of revision b0 add, and the spare flops, join the
nearest chain of their clock, an even number to a chain, so no chain changes
its polarity. Revision b1 changes no chain: the spare flop that it uses keeps
its place in chain [17].

Spare cells
===========

Revision b0 carries spare cells for metal-only changes, as *Mooneye-NX net
exchange*, section Revisions, states. Each is named spare_GROUP_KIND_N in the
netlist, where KIND is nand2, nor2, inv, aoi21, oai21, aoi22, oai22, mux
(AO22x1), buf, xor2 or flop, and each group's tie cells are spare_GROUP_tie_N.
The place given is where the group starts; legalization puts its cells in the
nearest free sites.

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - Start (um)
     - Cells
   * - nx_slice
     - arbiter
     - 56.34, 96.96
     - nand2_0, _1, nor2_0, _1, inv_0, aoi21_0, oai21_0, mux_0, buf_0,
       flop_0, _1, tie_0
   * - nx_slice
     - dispatcher
     - 68.72, 112.29
     - as arbiter
   * - nx_slice
     - registers
     - 43.56, 103.51
     - as arbiter
   * - nx_exchange
     - registers_a
     - 406.21, 161.43
     - nand2_0 to _2, nor2_0 to _2, inv_0, _1, aoi21_0, _1, oai21_0,
       aoi22_0, oai22_0, mux_0, buf_0, xor2_0, flop_0, _1, tie_0, _1
   * - nx_exchange
     - registers_b
     - 426.48, 158.26
     - as registers_a
   * - nx_exchange
     - barrier
     - 430.58, 149.66
     - as registers_a
   * - nx_exchange
     - allocator
     - 433.65, 138.22
     - as registers_a

Revision b1 uses 13 of the top's spares: registers_a nand2_0, nand2_1,
nor2_1, nor2_2, inv_1 and oai21_0, and registers_b nand2_0 to nand2_2,
nor2_0, inv_0, aoi21_0 and flop_0, which holds the saturation flag. The others
stay tied.

Revision c0 places its own spares with the cells, by the same naming, so that
they stand where later changes of c0 would need them. Each slice group holds
nand2_0, _1, nor2_0, _1, inv_0, aoi21_0, oai21_0, mux_0, buf_0, flop_0, _1 and
tie_0; each top group holds nand2_0, _1, nor2_0, _1, inv_0, aoi21_0, oai21_0,
mux_0, buf_0, xor2_0, flop_0 and tie_0. The place given is the mean of the
group's cells in the routed layouts of run r27 (slice) and run r29 (top); no
group's cells lie more than 10.5 um apart in x or 5.7 um in y.

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - By
     - Mean place (um)
   * - nx_slice c0
     - arbiter
     - bank arbiters
     - 61.20, 100.24
   * - nx_slice c0
     - dispatcher
     - dispatcher
     - 66.54, 117.74
   * - nx_slice c0
     - registers
     - slice registers
     - 39.58, 98.53
   * - nx_exchange c0
     - producers_north
     - producer ports 0 to 3
     - 424.51, 170.05
   * - nx_exchange c0
     - producers_south
     - producer ports 4 to 7
     - 423.64, 114.08
   * - nx_exchange c0
     - registers_a
     - register block, read data
     - 413.42, 148.75
   * - nx_exchange c0
     - registers_b
     - register block, access sequence and skipped-step count
     - 431.77, 150.86
   * - nx_exchange c0
     - barrier
     - barrier
     - 430.38, 147.33
   * - nx_exchange c0
     - allocator
     - allocator's arbiters
     - 435.57, 142.42
   * - nx_exchange c0
     - links_west
     - crossbar links and credits of slices 0 to 3
     - 410.29, 142.11
   * - nx_exchange c0
     - links_east
     - crossbar links and credits of slices 4 to 7
     - 431.07, 142.69

The slice's six spare flops join its two scan chains, three each, and the
top's eight join its three clk chains.

Power
=====

The top's supply pins are its M7 straps. The static drop limit of 2% per rail
counts from these pins and is shared between the top and the slices, 1% each.
The chip's grid must deliver the supply at the M7 straps with its own drop
outside this limit. The macro power that the grid plan rests on is derived in
*Mooneye-NX net exchange*, section IR drop.

The specification's limit is 2% of the SS supply, 0.63 V, or 12.6 mV a rail,
and every share below is given against 0.63 V. The drops are computed with
the current of the sustained workload at the sign-off command's power corner,
TT at 0.70 V, which draws more than SS at 0.63 V, so the figures are
conservative.

.. list-table::
   :header-rows: 1

   * - Revision a0, static drop
     - VDD
     - VSS
     - How it is measured
   * - slice, from its M5 straps, fed at the top's 594 M6 crossings a rail
     - 4.04 mV, 0.64%
     - 3.69 mV, 0.59%
     - the sign-off command on the slice (runs r12 and r15; it reads 0.58%
       and 0.53% of 0.70 V)
   * - top, from its M7 straps to the slices' feed points
     - 5.50 mV, 0.87%
     - 5.39 mV, 0.86%
     - the project's own analysis (``make ir-top ir-check``, run r12), which
       draws each slice's current at its feed points
   * - sum
     - 9.54 mV, 1.51%
     - 9.08 mV, 1.44%
     - against 12.6 mV, 2%

The sign-off command reads 3.51% (VDD) and 3.52% (VSS) at the top, because it
draws each slice's current at one row of nodes, and that item stands open.
Revision b0 keeps a0's grids and feed points. The block draws 564 mW on the
sustained workload, 552 mW of it in the eight slices (run r12).

Revision c0 keeps a0's grid plan and the slices' feed points, and gates its
macros' clocks, so a slice draws 44.3 mW on the sustained workload and the
block 366.4 mW (runs r26 and r29), and the drop falls with the current:

.. list-table::
   :header-rows: 1

   * - Revision c0, static drop
     - VDD
     - VSS
     - How it is measured
   * - slice
     - 3.66 mV, 0.58%
     - 3.39 mV, 0.54%
     - the sign-off command on the slice (run r27)
   * - top
     - 4.07 mV, 0.65%
     - 5.09 mV, 0.81%
     - the project's own analysis (``make c0-ir-top c0-ir-check``, run r29)
   * - sum
     - 7.73 mV, 1.23%
     - 8.48 mV, 1.35%
     - against 12.6 mV, 2%

The sign-off command reads 2.26% on each rail at c0's top, for the reason
above. At c0's top two VSS straps of the spine stop 0.54 um short of each
die edge, which the macro and grid comparison with a0 reports; the slices'
feed points are a0's.

Hand-off views
==============

Each level, nx_slice and nx_exchange, is handed over in each revision as one
folder of views, written by ``make handoff REV=a0``, ``REV=b0``, ``REV=b1`` or
``REV=c0`` into ``build/handoff/REV/LEVEL/``. Revision b1 changes the top alone, so its
slice folder holds the b0 slice's views. The target reads the routed databases that
the flows have written and reruns no flow stage. It fails when a database of
the revision is missing, when a view is older than the database it is written
from, when a database changes while the views are written, and when any view
is missing or empty. Each folder holds a generated ``MANIFEST`` with the size
and SHA-1 of every view.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Content and use
   * - GDS
     - ``LEVEL.gds``
     - Routed layout for the chip's merge. The top's contains its eight
       slices. The SRAM macros have no layout in the kit and stand as empty
       cells of their LEF names.
   * - LEF
     - ``LEVEL.lef``
     - Abstract for the chip's placement and routing: outline, signal pins,
       supply straps as pins, and a blockage over every layer the block uses.
       The slice is 90.99 x 181.98 um with pins on M4 and M5 and blocks M1 to
       M5. The top is 850.704 x 188.46 um with pins on M5, supply straps on M7,
       and blocks M1 to M7.
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing model of the function mode at SS (0.63 V, 100 C), TT (0.70 V,
       25 C) and FF (0.77 V, 0 C), with the clock insertion as minimum and
       maximum clock tree paths. Each corner is written in a session of its
       own, from the routed layout and its parasitics, with constraints
       that set no driving cell, so that the chip's own drivers count once.
       Paths through the SRAM macros rest on their typical-only models with
       10% derates, so the views are estimates.
   * - Netlist
     - ``LEVEL.v``
     - Routed gate-level Verilog with the scan chains stitched, without fill
       and tap cells. The top instantiates the slice eight times (u_slice0 to
       u_slice7) as a cell, whose netlist is the slice's own view.
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - Parasitics extracted from the routed layout. The kit has one set of
       extraction rules, so the three files are equal. For flat timing the
       slice's file annotates each of u_slice0 to u_slice7 by its instance
       path.
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode as the block was timed, in ps and fF. Every
       port budget is bound to a register clock pin of the routed tree by
       -reference_pin, so the files need no script to be read.

The Liberty views carry no arc on scan_en and test_mode, which are static in
each mode and held by case analysis, and none on s_axil_bresp[0] and
s_axil_rresp[0], which are tied low.

Port budgets
------------

External delays count from the mean clock arrival at the port registers. Each
input is driven by BUFx4_ASAP7_75t_R and each output loaded with 5 fF, and
every budget applies at every corner. In shift mode both clocks have a 10 ns
period, and every port of the top has an external delay of at most 5,000 ps
and at least 0 ps.

.. list-table::
   :header-rows: 1

   * - nx_exchange ports, func mode
     - Clock
     - External delay, maximum and minimum (ps)
   * - prod_valid, prod_data, prod_ready
     - clk
     - 480 and 0
   * - clu_credit, clu_valid, clu_data
     - clk
     - 400 and 0
   * - step_done, step_skipped
     - clk
     - 445 and 0
   * - trace_in, trace_out
     - clk
     - 355 and 0
   * - s_axil_*
     - aclk
     - 890 and 0
   * - scan_en, test_mode, scan_in[0] to [18], scan_out[0] to [18]
     - clk
     - 445 and 0
   * - scan_in[19], scan_out[19]
     - aclk
     - 445 and 0
   * - rst_n, aresetn
     - clk, aclk
     - at most 889 ps from the port to the first synchronizer stage, no hold
       check

.. list-table::
   :header-rows: 1

   * - nx_slice ports, both modes
     - Input, maximum and minimum (ps)
     - Output, maximum and minimum (ps)
   * - trace_in, trace_out and every port not named below
     - 405 and 20
     - 405 and 0
   * - clu_credit, clu_valid, clu_data
     - 450 and 20
     - 450 and 0
   * - rec_*, reg_*, bar_done, rst_n, scan_*
     - 612 and 20
     - 612 and 0

Revision state
--------------

Revisions a0, b0 and c0 of the slice are signed off (SIGNOFF PASS, runs r12,
r17, r26, r27 and r29), and revision b1 keeps the b0 slices. The four
revisions of the top (c0's in run r29) pass every check of the sign-off command but the static drop, which
stands open for the reason given in section Power; revision b1 passes the
frozen check of the b0 top's base layers, so it is made in metal alone (run
r18). Flat timing across both levels meets setup and hold at SS and FF in
both modes for each revision, and the port registers lie within the 30 ps
window at both corners. The mean insertion of 434 ps at SS in a0, b0 and b1
misses the 400 ps planned, while c0's is 387.6 ps; the chip's tree must allow
for the figures in section Clocks for the revision it carries. The views of
the four revisions are built by ``make handoff``. Revision b0's differ from
a0's only where the ECOs and the spare cells changed cells and wires, and
revision b1's top views from b0's only in the wires of the 28 nets that b1
routes and the logic of the rewired spares. Revision c0's views are those of
new layouts with a0's outline, pins and pin order, and their timing is c0's
own.
