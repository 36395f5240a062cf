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
remain for jitter and the clock trees.

Port budgets count from the mean arrival of the clock at the block's port
registers, planned at up to 400 ps after the clock port at SS. The routed
block of revision a0 has 632 ps at SS and 342 ps at FF, because the top's tree
adds the slices' own insertion to its trunk to the outer slices. The Liberty
views carry this insertion delay, and the chip's clock tree must allow for it.
The budgets themselves are given in *Mooneye-NX net exchange*, section Port
timing.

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
cycles the ready signals are held low from the second edge until the
synchronized reset releases, and the first access after the reset waits for
them. At power-up both resets are asserted, and either may later be asserted
alone.

The producer and consumer logic of every cluster must be reset with the core
domain, so that no cluster returns, after a core reset, a credit for a beat
that it received before it. A credit that still arrives late leaves the port's
count at twelve and sets the port's bit in CREDIT_ERROR, which software can
read and clear. Records that the exchange held at the reset are lost and the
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
credit. A port runs at one beat per cycle while its cluster returns each
credit within seven cycles of the beat. A slower return lowers that port's
rate only.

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
     - Output
   * - [2s], [2s+1] of each slice
     - 1,951 each
     - inverted
   * - [16]
     - 1,166
     - not inverted
   * - [17], [18]
     - 1,167 each
     - inverted
   * - [19]
     - 110
     - not inverted

Power
=====

The top's supply pins are its M7 straps. The static drop limit of 2% per rail
counts from these pins and is shared between the top and the slices, 1% each.
The chip's grid must deliver the supply at the M7 straps with its own drop
outside this limit. The macro power that the grid plan rests on is derived in
*Mooneye-NX net exchange*, section IR drop.

Hand-off views
==============

The views below are built for both levels, nx_slice and nx_exchange, in both
revisions, a0 and b0. The Makefile builds them from a clean checkout, and
their sign-off state is given in the run table.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - layout, the top with its eight slices merged in
   * - LEF
     - abstract with pins, obstructions and supply straps
   * - Liberty
     - timing model at the SS and FF corners, an estimate because the SRAM
       models are typical-only
   * - netlist
     - gate-level Verilog with the scan chains stitched
   * - SPEF
     - extracted parasitics
   * - SDC
     - constraints for the func and shift modes
