====================
Mooneye-NX interface
====================

Clusters hand value-change records to the exchange on eight producer ports and
receive each value, with the entries of its fan-out list, on their own cluster
port. Software loads the fan-out lists and reads status and error counts over
AXI4-Lite. Inside the block, the top reaches each slice over a record link and
a register bus. In function mode, every port other than the resets and the
AXI4-Lite ports is sampled and driven on the rising edge of clk. The AXI4-Lite
ports use aclk.

Formats
=======

Record
------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:61]
     - destination slice
   * - [60:58]
     - destination port in the slice ([63:58] is the global cluster, 0 to 63)
   * - [57:55]
     - reserved, zero
   * - [54:47]
     - list pointer, row
   * - [46:44]
     - list pointer, bank
   * - [43:32]
     - entry count
   * - [31:0]
     - value

A record with a count of zero is the producer's end-of-step marker, and its
other fields are ignored. A record is legal when its bank is below LANES, its
count is at most 2 x LANES x 256 and its reserved bits are zero. The hardware
does not check legality, and an illegal record has no specified outcome.

List layout
-----------

Each slice has its own list memory of 256 x LANES words, which holds the lists
of the records sent to that slice. The word at pointer {row, bank} has the
linear address row x LANES + bank. A list occupies consecutive linear
addresses. The word after bank LANES-1 of a row is bank 0 of the next row, and
row 255 is followed by row 0. A record of count N reads ceil(N/2) words from
its pointer on. Entry 0 of the first word is the first entry, and when N is
odd the last word carries one entry, in entry 0. Because the layout depends on
LANES, software reads LANES from the ID register before it writes a list.

List word
---------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [27:0]
     - entry 0
   * - [55:28]
     - entry 1
   * - [62:56]
     - check bits c[6:0]
   * - [63]
     - overall parity c7

The check code is the conventional SEC-DED code that the *Stealth ECC* slides
take as their baseline (section Methodology), an extended Hamming (72,64)
code, shortened here to the 56 data bits d[55:0] = word[55:0]. The slides'
adaptive scheme is not used.

The codeword has positions 1 to 71. Positions 1, 2, 4, 8, 16, 32 and 64 hold
the check bits c0 to c6 (c\ :sub:`i` at position 2\ :sup:`i`). The other
positions, in increasing order, hold the data bits d0 to d63, as below. Bits
d56 to d63 are zero and are not stored.

.. list-table::
   :header-rows: 1

   * - Data bits
     - Positions
   * - d0 to d3
     - 3, 5, 6, 7
   * - d4 to d10
     - 9 to 15
   * - d11 to d25
     - 17 to 31
   * - d26 to d55
     - 33 to 62
   * - d56 (zero)
     - 63
   * - d57 to d63 (zero)
     - 65 to 71

Check bit c\ :sub:`i` is the XOR of every data bit whose position has bit i
set. c7 is the XOR of d[55:0] and c[6:0]. Because positions 64 to 71 hold only
zero data bits, c6 is always zero in an encoded word. For example, data
0x00_0000_0000_0001 is stored as 0x8300_0000_0000_0001, and data with only d55
set as 0x3E80_0000_0000_0000.

On a read, the syndrome s[6:0] is the check bits recomputed from the stored
data XOR the stored c[6:0], and p is the XOR of all 64 stored bits.

.. list-table::
   :header-rows: 1

   * - p
     - s
     - Outcome
     - Count
   * - 0
     - 0
     - clean word
     - none
   * - 1
     - 0
     - c7 in error, data correct
     - CORRECTED
   * - 1
     - a power of two
     - a check bit in error, data correct
     - CORRECTED
   * - 1
     - position of one of d0 to d55
     - that data bit is flipped back
     - CORRECTED
   * - 1
     - position of one of d56 to d63, or above 71
     - uncorrectable
     - UNCORRECTED
   * - 0
     - not 0
     - uncorrectable (double error)
     - UNCORRECTED

An uncorrectable word is dropped. It gives no beat, both its entries are lost,
and its reserved credit is returned inside the slice. The lane still advances,
so the remaining words of the record are delivered.

Cluster beat
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:0]
     - value of the record
   * - [59:32]
     - entry 0
   * - [87:60]
     - entry 1

Each cluster port has two valid bits. The lower qualifies entry 0 and the
upper entry 1, and a beat is any cycle in which either is set. A beat with one
entry has the valid bits 2'b01, and its entry 1 bits are free. Every word that
is not dropped gives one beat. Between beats, and through a core reset, a
port's data bits keep the value of its last beat, so that the wires to the
cluster do not toggle while the port is idle.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - clk
     - in
     - 1
     - core clock, 889 ps
   * - aclk
     - in
     - 1
     - AXI4-Lite clock, 1778 ps, clk divided by two with rising edges aligned
   * - rst_n
     - in
     - 1
     - core reset, active low, asynchronous at the port
   * - aresetn
     - in
     - 1
     - AXI4-Lite reset, active low, asynchronous at the port
   * - prod_valid
     - in
     - 8
     - record offered on producer port p, in [p]
   * - prod_ready
     - out
     - 8
     - producer port p can take a record, in [p], registered
   * - prod_data
     - in
     - 512
     - record of producer port p, in [64p+63:64p]
   * - step_done
     - out
     - 1
     - one-cycle pulse when a step ends, registered
   * - step_skipped
     - out
     - 1
     - high with step_done when the step carried no record, else low,
       registered
   * - s_axil_awvalid, s_axil_awready, s_axil_awaddr
     - 
     - 1, 1, 12
     - write address channel
   * - s_axil_wvalid, s_axil_wready, s_axil_wdata, s_axil_wstrb
     - 
     - 1, 1, 32, 4
     - write data channel
   * - s_axil_bvalid, s_axil_bready, s_axil_bresp
     - 
     - 1, 1, 2
     - write response channel
   * - s_axil_arvalid, s_axil_arready, s_axil_araddr
     - 
     - 1, 1, 12
     - read address channel
   * - s_axil_rvalid, s_axil_rready, s_axil_rdata, s_axil_rresp
     - 
     - 1, 1, 32, 2
     - read data channel
   * - clu_valid
     - out
     - 128
     - valid bits of cluster c in [2c+1:2c], registered
   * - clu_data
     - out
     - 5632
     - beat of cluster c in [88c+87:88c], registered
   * - clu_credit
     - in
     - 64
     - credit return of cluster c, in [c]
   * - trace_in
     - in
     - 512
     - trace bus, slice s carries [64s+63:64s]
   * - trace_out
     - out
     - 512
     - trace_in delayed by two clk cycles
   * - scan_en
     - in
     - 1
     - scan shift enable
   * - test_mode
     - in
     - 1
     - 1 only in scan test, selects the raw reset ports past the
       synchronizers
   * - scan_in
     - in
     - 20
     - scan chain inputs
   * - scan_out
     - out
     - 20
     - scan chain outputs, tied low in the RTL until the chains are stitched

Cluster c is port c mod 8 of slice c / 8. The AXI4-Lite channels follow the
AXI4-Lite protocol, with the directions given by it and without prot signals.
The scan chains are listed in *Mooneye-NX integration notes*, section Scan.

Producer ports and steps
------------------------

A record is taken on a producer port in a cycle in which prod_valid and
prod_ready are both high. Each port has a buffer of four records. prod_ready
is high when the buffer has room for one more record, counting the one that
may arrive in the current cycle, the port has not taken its marker in this
step, and the core is out of reset.

A marker is taken like a record. After its handshake, prod_ready stays low
until the cycle after step_done. The marker ends the port's part of the step
and is never delivered to a cluster. When all eight ports have taken their
markers and the markers have reached the heads of their buffers, the step
closes in one of two ways.

* If no record was taken on any port during the step, step_done and
  step_skipped pulse together.
* Otherwise the step ends when every record of the step has been delivered or
  dropped, and step_done pulses alone.

prod_ready can rise again in the cycle after step_done, which begins the next
step. Records of one producer to one cluster are delivered in the order they
were taken. The order of records from different producers to one cluster is
free.

Cluster ports
-------------

A record of count N gives ceil(N/2) beats on the port of its destination
cluster, less any dropped words, each carrying the record's value. The beats
of a record come in list order, and every beat of a record comes before any
beat of the next record for the same cluster. The interleaving of beats on
different ports is free.

Each port starts with twelve credits after reset. A beat uses one credit, and
a beat is sent only with a credit in hand. The cluster returns one credit by
driving its clu_credit bit high for one cycle.

Trace bus
---------

trace_out carries the value of trace_in two clk cycles earlier. The trace
pipeline has no reset and runs through both resets.

AXI4-Lite
=========

Addresses are byte addresses of 32-bit registers, and address bits [1:0] are
ignored. The interface follows these rules.

* awvalid and wvalid may come in either order or together, and a write is
  performed when both its address and its data have been taken.
* One transaction is served at a time. When a read and a write are offered
  in one aclk cycle and no part of the write has been taken, the read goes
  first. A write whose address or data has been taken goes before any read
  that has not been taken.
* bresp and rresp are 2'b00 (OKAY) or 2'b10 (SLVERR).
* A write with wstrb 4'hF to a read-only or reserved address has no effect
  and returns OKAY.
* A write with wstrb other than 4'hF, to any address, has no effect and
  returns SLVERR.
* Every access while the core is in reset returns SLVERR, and a read returns
  data 0.

The number of cycles before a ready is free. Response times are fixed and are
given under Top registers.

Top registers
-------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 8 62

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ID
     - RO
     - [31:16] 0x4E58, [15:8] 8 (slices), [7:4] revision: 0 in
       revisions a0 and b0, 1 in revision b1, 2 in revision c0, [3:0] LANES
   * - 0x004
     - STATUS
     - RO
     - [7:0] marker taken in this step, one bit per producer port, [8] a
       record was taken in this step, [9] marker records sent and bar_done
       awaited, [31:10] 0
   * - 0x008
     - reserved
     - RO
     - reads 0
   * - 0x00C
     - SPARE
     - RO
     - revision a0 reads 0. Revision b0 holds the skipped-step count in
       [7:0] and reads 0 in [31:8]. Revision b1 adds the saturation flag in
       [8] and reads 0 in [31:9].
   * - 0x010 to 0x0FC
     - reserved
     - RO
     - reads 0
   * - 0x100 to 0x1FC
     - slice window
     - 
     - slice s = address[7:5], slice register = address[4:2], forwarded over
       that slice's register bus
   * - 0x200 to 0xFFC
     - reserved
     - RO
     - reads 0

At LANES 5 the ID register reads 0x4E58_0805. In revision b0 the skipped-step
count increments with each pulse of step_skipped and saturates at 255. A read
of SPARE returns the count and clears it in the cycle in which the core serves
the read. A write to SPARE leaves the count as it is. A core reset clears the
count, and an AXI4-Lite reset alone keeps it.

Revision b1 changes two registers and nothing else. The ID register reads
0x4E58_0815: [7:4] holds the metal revision, 1. SPARE[8] is a sticky
saturation flag. A step_skipped pulse that finds the count at 255 sets it, and
the count stays at 255. A read of SPARE that the core serves returns the flag
beside the count, from the same cycle, and clears both. In the cycle of such a
read a step_skipped pulse does not set the flag, even with the count at 255,
and counts into the cleared count as in revision b0, which then becomes one. A
core reset clears the flag, and an AXI4-Lite reset alone keeps it. A write to
SPARE leaves the flag as it is.

Revision c0 is a new stepping of all layers with the function of revision b1.
Its ID register reads 0x4E58_0825, with 2 in [7:4]. Every bit of STATUS comes
from the state of the cycle in which the core serves the read, so a marker
taken in the same cycle as a record shows with [8] set, and in the cycle of
step_done STATUS reads 0. Every other register, port and cycle of behaviour is
as in revision b1. Revisions a0, b0 and b1 keep a fault in which STATUS can
return a state that the step never was in: the marker bit of a port that takes
its marker in the cycle in which another port takes a record shows one cycle
before [8], and a read served in the cycle of step_done of a step with records
returns 0x0FF.

Every revision answers a register access a fixed number of aclk cycles after
its handshake. The count runs from the rising edge of aclk at which the
request is taken (for a write, the later of its address and its data) to the
first rising edge at which RVALID or BVALID is high. The core serves the
access before its response is offered, so a count that the access clears
keeps every event that arrives while the response waits for RREADY or BREADY.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Access
     - aclk cycles
   * - read or write of an address outside the slice window
     - 3
   * - read or write in the slice window, except a LIST_CTRL write that
       starts an operation
     - 5
   * - LIST_CTRL write that starts operation 1 or 2
     - 6
   * - LIST_CTRL write that starts operation 3
     - 7
   * - write with wstrb other than 4'hF, answered SLVERR
     - 2

A LIST_CTRL write with operation 0, or with a bank of LANES or above, starts
no operation. The times hold while the core is out of reset. When a read and
a write are taken in the same cycle, the read is served first, and the write
is answered later than the table gives.

Slice registers
---------------

Slice register r of slice s is at 0x100 + 0x20 x s + 4 x r.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 66

   * - r
     - Name
     - Access
     - Content
   * - 0
     - LIST_CTRL
     - RW
     - A write starts the operation in [31:30] on the word at pointer [10:0]
       ({row[7:0], bank[2:0]}). A read returns the value last written.
   * - 1
     - LIST_DATA_LO
     - RW
     - word [31:0]
   * - 2
     - LIST_DATA_HI
     - RW
     - word [63:32]
   * - 3
     - CORRECTED
     - RW
     - [15:0] count of corrected words, saturating at 0xFFFF, [31:16] 0. Any
       write clears it.
   * - 4
     - UNCORRECTED
     - RW
     - [15:0] count of dropped words, saturating at 0xFFFF, [31:16] 0. Any
       write clears it.
   * - 5
     - CREDIT_ERROR
     - RW
     - [7:0] sticky credit overrun, one bit per cluster port, [31:8] 0.
       Writing 1 to a bit clears it.
   * - 6, 7
     - reserved
     - RO
     - reads 0

.. list-table::
   :header-rows: 1

   * - LIST_CTRL[31:30]
     - Operation
   * - 0
     - none
   * - 1
     - write {LIST_DATA_HI, LIST_DATA_LO} with [63:56] replaced by the check
       bits of [55:0]. LIST_DATA_HI keeps the value written to it.
   * - 2
     - write {LIST_DATA_HI, LIST_DATA_LO} as it stands
   * - 3
     - read the stored word, check bits included and uncorrected, into
       LIST_DATA_HI and LIST_DATA_LO

An operation on a pointer whose bank is LANES or above does nothing. The write
that starts an operation completes only after the operation has taken its
bank, so a read of LIST_DATA_LO after operation 3 returns the new word.
CORRECTED and UNCORRECTED count words read by the lanes only.

Slice ports
===========

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - clk
     - in
     - 1
     - core clock
   * - rst_n
     - in
     - 1
     - synchronous reset, active low, registered once at the pin
   * - rec_valid
     - in
     - 1
     - a record is on rec_data
   * - rec_data
     - in
     - 64
     - record, or a marker record of all zeros
   * - rec_credit
     - out
     - 1
     - one-cycle pulse for each record or marker that leaves the input FIFO,
       registered
   * - bar_done
     - out
     - 1
     - one-cycle pulse for each marker once the slice has drained, registered
   * - reg_valid
     - in
     - 1
     - register access requested
   * - reg_write
     - in
     - 1
     - the access is a write
   * - reg_address
     - in
     - 3
     - slice register r
   * - reg_write_data
     - in
     - 32
     - write data
   * - reg_ready
     - out
     - 1
     - one-cycle pulse that completes the access, registered
   * - reg_read_data
     - out
     - 32
     - read data, valid with reg_ready, registered
   * - clu_valid
     - out
     - 16
     - valid bits of local port p in [2p+1:2p], registered
   * - clu_data
     - out
     - 704
     - beat of local port p in [88p+87:88p], registered
   * - clu_credit
     - in
     - 8
     - credit return of local port p, in [p], registered at the pin
   * - trace_in
     - in
     - 64
     - trace bus slice
   * - trace_out
     - out
     - 64
     - trace_in delayed by two clk cycles
   * - scan_en
     - in
     - 1
     - scan shift enable
   * - scan_in
     - in
     - 2
     - scan chain inputs
   * - scan_out
     - out
     - 2
     - scan chain outputs, tied low in the RTL until the chains are stitched

Local port p of slice s is the global cluster 8s + p. Ports 0 to 3 face north
and ports 4 to 7 south.

Slice link
----------

The top sends at most one record per cycle on a link, and only with a link
credit. Each link holds eight credits after reset, and each rec_credit pulse
returns one. The slice registers rec_valid and rec_data at its pins and puts
the record in an eight-record FIFO. When a marker reaches the head of the
FIFO, the slice pops it, which returns its credit, and pulses bar_done once
every earlier record of the slice has been delivered or dropped and nothing is
left in the buckets, the lanes or the read pipeline. A record on the link is
ignored while the slice is in reset.

Register bus
------------

The top raises reg_valid with reg_write, reg_address and reg_write_data and
holds them until reg_ready pulses. reg_read_data is valid in the cycle of
reg_ready for a read and is free for a write. The top then keeps reg_valid low
for at least one cycle. Each slice serves one access at a time.

Bank arbitration
----------------

Each list bank has its own arbiter. A register operation on the bank takes it
first. With no other access in progress, the operation takes its bank in the
clk cycle that begins at the fifth rising edge of clk after the aclk edge that
takes the LIST_CTRL write. In revision a0, lanes that request the same bank are
granted in round-robin order, and a lane that is not granted requests again in
the next cycle. After a core reset the order starts at lane 0. After each grant
it starts at the lane after the one granted, in rising lane order with
wrap-around, and a cycle without a grant, one taken by a register operation
included, leaves it unchanged.

Revision b0 adds one rule. A lane that requests its bank and loses it in two
cycles running takes priority over round-robin in the cycle after them, and
keeps it while it goes on losing. A loss to a register operation counts. When
two or more lanes hold priority on one bank, round-robin order decides among
them. A grant, a cycle in which the lane does not request, and a core reset
clear the lane's loss history, and a priority grant moves the round-robin
order as any other grant does.

Arbitration sets when beats appear but never changes the order of beats for
one cluster.

Dispatch order
--------------

A slice keeps the records of each local port in a bucket of its own, and its
dispatcher hands the head records of the buckets to the fan-out lanes. A local
port is held while it is the port of a lane's current or next record, and in
the cycle after its bucket is read, while that record is on its way into a
lane. A bucket is eligible when it holds a record and its port is not held, so
one lane at a time serves a port. A lane is open when its next-record register
is empty and no record arrives for it in that cycle.

The interface leaves the choice among eligible buckets free. Revision a0 fixes
it so that it can be checked. The dispatcher reads one bucket in each cycle
in which a bucket is eligible and a lane is open, and none in any other cycle.
It reads the first eligible local port at or after the port following the one
read last, in rising port order with wrap-around. After a core reset the order
starts at local port 0, and a cycle without a read leaves it unchanged. The
lane is chosen in the cycle of the read. It is the lowest-numbered open lane
that has no current record, or else the lowest-numbered open lane. The record
reaches that lane in the cycle after the read. The lane starts it at once when
it has no current record or when the last word of its current record is
granted in that cycle, and otherwise keeps it in its next-record register.
A lane first requests the bank of a record in the cycle after the later of
the record's arrival and the grant of the last word of its current record.
Revision b0 keeps this rule.

The dispatch order sets when records start but never changes the order of
records for one cluster.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A bucket read and a bucket write of one address in one cycle
     - The read returns the old word. A record written into an empty bucket
       can be read from the next cycle on.
   * - A list write from the registers and a lane read of the same bank in
       one cycle
     - The register write takes the bank. The lane requests again in the next
       cycle, and a lane that reads the word in any later cycle gets the new
       word. A lane that read it in an earlier cycle has the old word.
       Operation 3 also takes its bank ahead of the lanes.
   * - Two lanes on one bank
     - Decided by the arbiter as in the section Bank arbitration.
   * - A credit return on clu_credit in the cycle of a grant for the same
       port
     - A clu_credit pulse in cycle t counts in cycle t+1, where it nets with
       a grant of that cycle for the same port, and a grant can use it from
       cycle t+2. Both take effect and the count is unchanged.
   * - A credit return on clu_credit in the cycle of a beat on the same
       port
     - The return counts. The beat's credit was reserved at its grant.
   * - A credit return on clu_credit in the cycle in which a dropped word
       returns its credit
     - Both count. A dropped word's credit counts in the cycle before the one
       in which its beat would have left.
   * - Credit returns that would take a count above twelve
     - The count stays at twelve and CREDIT_ERROR[p] is set.
   * - A rec_credit pulse in the cycle of a grant on the same link
     - Both take effect.
   * - Markers and records in one cycle on different producer ports
     - All are taken. A record taken in the same cycle as another port's
       marker belongs to the step.
   * - AXI4-Lite writes and reads of one register
     - Served one at a time in the order the interface takes them, so a read
       after a write returns the written value.
   * - A read and a write offered in one aclk cycle
     - The read goes first when no part of the write has been taken. A write
       whose address or data has been taken goes before any read that has
       not been taken.
   * - A write of CORRECTED or UNCORRECTED in the cycle of an increment
     - The count becomes one.
   * - A write of 1 to a CREDIT_ERROR bit in the cycle of a new overrun on
       that port
     - The bit stays set.
   * - Revision b0, a read of SPARE served in the cycle of an increment
     - The read returns the count before that cycle, and the count becomes
       one.
   * - Revision b0, aresetn after the core has served a read of SPARE and
       before the response is taken
     - The count stays cleared, and the data is lost.
   * - Revision b1, a step_skipped pulse with the count at 255
     - The flag is set, and the count stays at 255.
   * - Revision b1, a read of SPARE served in the cycle of a step_skipped
       pulse with the count at 255
     - The read returns the count 255 and the flag as it was before that
       cycle. The flag is cleared, and the count becomes one.
   * - Revision b1, a step_skipped pulse with the count at 255 in the cycle
       after a served read of SPARE
     - The count was cleared by the read, so the pulse counts it to one and
       the flag stays clear.
   * - Revision b1, aresetn alone with the flag set
     - The flag and the count stay as they are.

Resets
======

rst_n resets the core domain, which is the whole exchange except the AXI4-Lite
interface. aresetn resets the AXI4-Lite interface only. Either can be asserted
alone. A reset acts once it has passed the synchronizer. The core reset acts
at the sixth rising edge of clk, counted from the first edge that samples
rst_n low: prod_ready is low after it, and a beat can still come in the cycle
before it. The AXI4-Lite reset acts at the third rising edge of aclk, counted
in the same way. The core reset lasts at least 16 clk cycles after the
synchronized reset releases. Each reset port must be held low for at least
three cycles of its own clock. No port accepts a transfer while the logic behind
it is in reset. prod_ready is low in core reset, awready, wready and arready
are low in AXI4-Lite reset, and a slice ignores its link in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - Core reset alone
     - AXI4-Lite reset alone
   * - producer ports
     - prod_ready low. Buffered records are lost.
     - no effect
   * - step in progress
     - abandoned, with no step_done. The next step starts after the reset.
     - no effect
   * - cluster ports
     - no beats. Credit returns are ignored, and each count is twelve after
       the reset.
     - no effect
   * - core registers and counters
     - cleared to 0
     - kept
   * - list memories
     - kept
     - kept
   * - AXI4-Lite access in progress
     - completes with SLVERR, and a read returns 0. A write in progress may
       or may not have taken effect.
     - abandoned with no response. A read that the core has already served
       has had its clear-on-read effect.
   * - new AXI4-Lite accesses
     - complete with SLVERR until the core leaves reset. After it, the core
       serves no request until it has seen the request low once, so no access
       is repeated.
     - awready, wready and arready stay low until the core has finished any
       access it still serves. A new access then gets its own response.
   * - trace bus
     - runs on
     - runs on

Apart from an access abandoned by an AXI4-Lite reset, every AXI4-Lite access
gets one response and is performed at most once. A credit returned after a
core reset for a beat sent before it is a late credit, which sets CREDIT_ERROR
for its port. *Mooneye-NX integration notes*, section Resets, gives the rule
that keeps the clusters from returning one.
