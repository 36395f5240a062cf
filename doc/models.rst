===================================
Mooneye-NX protocol models
===================================

The ordering and credit rules of the exchange are checked in two Murphi models
before their RTL is written. The message model covers the producer ports, the
slice links, the barrier, the cluster ports, the core reset and the handshake
between the AXI4-Lite side and the core. The slice pipeline model covers the
bucket sorter, the dispatcher, the fan-out lanes, the bank arbiters and the
credit counters of one slice, cycle by cycle. Both are kept at the smallest
size at which requests collide.

``make model`` generates each verifier with rumur (Debian package rumur),
compiles it with ``-O2 -mcx16`` and runs it on two threads in build/model/.
The same target then runs every fault variant listed below and requires each
one to stop with its own error, so a check that has stopped finding its fault
fails the target. ``make model-alternatives`` runs the design choices that the
specification may still take. Neither target installs anything, and CI runs
neither.

Message model
=============

model/messages.m is an asynchronous model. Every rule is one event at one
unit, and any interleaving of events is allowed.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Content
   * - producers
     - Two producer ports with a buffer of one record. Each port sends records
       for either cluster and then its marker. A step carries at most two
       records in all.
   * - allocator
     - One arbiter for each of two slice links. Any port whose head is a
       record for the link may win, which covers every round-robin order.
   * - links
     - Two link credits per link. The link registers are folded into the
       slice's input FIFO of two records, which keeps their order.
   * - barrier
     - Counts markers at the port heads, reports a skipped step when no
       record was accepted, otherwise sends a marker on every link and
       raises step_done when both slices have reported bar_done.
   * - slices
     - Input FIFO, one register for the record being delivered, bar_done once
       the marker is popped and the slice is empty, and one credit counter
       for its cluster.
   * - clusters
     - One cluster per slice with one credit and a buffer of one beat. A beat
       is consumed and its credit returned after a free delay.
   * - core reset
     - Clears the spine, the slices, the clusters and the core side of the
       handshake together, at most once in a run.
   * - register handshake
     - Four-phase request and acknowledge between the AXI side and the core,
       the core busy while it serves, an AXI4-Lite reset at most once in a
       run.

The model checks the following. A record is delivered by the slice port of
its own cluster, with the value it was sent with, and in the order of its
producer. No link receives more messages than its FIFO holds, and no credit
returns to a full counter. A message that the receiving state does not expect
(a record behind a marker, an unexpected bar_done) is an error. step_done
comes only after every record of the step has been delivered, and
step_skipped only for a step without records. On the handshake, every
response belongs to the access that the AXI side is waiting for, an OKAY
response follows exactly one service, and no access is served twice. Two
liveness properties require that from every reached state a step can still
end with step_done and the handshake can return to idle.

Producers and slices are declared symmetric, so the checker keeps one state
of each set that differs only in their numbering. The exchange and the
handshake share only the core reset, and the effect of
that reset on each does not depend on the other. The handshake therefore
starts an access or an AXI4-Lite reset only while the exchange is between
steps, and producers send only while the handshake is idle. The core reset can
come at any point of either. This loses no behaviour of either part and keeps
the model within its time.

Left out: more than one cluster per slice, records of more than one beat,
SEC-DED drops, the buckets and lanes (the slice pipeline model has them), the
separate AXI4-Lite channels and the register contents, and more than one
reset of each domain per run.

Slice pipeline model
====================

model/slice_pipeline.m is synchronous. Its one rule is one clock cycle, and
the rule's parameters are that cycle's inputs: a new record, a register
access to a list bank, a credit pulse from each cluster, a dropped word and
the bucket that the dispatcher reads when it has a choice.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Content
   * - buckets
     - Two clusters with buckets of two records in one bucket bank, so one
       bucket read a cycle. A record written in a cycle can be read from the
       next cycle, and a bucket counts as full on the count at the start of
       the cycle.
   * - dispatcher
     - Reads the head of a bucket whose cluster no lane holds as current or
       next record and no bucket read in flight is bringing, into the lowest
       lane whose next register is empty and is not awaiting a read. The read
       data reach the lane one cycle later.
   * - lanes
     - Two lanes with a current and a next record. A lane requests the bank
       of its pointer when its cluster has an unreserved credit. A grant
       reserves the credit and moves the pointer to the next bank. The next
       record becomes current in the cycle after the last word's grant.
   * - bank arbiters
     - One round-robin arbiter for each of two list banks. A register access
       takes its bank for the cycle, and the pointer moves only on a grant.
   * - read pipeline
     - A bank read stage per lane, then the port register. A word can be
       dropped on its way from the bank read stage to the port register, and
       then its credit returns in that cycle.
   * - credit counters
     - Two credits per cluster, reserved at the grant, returned by the
       cluster after a free delay of at least one cycle, and by dropped
       words.

The model checks the following. Every word reaches its cluster's port, or is
dropped, in list order and in the order in which the records entered the
bucket. No two lanes hold one cluster, and no two lanes drive one cluster
port in a cycle. A cluster never has more beats outstanding than credits, no
counter passes its reset value, and the credits of each cluster are conserved.
No bucket read returns to a lane that has no room for it. For deadlock, every
reached state is also run for one cycle with no input and every held credit
returned. If that cycle changes nothing while work remains, the model stops
with a deadlock. The arbiter pointers move only on a grant, so a livelock
would also change nothing and is caught the same way.

Left out: the input FIFO and the link (a record is offered only when its
bucket has room, which covers the head-of-line wait), more than one bucket
bank, records of other than two words, list rows and entry values, the
SEC-DED code itself, the clu_credit pin register (its fixed cycle lies within
the cluster's free delay), and the spacing of register-bus accesses (a
register access may come in any cycle). Sequence numbers are kept modulo two,
so a reorder or repeat of adjacent records is caught, and a loss of exactly
two adjacent records would not be.

Runs
====

Runs on two threads of the development machine, with rumur 2025.02.02.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (s)
     - Result
   * - messages
     - 1,097,857
     - 5,486,108
     - 41
     - no error
   * - slice_pipeline
     - 951,664
     - 30,055,008
     - 220
     - no error

Both models first ran larger. The message model ran past 15 minutes and
90 million states with a separate link queue, a round-robin pointer and two
records per producer. Symmetry, the link folded into the FIFO and the budget
of two records per step brought it to 7.7 million states in 312 s, and
moving the handshake only between steps to 1.1 million. The slice pipeline
model ran past ten minutes and 10 million states with the input FIFO, four
sequence numbers and records of one or two words. A liveness property for
deadlock took longer to prove than the search itself and was replaced by the
one-cycle check described above. Leaving out the clu_credit pin register
brought the model to 0.95 million states.

Faults found
============

Each fault below is a design rule turned off in the model. Each stops with
the error shown, and ``make model`` checks that it still does. Each is a case
for the testbench in tests/cases/.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Rule turned off
     - Error
     - Case
   * - spine and slices reset in the same cycle
     - link credit returned to a full counter
     - model_skewed_core_reset.txt
   * - clusters reset with the core
     - cluster port overrun, before CREDIT_ERROR is set
     - model_cluster_not_reset.txt
   * - AXI side waits for the core to be idle after aresetn
     - response belongs to another access
     - model_axi_reset_stale_response.txt
   * - core reset lasts until the AXI side has completed its access
     - deadlock, the access never completes
     - model_short_core_reset.txt
   * - seen-low flop follows the request during core reset
     - deadlock, the access never completes
     - model_request_after_core_reset.txt
   * - core reset length and the seen-low rule together
     - access served twice
     - model_core_reset_replay.txt
   * - a bucket read in flight holds its cluster
     - no two lanes serve one cluster
     - model_bucket_read_in_flight.txt
   * - the counter takes two returns in one cycle
     - credits are conserved
     - model_drop_with_credit_return.txt

The first form of the message model reloaded the link credits at step_done
and failed its credit invariant when a credit was still on its way back at
the end of a step. The case is kept as model_step_end_credit_in_flight.txt.

The testbench runs these cases on the RTL as follows.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Bench run
   * - model_skewed_core_reset.txt
     - core_reset: three-cycle rst_n pulse in mid-traffic, then a full step
   * - model_cluster_not_reset.txt
     - core_reset: late credits held over the reset set CREDIT_ERROR
   * - model_axi_reset_stale_response.txt
     - axi_reset: aresetn while a list-word read waits, then a new access
   * - model_short_core_reset.txt, model_core_reset_replay.txt
     - core_reset: rst_n while an access waits ends it with SLVERR, once
   * - model_request_after_core_reset.txt
     - core_reset: an access in the first cycle after the reset
   * - model_bucket_read_in_flight.txt
     - workload and credits: per-cluster order of every record
   * - model_drop_with_credit_return.txt
     - secded: thirteen dropped words on one port with credits returning
   * - model_step_end_credit_in_flight.txt
     - steps: back-to-back steps under traffic

Alternatives
============

``make model-alternatives`` runs two choices that the models leave open. Both
pass.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Choice
     - States
     - Time (s)
     - Settings
   * - the core serves a request without first seeing it low after its
       reset
     - 1,416,601
     - 46
     - message model, all inputs
   * - the dispatcher may fill a lane's next register with the cluster of
       that lane's own current record, as long as no other lane holds or
       awaits the cluster
     - 2,698,896
     - 241
     - slice pipeline model, one credit per cluster, no register accesses
       and no dropped words

The dispatcher choice with all inputs and two credits was stopped after
3.6 million states and 518 s. With two credits and without register accesses
and drops it passed with 5.8 million states in 680 s. Register accesses and
drops change only when words are granted and returned, not which lane holds a
cluster, which is why the shorter run leaves them out.

Decisions
=========

The models required the following decisions.

* The core's seen-low flop follows the AXI request during a core reset and
  leaves reset set when the request was low. As first written, the rule that
  the core ignores a request until it has seen it low hangs an access raised
  in the first cycle after the core reset, before the core has sampled the
  request.
* The internal core reset lasts until the AXI side has completed an access in
  progress with SLVERR. The stretch of 16 clk cycles, eight aclk cycles,
  covers this. With it, the seen-low rule is not needed to prevent a replay
  (the run with that rule removed finds no error), and it stays as a guard.
* The dispatcher counts a bucket read in flight as holding its cluster,
  together with the current and next records of every lane.
* A credit counter takes a clu_credit return, a dropped word's return and a
  grant in the same cycle, so it can rise by two in one cycle.
* step_done clears the markers and the record flag only. Link credits and
  credits on their way back carry over into the next step.
* CREDIT_ERROR reports a cluster that was not reset with the core, and the
  overrun that such a cluster suffers can come before the bit is set. The
  integration rule that clusters are reset with the core is therefore
  required, not advisory.
* The dispatcher rule is the stricter one, under which no lane holds the
  cluster of a record being loaded. The looser rule, under which only
  other lanes are excluded, also keeps order and port exclusivity in the
  model. It lets consecutive records of one cluster follow each other in one
  lane without a bucket read between them, and the specification may adopt
  it if the sustained run needs it.
* An idle lane starts a record in the cycle after its bucket read returns.
  The next register is filled only behind a current record.
* A record written into a bucket can be read from the next cycle, and a
  bucket is full on its count at the start of the cycle. The models use no
  bypass between the bucket's write and read.
* A register access to a list bank takes the bank for one cycle without
  moving the bank's round-robin pointer.
