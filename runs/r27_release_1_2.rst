=========================================================
r27: release 1.2, make signoff from a clean checkout
=========================================================

``make signoff TOOL_THREADS=6 SIGNOFF_FLAGS=--release`` ran in a fresh clone
of commit ad14a6f, beside a copy of the locked limits' folder, with an empty
build folder and an empty home folder, from 15:14 to 19:11 (3 h 56 min), on a
new machine of 15 cores and 47 GB shared with the landing checks, the mutant
draws and proofs of run r25 and the DRC seeds of run r28. It rebuilt
revision a0 of both levels from the RTL, then ran two chains side by side:
the b0 ECO scripts with their spare cells on the routed a0 databases and
revision b1 in metal on the routed b0 top, and revision c0 from its own RTL
on a0's pins. Whole sign-off runs of the tops took a lock and ran one at a
time. Every level and revision was signed off with the release bars, each
into its own folder, every own check ran, the a0, b0 and b1 layouts were
compared with run r20's, and the hand-off views of the four revisions were
built. The target ended with exit status 2, as the README says it does while the
insertion row and c0's grid difference stand.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - a0 slice and top, RTL to GDS and views
     - built
   * - ``signoff run signoff/nx_slice.toml --release``
     - SIGNOFF PASS, 29 checks passed; setup +81.4 ps, hold +10.2 ps,
       68.99 mW; record within 2% of run r12
   * - ``signoff run signoff/nx_exchange.toml --release``
     - SIGNOFF FAIL, 29 checks passed, failed: ir (3.5146% and 3.5176%, the
       drop row); setup +10.9 ps, hold +6.2 ps, 564.33 mW
   * - targets, IR split, flat timing, scan shift (a0)
     - pass: channels 11.922 to 11.970 um, SLVT 2.31% and 0.69%; drop
       shares 4.038 mV and 5.501 / 5.386 mV of 0.63 V; flat +20.7 ps setup
       at SS, +6.2 ps hold at FF; 2 chains of the slice and 20 of the top
       shifted
   * - clock report (a0)
     - window 21.5 ps at SS, 18.2 ps at FF (pass); insertion 433.4 ps at SS
       fails against 400 ps
   * - ``signoff run signoff/nx_slice_b0.toml --release``
     - SIGNOFF PASS, 30 checks passed incl. frozen and goals (disturbance
       381); setup +19.3 ps, 69.16 mW; record within 2% of run r17
   * - ``signoff run signoff/nx_exchange_b0.toml --release``
     - SIGNOFF FAIL, 30 checks passed incl. frozen, levels and goals
       (disturbance 144), failed: ir (3.523% and 3.526%, the drop row);
       565.79 mW
   * - b0 flat timing, clock report, scan shift, equivalence, macros and grid
     - flat +19.2 ps setup, +6.2 ps hold; window 21.5 ps at SS, insertion
       433.8 ps fails against 400 ps; scan shift, ``make eq-b0`` and ``make
       macros-grid-b0`` pass
   * - ``signoff run signoff/nx_exchange_b1.toml --release``
     - SIGNOFF FAIL, 30 checks passed incl. frozen with base layers, levels
       and goals (disturbance 0, 28 nets rerouted), failed: ir (3.523% and
       3.526%, the drop row)
   * - b1 flat timing, clock report, scan shift, equivalence, macros and grid
     - flat +19.2 ps setup, +6.2 ps hold; insertion 433.9 ps fails against
       400 ps; scan shift, ``make eq-b1`` and ``make macros-grid-b1`` pass
   * - ``make layout-digests``
     - pass: the final DEF and netlist of the a0 slice and top, the b0 slice
       and top and the b1 top, 10 of 10 files, equal to run r20's
   * - c0 slice and top from c0's RTL on a0's pins, to GDS and views
     - built; both routed pictures equal to the committed ones byte for
       byte
   * - ``signoff run signoff/nx_slice_c0.toml --release``
     - SIGNOFF PASS, 29 checks passed incl. goals (power 44.29 mW of 51.8,
       776 per mille); setup +100.9 ps, hold +10.0 ps; record within 2% of
       run r26
   * - ``signoff run signoff/nx_exchange_c0.toml --release``
     - SIGNOFF FAIL, 29 checks passed incl. goals (power 367.03 mW of
       427.0, 776 per mille) and record within 2% of run r26, failed: ir
       (2.2564% and 2.2583%, the drop row); setup +4.8 ps, hold +5.4 ps
   * - c0 flat timing and clock report
     - pass: +9.9 ps setup at SS, +5.0 ps hold at FF in func, shift passes;
       window 25.3 ps at SS and 17.1 ps at FF, insertion 379.1 ps (clk,
       both levels), 387.3 ps (top clk) and 400.0 ps (top aclk)
   * - c0 scan shift, routed slice equivalence, RTL against b1
     - pass: slice 2 chains, 3,918 flops; top 20 chains, 34,971 flops;
       ``make c0-eq-slice-routed`` proved; ``make c0-rtl-eq`` EQUIVALENT at
       the slice, the bank and the top, against b1's RTL and c0's own
   * - c0 IR split
     - pass: slice 3.658 mV (0.581% of 0.63 V), top 2.941 mV (VDD) and
       2.775 mV (VSS), 0.467%
   * - ``make c0-macros-grid``
     - slice passes; top fails on 20 differences, the two spine VSS straps
       of run r26
   * - ``make c0-pins-check``
     - pass: every pin of both levels where a0's routed layouts have it
   * - ``make handoff REV=a0``, ``REV=b0``, ``REV=b1``, ``REV=c0``
     - built

Under ``--release`` an open item fails: the drop row of ``signoff/pending``,
which stands for all four tops, turns each top's verdict from SIGNOFF OPEN
into SIGNOFF FAIL, and no other check of any level fails. Sign-off command
1.6d read the same drop on every top as before (a0 3.5146% and 3.5176%, as
in runs r12, r15 and r20; c0 2.2564% and 2.2583%, as in run r26), so the
'tool:' rows stay open with their reasons.

Seven steps failed, each as expected: the four top sign-off runs on the
drop row alone, the three clock reports of a0, b0 and b1 on the insertion row
alone, and c0's macro and grid comparison on the two spine straps. The a0, b0
and b1 figures equal those of run r20, and c0's those of run r26.

``make c0-targets``, which is not a step of ``make signoff``, was run once in
the clone after it: channels 11.922 to 11.970 um and SLVT 1.64% of the
slice's 17,105 cells and 0.76% of the top's 26,409.

The make target ran the c0 chain beside the b0 and b1 chain, as its commit
383cabe arranged; the c0 slice started at 15:53, after the a0 slice's
sign-off, and the top runs waited on their lock (a0 15:57, c0 16:48, b0 and
b1 after it). The landing checks run on the same machine at the start (run
r25) stopped one compiler for memory; no step of this run failed for it.
