==========================================
r23: where revision b0's power goes
==========================================

The figures below are read from the whole sign-off runs of run r17 on the b0
slice and the b0 top (commit ddada53): the power figures of each report, its
instance list, and the activity of the sustained workload (``+test=workload
+seed=1``, window 5,795 to 7,573 ns, 2,000 cycles) in slice 0, the slice whose
power the sign-off command counts. The command computes power at TT and
0.70 V with clk at 889 ps, and adds the specification's macro power of the
limits (2.0 mW a list bank, 1.6 mW a bucket bank) to each macro's Liberty
power. Both macros have a typical Liberty view only, so every figure here is
an estimate. The sign-off command was not run again.

The macro access rates were also counted by a run of the b0 bench in the
simulator (build/b0/src, the same run and seed), with a counting module bound
into every slice outside the committed files. The run printed the same window
and 776 per mille, and its slice 0 counts equal the static probabilities of
the macro enables in the sign-off activity file.

The slice
=========

.. list-table::
   :header-rows: 1

   * - Figure of the report
     - mW
   * - power_mw
     - 69.16
   * - macro_power_mw
     - 57.11
   * - sequential_power_mw
     - 5.26
   * - clock_power_mw
     - 3.14
   * - combinational_power_mw
     - 3.64
   * - internal, switching and leakage (Liberty power only)
     - 46.20, 5.38 and 1.18

The macros take 57.11 mW, 83% of the slice. Each clock pin (clk of the list
macro, rclk and wclk of the bucket macro) takes 1.345 pJ on every rising and
every falling edge in the macros' Liberty view, whatever the enables, so a pin
that is clocked in every cycle takes 2 x 1.345 pJ x 1.125 GHz = 3.03 mW. A
signal pin takes 0.013 pJ a toggle, and each macro leaks 128.9 uW. The
specification's macro power is a constant that no change of the clocks
lowers, and so is the leakage, because the macro count is fixed.

.. list-table::
   :header-rows: 1

   * - Part of the macro power
     - Count
     - mW
   * - the specification's macro power (2.0 and 1.6 mW)
     - 5 list, 4 bucket
     - 16.40
   * - clock pins and signal pins, list macros
     - 5 pins
     - 15.15
   * - clock pins and signal pins, bucket macros
     - 8 pins
     - 24.23
   * - leakage
     - 9 macros
     - 1.16
   * - switching of the macro outputs
     - 9 macros
     - 0.17

The logic of the slice takes 12.04 mW. Synthesis flattens the logic and
layout names its buffers by the step that adds them, so only flops, clock
cells and macros can be given by unit. The instance list gives:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - mW
   * - clock tree buffers behind the clock gates
     - 312
     - 1.63
   * - clock tree buffers on the ungated tree
     - 79
     - 1.13
   * - bank clock buffers, one a macro
     - 9
     - 0.25
   * - clock gates
     - 41
     - 0.12
   * - flops of the list reads (tag and read registers)
     - 790
     - 1.45
   * - flops of the SEC-DED checks
     - 500
     - 1.25
   * - flops of the cluster ports
     - 720
     - 0.76
   * - flops of the fan-out lanes
     - 630
     - 0.41
   * - flops of the slice registers
     - 286
     - 0.40
   * - flops of the trace pipeline
     - 128
     - 0.29
   * - flops of the record input
     - 588
     - 0.27
   * - flops of the bucket sorter (head, tail and fill pointers)
     - 154
     - 0.21
   * - other flops (credit counters, bank arbiters, dispatcher, spares)
     - 122
     - 0.23
   * - synthesized logic
     - 9,940
     - 2.40
   * - buffers added by layout (load, hold, rebuffer, remap, wire, input)
     - 2,813
     - 1.20
   * - ECO 1 logic
     - 152
     - 0.03

Of the 3,918 flops, 2,961 sit behind the a0 clock gates (3.65 mW) and 957 on
the ungated tree (1.62 mW). A flop whose data stand still takes 1.37 uW
(the slice registers' data_low, 32 flops, 0.044 mW), and the ungated tree
adds about 0.65 uW for each of its 1,007 sinks (0.66 mW of switching). Only
0.02 mW of the leakage is in cells, so the threshold mix of the logic does not
matter for power.

The top
=======

The b0 top draws 565.79 mW, of which 553.25 mW are its eight slices at the
slice's own figure. The top's own logic takes 12.54 mW: 1.75 mW clock,
3.32 mW sequential, 7.47 mW combinational and 0.03 mW leakage.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - mW
   * - buffers added by layout at the ports and on long nets (output, load,
       input, port)
     - 15,064
     - 6.18
   * - clock tree buffers and clock gates
     - 240
     - 1.75
   * - flops of the producer ports
     - 2,488
     - 1.53
   * - synthesized logic
     - 7,032
     - 1.19
   * - flops of the crossbar
     - 520
     - 0.96
   * - flops of the register file
     - 351
     - 0.50
   * - flops of the allocator
     - 104
     - 0.19
   * - flops of the AXI4-Lite slave
     - 108
     - 0.07
   * - barrier, reset, spares and other buffers
     - 868
     - 0.18

Macro access rates
==================

Counted at the clock edge that ends each of the 2,000 cycles of the window:

.. list-table::
   :header-rows: 1

   * - Slice 0 bank
     - Enable
     - Cycles
     - Rate
   * - list banks 0 to 4
     - select (ce_in)
     - 1,571, 1,597, 1,639, 1,642, 1,608
     - 0.786 to 0.821, 4.03 a cycle in all
   * - list banks 0 to 4
     - write, and the register port's list request
     - 0
     - 0
   * - list banks 0 to 4
     - a lane walking on the bank, or its list request
     - as select in every bank
     - as select
   * - list banks, the whole slice
     - any lane walking, holding a next record or being loaded
     - 2,000
     - 1
   * - bucket banks 0 to 3
     - read (ren_in)
     - 226, 235, 248, 225
     - 0.113 to 0.124, 0.467 a cycle in all
   * - bucket banks 0 to 3
     - write (wen_in)
     - 271, 293, 280, 281
     - 0.136 to 0.147, 0.563 a cycle in all

The other seven slices differ little: list selects 0.795 to 0.806 a bank,
bucket reads 0.116 to 0.118 and writes 0.135 to 0.146 a port. Writes exceed
reads because the buckets fill during the window. The lists are written over
the registers before the window (160 words in the run's first 6,080 cycles), so
no register access falls in it. Every lane request in the window is granted
in its cycle, which is why a lane walking on a bank predicts its select
exactly.

Expected savings
================

A clock pin that is gated off in a cycle saves both edges, 2.69 pJ. The
savings below are for slice 0 and rest on the b0 rates, which c0 keeps, since
its slices have b0's function and must deliver 776 per mille.

.. list-table::
   :header-rows: 1

   * - Lever
     - Arithmetic
     - Saving (mW)
   * - bucket rclk and wclk gated by each port's enable
     - (8 - 0.467 - 0.563) x 2.69 pJ x 1.125 GHz
     - 21.09
   * - list clk gated by a lane walking on the bank or the list request
     - (5 - 4.03) x 2.69 pJ x 1.125 GHz
     - 2.94
   * - list clk gated by any lane walking in the slice
     - the enable is high in all 2,000 cycles
     - 0
   * - gates inferred on enabled register banks off the bank loop: the slice
       registers' list_word, list_row, list_write, list_control, data_low and
       data_high (169 flops, idle in the window) and the bucket pointers
       (152 flops, enabled in 6 to 13% of cycles), less about 30 gates
     - 169 x 2.03 uW + 152 x 0.91 x 2.03 uW - 30 x 3 uW
     - 0.53
   * - bank clock buffers behind the macro gates
     - 0.142 mW x 0.87 on the bucket banks, 0.111 mW x 0.19 on the list banks
     - 0.14
   * - the 13 macro clock gates themselves
     - 13 x 3 uW, as the a0 gates
     - -0.04
   * - threshold mix of the logic
     - 0.02 mW of cell leakage
     - 0

With all levers the slice comes to about 69.16 - 21.09 - 2.94 - 0.53 - 0.14
+ 0.04 = 44.5 mW, and the bucket gates alone give 48.1 mW, against the goal
of 51.8 mW. Eight slices at 44.5 mW and the top's own 12.54 mW give about
368 mW for the block, against 427.0 mW. The error counters, the register
bus's pin registers (bus_data, bus_address, bus_write), reg_read_data and the
record input's link_data are loaded in every cycle by their RTL, so synthesis
finds no enable there; loading them only with their valid bit would save
about 0.2 mW more.

What stays open
===============

- The savings are estimates from the b0 activity and the macros' typical
  view. c0's own sign-off run, on its own activity, decides.
- The register lever assumes that synthesis gates the bucket pointers,
  which are six and seven bits to a cluster. A minimum width above that
  leaves them on multiplexers and takes 0.21 mW off this lever.
- The rebuilt clock tree, the gates' enable logic and the hold buffers at
  the gated macro pins are not estimated.
- Only seed 1 of the workload was counted. The top's own logic was broken
  down but not searched for savings, since c0 holds it at b0's power.
