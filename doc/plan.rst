=======================
Mooneye-NX net exchange
=======================

The net exchange carries value changes between the logic-processor clusters of
one die half of the emulation chip. During a step, each cluster sends one
record for every net it drives whose value changed. The record names the
destination cluster, the start and length of the net's fan-out list, and the
new 32-bit value. The exchange routes the record to the slice that serves the
destination cluster, walks the list there, and delivers the value with up to
two list entries per beat on the cluster's port. Each producer closes its part
of the step with an end-of-step marker. When all eight markers are in and
every record of the step has been delivered, the exchange pulses step_done. A
step that carried no record is reported at once with step_skipped.

One instance serves 64 clusters from eight producer ports. It is built on two
levels in ASAP7 at 1.125 GHz (889 ps): the top, nx_exchange, and eight
instances of the hardened partition nx_slice, each of which serves eight
clusters. Port and register behaviour is specified in *Mooneye-NX interface*,
and the rules for the surrounding chip are given in *Mooneye-NX integration
notes*.

Parameters
==========

The parameters are defined in the package nx_pkg.

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - LANES
     - 5 (legal 3 to 5)
     - fan-out lanes and list banks in each slice
   * - SLICES
     - 8
     - slices in the exchange
   * - PORTS
     - 8
     - cluster ports in each slice
   * - PRODUCERS
     - 8
     - producer ports of the exchange

LANES is the only size that may change. It may be set from 3 to 5 after the
first synthesis and is fixed with the slice outline at RTL freeze. The size of
the design follows from LANES alone. The first synthesis (run r01) gave 9,577,
11,932 and 13,602 slice cells at LANES 3, 4 and 5 against the planned 23,000,
so LANES is 5, the value nearest the plan.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Level
     - Unit
     - Function
   * - top
     - producer port (8)
     - Four-record buffer with a registered prod_ready.
   * - top
     - allocator
     - One round-robin arbiter for each slice link over the eight port heads
       that hold a record for that slice. A link sends only while it holds a
       link credit.
   * - top
     - crossbar
     - 8x8 record multiplexer, registered at the spine. The register drives
       the slice link.
   * - top
     - slice link (8)
     - The crossbar register, repeaters in the channels and the slice's pin
       register, with rec_credit on the way back.
   * - top
     - barrier
     - Counts the markers, closes the step, sends a marker record on every
       link and collects bar_done from the slices.
   * - top
     - registers
     - AXI4-Lite slave on aclk, register file on clk, and the register bus to
       each slice.
   * - top
     - reset
     - Synchronizers, the core reset stretcher and the distribution pipeline.
   * - slice
     - record input
     - Pin register and an eight-record FIFO. A credit returns when a record
       or marker leaves the FIFO.
   * - slice
     - bucket sorter
     - Eight per-cluster FIFOs of 64 records in four bucket banks, two
       clusters to a bank. One record is written per cycle.
   * - slice
     - dispatcher
     - Fills a lane's next-record register with the head record of a
       non-empty bucket whose cluster no lane holds, so one lane at a time
       serves a cluster and per-cluster order is kept. The interface leaves
       the choice among such buckets free; only per-cluster order, the
       latencies and the sustained rate are required. Revision a0 fixes the
       choice as given in *Mooneye-NX interface*, section Dispatch order.
   * - slice
     - fan-out lane (LANES)
     - Holds the current and the next record. It requests the bank of its
       pointer while its cluster has an unreserved credit, reads one word on
       a grant, reserves the credit and advances the pointer.
   * - slice
     - bank arbiter (LANES)
     - One round-robin arbiter per list bank. Bank select, grant and pointer
       advance close in one cycle. A register access to the bank goes first.
   * - slice
     - credit counters (8)
     - Twelve credits per cluster port, placed beside the bank arbiters.
   * - slice
     - SEC-DED decoder
     - Corrects a single-bit error in each word read, drops an uncorrectable
       word, returns its credit and counts both cases.
   * - slice
     - scatter crossbar
     - LANES inputs to eight cluster ports.
   * - slice
     - cluster port (8)
     - Output register of clu_valid and clu_data.
   * - slice
     - trace pipeline
     - Two register stages on 64 bits of the trace bus, north to south.
   * - slice
     - registers
     - List access and error counters behind the register bus.

Pipeline
========

A record is handed over in cycle 0. With empty queues it passes the units in
the cycles below, which are planned and are measured by the latency run.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 1 to 2
     - producer buffer, allocation and crossbar register
   * - 3
     - slice link (pin register)
   * - 4 to 5
     - bucket write, then bucket read
   * - 6
     - dispatch into a lane
   * - 7 to 8
     - list bank grant and read
   * - 9
     - SEC-DED correction
   * - 10
     - scatter and cluster port register

The first beat leaves in cycle 10 against the bound of 16, which leaves six
cycles for stages that closure adds. The built slice adds one, the macro
output register after the list bank read, so the first beat leaves in cycle
11. Each further word of the record follows
one cycle after the one before while credits last. The bucket read comes one
cycle after the write because a read of the address written in the same cycle
returns the old word.

The barrier path runs from the handshake of the last marker (cycle 0) to
step_done. The cycles below are planned for the case in which every earlier
record of the step has already been delivered.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 1 to 2
     - marker reaches the head of its producer buffer and is counted
   * - 3
     - marker record in the crossbar register of every link
   * - 4
     - slice link (pin register)
   * - 5 to 6
     - input FIFO pop and drain check
   * - 7
     - bar_done register in the slice
   * - 8
     - return link to the spine
   * - 9 to 10
     - all eight slices collected, step_done register

The path takes 10 cycles against the bound of 22, which leaves 12 for closure.
A step without records ends at the count of the last marker and is shorter
still.

Performance
===========

The exchange has three performance bounds. The testbench prints each as a line
``FIGURE name value``, and sign-off checks it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Measured as
   * - sustained_permille
     - at least 625
     - delivered entries over the measured window, as per mille of
       LANES x 2 entries per slice and cycle summed over the eight slices
   * - record_latency_cycles
     - at most 16
     - from the producer handshake to the first beat of that record on its
       cluster port, with empty queues
   * - barrier_latency_cycles
     - at most 22
     - from the handshake of the last marker of a step to step_done, when
       every earlier record of the step has been delivered

For a record of one or two entries the first beat is also the last. The
barrier bound does not cover a long record just ahead of the last marker,
whose walk adds to the path. The bench reports that case separately.

The sustained workload is fixed before any measurement. Destinations are
uniform over the 64 clusters, counts are uniform from 1 to 32, all eight
producers are valid in every cycle, and each credit is returned four cycles
after its beat. Each slice's lists lie in its first 15 + LANES words, and each
starts at a pointer uniform over the words from which it fits. The window is
2,000 cycles that begin 400 cycles after the producers start.

Formats
=======

Records are 64 bits and carry the destination cluster, the list pointer, the
entry count and the value. A list word is 64 bits and holds two 28-bit entries
under eight SEC-DED check bits. A cluster beat is 88 bits and carries the
value with up to two entries. The bit fields, the list layout and the check
code are given in *Mooneye-NX interface*, section Formats.

Memories
========

.. list-table::
   :header-rows: 1

   * - Bank
     - Macro
     - Size (um)
     - Per slice
     - Total
     - Wrapper
   * - bucket, 1R1W, 128x64
     - fakeregfile_128x64
     - 8.36 x 33.6
     - 4
     - 32
     - nx_bucket_bank
   * - list, single port, 256x64
     - fakeram_256x64
     - 16.72 x 42.0
     - LANES
     - 40 at LANES 5
     - nx_list_bank

Both macros have a typical Liberty view only. Sign-off derates them by 10%,
and every figure that rests on them is an estimate. Clock to output is 218 ps,
and setup and hold are 50 ps. All signal pins are on the macro's left edge on
M4, and M1 to M4 are blocked over the macro. The project keeps its own
simulation models of both macros, because the kit's model of the register file
has the wrong ports. A read and a write of one bucket address in one cycle
return the old word. The list banks are not cleared by reset.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Domain
   * - clk
     - 889 ps
     - port
     - everything except the AXI4-Lite interface
   * - aclk
     - 1778 ps
     - port, clk divided by two outside the block, rising edges aligned
     - AXI4-Lite interface
   * - shift clock
     - 10 ns
     - both clock ports, driven by the tester
     - every scan chain

clk and aclk are timed together as synchronous clocks, and no synchronizer
lies between them. Requests and responses between the domains use a four-phase
level handshake whose idle state is the reset state of both sides. Two further
rules keep a reset of one side from starting, repeating or misdirecting an
access. After its own reset, the AXI4-Lite side starts no request until the
core reports that it has no access outstanding and its acknowledge is low.
After a core reset, the core ignores a request until it has seen it low once.
The core watches the request through its own reset, so a request that is low
during the reset may be served in the first cycle after it. The protocol
models (described in *Mooneye-NX protocol models*) fix three further rules:
a bucket read in flight holds its cluster for the dispatcher, a credit
counter takes a clu_credit return and a dropped-word return in the same cycle
(it can rise by two), and step_done clears only the markers and the record
flag, so link credits in flight carry over into the next step.

Resets are active low and asynchronous at the ports. rst_n passes a two-flop
synchronizer on clk and a stretcher that keeps the internal core reset
asserted for at least 16 clk cycles after the synchronized reset releases. The
distribution pipeline then carries it to the spine and to every slice through
the same number of register stages (the top's stages plus the slice's pin
register). The spine and all slices are therefore in reset in the same cycles,
and link credits and records in flight are cleared together. aresetn passes a
two-flop synchronizer on aclk and resets only the AXI4-Lite logic. Flops use
synchronous resets, because no ASAP7 scan flop has an asynchronous one, and
datapath registers that need no reset have none. test_mode selects the raw
reset ports in place of the synchronizer outputs during scan test.

The modes are func and shift. In shift, scan_en and test_mode are 1, clock
gates are forced open through their test enable, and both clock ports carry
the shift clock. scan_en and test_mode are held by case analysis in each mode.
A scan chain never mixes clk and aclk flops.

Floorplan
=========

The top is a strip across the die half. Slices 0 to 3 lie west of a central
spine and slices 4 to 7 east of it, with slices 3 and 4 beside the spine. West
slices are placed R0 and east slices MY, which puts the link, register-bus and
test pins of each slice on the edge that faces the spine.

::

   +----+ +----+ +----+ +----+ +-------+ +----+ +----+ +----+ +----+
   | S0 | | S1 | | S2 | | S3 | | spine | | S4 | | S5 | | S6 | | S7 |
   | R0 | | R0 | | R0 | | R0 | |       | | MY | | MY | | MY | | MY |
   +----+ +----+ +----+ +----+ +-------+ +----+ +----+ +----+ +----+

The spine holds the top's logic. Its width is set by the 374 pins on its north
edge (four producer ports, AXI4-Lite, clocks and resets), which take about
36 um at two M5 tracks per pin. The spine is therefore planned at about 40 um.
The south edge carries the other four producer ports, step_done, step_skipped
and the test ports. The channels between slices are at most 12 um wide and
hold the link repeaters, the reset and register-bus buffers and the top's
grid. A strip of about 3 um along the north and south edges holds the top's
port buffers. Cluster and trace pins of the top sit directly above and below
the slice pins they connect to. With the frozen slice outline the strip is
850.70 um by 188.46 um, with a spine of 45.04 um that keeps the spine pins
three M5 tracks clear of the M5 strap pairs, and channels of 11.92 to 11.97 um
(run r07).

Slice organisation
------------------

The drawing shows a west slice (R0) with the spine to the east. The list banks
stand in two facing columns of at most three banks each, with the lanes, the
bank arbiters and the credit counters between them. The far column is flipped
(MY) so that its pins face the lanes. The bucket banks stand in a column near
the spine edge with their pins facing inward, two above and two below the
record FIFO at mid-height, and the dispatcher lies between the bucket column
and the inner list column. The link, register-bus and test pins sit on the
spine edge beside the record FIFO.

::

          north: cluster ports 0 to 3, trace_in
   +---------------------------------------------------+
   | port registers 0 to 3, trace stage one            |
   | +------+               +------+            +----+ |
   | | far  |  lanes,       | inner|  dispatcher|bkt | |
   | | list |  bank         | list |            |0, 1| |
   | | (MY) |  arbiters,    | (R0) |            +----+ |
   | |      |  credit       |      |  record FIFO      |-- link, register
   | |      |  counters     |      |            +----+ |   bus, test pins
   | +------+               +------+            |bkt | |
   |     scatter crossbar                       |2, 3| |
   |                                            +----+ |
   | port registers 4 to 7, trace stage two            |
   +---------------------------------------------------+
          south: cluster ports 4 to 7, trace_out

The list banks are split as below.

.. list-table::
   :header-rows: 1

   * - LANES
     - Far column
     - Inner column
   * - 3
     - 1
     - 2
   * - 4
     - 2
     - 2
   * - 5
     - 2
     - 3

The cluster-port registers of ports 0 to 3 lie in a band along the north edge
and those of ports 4 to 7 along the south edge, with the scatter crossbar
between the lanes and both bands. The 64 trace wires run on M5 over the far
column, with stage one near the north edge and stage two near the south edge,
and each trace_out pin lies directly below its trace_in pin. At the M5 pitch
of 48 nm the trace wires take 3.1 um of the column's 16.72 um width.

Each macro input needs about five hold buffers at its pin edge. A list macro
has 74 inputs, and their 370 buffers of 0.058 um\ :sup:`2` need 0.86 um of
width along its 42 um edge at 60% density. A bucket macro has 80 inputs that
switch (the write mask is tied), which need 1.16 um along its 33.6 um edge.
The halo is therefore 2 um on the pin edge and 1 um on the other edges.

Each port band holds 364 port flops and 64 trace flops. At 0.36 um\ :sup:`2`
per scan flop and 60% density across the slice width they take about 3 um, and
each band is planned at 4 um to leave room for the output buffers. The record
FIFO holds 512 flops (about 311 um\ :sup:`2` at 60% density), which fill a gap
of about 12 um between the bucket pairs across the 26 um from the spine edge
to the inner list column.

Clock tree and power grid
=========================

clk enters at the spine's north edge. The top has two clock trees from the
clk port: the spine's tree drives the spine's registers, and a trunk of its
own drives the clk pin of each slice. Each slice has its own tree. All trees
are built from SLVT buffers, which no other cell of either level uses (2.3% of
the slice's cells). Insertion delay is planned at most 400 ps at SS.

Every register on a port path of either level takes the clock at one mean
arrival, which is also the reference of every port budget. The registers on
port paths are those that start or end a path through a top-level port or a
slice pin, except the clock and scan enable pins. They are the spine's port
registers (producer ports with their ready registers, the step outputs and
the AXI4-Lite interface) and, inside each slice, the registers behind its link,
register bus, cluster and trace pins. The mean is kept at each corner as
follows.

* The slice's tree has a 20 ps skew bound and a 50 ps slew bound at SS.
  The slice's view folder states, for each corner, the mean, earliest and
  latest clock arrival at its port registers, counted from a sharp edge at
  its clk pin. The top corrects this latency for the edge at the pin with the
  clock tree paths of the slice's timing view.
* The spine's tree is built with the slices' clk pins off the clk net. The
  slices' trunk is then built from a root cell beside the clk port, balanced
  among the eight pins.
* A delay chain in front of the spine's tree makes the spine's port registers
  wait for the latest slice's port registers. Cells are added one at a time
  while the larger of the SS and FF gaps shrinks, because cells and wires
  scale differently between the corners.
* Each other slice may get one buffer at its clk pin, chosen so that its port
  registers lie as close to the spine's mean as possible at both corners. The
  buffer keeps the edge at the pin under 35 ps.
* aclk's small tree gets a delay chain at its root, sized in the same way to
  the mean of the spine's clk port registers.
* After routing, the three are sized again on extracted wires: the spine's
  chain, the slices' buffers (including none), then the aclk chain.

The flat clock report (``make flat-clocks``) measures the port registers of
both levels on the routed, extracted netlists. Their arrivals must lie within
30 ps of one mean at SS and FF, and the aim is 15 ps so that the margin is not
spent. The aclk registers are held within 25 ps of the clk mean, which leaves
5 ps for the skew between the clock ports. Each level keeps at least 5 ps of
hold at its ports in its own run, and flat timing judges the paths that cross
the boundary. The clock report also judges the mean insertion against 400 ps
at SS.

Clock gates are instances of nx_clock_gate with scan_en as their test
enable. Leaf buffers keep spare fanout for the flops that the ECOs add.

The slice grid uses M1 and M2 rails along the rows and vertical M5 straps,
which also cross the macros and reach their M4 supply pins. The slice's supply
pins are its M5 straps. The straps over the far list column leave the tracks
for the trace wires. The rows east of the bucket banks meet the regular straps
only at their east end, so one more strap pair runs half a pitch before the
last. Rows end a halo from the banks, up to a strap pitch short of the nearest
strap, so every clock cell more than a quarter pitch from a strap pair that
crosses its row is moved to the nearest one after the tree is built.

The top adds horizontal M6 strap pairs about 5.5 um apart and vertical M7
straps 10.8 um apart over the spine, the channels and the slices, and joins
each slice where its M6 straps cross the slice's M5 straps. One M6 pair is
centred on the slices' mid-height. M7 carries the top's supply pins. At the
first pitches of 11 um and 21.6 um the M6 runs between the M7 straps took nine
tenths of the drop into the slices (3.6%, run r07), and the halved pitches
bring it under 1%.

The slice's share of the drop is measured with the slice fed at those
crossings, 594 points for each rail, which ``scripts/slice_feeds.py`` writes
from the routed top into ``signoff/nx_slice_feeds.toml``. The file must be
written again when the top's M6 grid or the slice's straps move. The top's
share is measured by ``scripts/ir_top.tcl``, which draws each slice's current
at its crossings in proportion to the slice's own current map. The sign-off
command instead draws a whole slice's current at the middle of each of its M5
pin shapes, one row of nodes at the slice's mid-height, so its figure turns on
how far each rail's M6 strap lies from that row (run r10). Both shares are
judged against 1% of 0.63 V (6.3 mV). The slice's power counts the Liberty
power of each SRAM macro and, in addition, the macro power of the section IR
drop below (2.0 mW a list bank and 1.6 mW a bucket bank), 57.1 of the slice's
69.0 mW, so the drop figures of both levels are conservative on that count.

Slice implementation
====================

The slice's signals and clock route on M2 to M5. M1 carries the rails and the
wiring into the cells' pins. The SRAM macros stand on a 2.16 um vertical grid,
so that their M4 pins lie on tracks, and the bucket macros sit on an odd site.
A 10.8 um channel between the two inner list macros carries the east-west
wires between the lanes, the dispatcher, the registers and the record FIFO.
The M5 straps keep 2.7 um clear of the bucket macros' pin edge, where strap
vias would otherwise shut pins in. Every input port has a buffer, and the
register-bus output drivers are X4 cells that repair leaves alone.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - placement density
     - 0.5
     - at 0.6 the mouths of the inner channel and the bucket pin edge stood 60
       to 65% dense and the router left markers there
   * - clock tree skew and slew bounds
     - 20 ps, 50 ps at SS
     - port registers within 30 ps of the mean, clock pin slew under 60 ps at
       typical
   * - clock wire values
     - M5
     - the trunks run on M5, whose resistance is far below the default estimate
   * - setup margin
     - 90 ps at every stage
     - ECO room on the bank loop and the read path
   * - hold margin
     - 10 ps after the tree, 12 ps on global routes
     - flat timing reads hold inside a block a few ps worse than alone; 12 ps
       is the most that keeps utilization at 46%
   * - global route capacity adjustment
     - 0.25 on M2 to M5, 0.4 on M2
     - M2 also carries the pin access, where most markers were end-of-line
       rules

The SRAM clock pins leave the clock net while the tree is built, because the
tree builder would otherwise give the macros a tree of their own. Each macro
then gets a BUFx12f of its own beside its clock pin, fed from the net above
the nearest register leaf with no clock gate behind it. The hold buffer strips
at the macro pin edges are placement blockages at half density. Tap columns
that cross a strip move just past its far side, and the blockages are removed
before fill so that fill closes every row and each n-well reaches a tap.

The kit has no layout for fakeram_256x64 and fakeregfile_128x64, so they are
empty cells in the slice's GDS, taken as their LEF pins. ASAP7 has one set of
extraction rules, so the slow, typical and fast parasitics are equal, and the
corners differ in their cells alone.

Top implementation
==================

The top's signals route on M2 to M7. Its flops are swapped for scan flops
after the floorplan and stitched by location after a first placement, in
three clk chains of 1,166 to 1,167 flops (scan_in[18:16]) and one aclk chain
of 110 flops (scan_in[19]), none ending on a synchronizer's first stage.
scan_en has a buffer tree with a fanout of at most 32. The chains of slice s
pass through its own scan pins on scan_in[2s+1:2s].

The clock trees, the spine's delay chain, the slices' pin buffers and the
aclk chain are built as described in the section Clock tree and power grid.
The aclk chain uses BUFx4 cells of low threshold and the spine's chain BUFx4
cells of the tree's own threshold, so that each scales with what it is held
to.

Port paths need hold margin in proportion to the insertion delay, because the
5% derates act on clock paths that share only the root with the port's
reference register. The kit's HB delay cells are allowed for hold, output port
buffers become delay cells where hold needs them, and inputs get a delay chain
in front of only the loads that miss. The DC clock gates are barred, since
they need about 40 ps more enable setup. Repair after routing keeps 10 ps of
setup and 6 ps of hold, because the sign-off extraction reads the clock gates'
enables about 10 ps later and the trace inputs' hold 4 to 6 ps tighter than
the flow's own.

Sizes and margins
=================

The derivations below rest on the plan and on the kit's cell and macro sizes.
Where a figure depends on the SRAM models it is an estimate, and every figure
here is planned until a run replaces it.

Link credits
------------

The link credit loop is five cycles long.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 1
     - record in the crossbar register
   * - 2
     - record in the slice's pin register and written to the FIFO
   * - 3
     - credit register in the slice (rec_credit)
   * - 4
     - credit register at the spine
   * - 5
     - next grant that uses the credit

A link carries one record per cycle when its credits cover the loop. Eight
credits sustain that rate on any loop of up to eight cycles. Closure may
therefore add a repeater stage in each direction and still keep one cycle in
hand. The slice FIFO holds eight records, one for each credit, and cannot
overflow while the counter stays at or below eight. At the planned throughput
a slice takes LANES/11.5 records per cycle (0.35 at LANES 4 and 0.43 at LANES
5), and the lanes, not the links, set the sustained rate.

Cluster credits
---------------

A cluster port receives at most one beat per cycle, because one lane at a time
serves a cluster. The cluster credit loop is ten cycles in the sustained
workload, in the stages that were built.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 1
     - bank grant, credit reserved
   * - 2
     - list bank read, macro output register
   * - 3
     - SEC-DED correction
   * - 4
     - scatter, cluster port register
   * - 5
     - beat on the port
   * - 6 to 9
     - cluster, in the sustained workload
   * - 10
     - clu_credit register at the slice pin; a grant can use the credit in
       cycle 11

Twelve credits keep a port at full rate on any loop of up to twelve cycles. A
cluster may therefore return the credit of a beat in cycle t no later than
cycle t+6 before the port slows.

Throughput
----------

With counts uniform from 1 to 32, a record of the sustained workload carries
16.5 entries on average and needs 8.5 words. A lane also loses about 1.5
cycles per record to bank collisions at the start of a list, at most one cycle
between records because the next record already waits in its register, and
about half a cycle to credit stalls. A record thus takes 11.5 lane cycles for
16.5 entries, or 1.43 entries per lane cycle against the peak of two. That is
about 720 per mille against the bound of 625. The bound would be met down to
13.2 lane cycles per record, which leaves about 1.7 cycles of margin.

Latency
-------

The record path is planned at 10 cycles against 16 and the barrier path at 10
cycles against 22, as derived in the section Pipeline.

Slice boundary timing
---------------------

The slice link and the register bus cross the slice boundary in one clk cycle,
from a register at the spine to a register at the slice pin, or back. Of the
889 ps period, 27 ps go to setup uncertainty. The launch and capture clocks of
these paths part at the clk port, which leaves the whole insertion delay
unshared, about 435 ps at SS. The 5% early and late derates take 22 ps of it
on each side, and the port registers of both levels may lie up to 15 ps from
their mean (the aim of the clock report). That leaves 803 ps for the data.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget (ps)
   * - top: spine register, channel repeaters and wire to the slice pin
     - 550
   * - slice: pin to the first register, or last register to the pin
     - 250
   * - total, against 803
     - 800

The 3 ps left over are margin, and flat timing on the routed levels judges
these paths. The slice's link and register-bus flops sit at
its pins. Minimum delays are budgeted on both sides for hold at FF, and the
slice's port budgets stand in its own sign-off configuration.

Port timing
-----------

External delays count from the mean clock arrival at the port registers. The
time left inside is the period less the setup uncertainty and the external
delay, before derates.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay (ps)
     - Left inside (ps)
   * - prod_valid, prod_data, prod_ready
     - clk
     - 480
     - 382
   * - clu_credit, clu_valid, clu_data
     - clk
     - 400
     - 462
   * - step_done, step_skipped
     - clk
     - 445
     - 417
   * - trace_in, trace_out
     - clk
     - 355
     - 507
   * - s_axil_*
     - aclk
     - 890
     - 861
   * - other ports in func mode
     - clk
     - 445
     - 417
   * - every port in shift mode
     - shift clock
     - 5000
     - 4973

The producer ports and step outputs are registered at the spine. The cluster
ports and the trace bus are registered in the slice's port bands, directly
behind the top's pins. Their margin is spent on the short path through the
top's 3 um strip.

Slice outline
-------------

The outline area is the cell area after the first full pass plus the macro
area, divided by 0.46, and the outline is twice as tall as it is wide. A list
macro covers 702.2 um\ :sup:`2` and the four bucket macros 1,123.6 um\
:sup:`2`. The cell area is planned at about 3,000 um\ :sup:`2` (23,000 cells
at about 0.13 um\ :sup:`2` each) and is held constant over LANES below.

.. list-table::
   :header-rows: 1

   * - LANES
     - Macros (um\ :sup:`2`)
     - Outline (um\ :sup:`2`)
     - Width x height (um)
     - Width left for logic (um)
   * - 3
     - 3,230
     - 13,544
     - 82.3 x 164.6
     - 31.5
   * - 4
     - 3,933
     - 15,071
     - 86.8 x 173.6
     - 36.0
   * - 5
     - 4,635
     - 16,597
     - 91.1 x 182.2
     - 40.3

The three macro columns with their halos take 50.8 um of the width, and the
rest holds the lanes, the dispatcher and the record FIFO.

The outline must also hold the taller column with its halos and both port
bands. A list column of n banks is 44n um tall, each bank being 42.0 um plus
1 um of halo above and below. The bucket column is four banks of 35.6 um with
their halos and the 12 um FIFO gap, 154.4 um in all. Both bands add 8 um.

.. list-table::
   :header-rows: 1

   * - LANES
     - Taller list column (um)
     - List column and bands (um)
     - Bucket column and bands (um)
     - Height by area (um)
     - Margin (um)
   * - 3
     - 88.0
     - 96.0
     - 162.4
     - 164.6
     - 2.2
   * - 4
     - 88.0
     - 96.0
     - 162.4
     - 173.6
     - 11.2
   * - 5
     - 132.0
     - 140.0
     - 162.4
     - 182.2
     - 19.8

The outline height is the larger of the height by area and the taller column
with halos and bands. With two list columns, the bucket column sets the floor,
and the area rule governs at every LANES value. At LANES 3 the margin is
within the accuracy of the cell estimate, so the fit is checked at LANES 3, 4
and 5 with the measured cell area before RTL freeze. Where the column wins,
the outline follows the column and utilization falls below 46%.

The first full synthesis at LANES 5 (run r02) gave 2,182 um\ :sup:`2` of
cells, and an outline of 88.02 by 176.04 um was set from it for the first
placement. The first routed pass in that outline (run r05) held
2,945.5 um\ :sup:`2` of cells with taps, tree and hold buffers. With
4,634.8 um\ :sup:`2` of macros the area rule gives 16,478.8 um\ :sup:`2`, or
90.77 by 181.54 um, which the site and row grid round to the outline fixed at
RTL freeze:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - slice outline
     - 90.99 x 181.98 um (core equal to the die)
   * - list macro columns with halos and bands
     - 160.8 um tall at LANES 5, 124.1 um at LANES 4, 115.4 um at LANES 3
   * - macro columns with halos
     - 75.5 um of the 90.99 um width
   * - routed utilization in that outline
     - 45.96% (2,975.2 um\ :sup:`2` of cells and taps, run r06)

Every accepted LANES value fits. The RTL is frozen at commit 71e39a5, the last
change to ``rtl/``, and the outline above belongs to that RTL. A later RTL
change needs a reason from a report, a review or a failing test.

Utilization is measured on the routed slice as the area of cells with taps and
buffers, without fill, plus the macros, over the core area. Its target is 46%.
The sign-off command measures both utilization and the outline, and the
slice's configuration holds them to 46% and to a height of twice the width
within two sites (0.108 um) as goals. The channels between slices and the SLVT
share of each level are measured by the project's own checks
(``make targets``).

IR drop
-------

The static drop limit is 2% of 0.63 V, or 12.6 mV per rail. Because the drops
of the two levels add, the slice grid is allowed 1% (6.3 mV) from its M5
straps to the cells and macros, and the top grid 1% from its supply to the
slices' M5 straps. The macros of a slice draw 16.4 mW at LANES 5 (five list
banks at 2.0 mW and four bucket banks at 1.6 mW), or 26.0 mA, and the top
carries 131 mW of macro power before any logic.
These figures rest on typical-only macro data and are estimates. Logic power
is taken from the activity of the sustained workload run, and the measured
drop of each level is given in the run table.

ECO room
--------

Both ECOs change paths that are critical at a0. ECO 1 adds a priority term in
front of each bank arbiter, inside the one-cycle loop of bank select, grant
and pointer advance. ECO 2 adds an input to the register read multiplexer at
the spine. The a0 layout therefore keeps 90 ps of setup slack on the bank
arbitration loop and on the register read path, enough for about two added
logic levels and the wire to cells placed in free space. Placement around
these paths is at most 60% dense, so the new cells can be placed close to
their loads without moving others. ECO 1 is planned at about 100 cells per
slice at LANES 4 and ECO 2 at about 60 cells at the top, against the
disturbance limits of 400 and 200 cells added or moved.

SLVT share
----------

SLVT cells are used only on paths that fail with RVT and LVT cells, and they
make up at most 32% of the cells of each level. The measured share is given in
the run table.

Revisions
=========

Revision a0 is the frozen design. Revision b0 adds two ECOs, both as scripts
on the routed a0 databases with their RTL changes kept as patches. New flops
join existing clock leaves and scan chains, each ECO netlist is proved equal
to its patched RTL by the equivalence checker, and b0 is signed off with the
same limits, a table of the frozen a0 figures and the disturbance limits.

.. list-table::
   :header-rows: 1

   * - ECO
     - Level
     - Change
   * - 1
     - slice
     - A lane that loses its bank two cycles running takes priority over
       round-robin on the next cycle.
   * - 2
     - top
     - An 8-bit saturating skipped-step count, cleared on read, at the spare
       register address.

Both changes are specified in *Mooneye-NX interface*, sections Bank
arbitration and Top registers.

Revision b0 is a full-layer stepping, since its ECOs add flops, so it also
carries the spare cells that later metal-only changes use. The ECO script of
each level places them after the functional ECO and before its routing, in free
sites: the fill is taken out before the change and put back after it, and
legalization moves the new cells alone. Each group of spares starts at the
mean place of the registers of the units that it serves.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups and their place
     - Cells in each group
   * - slice
     - arbiter (bank arbiters), dispatcher, registers (slice registers)
     - two NAND2x1, two NOR2x1, INVx1, AOI21x1, OAI21x1, AO22x1, BUFx2,
       two SDFHx1, and one TIELOx1: 12 cells
   * - top
     - registers_a (the register block's read data), registers_b (its
       access sequence and the skipped-step count), barrier, allocator, all
       on the spine
     - three NAND2x1, three NOR2x1, two INVx1, two AOI21x1, OAI21x1,
       AOI22x1, OAI22x1, AO22x1, BUFx2, XOR2x1, two SDFHx1, and two
       TIELOx1: 20 cells

The slice thus carries 33 spares, six of them flops, and three ties, and the
top 72 spares, eight of them flops, and eight ties. The kit has no multiplexer
cell, so the AO22 with an inverter stands for one. Every spare input is tied
low by its group's tie cells, each of which drives at most 24 inputs, and every
output is left open but a flop's, which carries the scan chain. Each spare flop
takes its clock from the nearest ungated leaf net of the tree that has room
below the largest leaf's load, with no clock buffer added, and joins the
nearest scan chain of its clock as the ECO flops do. Spares are named
spare_GROUP_KIND_N (for example spare_registers_b_flop_0), so that the netlist
and *Mooneye-NX integration notes* list them, and are marked dont_touch, so that
no repair or sweep of a later change removes or resizes them. The spares count
with the functional ECO against the disturbance limits of 400 cells added or
moved in the slice and 200 at the top.

Revision b1 is a metal-only change of the b0 top, made with these spares. It
adds the saturation flag in SPARE[8] and the metal revision in ID[7:4], both
specified in *Mooneye-NX interface*, section Top registers. Its slices are the
b0 slices. Its script rewires spare cells and the inputs of existing cells
only: no cell is added, removed, moved or resized, fill stays in place, and
only the nets whose pins change are routed again. A timing miss that only a
base-layer cell could mend is not repaired but recorded with the path and the
spare mix that would have served. b1 is signed off with the same limits, with
the base layers, ports, pins, pin order, outline and clock tree of the b0 top
frozen, and with no cell added or moved.

Revision c0
===========

Revision c0 is an all-layer stepping of both levels, built from RTL. Its
sources carry revision b1's function (ECO 1, ECO 2 and the saturation flag),
and ID reads revision 2 in [7:4] (0x4E58_0825), which is the one difference
from b1 at the ports. The outline, the pins and their order, the macros'
count and sizes, the clocks, the modes, the port budgets and the grid plan
are those of a0. Revisions a0, b0 and b1 stay buildable from the same
sources with unchanged layouts. The aim of c0 is power on the sustained
workload, at b0's delivery rate, so that no power is saved by delivering
less.

.. list-table::
   :header-rows: 1

   * - Figure
     - b0 (run r17)
     - c0 goal
   * - slice power
     - 69.16 mW
     - at most 51.8 mW
   * - block power, eight slices and the top's own logic
     - 565.8 mW
     - at most 427.0 mW
   * - sustained_permille
     - 776
     - at least 776

The slice goal is three quarters of b0's. The block goal is eight slice
goals plus the top's own logic at b0's 12.5 mW, which c0 does not change.

Where the power goes
--------------------

The power of a b0 slice on the sustained workload (run r23) is nearly all in
its SRAM macros.

.. list-table::
   :header-rows: 1

   * - Part
     - mW
   * - the specification's macro power, 2.0 mW a list bank and 1.6 mW a
       bucket bank
     - 16.4
   * - the 13 macro clock pins, clocked in every cycle, and the signal pins
     - 39.4
   * - macro leakage and output switching
     - 1.3
   * - clock tree and clock gates
     - 3.1
   * - flops
     - 5.3
   * - logic and layout buffers
     - 3.6

The specification's macro power and the leakage are fixed by the macro
count. Each macro clock pin takes 1.345 pJ on each edge whether or not the
bank is accessed, or 3.03 mW at 1.125 GHz, while the banks are accessed far
less often. In slice 0 a list bank is selected in 80.6% of cycles on
average, a bucket bank's read port in 11.7% and its write port in 14.1%, and
no list access comes from the registers during the workload. Cell leakage is
0.02 mW, so the threshold mix of the logic does not matter for power.

Power levers
------------

Each clock gate is the kit's integrated gate behind the wrapper
nx_macro_clock_gate for a macro pin and nx_clock_gate elsewhere, opened in
shift mode by scan_en. A gated macro port sees an edge only with its enable
high. The macro models hold their read data and contents on an edge with the
enable low, so the function is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Lever
     - Enable
     - Expected saving a slice
   * - bucket bank clocks
     - rclk by the read enable and wclk by the write enable, each through
       its own gate at the macro
     - 21.1 mW
   * - list bank clocks
     - a lane walking on the bank or the register port's list request, both
       registers, so the bank arbitration loop is not lengthened; the bank's
       select still chooses the access
     - 2.9 mW
   * - register clocks
     - gates that synthesis infers on enabled register banks off the bank
       arbitration loop (the slice registers' list and data registers, the
       bucket pointers); the lane walk state, the round-robin pointers and
       ECO 1's loss history keep their multiplexers
     - 0.5 mW, or 0.3 mW where the bucket pointers (six and seven bits a
       cluster) keep their multiplexers
   * - bank clock buffers
     - where a macro gate keeps a bank buffer after it for the 25 fF pin,
       the buffer switches only with the gate
     - 0.1 mW

The list enable covers every select, because a lane is granted only the bank
that it walks on and a register access always holds its list request. An
enable of any lane walking in the slice would be high in every cycle of the
workload and save nothing. Together the levers bring a slice to about
45 mW and the block to about 370 mW. The bucket gates alone reach 48.1 mW,
so they carry the goal. These savings rest on typical-only macro data and on
b0's activity, and c0's own sign-off run replaces them.

c0's RTL is proved equal to b1's by the equivalence checker, with the ID
value as the one allowed difference. The slice is proved with the macro
models, whose contents lie behind the gated clocks, a bucket bank with its
model on its own, and the top with the slice as a black box.

Verification
============

This specification and a reference model come before the RTL. The top-level
testbench is self-checking and is written from this specification and
*Mooneye-NX interface* alone. Its runs are selected by name.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - workload
     - sustained workload, prints sustained_permille and gives the activity
       for power
   * - latency
     - single records and steps with empty queues, prints the two latency
       figures and the long-record case
   * - core_reset
     - core reset alone in mid-traffic and with accesses pending, an access
       in the first cycle after it ends
   * - axi_reset
     - AXI4-Lite reset alone with accesses pending, an access in the first
       cycle after it ends
   * - secded
     - injected single-bit, double-bit and triple-bit errors, the error
       counters and the credits of dropped words, raw reads in every bank, and
       a write beyond LANES
   * - credits
     - slow and irregular credit returns, late credits and link credit
       bounds
   * - steps
     - skipped and back-to-back steps, list writes during traffic, a count at
       its limit and the ID register
   * - limit
     - a record at the largest count, then LANES records that each walk the
       whole list memory, and the slice's peak of 2 x LANES entries in one
       cycle
   * - errors
     - every single-bit position of a word corrected in every bank, with the
       counters read back
   * - stall
     - a held port in every slice, which stops only its own lane and the one
       record queued behind it, in eight rounds over the ports
   * - priority (b0)
     - lanes that lose their bank once, twice and three times running, two
       and more lanes with priority on one bank, and losses to register
       operations
   * - spare (b0, b1)
     - the skipped-step count after each reset, its increments, saturation,
       clear on read, a read in the cycle of an increment, and each reset in
       the middle of a read; in b1 also the saturation flag: a skip at 255,
       a read that clears it, reads served in the cycles around a skip at
       255, writes of SPARE, and each reset alone with the flag set

The core_reset runs also reset the core with records in every bucket and with
lanes meeting on every bank, and the credits run returns one credit too many
on every port. Revision b0's bench is a patch on a0's (``eco/tb``) and runs
the priority and spare runs in place of the second seeds of core_reset and
credits, as the sign-off command takes twelve runs. Revision b1's bench is a
patch on b0's (``eco/b1/tb``) with the same twelve runs: it expects the metal
revision in ID, carries the flag cases in the spare run, and adds to the
steps run writes with partial strobes, which must be refused, and accesses
outside the slice window after writes to every slice, which must reach no
slice.

A grant check outside the bench (``make grant-check``) binds a model of the
bank arbitration rules of either revision into every bank arbiter and checks
each grant in every run, because the sign-off bench may not reach inside the
design. The same run binds a model of the dispatch order (*Mooneye-NX
interface*, section Dispatch order) into every dispatcher and checks each
bucket read and lane load. Mutants that no port can show are settled by equivalence proofs of the
changed logic against the design (``make mutant-proofs``).

The barrier and the credit rules of the links and the cluster ports are
model-checked before their RTL in two models, one of the messages and one of
the slice's bucket and lane pipeline. What they find, the decisions they
required and what each model leaves out are recorded in this section when the
models have run.
