=====================================================================
r29: c0's STATUS from one cycle, and c0's top laid out again
=====================================================================

STATUS returned states that the step never was in. Its bits [7:0] are the
producer ports' marker flags, set at the end of the handshake cycle and
cleared one cycle after step_done. Its bit [8] was the barrier's record_seen,
set one cycle after the ports flag a record and cleared at the edge that
raises step_done. Revision c0's register file now takes [8] as record_seen or
any port's registered record_accepted, and clears [7:0] in the cycle of
step_done (commit ed4c4bc). a0, b0 and b1 are frozen and keep the fault.
The other registers were read for the same fault: SPARE's count and flag move
on the same step_skipped pulse, and each slice register is one counter or
word, so none joins state of two stages.

The runs below were made in this session on a new machine with an empty
build folder, from the working checkout at the commits named.

The STATUS bench
================

``tb/nx_status_check.sv`` drives nx_exchange at its ports. Each STATUS read
is issued at a fixed aclk edge, and the event moves by one clk cycle a trial.
Case 1 is a record on port 3 and a marker on port 2 in one cycle, the first
handshakes of a step. Case 2 is step_done of a step with one record. Each case
has 27 trials. An offset from -8 to +8 cycles counts as covered once it has
been reached from each of the seven cycles between the read's handshake and
its response, and a missing offset fails the run. Each value must be a state
that the step was in during those cycles, by a model built from the port
handshakes and step_done.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - a0 (``make status-check-a0``, the bad input)
     - fails as it must: one wrong read in each case, 0x004 where 0x000 or
       0x104 are the states (case 1) and 0x0FF where 0x1FF, 0x3FF or 0x000
       are (case 2); 17 of 17 offsets covered in each
   * - c0 before its change (the register file and nx_exchange of commit
       ed4c4bc's parent in a copy of c0/rtl)
     - fails the same way
   * - c0 (``make c0-status-check``)
     - STATUS CHECK PASS: 56 reads, 17 of 17 offsets in each case

Each run takes about a second. The bench reads 0x104 from the cycle after
case 1's handshake and 0x000 in the cycle of step_done. Its model accepts
any state of the seven cycles in which a read can be served, so a stale but
true state up to six cycles old would pass; only port 3 with port 2, and a
step with one record, are swept.

Proofs and mutants
==================

- The RTL proof of c0 against b1 (``make c0-rtl-eq``) takes the same STATUS
  edit on its b1 reference beside the ID revision
  (``c0/equivalence/reference_revision.patch``). Slice, bank and top:
  EQUIVALENT against both RTLs (25 min at two threads). Its bad inputs
  (``make c0-rtl-eq-cases``) end NOT-EQUIVALENT at bank and top and
  INCONCLUSIVE at the slice, as their rule allows; ``make
  c0-rtl-eq-mutants`` proves the bank mutant EQUIVALENT.
- The mutants drawn on the units that c0 changes at the top
  (``signoff/nx_exchange_c0_units.toml``, the CI part's run): 9 of 9 items
  passed, 90.0% of all and 85.0% of control by the bench alone. The
  survivors are those of run r25, two renumbered by the edit: #9 (the
  request inverted in the armed flag's reset value, r25's #8), #14 (the
  register bus's address loaded while the core is busy, r25's #13), #90,
  #104 and #107. ``tb/equivalence/c0_proofs.sh`` proves them as before; its
  miters now give both copies the ports' record_accepted and step_done as
  shared free inputs. Every proof that must hold passed and every bad input
  failed (proofs c0: PASS, 20 min).
- The whole-design draw of the top's sign-off run keeps the survivors of run
  r25 with their numbers: #6, #22, #95, #99 and #105.

The c0 top laid out again
=========================

The c0 slice, whose RTL did not change, was built again from its flow and
signed off: SIGNOFF PASS, 29 checks, with run r26's figures (setup +100.9
ps, hold +10.0 ps, 44.29 mW, 776 per mille). The c0 top was then built by
its flow on the changed RTL (``make c0-top-gds``, eight threads, three
minutes); 10,505 cells at synthesis against r26's 10,483.

First layout, RTL of commit ed4c4bc
------------------------------------

A whole run of the sign-off command (04:32 to 04:51; a run at 04:01 had
read no slice report, since the slice's own run had emptied its folder
beside it, and failed power, ir, levels and goals on that alone) ended in
SIGNOFF OPEN, 28 checks passed, ir open on the drop row, with setup +0.2 ps
(SS) and hold +2.9 ps (FF). Flat timing on the sign-off parasitics read +2.3
ps setup and +2.5 ps hold. The flat clock report failed: the mean insertion
at the port registers of both levels was 401.9 ps at SS against 400, the
top's clk registers 407.7 ps and the slices' 393.7 to 406.0 ps.

No slice had been trimmed, and the spine's delay chain of ten cells waited
for the latest slice, so the slices' trunk set the figure. The tree builder
had taken BUFx4 and BUFx6f cells on the trunk's long branches to the middle
slices: six levels and 25 cells for eight pins, 184.6 to 188.0 ps at the tree
step, and 204.9 to 220.3 ps at the slice pins on the routed wires. a0's
trunk, of the same cells, had 18 cells and came out 217.6 to 225.2 ps. The
worst setup path was a producer port's input (prod_data[290] to port 4's
marker_taken), behind two hold buffers that the input's minimum delay asks
for.

Second layout, the trunk of strong cells (commit 70e9692)
---------------------------------------------------------

c0's stage script builds the trunk of BUFx12f, BUFx16f and BUFx24 alone:
four levels and 15 cells. A trial in a copy of the build folder gave the same
files as the final build. On the flow's parasitics the slice pins came at
187.4 to 204.2 ps, the flat clock report passed at 383.2 ps, and flat timing
read +7.6 ps setup and +6.1 ps hold. a0's top, built again with the changed
shared stage, equals run r20's layout byte for byte (``make
layout-digests``, a0 files).

Sign-off of the second layout
-----------------------------

``signoff run signoff/nx_exchange_c0.toml --record`` (05:10 to 05:28, after
the slice's run): SIGNOFF OPEN, 28 checks passed, ir open on the drop row of
``signoff/pending`` alone, record written (``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Second layout (r29)
     - r26 (first c0 top)
   * - setup at SS, hold at FF (the command)
     - +15.7 ps, +3.0 ps (trace_in[45] into u_slice0)
     - +4.8 ps, +5.4 ps
   * - flat timing on the sign-off parasitics, setup SS and hold FF
     - +7.8 ps, +5.5 ps
     - +9.9 ps, +5.0 ps
   * - mean insertion at SS: both levels, top clk, top aclk
     - 387.6, 387.7, 398.4 ps (flat clock report passes)
     - 379.1, 387.3, 400.0 ps
   * - port-register window, SS and FF
     - 21.9 ps, 17.5 ps
     - 25.3 ps, 17.1 ps
   * - power on the sustained workload, block and top's own logic
     - 366.40 mW, 12.07 mW
     - 367.03 mW, 12.70 mW
   * - drop in the command, VDD and VSS
     - 2.2563%, 2.2583%
     - 2.2564%, 2.2583%
   * - own IR split: slice share, top share VDD and VSS
     - 0.581%; 4.072 mV, 5.086 mV (0.807% on VSS, by clkbuf_0_clk at
       445.9, 119.9 um)
     - 0.581%; 2.941 mV, 2.775 mV
   * - cells at synthesis, placed; cell area
     - 10,505, 22,920; 3,341.7 um2
     - 10,483, 26,409; 3,727.1 um2
   * - SLVT share of the top, channels
     - 1.04% (238 cells); 11.922 to 11.970 um
     - 0.76%; the same
   * - flow's slack on the register read path
     - 180.3 ps
     - 160.9 ps
   * - bench, coverage, mutants
     - 776 per mille, 11 and 8 cycles; 99.63% of lines, 98.60% of
       branches; 93.3% (28 of 30), control 85.0%
     - the same

The other own steps on the second layout: scan shift (20 chains, 34,971 scan
flops; the slice's 2 chains of 1,959) passes; the pin comparison with a0 is
equal at both levels; the macro and grid comparison passes for the slice and
fails for the top on the same 20 items as in run r26 (the two spine VSS
straps); ``make handoff REV=c0`` built the views. The drop row was tried
again as the sign-off notes ask for 'tool:' rows: the command, still 1.6d,
reads the figures above, and the row stays.

The top's own drop rose from 2.78 mV (r26) to 5.09 mV on VSS. In both
layouts of this run its highest point lies by the spine tree's root buffer, a
BUFx24 (5.144 mV in the first). r26's layout was not kept, so where that
buffer stood there was not compared. The drop stays inside the 1% share.

DRC windows of the second layout
--------------------------------

The windows of run r28's seeds were drawn on the first c0 top, whose layout
this one replaces. On the second layout's GDS, ``signoff run
signoff/nx_exchange_c0.toml --only drc --seed N`` ran with seeds 1 to 4, each
into its own folder (``build/drc_seeds/nx_exchange_c0_N``): seeds 1 and 2 from
05:29 to 05:54, seeds 3 and 4 from 05:56 to 06:33 beside a local run of the
landing checks. ``scripts/drc_union.py`` counted the windows that the whole
run and the seeds drew together.

.. list-table::
   :header-rows: 1

   * - Draw
     - new windows, union
   * - whole run (r29)
     - 327, 327
   * - seed 1
     - 197, 524
   * - seed 2
     - 146, 670
   * - seed 3
     - 123, 793
   * - seed 4
     - 96, 889

Every draw passed, with no judged marker; the deck's note counts 132,817 to
137,417 markers a draw in the rules that stock blocks break too, which it
does not judge. 745 of the top's 1,634 windows have not been checked by the
deck. Two earlier seeds, started at 04:41 on the first layout's GDS, were
stopped when that layout was replaced, and gave no verdict.

Rebuilt from a clean clone
--------------------------

A fresh clone of commit 31eef91, whose layout files are those of commit
70e9692, built c0's slice (four threads, in the landing checks' c0 flow part)
and top (``make c0-top-gds TOOL_THREADS=6``). Its final DEF and netlist of
both levels equal this run's byte for byte (sha256):

.. code-block:: text

   3784d15da26c41fc0761c53dcda88a117ca67938a40aebdf12e46e4dad312d34  build/c0/nx_slice/final.def
   5d9035d2de67e513dc03751295d58c1bbdaf7fb8bea721af5e09408889553260  build/c0/nx_slice/final.v
   ab42e5f6ae814c948b45347695797a98737a2279c91423aa4bd3f6fabd649ea2  build/c0/nx_exchange/final.def
   61161cf71387434b5833dcdcdfddf43f7ae98c693d86c741fe4b023e38c3b1a5  build/c0/nx_exchange/final.v
