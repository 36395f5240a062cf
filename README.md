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

Revision a0 is the frozen design. Revision b0 adds two ECOs, done as scripts
on the routed a0 databases: a bank arbiter that gives a lane priority after
two lost cycles (slice), and a skipped-step count at the SPARE register (top).

![Routed top: eight slices around the spine](runs/nx_exchange_routed.png)

## Status

Both revisions of the slice are signed off: `signoff run` ends in **SIGNOFF PASS** for `signoff/nx_slice.toml` (a0) and `signoff/nx_slice_b0.toml` (b0). Both revisions of the top end in **SIGNOFF OPEN**, with every check passed but the static drop, where the command draws each slice's current at one row of nodes; the row in `signoff/pending` starts with 'tool:' and the project's own analysis (`make ir-top ir-check`, 0.87% of 0.63 V) stands in for it. Flat timing across both levels meets setup and hold in both modes, and the port registers of both levels lie within the 30 ps window at SS and FF; the mean clock insertion of 433 ps at SS misses the 400 ps planned and is listed. Release 1.0 is described below.

| Target | Specification | a0 measured | b0 measured | Runs |
|---|---|---|---|---|
| core clock, slice | 889 ps at SS with OCV, hold at FF | +81.4 ps setup, +10.2 ps hold | +18.7 ps setup, +10.2 ps hold | r12, r13, r14 |
| core clock, top | 889 ps at SS with OCV, hold at FF | +10.9 ps setup, +6.2 ps hold | +10.0 ps setup, +6.2 ps hold | r12, r13, r14 |
| flat timing across both levels | no negative slack | +20.7 ps setup, +6.2 ps hold | +18.6 ps setup, +6.2 ps hold | r12, r13, r14 |
| port registers of both levels | within 30 ps of one mean (aim 15) | 21.5 ps at SS, 18.2 ps at FF | 21.4 ps at SS, 18.2 ps at FF | r12, r13, r14 |
| clock insertion | at most 400 ps at SS | **433.4 ps** mean at the port registers | a0's trees | r11, r12 |
| ECO room | 90 ps on the bank loop and the register read path | 113.0 ps bank loop, 90.9 ps slice read path, 151.7 ps top read path | 14.1 ps bank loop, 35.3 ps top read path after the ECOs | r12, r13, r14 |
| ECO disturbance | cells added and moved: 400 a slice, 200 top | n/a | slice 335 (213 added, 122 moved, 753 resized, 0 removed), top 65 (65 added, none moved, resized or removed) | r13, r14 |
| sustained throughput | at least 625 per mille | 778 per mille | 776 per mille | r12, r13, r14 |
| record latency | at most 16 cycles | 11 cycles | 11 cycles | r12, r13, r14 |
| barrier latency | at most 22 cycles | 8 cycles | 8 cycles | r12, r13, r14 |
| mutants | 26 of 30 drawn, 14 of 20 in control logic | slice 28 and 20, top 29 and 17 | slice 28 and 20, top 29 and 17 | r12, r13, r14 |
| coverage | 90% of lines and branches | 99.6% of lines, 98.5% of branches | 99.6% of lines, 98.6% of branches | r12, r13, r14 |
| slice utilization | at most 46% (routed) | 45.57% | 45.79% | r12, r13, r14 |
| channels between slices | at most 12 um | 11.92 to 11.97 um | as a0 | r12 |
| SLVT share | at most 32% of cells | 2.31% slice, 0.69% top (clock trees only) | as a0 | r12 |
| static IR drop, slice share | 1% | 0.58% of 0.7 V, fed at the top's crossings | 0.58% of 0.7 V | r12, r13, r14 |
| static IR drop, top share | 1% | 0.87% of 0.63 V own analysis; **3.51% and 3.52%** in the command | **3.52% and 3.53%** in the command, as a0 | r12, r13, r14 |
| DRC, LVS, routing | clean | clean at both levels; DRC windows of the whole run and further seeds: 112 of 190 slice windows (nine draws), 888 of 1,634 top windows (five draws), no judged marker | clean at both levels (one draw each) | r12, r13, r14, r16 |
| scan chains | every flop in a chain | 2 x 1,951 a slice; 1,166, 1,167, 1,167 (clk) and 110 (aclk) at the top; shift simulation passes | 1,951 and 1,961 a slice; 1,166, 1,167, 1,175 and 110 at the top; shift simulation passes | r12, r13, r14 |
| equivalence | netlist equal to its RTL | routed slice and top against a0 RTL | ECO netlists against the b0 RTL, both programs | r12, r13, r14 |
| cells | 23,000 a slice, 17,000 top (estimate) | 14,096 a slice, 10,724 top at synthesis; 17,289 and 26,479 placed | 14,296 a slice, 10,459 top at synthesis; 17,502 and 26,544 placed | r12, r13, r14 |

Figures come from the whole sign-off runs r12 (a0, flow of commit 0976abe) and r14 (b0, ECO scripts of commit 733ff6d), and from the release run r13, where `make signoff` rebuilt everything from a clean checkout and repeated every a0 figure and every b0 figure within the record check's 2%. Run r15 rebuilt both revisions from the files of commit 0869841 (design and flow as in 733ff6d) under sign-off command 1.6d and ran each level's sign-off whole: the same verdicts, every record check within 2%, and the same flat timing and clock figures. The run records in `runs/` give the reports behind them. LANES is 5, the accepted value nearest the cell estimate (run r01), so the design holds 72 SRAM macros rather than the 64 of the plan's LANES 4.

Open items:

- The sign-off command's static drop at the top (3.51% and 3.52% in a0, 3.52% and 3.53% in b0) stands in `signoff/pending` with a reason that starts with 'tool:'; the evidence is in run r10, and sign-off command 1.6d reads the same figures (run r15).
- The mean clock insertion at the port registers is 433.4 ps at SS (a0, 433.7 in b0) against the 400 ps planned (`signoff/pending`, row clock_insertion). Three designed changes took it from 613 ps (run r11); the slices' trunk and their own trees set it.
- The port-register window is 21.5 ps at SS and 18.2 ps at FF, inside the 30 ps bound but above the 15 ps aim.
- The DRC deck runs on a sample of windows. On a0, the whole run and further seeds (`--only drc --seed N`, counted by `scripts/drc_union.py`) covered 112 of the slice's 190 windows in nine draws and 888 of the top's 1,634 in five, all clean (run r16); the other windows have not been checked by the deck, and the b0 levels only in their whole runs' draws. The SRAM macros have no layout in the kit, so LVS takes them as their LEF pins.
- ECO 1 spends more than the 90 ps kept for it: the bank arbitration loop has 14.1 ps left in b0 (113.0 ps in a0). ECO 2 leaves 35.3 ps on the top's register read path.

The mutants that the sign-off draws keep (two in the a0 slice, one in the b0 slice, four at the top) are each killed or proved by a check of the project's own, which the command's bench cannot bind and the command does not read: the bank arbiter's tie order and pointer reset (slice #9, b0 slice #8 and top #6) and the dispatcher's cluster choice (top #95, against the dispatch order that the interface document now fixes), killed by the grant and dispatch checks of `make grant-check`; a bucket fill count and the register file's armed flag kept through the core reset (top #99 and #105) and the scatter's gathered word (slice #0, with scan_en low), proved equal to the design at the ports by `make mutant-proofs` (run r15).

## Release 1.0

Release 1.0 holds both revisions of both levels. Its design, flow, ECO and
build files are those of commit 733ff6d; the later commits add run records, one reworded comment,
the recorded figures of revision b0 and documents only. Run r13 rebuilt it
from a clean checkout with `make signoff SIGNOFF_FLAGS=--release`, which
applies the release bars to every sign-off run:

| Level and revision | Release verdict | What it reports |
|---|---|---|
| nx_slice a0 | SIGNOFF PASS, 29 checks | record within 2% of r12 |
| nx_exchange a0 | SIGNOFF FAIL, 29 checks passed, ir failed | the drop row only; record within 2% of r12 |
| nx_slice b0 | SIGNOFF PASS, 30 checks | frozen, goals and record within 2% of r14 |
| nx_exchange b0 | SIGNOFF FAIL, 30 checks passed, ir failed | the drop row only; frozen, goals and record within 2% of r14 |

Under the release bars an open item fails, so both tops fail on the drop row
that `signoff/pending` lists for the command's one-row model; every other
check of both tops passes. The hand-off views of both revisions are built by
`make handoff REV=a0` and `REV=b0` into `build/handoff/`.

## Building and testing

`make test` runs the checks of every landing: the sign-off command on the
lock, the design file, the testbench, its mutants and its coverage, for both
revisions; the bank grant and dispatch checks of both revisions with their bad cases; a
four-state run of both levels in which no control output may be unknown after
reset; the slice flow through placement, its equivalence proof against the
RTL, its floorplan checks and the scan shift simulation with its bad chains;
the top flow through placement and its floorplan check; the early sign-off
runs of both levels; and the own target and IR checks on their bad inputs.
`.ci/run` calls its parts one by one. `make model` runs the protocol models,
and `make mutant-proofs` the equivalence proofs of the mutants that no port can
show.

`make signoff` rebuilds both levels of revision a0 from a clean checkout to
GDS, runs the sign-off command on the slice and then on the top, and then the
own checks: the channels between slices and the SLVT share (`make targets`),
the IR split with the slices' current at their feed points (`make ir-top
ir-check`), flat timing and the clock report across both levels (`make
flat-timing flat-clocks`) and the scan shift simulation (`make scan-shift`).
It then applies the ECO scripts of revision b0 to the routed a0 databases
(`make b0-slice b0-top`), signs off both b0 levels, repeats flat timing, the
clock report and the scan shift on b0, proves each ECO netlist equal to the b0
RTL (`make eq-b0`), and builds the hand-off views of both revisions (`make
handoff REV=a0`, `REV=b0`). It runs outside CI.

The project needs the installed sign-off command `signoff`, the synthesis,
layout, simulation and equivalence programs named in `tools/README.rst`,
OpenROAD for pictures and checks, Verilator, SymbiYosys for the mutant proofs,
Python 3.11 and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`).
The protocol models need rumur (Debian package). Only `SIGNOFF PASS` from
`signoff` counts as signed off.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, review table, protocol models |
| `rtl/` | SystemVerilog of revision a0: the slice (`rtl/slice`), the top (`rtl/top`), wrappers (`rtl/common`) and own macro models (`rtl/macros`) |
| `eco/` | revision b0: RTL and bench patches (`eco/rtl`, `eco/tb`) and the ECO scripts of both levels |
| `tb/` | self-checking top-level testbench, reference model, grant check and mutant proofs |
| `model/` | Murphi models of the messages and of the slice pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, placement, clock tree, routing and view scripts by level |
| `scripts/` | GDS merge, slice feed points, hand-off views and own checks: floorplan, outline, targets, IR split, flat timing, clock report |
| `signoff/` | sign-off configurations of both revisions, locked limits and the pending list |
| `runs/` | run table, run records and layout pictures |
| `tools/` | tool plumbing, versions and which program runs each step |
| `tests/` | scan shift and reset benches, bad inputs for the own checks (`tests/cases/`) and cases from the protocol models |
