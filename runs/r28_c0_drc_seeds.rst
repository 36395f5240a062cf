=========================================================
r28: DRC windows of further seeds on the c0 slice and top
=========================================================

The c0 slice and top of the release run (run r27, commit ad14a6f) had been
drawn only in their whole runs. On their final GDS in that clone, ``signoff
run CONFIG --only drc --seed N`` ran with seeds 1 to 4, each into its own
folder (``--out build/drc_seeds/nx_slice_c0_N`` and
``build/drc_seeds/nx_exchange_c0_N``): the slice's from 16:37 to 18:25 and
the top's from 17:47 to 20:18, beside the release run and, from 19:37, a whole
run of the c0 top; seeds 1 and 2 of the top ran at a lower priority than
the release run. ``scripts/drc_union.py`` counted the
windows that the release run's whole runs and the seeds drew together.

.. list-table::
   :header-rows: 1

   * - Draw
     - nx_slice c0: new windows, union
     - nx_exchange c0: new windows, union
   * - whole run (r27)
     - 38, 38
     - 327, 327
   * - seed 1
     - 25, 63
     - 197, 524
   * - seed 2
     - 12, 75
     - 145, 669
   * - seed 3
     - 10, 85
     - 117, 786
   * - seed 4
     - 11, 96
     - 100, 886

Every draw passed, with no judged marker; the deck's note counts 10,736 to
11,950 markers a draw of the slice and 132,073 to 137,106 of the top in the rules
that stock blocks break too, which it does not judge. 94 of the slice's 190
windows and 748 of the top's 1,634 have not been checked by the deck.
The second slice seed was started once before, at 16:47, and stopped by hand
at about 17:00 to free memory for the release run; the run that counts
emptied its folder and drew it again from 17:30.
