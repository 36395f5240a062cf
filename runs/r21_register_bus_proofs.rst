=====================================================================
r21: proofs of the register bus's survivors in revision b1's draw
=====================================================================

Of the survivors of the mutant draws on revision b1's register file (run
r18), two kinds had neither a check that kills them nor a proof: the register
bus's payload held or loaded while no request is out (default #12, seed 1
#90, seed 2 #0), and slice 3's answer always in the read data (seed 1 #15).
Their exact edits were read from the survivor notes of the three draws that
run r18 made. This run adds two equivalence proofs to ``make mutant-proofs``
(``tb/equivalence/run_proofs.sh``), run on the a0, b0 and b1 sources.

The proofs
==========

The whole top, or even the register file with two slices a side, gave no
verdict within 20 minutes, so the argument is split in
two, each miter's comments giving it in full:

- ``regbus_slice_miter.sv``: two copies of a slice's register unit on one
  reg_valid and one reset, each with its own payload (reg_write, reg_address,
  reg_write_data), give equal outputs in every cycle, assuming only that the
  payloads are equal in the first cycle of each access (reg_valid high, the
  unit's registered copy of it low).
- ``regbus_miter.sv``: the AXI4-Lite side and the design's register file
  against the same with the mutated register file assert, in every step, the
  AXI4-Lite outputs, the register file's outputs to that side, reg_valid, and
  each slice's payload in that slice's first cycle, which is the first proof's
  assumption. Slice 3's register unit is kept, on the design's bus, and its
  answer goes to both sides; the other seven answers are free inputs that both
  sides share. The producer ports, allocator and barrier inputs of the register
  file, and slice 3's list and error inputs, are shared free inputs. No
  assumption is made.

Every output of a register unit and every asserted output of the register
file is a register, so the first cycle in which either side of the whole top
differs would already break one of the two proofs; the comments give the
argument and why the shared free inputs cover what they cut.

Results
=======

.. list-table::
   :header-rows: 1

   * - Proof
     - Edit
     - Expected
     - a0, b0, b1
   * - regbus_slice
     - none: the unit against itself under the assumption
     - PASS
     - PASS on each
   * - regbus_second
     - bad input: units that read the payload in the second cycle of reg_valid
     - FAIL
     - FAIL on each
   * - regbus_busy
     - default #12 in all three payload registers ('~core_busy' stuck at 1)
     - PASS
     - PASS on each
   * - regbus_busy_address
     - default #12 in reg_address alone, as the draw names it
     - PASS
     - PASS on each
   * - regbus_address
     - seed 1 #90: reg_address loaded in every cycle
     - PASS
     - PASS on each
   * - regbus_write
     - seed 2 #0: reg_write set to 1 whenever it is not loaded
     - PASS
     - PASS on each
   * - regbus_late
     - bad input: the payload loaded only while the core is busy
     - FAIL
     - FAIL on each
   * - regbus_answer
     - seed 1 #15: slice 3's answer always ORed into the read data
     - PASS
     - PASS on each
   * - regbus_nonzero
     - bad input: the same, with a slice 3 unit whose read data is the
       addressed register in every cycle
     - FAIL
     - FAIL on each

Each new proof took 10 to 92 s. The whole script took about 18 minutes on b0
and on b1, most of it in the bucket fill proof. On a machine loaded by the
release run of run r20, the fill proof reached the script's time-out of 20
minutes a proof once on b0 and once on a0, and the script stopped there
without a pass; b0 then passed in full when run again. Each proof now has an
hour, and with that the whole a0 script passed, every proof with its expected
verdict (00:25 to 00:53). The a0 column comes from that run, the b0 and b1
columns from runs of the same script with the 20-minute time-out.

What stays open
===============

- The bad inputs' counterexamples end inside the miters: ``regbus_late``
  differs on the write data in the first cycle of a read, and
  ``regbus_nonzero`` on the response data in a read of slice 7 before a core
  reset. That each such edit would show at the ports of the top is argued,
  not traced.
- Seed 2 #0 breaks the interface document's rule that the top holds the
  payload until reg_ready (*Mooneye-NX interface*, Register bus); the ports
  cannot show it because a slice reads the payload only in the first cycle.
  Seed 1 #15 rests on the slice's read data being zero outside a read
  answer, which the interface leaves free for a write. Both are proved equal
  at the ports for the design as it stands.
- The register-file proof asserts the whole payload in each first cycle,
  read data included on reads, which is more than the ports need: an edit
  that changes only the write data of a read would fail it though no port
  shows it.
- Still neither killed nor proved: the armed flag inverted (every access one
  clk cycle later, which the interface allows) and acknowledge falling one
  cycle early (seed 1 #99).
- A probe outside the committed files (the register-bus miter with only the
  AXI4-Lite outputs asserted, bounded to 60 half-cycles, on the b1 sources)
  shows seed 1 #99 at the ports: its acknowledge falls while the request is
  still held, the AXI4-Lite side can miss the one-cycle pulse, and the core,
  still armed, starts the same access again (in the trace a write to slice
  7's LIST_CTRL goes out twice and its write response comes later). A later
  response is allowed; a repeated access changes what an access that clears
  does, but the bench's runs do not show it: whether the AXI4-Lite side, on aclk, misses the pulse turns on
  the phase of aclk in the cycle of the answer, and a repeated write or read
  of the registers the runs use gives the same data. A repeated clear (a read
  of SPARE, a write to a slice's error counter) would lose the events that
  arrive between the two serves. No run of the bench places events
  there; the mutant needs such a run, and has none yet.
