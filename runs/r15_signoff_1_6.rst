=========================================================
r15: both revisions again under sign-off command 1.6d
=========================================================

The sign-off command on this machine is version 1.6d, and its notes on closing
now say that a partition's timing views must be written one corner a session,
from an SDC without the set_driving_cell lines, since with several corners
loaded the fast view takes the slow clock-to-output and hides hold misses at
the top. The flow already does so: ``flow/slice/views.tcl`` runs once for each
corner (``make`` runs it as three sessions, each with one corner's Liberty,
``SLICE_CORNER`` and that corner's SPEF) and drops the set_driving_cell lines
from the SDC that it reads, and the hand-off views of the top are made the same
way (``flow/top/views.tcl``). Nothing in the flow changed for it.

On a new machine, the design and flow files of commit 0869841 (the same as
those of release 1.0, commit 733ff6d, but for run records and documents) were
built from an empty build folder (``make slice-gds slice-views
slice-routed-picture top-gds top-routed-picture``, 8 min 40 s at four threads,
then ``make b0-slice b0-top``, 6 min 15 s), and each level's sign-off ran whole,
one at a time, without ``--record``, so that the record check compares every
figure with ``runs/signoff.csv``. The layout pictures came out byte for byte as
committed.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS / hold at FF (ps)
     - Other figures
   * - nx_slice a0
     - SIGNOFF PASS, 29 checks passed
     - +81.4 / +10.2
     - record 20 of 20 within 2%; drop 0.58% (VDD) and 0.53% (VSS); 69.0 mW;
       mutants 28 of 30 and 20 of 20
   * - nx_exchange a0
     - SIGNOFF OPEN, 29 checks passed, open: ir
     - +10.9 / +6.2
     - record 20 of 20 within 2%; drop 3.5146% (VDD) and 3.5176% (VSS) under
       the pending row; 564.3 mW; mutants 29 of 30 and 17 of 20
   * - nx_slice b0
     - SIGNOFF PASS, 30 checks passed
     - +18.7 / +10.2
     - record 23 of 23 within 2%; frozen and goals pass (335 cells added and
       moved, 753 resized); 69.1 mW
   * - nx_exchange b0
     - SIGNOFF OPEN, 30 checks passed, open: ir
     - +10.0 / +6.2
     - record 23 of 23 within 2%; frozen and goals pass (65 cells added, none
       moved, resized or removed); drop 3.5226% and 3.5256% under the pending
       row; 565.7 mW

Excerpt of the top's ir check (a0):

::

   OPEN  ir           0 of 2 items passed, 1817 s
           fail drop/VDD: 3.5146 % (at most 1), 24.6 mV at u_slice3 (383.047, 94.709)
           fail drop/VSS: 3.5176 % (at most 1), 24.6 mV at u_slice1 (176.571, 94.699)
           note: static, with ideal supplies: VDD over its 79 pin shapes on M7; VSS over its 79 pin shapes on M7

The drop row that starts with 'tool:' was tried again with this version: the
figures are those of run r12 to the third digit, and inside the outline of
u_slice3 the current file (``ir/VDD.current.csv``) holds nodes on M5 (1,782
ends of segments, 612 places on the slice's M5 pin shapes), M6 and M7 only,
none on the layers of the slice's own grid, as in run r10. The command was not
found to model the slice's current another way, and the row stays in
``signoff/pending``.

Flat timing and the clock report (``make flat-timing flat-clocks`` on the a0
runs above) repeat run r12, and on the b0 runs they repeat run r14 (setup
+18.6 ps at SS, hold +6.2 ps at FF, window 21.4 / 18.2 ps, insertion
433.7 ps). The a0 figures: setup +20.7 ps at SS and +171.7 ps at FF, hold
+9.0 ps at SS and +6.2 ps at FF, in both modes; port registers of both levels
within 21.5 ps (SS) and 18.2 ps (FF) of one mean; insertion 433.4 ps at SS,
which the clock report fails against 400 ps as before (pending row
clock_insertion).

Surviving mutants
=================

The mutant checks drew the same survivors as in run r12. Two of them had no
own test or proof until now; both are settled in this session, and all stay
in the command's draw, since its bench cannot bind the checks and the
command does not read the proofs.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Settled by
   * - slice #0
     - bit 20 of the word that the scatter gathers for port 4 is cleared
       before one bank's OR
     - ``make mutant-proofs``, proof ``scatter``: a miter runs the whole slice
       and compares the scatter with a copy that clears that bit before the OR
       of any one bank (the bank left free); k-induction proves that at most
       one bank carries a word for a port in any cycle and that both copies
       agree, with scan_en low, from the first reset on. DONE (PASS) in 28 s
       (a0) and 26 s (b0). Bad inputs: a dispatcher that no longer counts a
       cluster on its way into a lane as held (DONE (FAIL), 14 s) and the bit
       cleared in the bank's own word (DONE (FAIL), 98 s).
   * - top #95
     - the dispatcher's round-robin advance inverted (slice 3)
     - the interface document now fixes the dispatch order of revision a0
       (section Dispatch order), and the grant check target binds a dispatch
       check into every dispatcher. All 12 bench runs of each revision pass
       it; the mutant's edit fails it (slice 2, clock edge 6136: eligible
       clusters 1 and 7, order from cluster 4, read 1, expected 7) while the
       bench itself passes, and so do lowest-first order and two broken
       models.

The whole ``make mutant-proofs`` (a0 and b0) ended in ``proofs a0: PASS`` and
``proofs b0: PASS`` in 25 min 13 s. The scatter proof assumes scan_en low, as
the functional mode holds it (integration notes, section Scan); with scan_en
free it gave no verdict in 20 minutes.
