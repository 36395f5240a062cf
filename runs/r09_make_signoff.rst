=============================================
r09: make signoff from a clean checkout
=============================================

``make signoff TOOL_THREADS=6`` ran in a fresh clone of commit 78a5f40 with
an empty build folder. It rebuilt both levels from the RTL to GDS, ran the
sign-off command on the slice and then on the top, and then the own checks.
It took 41 minutes 52 seconds.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - slice, synthesis to GDS and views
     - built
   * - ``signoff run signoff/nx_slice.toml``
     - SIGNOFF PASS, 29 checks passed, the record check within 2% of
       ``runs/signoff.csv``
   * - top, synthesis to GDS
     - built
   * - ``signoff run signoff/nx_exchange.toml``
     - SIGNOFF OPEN, 28 checks passed, open: ir and slack, both listed in
       ``signoff/pending``
   * - channels and SLVT share (``make targets``)
     - pass: channels 11.922 to 11.970 um, SLVT 0% at both levels
   * - IR split (``make ir-top ir-check``)
     - pass: slice 5.566 mV, top 5.544 mV, each 0.88% of 0.63 V
   * - flat timing (``make flat-timing``)
     - fail: hold -9.0 ps at SS and -2.4 and -2.1 ps at FF at three input
       ports, in both modes
   * - clock report (``make flat-clocks``)
     - fail: insertion 606 to 633 ps at SS against 400 ps, port-register
       windows of 31.5 ps (slices) and 34.7 ps (both levels) at SS
   * - scan shift (``make scan-shift``)
     - pass: 20 chains, 34,826 scan flops, and the slice's 2 chains alone

Every figure equals the one of runs r06, r07 and r08, so the layouts rebuild
exactly from the committed files at a fixed thread count.
