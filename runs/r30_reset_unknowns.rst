=====================================================================
r30: the four-state reset check on every revision
=====================================================================

The requirements ask for a short four-state simulation in which no control
output is unknown after reset, among the project's own checks. Until commit
e3c61a7 it ran on revision a0's RTL alone, in the landing checks only. It
now runs on the sources of every revision at both levels, and on c0's
synthesized slice, in the landing checks (``make test-reset-unknowns``, and
the netlist run in ``test-c0-flow``) and in ``make signoff`` after each
revision's scan shift.

The runs below were made at commit e3c61a7 on the working checkout, with the
b0 and b1 trees made by ``make b0-src b1-src`` and c0's synthesized slice of
this session's build (RTL of commit ed4c4bc, flow unchanged since run r26).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make reset-unknowns`` (a0 slice and top)
     - both PASS, control outputs known in all 50 cycles after release
   * - ``make reset-unknowns-b0``, ``-b1``, ``-c0``
     - each level of each revision PASS, as a0
   * - ``make reset-unknowns-c0-gates`` (c0's synthesized slice with the
       kit's cell models)
     - PASS
   * - ``make reset-unknowns-case`` (a0 slice with bar_done unreset)
     - refused, on bar_done alone
   * - ``make reset-unknowns-c0-case`` (c0 slice with the slice registers'
       list_request unreset, ``tests/cases/reset_unknowns_c0_list_request.patch``)
     - refused, on reg_ready alone
   * - ``make reset-unknowns-c0-gates-case`` (c0's synthesized slice with lane
       0's active flag tied unknown, ``tests/cases/reset_unknowns_c0_gates.txt``)
     - refused, on clu_valid alone

``make test-reset-unknowns`` took 4.6 s for all ten RTL runs and both RTL
cases. The benches needed no change for b0, b1 or c0: the ports of nx_slice and
nx_exchange are the same in all four revisions.

Bad inputs that were tried and not kept
=======================================

- SPARE's saturation flag without its reset (c0 top): the bench passes. The
  unknown reaches only s_axil_rdata, which is data, not a control output.
- Lane 0's active flag without its reset, in the RTL: the bench passes,
  because the round robin's ``if`` on the masked request treats an unknown as
  false. The same fault in the synthesized netlist fails on clu_valid, which
  is why the netlist case stands beside the RTL case.

What the check does not see
===========================

- At RTL an unknown enable of a clock gate does not show: a flop behind the
  gate loads on a 0-to-unknown edge, and the macro models ignore the clock
  while their enable is low. In the RTL, final_word of each lane is reset
  because it opens a clock gate; without that reset both the RTL and the
  netlist runs pass.
- The netlist run covers c0's synthesized slice only; the top and revisions
  a0, b0 and b1 are checked at RTL only.
- On c0's routed slice netlist, run once by hand, the bench fails on
  scan_out in all 50 cycles and on no other output: scan_out is driven by the
  last flop of a chain, a data flop without reset. The bench counts scan_out
  as a control output, so a routed-netlist run would first need that
  changed; none is part of the check.
- The benches hold every input idle for 50 cycles after release; no traffic
  and no access follow the reset.
