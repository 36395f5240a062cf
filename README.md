# Mooneye-NX net exchange

Mooneye-NX is the event-driven net exchange of an emulation compute chip. Each
step, the logic-processor clusters of one die half send 64-bit records for the
nets whose values changed; the exchange routes each record to the slice that
serves its destination cluster, walks the record's SEC-DED protected fan-out
list there, and delivers the value with up to two list entries a beat on the
cluster's credit-based port. A step barrier reports when every record of the
step has been delivered, at once when the step carried none. The design is
implemented in ASAP7 at 1.125 GHz (889 ps) on two levels: the top
`nx_exchange` (producer ports, 8x8 crossbar and allocator, barrier, AXI4-Lite
registers) and eight copies of the hardened partition `nx_slice` (LANES = 5
fan-out lanes, four bucket banks and five list banks each).

![Placed top: eight slices around the spine](runs/nx_exchange_placed.png)

## Status

The design is **not signed off**. This is the trial netlist: specification,
protocol models, RTL, testbench, constraints, synthesis, floorplan, power grid
and placement of both levels. Clock trees, routing, GDS and whole sign-off
runs come next. Open items are listed in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock | 889 ps at SS with OCV | slice +112.3 ps, top +58.0 ps placed WNS (ideal clocks) | r02 |
| ECO room | 90 ps on the bank loop and the register read path | 126.0 ps (slice loop), 165.6 ps (top read path) | r02 |
| sustained throughput | at least 625 per mille | 778 per mille | bench workload |
| record latency | at most 16 cycles | 11 cycles | bench latency |
| barrier latency | at most 22 cycles | 8 cycles | bench latency |
| mutants | 26 of 30 drawn, 14 of 20 in control logic | 29 of 30 drawn, 17 of 20 in control logic | CI |
| coverage | 90% of lines and branches | 99.6% of lines, 98.5% of branches | CI |
| slice utilization | 46% (routed) | 47.3% placed | r02 |
| channels between slices | at most 12 um | 11.95 um | r02 |
| slice outline | twice as tall as wide | 88.02 x 176.04 um | r02 |
| SLVT share | at most 32% of cells | 0% at both levels | r02 |
| cells | 23,000 a slice, 17,000 top (estimate) | 14,105 a slice, 10,449 top at synthesis | r01, r02 |
| static IR drop | 1% slice + 1% top | not run | |
| hold, routing, DRC, LVS | clean | not run | |
| ECO disturbance | 400 a slice, 200 top | not started | |

Figures come from commit 71e39a5, the bench's from the sign-off command's
bench check and the rest from the flow that `make test` runs. The run records
in `runs/` give the reports behind them. LANES is 5, the accepted value
nearest the cell estimate (run r01), so the design holds 72 SRAM macros
rather than the 64 of the plan's LANES 4.

## Building and testing

`make test` runs the checks of every landing: the sign-off command on the
lock, the design file, the testbench, its mutants and its coverage; a
four-state run of both levels in which no control output may be unknown after
reset; the slice flow through placement,
its equivalence proof against the RTL and its floorplan checks; the top flow
through placement and its floorplan check; and the early sign-off runs of
both levels. `.ci/run` calls it. `make model` runs the protocol models.

The project needs the installed sign-off command `signoff`, the synthesis,
layout, simulation and equivalence programs named in `tools/README.rst`,
OpenROAD for pictures and checks, Verilator, Python 3.11 and the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`). The protocol models need
rumur (Debian package). Only `SIGNOFF PASS` from `signoff` counts as signed
off.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, review table, protocol models |
| `rtl/` | SystemVerilog of the slice (`rtl/slice`), the top (`rtl/top`), wrappers (`rtl/common`) and own macro models (`rtl/macros`) |
| `tb/` | self-checking top-level testbench and reference model |
| `model/` | Murphi models of the messages and of the slice pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, placement and view scripts by level |
| `scripts/` | own checks of floorplan and outline |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | run table, run records and layout pictures |
| `tools/` | tool plumbing, versions and which program runs each step |
| `tests/cases/` | bad inputs for the own checks and cases from the protocol models |
