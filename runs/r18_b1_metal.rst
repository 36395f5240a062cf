==========================================
r18: revision b1, a metal-only change
==========================================

``make b1-top`` ran ``eco/top_b1.tcl`` (commit a180890) on the routed b0 top
of run r17, with the b1 top synthesized from the b1 RTL (10,530 cells beside
the slices, against b0's 10,459) for the register names. The sign-off command
first ran every check of ``signoff/nx_exchange_b1.toml`` but DRC, LVS and the
mutants with ``--record``, which wrote b1's first figures (``--out
build/signoff_dev/b1_partial``, 38 minutes to 18:25), and then the whole
configuration against them (bench of commit 060ae60, 18:50 to 19:30).

The change
----------

The script rewires 13 spare cells of the two register groups and the inputs
of one gate of ECO 2, and adds, removes, moves and resizes no cell; fill
stays in place. The script's own count of every cell, taps and fill included,
before and after: 0 added, 0 removed, 0 resized, 0 moved.

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
   * - saturation flag, SPARE[8]
     - registers_b flop_0 (the flag), nand2_0 (skip at a full count), nand2_1
       (reset or a served read), aoi21_0 (next state from the flop's own QN)
   * - SPARE[8] in the read data
     - registers_a nand2_0 (not a SPARE read while idle), nor2_1 (flag
       read), nor2_2 and inv_1 after the read data's own D input
   * - ID[4] in the read data
     - registers_b nor2_0, inv_0 and nand2_2 (word address 0 while idle),
       registers_a nand2_1 and oai21_0 (that or the SPARE read of count[4]),
       on both inputs of the AND term of ECO 2's AO21 for bit 4

A first version set ID[4] with a NOR2 and an inverter after the AO21 that
carries the read data's late input into response_data[4]. In its own
session it missed setup by 24.3 ps at SS on the path from the AXI4-Lite
address register (aclk) to that flop, which had about 40 ps before the
change. No base-layer cell was needed to mend it: the present version feeds
the new term into the AO21's AND inputs, whose signals are early, and leaves
the late input with its one gate. The session then read +10.1 ps setup at SS
(the b0 figure) and +6.5 ps hold at FF; the path into ID[4] keeps 11.0 ps.

Routing: the 16 nets that had wires and whose pins changed lost them, and the
router gave them and the 12 new nets new wires, with no violation and no
wiring fault. Comparing the NETS sections of the b0 and b1 DEFs, exactly these
28 nets have other wiring; the command reads nets_rerouted 28.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - sign-off command, whole run
     - SIGNOFF OPEN, 30 checks passed, ir open (the drop row that starts
       with 'tool:', 3.523% and 3.526%); frozen: base layers, ports, pins,
       pin order, outline and clock tree with 0 changes from the b0 top;
       cells added and moved 0 (at most 0), nets routed again 28; setup
       +10.1 ps at SS, hold +6.2 ps at FF; equiv and rtl pass; mutants 29 of
       30 and 17 of 20; coverage 99.6% of lines and 98.6% of branches; DRC
       on 327 of 1,634 windows with no judged marker; LVS: 0 shorts, 0 of
       34,351 nets open; power 565.8 mW; record within 2% of the partial
       run's figures
   * - flat timing (b0 slices, b1 top)
     - +19.2 ps setup at SS, +6.2 ps hold at FF in function mode; shift mode
       passes; aclk to clk +26.6 ps, the path into ID[4]
   * - clock report
     - window 21.5 ps at SS and 18.2 ps at FF; insertion 433.9 ps at SS
       fails against 400 ps (row clock_insertion)
   * - ``make eq-b1``
     - EQUIVALENT: the b1 netlist against the b1 RTL, slices as boxes,
       scan_en held low
   * - ECO netlist check (``eco/net_map.py``)
     - the b1 netlist follows the b1 RTL wherever the b0 netlist follows the
       b0 RTL, with the flag's spare flop paired to u_registers.skipped_flag
       and the 7 other spare flops tied low
   * - ``make scan-shift-b1``
     - PASS, 20 chains and 34,970 scan flops with the b0 slices; no chain
       changed
   * - ``make macros-grid-b1``
     - the 8 slices and every wiring item of VDD and VSS as in b0
   * - ``make handoff REV=b1``
     - views written, with the b0 slice's

The b1 bench (``eco/b1/tb``, run by ``signoff run signoff/nx_exchange_b1.toml
--only design,bench,mutants,coverage``): the twelve runs pass in 12.4 s, with
the b1 cases in the spare run (17,229 cycles) and two new checks in the steps
run; sustained throughput 776 per mille, record latency 11 cycles, barrier
latency 8 cycles; mutants 29 of 30 and 17 of 20 over the whole design, with
the four survivors of b0 (#6, #95, #99, #105, each settled as the README
says); coverage 99.6% of lines and 98.6% of branches. The same bench on the b0
sources fails all twelve runs (ID 0x4E58_0805 against 0x4E58_0815, and nine
flag errors in the spare run).

Mutants drawn on the register file alone (``signoff/nx_exchange_b1_registers.toml``,
which keeps the seven units that the top instantiates; the top's own wiring is
drawn too, since the command cannot keep the top):

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Survivors
   * - default, before the two new checks
     - 26 of 30 (1 proved equivalent)
     - 16 of 20
     - 7, 10, 12, 19, 90, 95, 104, 107
   * - default
     - 28 of 30 (1 proved equivalent)
     - 16 of 20
     - 7, 12, 90, 95, 104, 107
   * - seed 1
     - 28 of 30
     - 16 of 20
     - 15, 22, 90, 99, 102, 104
   * - seed 2
     - 27 of 30
     - 20 of 20
     - 0, 18, 20

Each draw is above the bars (85% and 70%). Two survivors got better checks,
which now kill them: a write with partial strobes must return SLVERR and
change nothing (default #10), and accesses outside the slice window, each
after writes to every slice, must reach no slice (default #19). The others lie
in logic of revision a0 that b1 does not change, none in the saturation flag or
the ID word:

- The armed flag's reset and hold (default #7, #90, #104, #107; seed 1 #22,
  #102; seed 2 #20): the AXI4-Lite side starts no request in a core reset, so
  the flag is 1 from the first cycle after it in the design and in each
  mutant. ``make mutant-proofs`` proves each of these edits equal to the
  design at the ports by the armed miter, on the a0, b0 and b1 sources (b1:
  nine minutes, every proof passes and every bad input fails).
- The armed flag inverted (default #95, seed 1 #104, seed 2 #18): every access
  is served one clk cycle later and nothing else changes; the interface
  leaves the response time free, so no check may require it and no proof of
  equality holds. It stays a survivor.
- The register bus's payload held or loaded while no request is out
  (default #12, seed 1 #90, seed 2 #0): the slices read the payload only in
  the first cycle of reg_valid, in which the mutants load the same value; the
  bus is inside the top. Not proved; no port shows them.
- Slice 3's answer always in the read data (seed 1 #15): a slice drives its
  read data to zero outside its answer, so the OR adds nothing. Not proved.
- Acknowledge falling one cycle after it rises (seed 1 #99): the AXI4-Lite
  side samples it at fixed times after each kind of request; all twelve runs
  pass with it. Not proved: it rests on those runs.
