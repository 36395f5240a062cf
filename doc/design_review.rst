========================
Mooneye-NX design review
========================

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Each row below is a fault shown by such a case,
with the change made to the plan and the run that covers it. Rows R15 to R17
were found later from the plan and were handled in the same way. Every
testbench run named below passes on the RTL (the run table gives the commit).
Rows R10 to R12 and R17 were checked on the routed levels by flat timing and
the clock report (run r08); where a check still misses, the row says so.
Rows R18 to R30 come from a review of the revised clock plan for the port
registers of both levels (*Mooneye-NX net exchange*, section Clock tree and
power grid), worked from the requirements and the plan alone; the fix column
gives what was built, and runs r11 and r12 measure it. Rows R31 to R36 come from
a review of the plan's section Revision c0 before that work began.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The slice input was a single register, so each link had one credit.
       On a loop of four to five cycles a slice received at most one record
       every four cycles, 4.1 entries per cycle or 516 per mille against 625.
     - serious
     - Eight-record FIFO behind each link, eight link credits after reset,
       loop length derived in the plan.
     - +test=workload, and the lost-record check of the scoreboard in
       +test=credits
   * - R2
     - Lanes requested banks without regard to credit, and the credit count
       sat in the cluster port three stages after the grant. With credits
       returned after 12 to 20 cycles, words reached a port that had no
       credit, so entries were lost or the cluster was overrun.
     - serious
     - Credit reserved at the grant by counters beside the bank arbiters,
       clu_credit registered at the pin, twelve credits per port for the
       nine-cycle loop.
     - +test=credits, with slow and irregular returns, no overrun
       at the cluster and no lost entry
   * - R3
     - A word dropped for a double-bit error gave no beat, so its reserved
       credit never came back. Once a port had lost all its credits this way,
       its lane stopped, and behind it the bucket, the link, the producers
       and the barrier.
     - serious
     - A dropped word returns its credit inside the slice.
     - +test=secded, with more dropped words on one port than it
       has credits, then traffic and a step that must complete
   * - R4
     - The slice counted SEC-DED errors but had no path to the top, so the
       counts could not be read over AXI4-Lite, and the slice's pins freeze
       with its outline.
     - serious
     - Register bus with read data and ready from each slice, and LANES in
       the ID register.
     - +test=secded, reading the counts of every slice after
       injection
   * - R5
     - In the sustained workload a lane lost about two cycles per record to
       the bucket read and dispatch, 1.5 to bank collisions at the start of a
       list and more to credit stalls, for 589 to 690 per mille, at or below
       625.
     - serious
     - Next-record register in each lane, the credit fix of R2, and a budget
       of 11.5 lane cycles per record (about 720 per mille) in the plan.
     - +test=workload, and the model check of the slice pipeline
       for deadlock and order
   * - R6
     - With empty queues a 32-entry record has its last beat at about cycle
       25, and a marker right behind it gives step_done at about cycle 28, so
       the 16 and 22 cycle bounds could not be met if read to the last entry.
     - serious
     - Record latency measured to the first beat, barrier latency measured
       with every earlier record delivered, and the long-record case
       reported apart.
     - +test=latency
   * - R7
     - A toggle handshake between aclk and clk misfired on a reset of one
       side. An AXI4-Lite reset made the core write zero to address 0, and a
       core reset replayed the last access.
     - serious
     - Four-phase level handshake whose idle state is the reset state of both
       sides, completed by the fix of R15.
     - +test=axi_reset and +test=core_reset, each after an odd and
       an even number of accesses, with an access in the first cycle after
       the reset
   * - R8
     - A core reset alone in mid-traffic put each credit counter back to its
       reset value while beats were outstanding, so their late credits
       overran it, and producers whose markers came before the reset waited
       for step_done for good.
     - serious
     - A core reset abandons the step and ignores credit returns, a counter
       saturates at twelve with a sticky error, and the integration notes
       require the clusters to be reset with the core domain.
     - +test=core_reset, with the cluster model running through the
       reset and a full step after it
   * - R9
     - A single column of list banks is LANES x 42 um tall, 168 um of 174 at
       LANES 4 and 210 um at LANES 5 against an outline of about 186 um, so
       an accepted LANES value had no floorplan.
     - serious
     - Two facing columns of at most three banks, outline height the larger
       of the area rule and the taller column with halos and port bands, fit
       checked at LANES 3, 4 and 5.
     - the outline fit check at LANES 3, 4 and 5 (run r02), and the floorplan
       target check of every landing
   * - R10
     - The link and the register bus were budgeted 450 ps on each side of the
       slice pin, 900 ps in an 889 ps cycle before uncertainty and OCV on the
       unshared clock. Each level would pass alone and the flat path fail.
     - serious
     - 550 ps at the top and 250 ps in the slice, at most 822 ps together,
       link flops at the slice pins, minimum delays budgeted for hold.
     - flat timing across the hierarchy at SS and FF (run r08): the slice
       links meet setup by 172.5 ps and hold by 40.5 ps, the register bus by
       149.6 ps and 19.4 ps
   * - R11
     - Clock insertion to the farthest slice, about 340 to 400 ps at SS,
       against output budgets counted from the clock port left step_done and
       the cluster ports short.
     - serious
     - Port budgets counted from the mean clock arrival at the port
       registers, insertion delay at most 400 ps at SS, port registers of
       every slice and the spine within the sign-off skew limit.
     - clock and slack checks of sign-off at both levels (runs r06, r07) and
       the flat clock report (run r08). Open: insertion is 606 to 633 ps at
       SS, the port registers of the eight slices spread 31.5 ps at SS
       against 30 ps, and flat timing misses hold at three input ports by up
       to 9.0 ps. The cluster ports meet setup by 94.9 ps and step_done by
       82.7 ps in flat timing.
   * - R12
     - The small aclk tree arrived 300 ps before the clk registers, which
       cost about 500 hold buffers and 340 ps of the clk to aclk read path.
     - minor
     - The aclk registers get the insertion target of the spine's clk
       registers.
     - flat timing at SS and FF on the clk to aclk paths (run r08): setup
       +152.2 and +159.1 ps, hold +14.5 ps or more; the aclk registers lie
       4.0 ps before the clk mean at SS and 13.0 ps at FF
   * - R13
     - The skipped-step count of revision b0 had no rule for a clearing read
       in the cycle of an increment, and an AXI4-Lite reset after the core
       had served a read lost the count.
     - minor
     - A clear in the cycle of an increment leaves one. The interface states
       that after such a reset the count stays cleared and the data is lost.
     - +test=steps and +test=axi_reset in revision b0 (planned)
   * - R14
     - The list layout depends on LANES, which software could not read, and
       the 12-bit count allowed more words than a list memory holds.
     - minor
     - LANES in the ID register, and the count limit and wrap rule in the
       interface.
     - +test=steps, reading the ID register and sending a record
       at the count limit
   * - R15
     - After an AXI4-Lite reset a new access could take the response of the
       abandoned one. A read of a list word waits on a slice's register bus,
       aresetn pulses and drops the request, and the next access raises it
       again while the core still serves the old read, whose acknowledge is
       then taken as the new answer. A core reset too short for aclk to
       sample cleared the acknowledge under a high request, and the core
       performed the access a second time.
     - serious
     - The core reports busy, and after its own reset the AXI4-Lite side
       starts no request until the core is idle with its acknowledge low.
       After a core reset the core ignores a request until it has seen it
       low, watching it through the reset, and the core reset lasts at least
       16 cycles.
     - +test=axi_reset, with aresetn while a list-word read waits
       and a new access in the first cycle after, and +test=core_reset,
       with a three-cycle rst_n pulse under a pending request. Each reset
       must last three cycles of its clock (integration notes), because a
       shorter pulse can end before the logic behind the port is in reset.
   * - R16
     - The spine and the slices were in reset in different cycles. With the
       slice reset two cycles behind the spine's, a one-cycle reset let the
       credits of records that left the slice FIFO after the spine's reset
       raise the link counter above eight, and a later burst overran the
       eight-record FIFO. At release, a record taken in the spine's first
       active cycle could reach a slice still in reset.
     - serious
     - The spine's copy of the core reset passes as many register stages as
       the slices' copies, so all leave reset in one cycle, and the reset is
       stretched to at least 16 cycles.
     - +test=core_reset, with three-cycle rst_n pulses in
       mid-traffic and records offered in the first cycle after, and the FIFO
       overrun check in +test=credits
   * - R17
     - The skew between the clk and aclk ports was neither bounded nor part
       of timing. An aclk arriving 30 ps late breaks a clk to aclk hold path
       closed at zero slack.
     - serious
     - The integration notes bound the port skew at 5 ps, and the
       constraints add it to the setup and hold uncertainty of every path
       between clk and aclk.
     - flat timing at SS and FF on the clk to aclk paths with the added
       uncertainty (run r08), as for R12
   * - R18
     - The trunk to the outer slices runs 78 um from the clk port to the strip's
       mid-height and 331 um along it, and the spine waits for the slices. The
       mean insertion is the sum of that trunk and the slice's own latency,
       606 to 633 ps at SS in the first pass, against 400 ps.
     - serious
     - SLVT tree cells at both levels, the slices' own trunk from the clk port,
       and the spine's tree behind a delay chain sized to the latest slice.
       The mean fell to 408.6 ps at SS, and to 433.4 ps once the slice's drop
       was repaired (run r12). The 400 ps target stays open with that figure
       and what limits it.
     - flat clock report (r11, r12)
   * - R19
     - A spine register launches to a slice's link register at SS. Launch and
       capture clocks part at the clk port, so the whole insertion is
       unshared, and the window lets the two registers sit apart. At 633 ps
       the data were left 769 ps against the 800 ps budgeted.
     - serious
     - The budget is derived again from the measured insertion of about 435 ps
       and the 15 ps aim of the window, leaving 803 ps (*Mooneye-NX net
       exchange*, Slice boundary timing).
     - flat timing at SS on the links and the register bus (r11, r12)
   * - R20
     - The window was read two ways: as the distance of each register from the
       mean, and as the latest less the earliest arrival.
     - minor
     - The clock report holds every register on a port path within 30 ps of
       the mean of all such clk registers of both levels, aim 15 ps, and the
       aclk registers within 25 ps of the clk mean. The 5 ps port skew stays
       in the uncertainty of the paths between clk and aclk.
     - flat clock report at SS and FF (r11, r12)
   * - R21
     - Wire delay is equal at SS and FF, while cell delay falls by almost half.
       A slice whose clock path holds more wire than the spine's cannot be
       matched at both corners by cells alone.
     - serious
     - Every chain and pin buffer is chosen to minimize the larger of the SS
       and FF gaps, first on global routes and again on extracted wires. The
       measured window is 21.5 ps at SS and 18.2 ps at FF (run r12).
     - flat clock report at SS and FF (r11, r12)
   * - R22
     - A buffer at a slice's pin can only add delay, so a slice that the tree
       leaves late cannot be brought onto the mean.
     - minor
     - The spine waits for the latest slice, measured without its pin buffer,
       so every other slice is early or on time. On extracted wires a pin
       buffer may also be taken out.
     - flat clock report (r11, r12)
   * - R23
     - Flat timing derates both branches from the clk port, which neither
       level's own run models, and the offset of a slice from the mean can be
       on opposite sides at SS and FF. 5 ps of port hold in each level's run
       may not cover it.
     - serious
     - The window was brought to 21.5 ps at SS and 18.2 ps at FF, and flat
       timing judges every path that crosses the boundary in both modes at SS
       and FF: hold +9.0 ps at SS and +6.2 ps at FF (run r12).
     - flat timing at SS and FF (r11, r12)
   * - R24
     - The view states the port-register latency from a sharp edge at the clk
       pin, while the pin sees the trunk's or a pin buffer's edge.
     - minor
     - The top adds the change in the view's own clock tree paths between a
       sharp edge and the pin's edge, and bars pin buffers whose edge passes
       35 ps.
     - flat clock report (r11, r12)
   * - R25
     - A view written from another routed slice than the one handed off would
       leave the slices off the mean while the top's own run still passes.
     - minor
     - The views are made from the routed slice by the same make chain, whose
       content stamps rebuild them when the slice changes, and the flat clock
       report measures the slices' real registers, so a stale view shows as a
       window miss.
     - flat clock report (r12)
   * - R26
     - In revision b0, ECO 1 adds flops at existing clock leaves of the slice.
       A leaf that also clocks port registers gets later with the added load,
       while the top's trims stay frozen.
     - minor
     - The ECO puts each new flop on a leaf near it and measures the result,
       and the flat clock report is run on b0 as on a0.
     - flat clock report on b0
   * - R27
     - The register read path ends on an aclk register and spends the ECO room
       of revision b0. The aclk chain can leave the aclk registers up to 25 ps
       off the clk mean.
     - minor
     - The aclk chain uses low-threshold BUFx4 cells and is sized on both
       corners to the clk mean. The read path's slack is read in the top's
       run after the chain's last sizing.
     - top run and flat timing on the read path (r12)
   * - R28
     - scan_in and scan_out could count as port paths, and their first and
       last flops would join the window.
     - minor
     - In func mode scan_en is held at 0, so no scan data path is timed, and
       the clock report selects registers in func mode only.
     - flat clock report (r12)
   * - R29
     - In test both clock ports carry the tester's clock, and the capture
       cycle times the paths between clk and aclk as in function mode, but the
       integration notes bound the port skew only for clk and its divided
       clock.
     - minor
     - The integration notes apply the 5 ps bound to the shift clock too.
     - integration notes, Clocks
   * - R30
     - The integration notes gave the clk insertion at one corner and nothing
       for aclk, while the chip needs the port-register arrival at each
       corner.
     - minor
     - The integration notes give the mean, earliest and latest port-register
       arrival for clk and aclk at SS and FF.
     - integration notes, Clocks (r12)
   * - R31
     - The bench reads ID at the start of every run and compares it with
       b1's value, so a c0 that tells itself apart by ID fails every run of
       b1's bench, and a proof of c0's RTL against b1's differs on ID's read
       data.
     - serious
     - c0's bench is b1's bench with one patch that changes only the
       expected ID. The proof of c0 against b1 edits only the reference's ID
       revision, and states that edit.
     - every c0 bench run; the proof of c0's RTL against b1's (r25)
   * - R32
     - The bench may hold twelve runs, and b1's has twelve, so a further run
       for the late-acknowledge survivor would fail the design check of b1
       and of c0.
     - serious
     - The late-ready cases go into the spare and errors runs, and the
       response-time check into the bench's access tasks.
     - b1 design and bench checks, the register file's draws again (r24)
   * - R33
     - A list bank gate opened only for walking lanes stays shut for a
       register access, which takes the bank with no lane walking, so lists
       written while the lanes are idle are lost and a raw read returns the
       last word.
     - serious
     - The list gate's enable is a lane walking on the bank or the register
       port's list request, both registers known a cycle ahead.
     - list runs of the c0 bench; the macro clock check and its case without
       the register request (r25)
   * - R34
     - a0's tree hangs each bank's clock pins on a strong buffer off an
       ungated leaf. A small gate driving a 25 fF macro pin gives about
       250 ps of transition at SS, over the macro's 227 ps limit, and editing
       the shared scripts for the gates would change a0's databases.
     - serious
     - Each macro gate takes the place of a0's bank feed, with the bank
       buffer after it, in c0's own clock-tree, synthesis and constraint
       settings, and make signoff compares a0, b0 and b1 with run r20.
     - c0's slew and clock checks (r26); the layout comparison with r20
   * - R35
     - With gated macro clocks power follows the access rate, so a c0 that
       delivers 625 per mille instead of 776 would count about 3 mW of lost
       list reads as saving. The block goal is 75.5% of b0's, not 75%.
     - serious
     - The c0 goals keep the sustained rate at b0's 776 per mille, and the
       block goal is eight slice goals plus the top's own b0 power.
     - the goals of c0's sign-off runs (r26)
   * - R36
     - Gates that synthesis infers on the lane walk registers and round-robin
       pointers would take the bank loop's slack, since a gate's clock
       arrives a gate delay ahead of its flops.
     - minor
     - c0's synthesis infers no gate on the bank loop's registers, which keep
       their multiplexers.
     - paths into gates reported as their own group; ECO room on the bank
       loop (r26)

The same review worked these cases through the clock plan and found it right:

* TT. Extraction is equal at every corner, so each gap changes linearly with
  the cell delay between SS and FF, and a window met at both holds at TT.
* Shift mode. Both ports carry one 10 ns clock through the same trees and pin
  buffers, no chain mixes clk and aclk flops, and the slice chains run from
  the top's scan ports through the slices' scan pins with 5000 ps external
  delays, which leave over 4.9 ns of setup and a hold that no window can
  break.
* Mirrored slices. MY keeps every pin at the distance from the spine that R0
  gives it and leaves the slice's tree and extraction as they are, so one
  view serves all eight slices, and each may get its own pin buffer.
* Bank arbitration loop in b0. The pin buffer and its edge lie on the clock
  path that both ends of the loop share, where the common-path correction
  removes the derate, so the 90 ps of ECO room there are untouched.
* Paths between clk and aclk. Both ends lie in the spine and are timed in the
  top's own run with the port skew in the uncertainty, so the 25 ps bound
  sets the number of hold buffers, not correctness.
