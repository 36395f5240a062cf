=============================
r01: first synthesis by LANES
=============================

The slice was synthesized flat at LANES 3, 4 and 5 from the RTL of commit
6c2caab, with only LANES changed in the package. The runs mapped to the RVT
and LVT cells of the SS corner, with the list and bucket macros as black boxes
from their Liberty views, against an 889 ps clock with fixed port delays. No
scan flops, register-keeping policy or layout were applied, so the counts are
the logic before test insertion.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Cell area (um2)
     - Estimated slack (ps)
     - Sustained (per mille)
   * - 3
     - 9,577
     - 3,105
     - 4,621
     - 4
     - 873
   * - 4
     - 11,932
     - 3,471
     - 5,549
     - 5
     - 838
   * - 5
     - 13,602
     - 3,897
     - 6,531
     - 1
     - 775

The sustained figures come from a slice-level throughput run with entry counts
uniform from 1 to 32 and credits returned four cycles after each beat. They
are not the top-level bench figure.

At LANES 4 the cells split by unit as follows (hierarchy kept, 13,900 cells):
list read and first SEC-DED stage 2,530, scatter crossbar 2,176, lanes 1,753,
cluster ports 1,464, SEC-DED correction 1,420, record FIFO 1,237, registers
1,187, bucket sorter 1,019, credit counters 337, trace pipeline 256,
dispatcher 178 and bank arbiter 166.

At LANES 5, synthesized with registers kept by name (commit 7659478), the
slice has 14,149 cells flat. With the hierarchy kept for counting (14,472
cells) they split as: list read 2,802, fan-out lanes 2,380, SEC-DED
correction 1,772, scatter crossbar 1,494, cluster ports 1,464, registers
1,204, record FIFO 1,091, bucket sorter 1,051, credit counters 348, bank
arbiter 306, trace pipeline 256 and dispatcher 187.

Decision
========

The plan estimates 23,000 cells per slice. No accepted value of LANES reaches
it: LANES 5 comes nearest, at 13,602 cells, 41% below the estimate. LANES was
set to 5 (commit 0d93c94). The function was neither padded nor cut to move the
count. The top, synthesized at the same time with the slice as a black box,
has 11,726 cells against an estimate of 17,000, 31% below.
