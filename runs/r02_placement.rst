===================================
r02: first placement of both levels
===================================

Both levels were synthesized, floorplanned, given their grids, scan-swapped,
stitched and placed with timing-driven repair at LANES 5, the slice at commit
7659478 and the top at commit e9f0c63, with 5 ps of clock-port skew added to the
paths between clk and aclk.
The top used the slice's abstract and its SS timing view written from the
placed slice, so its clock latency inside the slice is zero. Clocks are ideal.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - nx_slice
     - nx_exchange
   * - cells at synthesis
     - 14,149 (3,902 registers)
     - 10,477 with the slices as black boxes
   * - placed cells, without taps
     - 15,408
     - 20,756, of them about 7,500 port buffers
   * - taps and end caps
     - 3,418
     - 12,559
   * - outline (um)
     - 88.02 x 176.04
     - 821.81 x 182.52
   * - utilization
     - 47.3%
     - 12.4% of the area the slices leave free
   * - setup WNS / TNS at SS (ps)
     - +79.3 / 0
     - +80.3 / 0
   * - bank arbitration loop slack (ps)
     - 134.5
     - n/a
   * - register read path slack (ps)
     - 79.3 (to the port)
     - 93.6
   * - SLVT share
     - 0%
     - 0%
   * - scan chains
     - 2 of 1,951 flops
     - not stitched yet
   * - clock gates
     - 41
     - 40

The slice's worst path is the registered reg_read_data output to its port
budget (612 ps outside, so 250 ps inside), with 79.3 ps to spare. The place
stage also reports it as the register read path, because the script counts
every path into or out of the slice registers. The register read path that
revision b0 lengthens lies at the top, from the request address to the
register file's response register, and keeps 93.6 ps, just above the 90 ps
of ECO room.

Scan outputs at the top
=======================

The first top placement missed by 12.5 ps (TNS -20.1 ps), all on scan_out.
Each outer slice's chain ended near the middle of its spine edge and its
output ran about 410 um to the spine's south edge behind a small driver,
against the 445 ps port budget. The scan pins were moved to the south end of
the slice's spine edge, each chain now covers one half of the slice and
returns to them, and each scan output got a fixed BUFx12f driver. The scan
paths then met with about 80 ps to spare.

Not run
=======

Clock trees, hold repair, routing, extraction and every sign-off check after
placement. Both levels' early sign-off runs (constraints and taps) passed.
