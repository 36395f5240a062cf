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

![Routed top: eight slices around the spine](runs/nx_exchange_routed.png)

## Status

The slice is signed off: `signoff run signoff/nx_slice.toml` ends in
**SIGNOFF PASS**. The top is **not signed off**: its whole run ends in
SIGNOFF OPEN, with setup at SS missed by up to 8.5 ps on three producer-port
endpoints, and static IR drop, where the command draws each slice's current
at one row of nodes. Both stand in `signoff/pending`, the drop with a reason
that starts with 'tool:', and the project's own analysis of the drop stands in
for it. Flat timing and the clock report across both levels fail on hold at
three input ports, on the port-register window and on insertion delay. The
RTL is frozen at commit 71e39a5, and the slice outline of 90.99 x 181.98 um
is derived from it in the specification (Slice outline).

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, slice | 889 ps at SS with OCV, hold at FF | +86.7 ps setup, +9.4 ps hold | r06 |
| core clock, top | 889 ps at SS with OCV, hold at FF | **-8.5 ps setup** (3 endpoints), +0.07 ps hold | r07 |
| flat timing across both levels | no negative slack | +16.3 ps setup; **-9.0 ps hold** at SS and -2.4 ps at FF at three input ports | r08 |
| clock insertion | at most 400 ps at SS | 323 ps in the slice, **632 ps mean at the top** | r06, r07 |
| port-register skew | within 30 ps of the mean | 18.8 ps slice, 22.1 ps top | r06, r07 |
| ECO room | 90 ps on the bank loop and the register read path | 120.0 ps bank loop, 89.5 ps or more slice read path, 222.8 ps top read path | r05, r07 |
| sustained throughput | at least 625 per mille | 778 per mille | r06 |
| record latency | at most 16 cycles | 11 cycles | r06 |
| barrier latency | at most 22 cycles | 8 cycles | r06 |
| mutants | 26 of 30 drawn, 14 of 20 in control logic | slice 28 and 20, top 29 and 17 | r06, r07 |
| coverage | 90% of lines and branches | 99.6% of lines, 98.5% of branches | r07 |
| slice utilization | at most 46% (routed) | 45.96% | r06 |
| channels between slices | at most 12 um | 11.92 to 11.97 um | r07 |
| slice outline | twice as tall as wide | 90.99 x 181.98 um | r05 |
| SLVT share | at most 32% of cells | 0% at both levels | r06, r07 |
| static IR drop, slice share | 1% | 0.80% of 0.7 V, fed at the top's crossings | r06 |
| static IR drop, top share | 1% | 0.79% own analysis; **2.86% and 4.14%** in the command | r07 |
| DRC, LVS, routing | clean | clean at both levels | r06, r07 |
| scan chains | every flop in a chain | 2 x 1,951 a slice, 1,166, 1,167, 1,167 (clk) and 110 (aclk) at the top; shift simulation passes | r07 |
| cells | 23,000 a slice, 17,000 top (estimate) | 14,096 a slice, 10,556 top at synthesis | r06, r07 |
| ECO disturbance | 400 a slice, 200 top | not started | |

Figures come from commit 78a5f40, where `make signoff` rebuilt both levels
from a clean checkout, ran the sign-off command on each and then the own
checks (run r09), with the same figures as runs r06 to r08. The run records in
`runs/` give the reports behind them. LANES is 5, the accepted value nearest
the cell estimate (run r01), so the design holds 72 SRAM macros rather than
the 64 of the plan's LANES 4.

Open items:

- The top misses setup at SS by 8.5 ps on three producer-port ready
  registers, whose clock precedes the mean arrival that their input budget
  counts from.
- The top's clock insertion is about 590 ps at SS at the spine registers,
  against the planned 400 ps, and the port registers of all eight slices
  spread 31.5 ps at SS against 30 ps (flat clock report).
- Flat timing misses hold at three input ports by up to 9.0 ps, because the
  flat mean arrival over both levels lies 19 ps before the top's own.
- The command's IR check reads a slice's current at one row of nodes; the own
  analysis stands in for the top's share.
- Two slice-level mutants survive that no port can show (a scatter OR input
  that two banks never drive in one cycle, and a bank arbiter's tie order),
  and four at the top (a round-robin pointer, the dispatcher's cluster choice,
  a bucket fill count and the register file's armed flag without reset).
- The DRC deck runs on a sample of windows (38 of 190 in the slice, 327 of
  1,634 at the top), and the SRAM macros have no layout in the kit, so LVS
  takes them as their LEF pins.

## Building and testing

`make test` runs the checks of every landing: the sign-off command on the
lock, the design file, the testbench, its mutants and its coverage; a
four-state run of both levels in which no control output may be unknown after
reset; the slice flow through routing and views, its equivalence proof
against the RTL, its floorplan checks and the scan shift simulation with its
bad chains; the top flow through placement and its floorplan check; the
early sign-off runs of both levels; and the own target and IR checks on their
bad inputs. `.ci/run` calls its parts one by one. `make model` runs the
protocol models.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on the slice and then on the top, and then the own checks:
the checks of the channels between slices and of the SLVT share (`make targets`), the IR split with the slices' current at
their feed points (`make ir-top ir-check`), flat timing and the clock report
across both levels (`make flat-timing flat-clocks`) and the scan shift
simulation of both levels (`make scan-shift`). It runs outside CI and took 42
minutes on six threads (run r09).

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
| `flow/` | floorplan, grid, placement, clock tree, routing and view scripts by level |
| `scripts/` | GDS merge, slice feed points, and own checks: floorplan, outline, targets, IR split, flat timing, clock report |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | run table, run records and layout pictures |
| `tools/` | tool plumbing, versions and which program runs each step |
| `tests/` | scan shift and reset benches, bad inputs for the own checks (`tests/cases/`) and cases from the protocol models |
