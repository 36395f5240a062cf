=====================
r03: simulation speed
=====================

The first runs of the bench on the full design took about 335 s for ten runs,
against the 40 s that sign-off allows, at 150 to 250 clock cycles a second.
The bench alone, around a stub of the ports, ran at about 300,000 cycles a
second, so the time was in the design.

A first guess blamed the explicit clock gates. Replacing them by register
enables changed nothing once the design was driven and its outputs were read
(about 160 cycles a second either way); an earlier, faster reading came from
a stub bench whose unread outputs let the simulator remove the design. The
generated C++ showed the cause: the SEC-DED encoder and decoder computed
their masks with loops inside functions, and the simulator ran those loops on
every evaluation of every list bank.

The masks became package constants evaluated at elaboration (commit 59c30cc).
The code itself is unchanged, which an exhaustive single-bit and random
double-bit run confirmed against the encoder.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cycles per second
   * - explicit clock gates, masks by function
     - about 160
   * - register enables, masks by function
     - about 160
   * - explicit clock gates, constant masks
     - about 18,000
   * - register enables, constant masks
     - 43,000 to 65,000

The explicit clock gates were kept, so the gates stay behind their wrapper
with scan_en on their test enable. The sign-off bench check then passed all
ten runs in 66 s, including the build.
