=====================================================================
r24: revision b1's bench, register response times and late readies
=====================================================================

Two kinds of survivor of the register-file draws on revision b1 (run r18)
had neither a check nor a proof: the acknowledge that falls a cycle early
(seed 1 #99) and the armed flag inverted (default #95, seed 1 #104, seed 2
#18). The bench already holds twelve runs, so the new cases went into the
spare run and the errors run, and the new check into the bench's access
tasks, all in ``eco/b1/tb/b1_bench.patch``. The RTL was not changed.

Cause
=====

The AXI4-Lite side samples the core's acknowledge on rising edges of aclk.
In the design, the acknowledge of a top register and of a plain slice
register rises in a clk cycle that ends on an aclk edge, so #99's one-cycle
pulse is always seen for them. Only a LIST_CTRL write that starts operation
1 or 2 answers in the other phase. There #99's pulse is missed and the core,
still armed, serves the write a second time, which moves the response from
6 to 9 aclk cycles after the handshake. A read of SPARE or a write of
CORRECTED is never served twice by #99, so events placed around them cannot
show it. With the new response-time check switched off in a copy of the
bench, #99 passes all twelve runs, the two new late-ready cases included.

The armed-flag mutants start every access one clk cycle later. A top
register then answers after 4 cycles instead of 3 and a plain slice register
after 6 instead of 5, while the LIST_CTRL operation writes keep their times.

Response times
==============

The bench runs of each revision on its own sources (a0 with ``tb/``, b0 and
b1 with their patched trees), with a monitor added to a copy of the bench,
gave these counts of aclk cycles from the handshake of the request to the
first edge with RVALID or BVALID high. They are the same in all three
revisions and went into *Mooneye-NX interface*, section Top registers.

.. list-table::
   :header-rows: 1

   * - Access
     - Cycles
     - a0
     - b0
     - b1
   * - address outside the slice window
     - 3
     - 50
     - 82
     - 124
   * - slice window, no list operation started
     - 5
     - 2,393
     - 2,382
     - 2,574
   * - LIST_CTRL write, operation 1 or 2
     - 6
     - 4,847
     - 4,831
     - 4,831
   * - LIST_CTRL write, operation 3
     - 7
     - 10
     - 62
     - 62
   * - SLVERR, refused at the start (partial strobes, core in reset)
     - 2
     - 41
     - 26
     - 32
   * - SLVERR, core reset during the access
     - 4
     - 2
     - 1
     - 1

No access answered OKAY at any other time. The document gives the SLVERR
time only for partial strobes and leaves the time free while the core is in
reset. No run takes a read and a write in one cycle, so that case was not
measured.

Changes to the bench
====================

- Every access made through the bench's read and write tasks is checked
  against the table, in every run. The driver's default timing is unchanged.
  The workload run's log is equal line for line to that of r18, apart from
  the source line that ends the run.
- The spare run adds 16 reads of SPARE among 16 back-to-back skipped steps,
  with RREADY held low for 1 to 8 cycles and the markers one clk cycle later
  each trial. The two reads must return every skip once. Those counted at
  the port before the handshake must be in the first read, and those after
  the response is offered must be in the second.
- The errors run adds, in every slice, a write of CORRECTED with BREADY held
  low for 16 to 30 cycles, and a record of 8 corrected words sent once the
  response is offered. All 8 words were delivered before the write completed
  in each slice, and CORRECTED must then read 8.

Bad inputs
==========

Each patch was applied with ``patch -p1 --fuzz=0`` to a copy of the b1 tree
(``rtl`` and ``tb`` of ``build/b1/src``) and the runs named were simulated
from the bench's file list.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Runs
     - Result
   * - ``tests/cases/b1_response_late.patch``, the armed flag kept inverted
       as in the armed-flag mutants
     - spare, errors, latency
     - BENCH FAIL in each, 41 errors (the run stops at 40): ``read of 000
       answered 4 aclk cycles after its handshake, expected 3`` and ``write
       of 104 answered 6 aclk cycles after its handshake, expected 5``
   * - ``tests/cases/b1_access_repeated.patch``, an AXI4-Lite side that
       requests an access again while its response waits, dropping the
       repeat's answer
     - spare, errors
     - BENCH FAIL in each, 16 errors. Spare: all 16 trials, for example ``a
       read of SPARE taken 1 aclk cycles late returned 10, then 5, of 16
       skipped steps, 10 before its handshake and 11 before its response``.
       Errors: ``CORRECTED of slice 0 reads 0 after a write taken 16 aclk
       cycles late, expected 8`` in each slice, then the closing counter
       checks

In the spare run the repeating side fails only the new trials, and in both
runs no response-time error appears, because the repeat starts after the
response is offered.

Results
=======

.. list-table::
   :header-rows: 1

   * - Check
     - Before (bench of r18)
     - After
   * - spare run
     - 17,229 cycles
     - 18,685 cycles
   * - errors run
     - 43,475 cycles
     - 44,035 cycles
   * - other ten runs
     - 
     - same cycle counts; workload 776 per mille, record latency 11,
       barrier latency 8
   * - coverage
     - 99.6% of lines, 98.6% of branches
     - 99.633% (543 of 545), 98.598% (211 of 214)
   * - mutants, whole design
     - 29 of 30 (1 proved equivalent), 17 of 20; survivors 6, 95, 99, 105
     - unchanged
   * - register file, default draw
     - 28 of 30 (1 proved equivalent), 16 of 20; survivors 7, 12, 90, 95,
       104, 107
     - 28 of 30 (1 proved equivalent), 17 of 20; survivors 7, 12, 90, 104,
       107
   * - register file, seed 1
     - 28 of 30, 16 of 20; survivors 15, 22, 90, 99, 102, 104
     - 28 of 30, 18 of 20; survivors 15, 22, 90, 102
   * - register file, seed 2
     - 27 of 30, 20 of 20; survivors 0, 18, 20
     - 28 of 30, 20 of 20; survivors 0, 20

Seed 1 #99 is now caught in the latency run (``write of 100 answered 9 aclk
cycles after its handshake, expected 6``), and the armed flag inverted in
all three draws (default #95, seed 1 #104, seed 2 #18; ``read of 000
answered 4 aclk cycles after its handshake, expected 3``). The survivors
left are those that ``make mutant-proofs`` proves equal to the design at the
ports (runs r18 and r21), each the same edit as in r18.

Commands, each into its own folder::

  signoff run signoff/nx_exchange_b1.toml --only lock,design,bench,coverage --out build/a_b1/function
  signoff run signoff/nx_exchange_b1.toml --only mutants --out build/a_b1/mutants
  signoff run signoff/nx_exchange_b1_registers.toml --only mutants --out build/a_b1/reg_default
  signoff run signoff/nx_exchange_b1_registers.toml --only mutants --seed 1 --out build/a_b1/reg_seed1
  signoff run signoff/nx_exchange_b1_registers.toml --only mutants --seed 2 --out build/a_b1/reg_seed2
  signoff run signoff/nx_exchange.toml --only design,bench --out build/a_b1/a0_bench
  signoff run signoff/nx_exchange_b0.toml --only design,bench --out build/a_b1/b0_bench
  signoff run signoff/nx_exchange_b1.toml --only gatesim --out build/a_b1/gatesim

Each ended in SIGNOFF PARTIAL with every check run passed. The gate-level
runs of the new bench on the b1 netlists passed 24 of 24 items. The benches of a0
and b0, which do not change, pass (778 and 776 per mille). The twelve b1 runs
took 11.0 s of simulation in the function run. ``make b1-src`` applies the
new patch with ``--fuzz=0``, and the c0 bench patch still applies to the
tree it makes.

Whole sign-off
==============

With the new bench in place, ``signoff run signoff/nx_exchange_b1.toml
--record`` (commit b5c88d4, b1 layout of run r18 unchanged) ended in SIGNOFF
OPEN, with 29 checks passed and only the drop row that ``signoff/pending``
lists for every top ('tool:'). The bench, gate-level runs (24 of 24),
coverage and mutants passed, and the 20 recorded figures equal those of run
r18, so ``runs/signoff.csv`` is unchanged::

  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  OPEN  ir           0 of 2 items passed
  figures: bench_sustained_permille=776 bench_record_latency_cycles=11
  bench_barrier_latency_cycles=8 power_mw=565.79 setup_slack_ns=0.010095
  hold_slack_ns=0.006208 eco_disturbance=0 eco_nets_rerouted=28
  SIGNOFF OPEN nx_exchange_b1 (not signed off): 29 passed; open: ir

The bad inputs are run by ``make b1-bench-cases``, which passes only when
each case ends in BENCH FAIL with its expected error.

Not checked
===========

- The response times rest on simulation of the three revisions' own runs
  (7,343, 7,384 and 7,624 accesses), not on a proof. Accesses that meet a
  core reset were not characterised, and a read and a write taken in one
  cycle were not run.
- Events between the handshake and the offer of a response have no exact
  expected value at the ports, because the cycle in which the core serves an
  access is not stated. The SPARE trials only require each skip to be
  counted once there, and the CORRECTED case places its words after the
  offer.
- The late-ready cases cover SPARE and CORRECTED. UNCORRECTED and
  CREDIT_ERROR have no such case.
- The bad inputs were simulated in the simulator, not in the
  sign-off command's build of the bench.
- The a0 and b0 benches were run with the design and bench checks only,
  not in whole sign-off runs.
