===========================================
r08: flat timing and clocks across the levels
===========================================

``make flat-timing flat-clocks`` read the final netlists and SS and FF
parasitics of the whole sign-off runs r06 (slice, 00:25) and r07 (top,
00:36), linked nx_exchange with the slice's netlist in place of its timing
view, annotated each of the eight slices by instance path, and timed the flat
design with propagated clocks in both modes, with the top's constraints.
Every loaded net was annotated. One session took 15 to 19 s and 1.2 GB on two
threads.

Slack by group, func mode
=========================

.. list-table::
   :header-rows: 1

   * - Group
     - Setup / hold at SS (ps)
     - Setup / hold at FF (ps)
   * - overall
     - +16.3 / **-9.0**
     - +178.2 / **-2.4**
   * - slice links (rec_valid, rec_data, rec_credit, bar_done)
     - +172.5 / +60.8
     - +506.1 / +40.5
   * - register bus (reg_*)
     - +149.6 / +19.4
     - +473.0 / +21.1
   * - slice reset
     - +208.6 / +185.3
     - +517.3 / +87.2
   * - cluster ports in
     - +141.1 / +16.7
     - +304.4 / **-2.1**
   * - cluster ports out
     - +94.9 / +42.9
     - +283.5 / +8.9
   * - step_done, step_skipped
     - +82.7 / +88.6
     - +250.6 / +31.9
   * - clk to aclk
     - +152.2 / +35.8
     - +498.9 / +16.8
   * - aclk to clk
     - +159.1 / +85.8
     - +500.6 / +14.5

The misses are all at input ports: prod_data[490] to a producer port's marker
register (-9.0 ps hold at SS), trace_in[111] into slice 1's trace pipe and
clu_credit[11] into slice 1's credit return (-2.4 and -2.1 ps hold at FF).
Shift mode meets setup by more than 4.4 ns and shows the same hold misses.
In the flat session the constraints take the mean clock arrival over the
registers of both levels (613.4 ps at SS) rather than the top's alone
(632.7 ps), which moves every port path of the top by about 19 ps. This is
why the flat run misses hold at a port where the top's own run misses setup.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Registers on port paths
     - Mean / window at SS (ps)
     - Mean / window at FF (ps)
   * - slices, all eight
     - 606.1 / **31.5**
     - 338.3 / 19.3
   * - one slice
     - 19.7 wide
     - 11.4 wide
   * - top, clk
     - 632.7 / 26.8
     - 341.9 / 21.2
   * - top, aclk against the clk mean
     - -4.0 / 4.6
     - -13.0 / 13.7
   * - both levels, clk
     - 613.4 / **34.7**
     - 339.2 / 20.3

The window bound is 30 ps around the mean, and the aclk registers must lie
within 25 ps of the clk mean (30 ps less the 5 ps the ports may be skewed).
The insertion of 606 to 633 ps at SS misses the planned 400 ps at every level.
The report agrees with the top run's own clock arrival figures within 0.5 ps.

Checks of the checks
====================

``make flat-cases`` passes only when each bad case fails with its own
message: one slice given parasitics with no nets (18,877 unannotated loaded
nets), a core clock of 200 ps (setup slack -734.8 ps), and slice 7's clock
half again as slow (a slice window of 169.1 ps). On these inputs the last case
does not discriminate, since the real design already misses the window at SS.
