=====================================================================
r25: revision c0's RTL: bench, own checks, mutants and equivalence
=====================================================================

Revision c0's RTL (``c0/rtl``, commit 202f815) was checked from a fresh clone
of commit ad14a6f by the landing checks (``.ci/run``, 15:15 to 15:48, on a
machine shared with the release run of run r27), and by the mutant proofs,
the further mutant draws and the equivalence bad inputs run from the working
checkout at that commit and at the commits that add the cases and proofs
named below (88f828d, 39ef130, 5cd5df7). Every c0 part of the landing
checks passed; the a0 part test-function failed its coverage item when the
kernel stopped the compiler for memory while the release run was building,
and that part was not run again here. The sign-off
command's whole runs of c0 are in runs r26 and r27.

The bench
=========

c0's bench is b1's bench (``eco/b1/tb``, with the response-time check and the
late-ready cases of run r24) and one patch that changes only the expected ID
(``c0/tb``), made into ``build/c0/src`` by ``make c0-src``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench, 12 runs (``signoff run signoff/nx_exchange_c0.toml --only
       lock,design,bench,mutants,coverage``)
     - all pass; 776 per mille sustained (window 5,795 to 7,573 ns), record
       latency 11 cycles, barrier latency 8 cycles, as b0 and b1
   * - coverage (same run)
     - 99.63% of lines, 98.60% of branches
   * - grant and dispatch checks (``make c0-grant-check``), 12 runs
     - all pass: 0 dispatch errors in each; in the workload run 2,962 grants
       with priority and 2,520 dispatch choices
   * - their bad cases: b0's three-loss and tie-order arbiters, and the four
       dispatch cases
     - each run fails on its check
   * - macro clock check (``make macro-clock-check``), 12 runs, on the
       32 bucket read ports, 32 bucket write ports and 40 list banks
     - all pass; the workload run checks 10,981 enabled edges on each bucket
       side and 94,078 on the list banks, and the runs together 4,831 list
       writes from the register port
   * - its bad cases (``make macro-clock-check-cases``)
     - each run fails on the named port's check: a write gate's enable cut,
       a read gate's enable cut, the list gate without the register request,
       a list gate always open, a gate without its latch (an AND gate), and
       every gate's test enable inverted, added in this run for the top
       draw's survivor #22; the last three leave the bench passing
   * - b1's bench cases, which c0's bench shares (``make b1-bench-cases``)
     - the late response and the repeated access fail as they must in the
       latency, spare and errors runs

Mutants
=======

.. list-table::
   :header-rows: 1

   * - Draw
     - All, control
     - Survivors and what covers them
   * - whole design at the top (c0's configuration, default draw)
     - 93.3% (28 of 30), 85.0% (17 of 20)
     - #6 (round-robin pointer after a grant) and #95 (the dispatcher's
       cluster choice): the grant and dispatch checks, as in a0, b0 and b1;
       #99 (a bucket fill kept through the core reset): proved on c0's
       sources by ``tb/equivalence/c0_proofs.sh`` (fill_six, added in this
       run); #105 (the armed flag kept through the core reset): proved on
       c0's sources (armed); #22 (a macro gate's test enable inverted, which
       leaves the gate open in every cycle): the macro clock check, case
       c0_gate_test_enable_inverted
   * - units that c0 changes, top (register file; default draw)
     - 93.3%, 85.0% (90.0% by the bench alone)
     - #8, #90, #104, #107 (the armed flag): proved (armed_request, armed,
       armed_always); #13 (the register bus's address loaded while the core
       is busy): proved (regbus_busy_address)
   * - units that c0 changes, slice (bucket sorter with its banks and
       gates, bank arbiter, list reads with their banks and gates; default
       draw)
     - 90.0%, 95.0%
     - #3 (bit 3 of the pointer less one stuck at 0): the grant check, case
       grant_b0_tie_order, which is that mutant; #8 (a list gate's enable
       stuck at 1): the macro clock check, case c0_list_gate_always_open,
       which is that mutant; #27 (a list read's tag gate open in every
       cycle): proved (tag_open); #109 (the bucket read bank loaded in every
       cycle): proved (read_bank)
   * - units, slice, seed 1
     - 80.0% (24 of 30), 90.0%: fails the 85% bar of a draw
     - #0 (loss history, lane 2 held as lost twice), #6 (the search takes
       the last request found), #108 (the pointer moves without a grant):
       the grant check, cases grant_c0_lost_twice_stuck, grant_c0_any_grant
       and grant_c0_pointer_always, added in this run; #2 (record bit 63
       taken as 1 in a lane): proved (lane); #7 (a write gate's clock
       inverted): the macro clock check, case c0_gate_clock_inverted, added
       in this run; #10 (a bucket bank's macro read enable held at 1 behind
       its gated read clock): proved against b1's bank by the equivalence
       checker (``make c0-rtl-eq-mutants``, added in this run); #104 (a
       bucket fill counted in the reset): proved (fill); #29 (lane 4's
       scan_en inverted, which opens the lane's clock gates in every cycle):
       **not killed and not proved**, see below
   * - units, slice, seed 2
     - 90.0%, 90.0%
     - #4 ('grant == 0' stuck at 0 in a step of the search): proved for the
       last step (search_last, added in this run), the only step whose
       fault leaves the bench passing (each of the ten steps was tried once
       in the grant check's case runner: steps 0 to 8 fail the bench);
       #7 (a list read's read gate opened by its test enable): proved
       (read_gate_test); #26 (bit 1 of the pointer after a grant held at 0):
       the grant check, case grant_c0_pointer_bit1_low, added in this run;
       #90 (a list bank selected in every cycle): proved (select_always);
       #102 (a bucket tail moved in the reset): proved (tail)
   * - units, top, seed 1
     - 93.3%, 90.0%
     - #15 (slice 3's answer always in the read data): proved
       (regbus_answer); #21 (the armed flag stuck at 1): proved
       (armed_stuck); #90 (the register bus's address loaded in every
       cycle): proved (regbus_address); #102 (the armed flag's reset value
       0): proved (armed_zero)
   * - units, top, seed 2
     - 93.3%, 100.0%
     - #0 (reg_write set to 1 whenever it is not loaded): proved
       (regbus_write); #20 (the armed flag's reset value 0): proved
       (armed_zero)

Each new case was run once with ``make grant-check-cases`` or ``make
macro-clock-check-cases`` on c0's tree and failed on its check, the three
round-robin cases and the loss-history case with the bench passing, so only
the grant check sees them; the clock-inverted copy inverts every gate's
clock and fails the bench as well.

Lane 4's scan_en inverted (slice seed 1 #29) was applied to a copy of c0's
RTL and run through the bench's workload, stall and credits runs: all three
end in BENCH PASS. With the lane's gates open, the next-record register
loads the bucket's read word in every cycle, not only on a load, so the
mutant differs only where a lane holds a next record while the read word
changes before the lane takes it. No run was found that does so, and the
bench is locked, so no run was added; the mutant stays a listed survivor.

The proofs of c0 (``sh tb/equivalence/c0_proofs.sh``, part of ``make
mutant-proofs``) ran from 15:50. The first sixteen ended as each must
(armed, armed_request, armed_always, armed_stuck and armed_zero PASS, the
acknowledge bad input FAIL; the four register-bus proofs PASS, their two bad
inputs FAIL, regbus_slice PASS and regbus_second FAIL; read_bank PASS and
read_bank_stale FAIL). The bucket fill proof then reached its one-hour
time-out at 17:13 with the machine's load near 40, which the script counts
as no verdict and stops on. The remaining proofs of the same script were run
again at 17:19 in four parts side by side, each part the script's functions
and its own lines, with a two-hour time-out: fill, fill_six, tail, lane,
tag_open, read_gate_test and select_always PASS, and the bad inputs
fill_kept, tail_kept, lane_port and read_gate_lane FAIL, each in under ten
minutes. The round-robin proof added later (search_last PASS, its bad input
search_fifth FAIL) was run the same way. The whole script was not run again
in one piece. ``make c0-rtl-eq-mutants`` proved the bank with its read
enable held at 1 equal to b1's bank (EQUIVALENT, 17:29 to 17:47).

Equivalence
===========

``make c0-rtl-eq`` proves c0's RTL equal to b1's by the equivalence checker,
through the netlist that synthesis builds from c0's RTL, at three levels: the
slice with the macro models, a bucket bank with its model on its own, and the
top with the slice as a black box. The one edit to the reference is b1's ID
revision set to 2 (``c0/equivalence/reference_revision.patch``). The
gated macro clocks are taken this way: synthesis builds the netlist's macro
models from registers (``tools/c0_rtl_eq.tcl``, up to 16,384 bits, a list
bank's size), so that each word of a bank is a register clocked through its
port's clock gate (the kit's ICG cell, with scan_en held at 0), while the
reference's word is written on clk with the port's enable; the registers keep
their names, and the proof compares the outputs and the paired registers in
every cycle. A bank port whose gate did not open when b1's bank acts would
differ there. The bank proof does the same
for one bucket bank on its own. The verdicts of the release run are in run
r27.

The release run of run r27 proved all six: the slice, bank and top netlists
from c0's RTL EQUIVALENT to b1's RTL and to c0's own.

Bad inputs (``make c0-rtl-eq-cases``, 15:51 to 17:43), each applied to the
c0 copy behind the netlist (candidate) and to c0's own reference (own) in
turn:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Level
     - Verdicts
   * - ``c0_eq_revision_1``: ID's revision left at 1
     - top
     - NOT-EQUIVALENT (exit 1), both sides
   * - ``c0_eq_write_gate_read_enable``: a bucket write gate enabled by the
       read enable
     - bank
     - NOT-EQUIVALENT (exit 1), both sides
   * - ``c0_eq_list_gate_walking_only``: a list gate without the register
       port's request
     - slice
     - INCONCLUSIVE (exit 2), both sides, after the one-hour budget

The slice case passes its own rule, which accepts exit 1 or 2 there, since
the macro models' contents power up free on both sides; it is not a proof of
a difference. The macro clock check catches that fault (case
c0_list_gate_no_register), and the bank proof shows a gate fault as a
difference.

Not run
=======

- No gate-level simulation of c0 beyond what the sign-off command's gatesim
  check runs (run r26).
- The macro clock check runs on the RTL with the kit's clock-gate cell model,
  not on the routed netlist.
