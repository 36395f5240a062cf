==================================
r04: mutants and the landing state
==================================

The first mutant run on the passing bench (commit 5b29b09) caught 22 of the
30 drawn mutants, against 26 needed, and passed the control draw. The
survivors sat in single instances: one data position of one list bank's
SEC-DED correction, the CORRECTED count of one bank, a syndrome bit of list
bank 4 of one slice, the reset value of one input FIFO's read pointer, a
ninth credit on one link, an early drain report in one slice, a clock gate's
test enable and one round-robin pointer's reset value. The bench read no
list word with an error in most banks, never filled a slice's input FIFO and
never closed a step while slices were busy.

Two runs were added. The errors run stores a single-bit error at each of the
64 positions in every list bank of every slice and closes steps with markers
right behind long records; the stall run holds one port of every slice until
its bucket, input FIFO and link are full, and resets the core while records
stream into held ports. Every run also checks each slice's error counts. The
specification gained one rule, that a cluster port's data holds its last beat
between beats and through a core reset, which the bench checks every cycle;
it found that a word in flight at a core reset moved the data, and the
cluster port's data gate now stays closed in reset (commit 71e39a5).

.. list-table::
   :header-rows: 1

   * - Commit
     - Drawn mutants caught
     - Control mutants caught
     - Bench runs
     - Bench time (s)
   * - 5b29b09
     - 22 of 30
     - passed
     - 10
     - 4.8
   * - 71e39a5
     - 29 of 30
     - 17 of 20
     - 12
     - 7.6

Survivors at 71e39a5, none reachable from the specification:

- the reset value of one bank arbiter's round-robin pointer, which only
  changes which of two lanes wins the first collision after reset;
- the advance of the dispatcher's cluster round-robin, which only changes the
  choice among ready clusters, for which the specification sets no order;
- a bucket's fill count without reset, which matters only if a bucket is
  written in the last cycle of reset, and no record enters a slice in reset;
- the register file's armed flag without reset, which the request sets again
  within the reset.

At the same commit `make test` passed from a clean clone in about ten
minutes: the sign-off command's design, bench and mutant checks (337 s), the
slice flow through placement with its equivalence proof, floorplan checks and
early sign-off run (110 s), and the top flow through placement with its
floorplan check and early sign-off run (123 s).
