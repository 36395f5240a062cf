=========
Run table
=========

Each row is one run of the flow from committed files. Slack is at the SS
corner with 5% OCV and 27 ps setup uncertainty, hold at FF. Up to r04 the
clocks are ideal, on global-route parasitics at the top and placement
parasitics in the slice. From r05 the clocks are propagated through the built
trees and the parasitics are extracted from the routed layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - r01
     - 6c2caab
     - slice
     - synthesis by LANES
     - 1 to 5 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,577 to 13,602
     - 4,621 to 6,531
   * - r02
     - 7659478
     - slice
     - placement
     - 79.3
     - 0
     - not run
     - not run
     - not run
     - 15,408
     - 88.02 x 176.04
   * - r02
     - e9f0c63
     - top
     - placement
     - 80.3
     - 0
     - not run
     - not run
     - not run
     - 20,756
     - 821.81 x 182.52

   * - r04
     - 71e39a5
     - slice
     - placement
     - 112.3
     - 0
     - not run
     - not run
     - not run
     - 15,303
     - 88.02 x 176.04
   * - r04
     - 71e39a5
     - top
     - placement
     - 58.0
     - 0
     - not run
     - not run
     - not run
     - 20,763
     - 821.81 x 182.52

   * - r05
     - df7580e
     - slice
     - routed, extracted
     - 76.6
     - 0
     - 10.3
     - 0
     - 0
     - 18,134
     - 90.99 x 181.98
   * - r06
     - ae4a1cd
     - slice
     - whole sign-off
     - 86.7
     - 0
     - 9.4
     - 0
     - 0
     - 18,134
     - 90.99 x 181.98
   * - r07
     - ae4a1cd
     - top
     - whole sign-off
     - -8.5
     - -9.6
     - 0.07
     - 0
     - 0
     - 23,811
     - 850.70 x 188.46
   * - r08
     - ae4a1cd
     - both
     - flat timing
     - 16.3
     - 0
     - -9.0
     - n/a
     - n/a
     - n/a
     - n/a
   * - r09
     - 78a5f40
     - both
     - make signoff, clean checkout
     - -8.5
     - -9.6
     - 0.07
     - 0
     - 0
     - 18,134 and 23,811
     - as r06, r07
   * - r11
     - 105d64f
     - both
     - clock trees, flow extraction
     - 26.4
     - 0
     - 6.2
     - 0
     - 0
     - as r12
     - as r12
   * - r12
     - 0976abe
     - slice
     - whole sign-off
     - 81.4
     - 0
     - 10.2
     - 0
     - 0
     - 17,289
     - 90.99 x 181.98
   * - r12
     - 0976abe
     - top
     - whole sign-off
     - 10.9
     - 0
     - 6.2
     - 0
     - 0
     - 26,479
     - 850.70 x 188.46
   * - r12
     - 0976abe
     - both
     - flat timing
     - 20.7
     - 0
     - 6.2
     - n/a
     - n/a
     - n/a
     - n/a
   * - r13
     - b06710f, 733ff6d
     - both, a0 and b0
     - make signoff, clean checkout, release bars
     - as r12, r14
     - 0
     - as r12, r14
     - 0
     - 0
     - as r12, r14
     - as r12
   * - r14
     - 733ff6d
     - slice b0
     - whole sign-off
     - 18.7
     - 0
     - 10.2
     - 0
     - 0
     - 17,502
     - 90.99 x 181.98
   * - r14
     - 733ff6d
     - top b0
     - whole sign-off
     - 10.0
     - 0
     - 6.2
     - 0
     - 0
     - 26,544
     - 850.70 x 188.46
   * - r14
     - 733ff6d
     - both b0
     - flat timing
     - 18.6
     - 0
     - 6.2
     - n/a
     - n/a
     - n/a
     - n/a
   * - r15
     - 0869841
     - both, a0 and b0
     - whole sign-off under command 1.6d, flat timing
     - as r12, r14
     - 0
     - as r12, r14
     - 0
     - 0
     - as r12, r14
     - as r12
   * - r16
     - 0869841
     - both, a0
     - DRC, four further seeds
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - r17
     - ddada53
     - slice b0 with spares
     - whole sign-off
     - 19.3
     - 0
     - 10.2
     - 0
     - 0
     - 17,549
     - 90.99 x 181.98
   * - r17
     - ddada53
     - top b0 with spares
     - whole sign-off
     - 10.0
     - 0
     - 6.2
     - 0
     - 0
     - 26,623
     - 850.70 x 188.46
   * - r17
     - ddada53
     - both b0
     - flat timing
     - 19.2
     - 0
     - 6.2
     - n/a
     - n/a
     - n/a
     - n/a
   * - r18
     - a180890, 060ae60
     - top b1
     - whole sign-off
     - 10.1
     - 0
     - 6.2
     - 0
     - 0
     - 26,623
     - 850.70 x 188.46
   * - r18
     - a180890
     - both b1
     - flat timing
     - 19.2
     - 0
     - 6.2
     - n/a
     - n/a
     - n/a
     - n/a

   * - r19
     - ddada53, 060ae60
     - slice b0, top b0, top b1
     - sign-off with the release bars
     - as r17, r18
     - 0
     - as r17, r18
     - 0
     - 0
     - as r17, r18
     - as r17, r18

   * - r20
     - c3e7389
     - both, a0, b0 and b1
     - make signoff with the release bars, clean checkout
     - as r12, r17, r18
     - 0
     - as r12, r17, r18
     - 0
     - 0
     - as r12, r17, r18
     - as r12, r17, r18
   * - r21
     - 97385ee
     - top, a0, b0 and b1
     - proofs of the register bus's survivors
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

   * - r22
     - c3e7389
     - top b0, top b1
     - DRC, seeds 1 to 3
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a

   * - r23
     - ddada53
     - slice b0, top b0
     - power breakdown of the r17 sign-off runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r24
     - 6610485
     - top b1
     - bench with response times and late readies; whole sign-off again
     - as r18
     - 0
     - as r18
     - 0
     - 0
     - as r18
     - as r18
   * - r25
     - ad14a6f to 5cd5df7
     - both, c0
     - RTL: bench, grant, dispatch and macro clock checks, mutant draws and
       proofs, equivalence with b1
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r26
     - 3dc0f92
     - slice c0, top c0
     - routed, whole sign-off (``--record``)
     - 100.9 (slice), 4.8 (top)
     - 0
     - 10.0 (slice), 5.4 (top)
     - 0
     - 0
     - 17,105 (slice), 26,409 (top) placed
     - 2,804.6 (slice), 3,727.1 (top)
   * - r27
     - ad14a6f
     - both, a0, b0, b1 and c0
     - make signoff with the release bars, clean checkout
     - as r12, r17, r18, r26
     - 0
     - as r12, r17, r18, r26
     - 0
     - 0
     - as r12, r17, r18, r26
     - as r12, r17, r18, r26
   * - r28
     - ad14a6f
     - slice c0, top c0
     - DRC, seeds 1 to 4
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - r29
     - ed4c4bc, 70e9692
     - top c0 (STATUS from one cycle)
     - first layout, then the trunk of strong cells; sign-off
     - +0.2, then +15.7 (SS)
     - 0
     - +2.9, then +3.0 (FF)
     - 0
     - 0
     - 22,861, then 22,920 placed (top)
     - 3,333.1, then 3,341.7 (top cells)
   * - r30
     - e3c61a7
     - both, a0, b0, b1 and c0
     - four-state reset check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

Records: r01 (first synthesis by LANES), r02 (first placement of both
levels), r03 (simulation speed), r04 (mutants and the landing state), r05 (first routed slice and the frozen
outline), r06 (whole sign-off run of the slice), r07 (routed top and its whole
sign-off run), r08 (flat timing and clocks across the levels), r09 (make signoff from a
clean checkout), r10 (the top's drop as the sign-off command draws it), r11
(one clock arrival for the port registers, and insertion), r12 (closure runs of
revision a0), r13 (release 1.0, make signoff from a clean checkout), r14
(sign-off of revision b0), r15 (both revisions under sign-off command 1.6d,
and the last surviving mutants), r16 (DRC windows of four further seeds), r17 (revision b0 with its spare cells, and the b0 slice's DRC
seeds), r18 (revision b1, the metal-only change), r19 (the release bars on the b0 and b1 layouts), r20 (release 1.1, make signoff from a clean checkout, and the drop row run again), r21 (proofs of the register bus's survivors in b1's register-file draw), r22 (DRC windows of further seeds on the b0 and b1 tops), r23 (where revision b0's power goes, and the savings expected of revision c0), r24 (revision b1's bench with register response times and late readies), r25 (revision c0's RTL: bench, own checks, mutants and equivalence), r26 (revision c0 through layout and sign-off), r27 (release 1.2, make signoff from a clean checkout of four revisions), r28 (DRC windows of further seeds on the c0 slice and top), r29 (c0's STATUS from one cycle: its bench, proofs and draws, and c0's top laid out again and signed off), r30 (the four-state reset check on every revision). ``runs/signoff.csv`` holds
the figures that the sign-off command writes with ``--record``.
