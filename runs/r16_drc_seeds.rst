======================================
r16: DRC windows of four further seeds
======================================

The sign-off command's DRC check runs the deck on a draw of the die's 10 um
windows: 38 of the slice's 190, 327 of the top's 1,634. On the final GDS of
revision a0 of each level (run r15), ``signoff run CONFIG --only drc --seed N``
ran with seeds 1 to 4, and for the slice also with seeds 5 to 8, each into
its own folder (``--out build/drc_seeds/LEVEL_N``), the slice's at three or
eight threads and the top's at four to six. ``scripts/drc_union.py`` then
counted the windows that the whole run and the seeds drew together. It tells windows apart by the extents of
their layers, since a window in a channel holds too little to place it on the
die's grid; it was seen to fail on a folder with one window copied twice and
on runs of two dies given together.

.. list-table::
   :header-rows: 1

   * - Draw
     - nx_slice: new windows, union
     - nx_exchange: new windows, union
   * - whole run (r15)
     - 38, 38
     - 327, 327
   * - seed 1
     - 26, 64
     - 196, 523
   * - seed 2
     - 13, 77
     - 146, 669
   * - seed 3
     - 11, 88
     - 116, 785
   * - seed 4
     - 10, 98
     - 103, 888
   * - seeds 5 to 8
     - 2, 2, 3 and 7; 100, 102, 105, 112
     - not run

Every draw passed: no marker in any rule that the check judges. The markers
that every draw finds lie in the rules that stock blocks break too, which the
check counts and does not judge (10 rules in the slice, 10,063 to 12,397
markers a draw; 13 at the top, 133,226 to 137,566 a draw).

The draws overlap more than independent draws of a fifth would: the slice's
union after five draws is 98 windows, where about 128 would be expected, and
each of seeds 5 to 8 added 2 to 7 windows. After five draws the slice's
union is the same 98 of 190 as that of the five draws of run r12 on the
layout of that run. A top window takes about
two minutes of one core; each of the top's seeds took 60 to 106 minutes beside
the other runs, of which about 20 minutes are the check of the GDS against the
database before the first window.

Windows that no draw reached, 78 of the slice's 190 and 746 of the top's
1,634, have not been checked by the deck.
