================================
r14: sign-off of revision b0
================================

``make b0-slice b0-top`` applied the ECO scripts of commit 733ff6d to the
routed a0 databases of run r12, and the sign-off command ran whole on each b0
level with ``--record`` (slice 06:59 to 07:14, top 07:14 to 07:45), each with
its ``[frozen]`` section against the routed a0 database. Flat timing and the
clock report then read both b0 runs' netlists and extraction. The ECO scripts
gave the same figures in a fresh clone (run r13).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS / hold at FF (ps)
     - ECO figures
     - Other figures
   * - nx_slice b0
     - SIGNOFF PASS, 29 checks passed
     - +18.7 / +10.2
     - 213 cells added, 122 moved, 753 resized, none removed (335 of the 400
       allowed); 1,678 nets rerouted
     - frozen: ports, pins, pin order, outline and clock tree kept, the ten
       new flops excepted; equiv and rtl against the b0 RTL; utilization
       45.79%; drop 0.58%; 69.1 mW; mutants 28 of 30 and 20 of 20
   * - nx_exchange b0
     - SIGNOFF OPEN, 29 checks passed, open: ir
     - +10.0 / +6.2
     - 65 cells added, none moved, resized or removed (65 of the 200
       allowed); 125 nets rerouted
     - frozen as for the slice, the eight new flops excepted; levels PASS on
       the b0 slice's run; 565.7 mW; drop 3.52% and 3.53% under the pending
       row; mutants 29 of 30 and 17 of 20

The bank arbitration loop of the b0 slice has 14.1 ps of setup left (113.0 ps
in a0), and the top's register read path 35.3 ps (151.7 ps in a0), from the
ECO scripts' own timing on extracted wires.

Equivalence of each ECO netlist with the resynthesised b0 RTL: the sign-off
command's equiv and rtl checks above, and the equivalence checker (``make
eq-b0``), EQUIVALENT at both levels; the checker found the a0 slice netlist
not equivalent to the b0 RTL, as it must.

Flat timing (``make flat-timing`` on the b0 runs): setup +18.6 ps at SS and
+171.3 ps at FF, hold +8.8 ps at SS and +6.2 ps at FF, in both modes. Clock
report: port registers within 21.4 ps (SS) and 18.2 ps (FF) of one mean, aclk
within 7.5 and 16.5 ps of the clk mean, insertion 433.7 ps at SS against
400 ps. Scan shift (``make scan-shift-b0``): every chain of both levels, with
the new lengths of the integration notes, passes.
