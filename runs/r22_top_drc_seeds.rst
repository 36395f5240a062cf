=======================================================
r22: DRC windows of further seeds on the b0 and b1 tops
=======================================================

The b0 and b1 tops had been drawn only in their whole runs (327 of 1,634
windows each, runs r17 and r18). On their final GDS, ``signoff run CONFIG
--only drc --seed N`` ran with seeds 1 to 3, each into its own folder
(``--out build/drc_seeds/nx_exchange_b0_N`` and ``..._b1_N``), from 22:31 to
02:40; b0's seeds 1 and 2 ran at the lowest priority beside the release run
of run r20, the others after it, two at a time. ``scripts/drc_union.py`` counted the windows that each whole run and its
seeds drew together.

.. list-table::
   :header-rows: 1

   * - Draw
     - nx_exchange b0: new windows, union
     - nx_exchange b1: new windows, union
   * - whole run (r17, r18)
     - 327, 327
     - 327, 327
   * - seed 1
     - 198, 525
     - 198, 525
   * - seed 2
     - 149, 674
     - 149, 674
   * - seed 3
     - 118, 792
     - 118, 792

Every draw passed, with no judged marker; the deck's note counts 133,901 to
138,129 markers a draw in the 13 rules that stock blocks break too, which it
does not judge. The two revisions share the die and the seeds draw the same
windows, so their counts agree; b1 differs from b0 only in the wires of 28
nets. 842 of the 1,634 windows of each top have not been checked by the
deck.
