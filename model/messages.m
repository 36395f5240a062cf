const
  PRODUCERS: 2;
  SLICES: 2;
  LINK_CREDITS: 2;
  CLUSTER_CREDITS: 1;
  RECORDS_PER_STEP: 2;
  CORE_RESETS: 1;
  AXI_RESETS: 1;

  -- design rules, each set to false by one variant run
  SAME_CYCLE_RESET: true;
  CLUSTERS_RESET_WITH_CORE: true;
  AXI_WAITS_FOR_CORE_IDLE: true;
  CORE_WAITS_FOR_REQUEST_LOW: true;
  RESET_OUTLASTS_AXI_ACCESS: true;
  SEEN_LOW_SAMPLED_IN_RESET: true;

type
  producer_t: scalarset(PRODUCERS);
  slice_t: scalarset(SLICES);
  sequence_t: 0..RECORDS_PER_STEP-1;
  count_t: 0..RECORDS_PER_STEP;
  link_credit_t: 0..LINK_CREDITS;
  cluster_credit_t: 0..CLUSTER_CREDITS;
  tag_t: 0..1;

  kind_t: enum { VALUE_CHANGE, END_OF_STEP };

  -- one cluster per slice, so a slice index also names its cluster
  message_t: record
    kind: kind_t;
    producer: producer_t;
    cluster: slice_t;
    sequence: sequence_t;
  end;

  slot_t: record
    full: boolean;
    message: message_t;
  end;

  queue_t: record
    count: link_credit_t;
    entry: array [0..LINK_CREDITS-1] of message_t;
  end;

  barrier_phase_t: enum { COLLECT, DRAIN };
  axi_state_t: enum { A_IDLE, A_REQUEST, A_RELEASE, A_WAIT_CORE };
  core_state_t: enum { C_IDLE, C_BUSY, C_ACK };

var
  -- producers and spine
  port: array [producer_t] of slot_t;
  marker_taken: array [producer_t] of boolean;
  sent: array [producer_t] of array [slice_t] of count_t;
  record_seen: boolean;
  link_credit: array [slice_t] of link_credit_t;
  credit_return: array [slice_t] of link_credit_t;
  phase: barrier_phase_t;
  marker_sent: array [slice_t] of boolean;
  bar_seen: array [slice_t] of boolean;
  step_done: boolean;

  -- slices
  fifo: array [slice_t] of queue_t;
  lane: array [slice_t] of slot_t;
  bar_pending: array [slice_t] of boolean;
  bar_message: array [slice_t] of boolean;
  cluster_credit: array [slice_t] of cluster_credit_t;
  credit_error: array [slice_t] of boolean;

  -- clusters
  occupied: array [slice_t] of cluster_credit_t;
  to_return: array [slice_t] of cluster_credit_t;
  delivered: array [producer_t] of array [slice_t] of count_t;

  -- resets
  spine_reset: boolean;
  slice_reset: boolean;
  core_resets_used: 0..CORE_RESETS;
  axi_reset: boolean;
  axi_resets_used: 0..AXI_RESETS;

  -- axi and core handshake
  axi_state: axi_state_t;
  request: boolean;
  request_tag: tag_t;
  core_state: core_state_t;
  acknowledge: boolean;
  armed: boolean;
  core_tag: tag_t;
  served: array [tag_t] of 0..2;

procedure queue_push(var q: queue_t; m: message_t);
begin
  assert q.count < LINK_CREDITS "queue overrun";
  q.entry[q.count] := m;
  q.count := q.count + 1;
end;

procedure queue_pop(var q: queue_t);
begin
  for i := 0 to LINK_CREDITS - 2 do
    q.entry[i] := q.entry[i + 1];
  end;
  undefine q.entry[LINK_CREDITS - 1];
  q.count := q.count - 1;
end;

procedure queue_clear(var q: queue_t);
begin
  q.count := 0;
  undefine q.entry;
end;

procedure slot_clear(var s: slot_t);
begin
  s.full := false;
  undefine s.message;
end;

function marker(): message_t;
var m: message_t;
begin
  undefine m;
  m.kind := END_OF_STEP;
  return m;
end;

function sent_in_step(): count_t;
var n: 0..RECORDS_PER_STEP * SLICES * PRODUCERS;
begin
  n := 0;
  for p: producer_t do
    for c: slice_t do
      n := n + sent[p][c];
    end;
  end;
  return n;
end;

function core_busy(): boolean;
begin
  return core_state = C_BUSY;
end;

-- the exchange and the register handshake share only the core reset, whose
-- effect on each does not depend on the other, so each moves while the other rests
function exchange_at_rest(): boolean;
begin
  return sent_in_step() = 0 & phase = COLLECT &
    forall p: producer_t do !port[p].full & !marker_taken[p] end &
    forall s: slice_t do
      fifo[s].count = 0 & !lane[s].full & !bar_pending[s] & !bar_message[s] &
      credit_return[s] = 0 & link_credit[s] = LINK_CREDITS &
      occupied[s] = 0 & to_return[s] = 0
    end;
end;

function handshake_at_rest(): boolean;
begin
  return !axi_reset & axi_state = A_IDLE & !request & core_state = C_IDLE & !acknowledge;
end;

procedure clear_spine();
begin
  for p: producer_t do
    slot_clear(port[p]);
    marker_taken[p] := false;
    for c: slice_t do
      sent[p][c] := 0;
    end;
  end;
  record_seen := false;
  for s: slice_t do
    link_credit[s] := LINK_CREDITS;
    marker_sent[s] := false;
    bar_seen[s] := false;
  end;
  phase := COLLECT;
  step_done := false;
end;

procedure clear_clusters();
begin
  for c: slice_t do
    occupied[c] := 0;
    to_return[c] := 0;
    for p: producer_t do
      delivered[p][c] := 0;
    end;
  end;
end;

procedure clear_slices();
begin
  for s: slice_t do
    queue_clear(fifo[s]);
    slot_clear(lane[s]);
    bar_pending[s] := false;
    bar_message[s] := false;
    credit_return[s] := 0;
    cluster_credit[s] := CLUSTER_CREDITS;
    credit_error[s] := false;
  end;
  if CLUSTERS_RESET_WITH_CORE then
    clear_clusters();
  end;
end;

procedure clear_core_handshake();
begin
  core_state := C_IDLE;
  acknowledge := false;
  armed := false;
  undefine core_tag;
end;

-- the link's registers are folded into the slice fifo, which keeps their order
procedure link_send(s: slice_t; m: message_t);
begin
  if !slice_reset then
    if fifo[s].count = LINK_CREDITS then
      error "link overrun";
    end;
    if bar_pending[s] | (exists i: 0..LINK_CREDITS-1 do i < fifo[s].count & fifo[s].entry[i].kind = END_OF_STEP end) then
      error "message behind the marker before step_done";
    end;
    queue_push(fifo[s], m);
  end;
end;

-- the seen-low flop follows the request during reset, so a request raised in
-- the first cycle after reset is taken
procedure release_core_handshake();
begin
  if SEEN_LOW_SAMPLED_IN_RESET then
    armed := !request;
  end;
end;

procedure end_step(skipped: boolean);
begin
  for p: producer_t do
    for c: slice_t do
      assert delivered[p][c] = sent[p][c] "step_done before every record was delivered";
      assert !skipped | sent[p][c] = 0 "step skipped although it carried a record";
    end;
  end;
  assert skipped = !record_seen "step_skipped disagrees with the record flag";

  -- link credits carry over into the next step
  for p: producer_t do
    marker_taken[p] := false;
    for c: slice_t do
      sent[p][c] := 0;
      delivered[p][c] := 0;
    end;
  end;
  record_seen := false;
  for s: slice_t do
    marker_sent[s] := false;
    bar_seen[s] := false;
  end;
  phase := COLLECT;
  step_done := true;
end;

startstate "power-up reset"
begin
  clear_spine();
  clear_slices();
  clear_clusters();
  spine_reset := false;
  slice_reset := false;
  core_resets_used := 0;
  axi_reset := false;
  axi_resets_used := 0;
  axi_state := A_IDLE;
  request := false;
  request_tag := 0;
  clear_core_handshake();
  for t: tag_t do
    served[t] := 0;
  end;
end;

-- producer ports

ruleset p: producer_t; c: slice_t do
  rule "producer sends a record"
    !spine_reset & handshake_at_rest() &
    !port[p].full & !marker_taken[p] & sent_in_step() < RECORDS_PER_STEP
  ==>
  begin
    port[p].full := true;
    port[p].message.kind := VALUE_CHANGE;
    port[p].message.producer := p;
    port[p].message.cluster := c;
    port[p].message.sequence := sent[p][c];
    sent[p][c] := sent[p][c] + 1;
    record_seen := true;
    step_done := false;
  end;
end;

ruleset p: producer_t do
  rule "producer sends its marker"
    !spine_reset & handshake_at_rest() & !port[p].full & !marker_taken[p]
  ==>
  begin
    port[p].full := true;
    port[p].message := marker();
    marker_taken[p] := true;
    step_done := false;
  end;

  rule "barrier consumes a marker"
    !spine_reset & port[p].full & port[p].message.kind = END_OF_STEP
  ==>
  begin
    assert phase = COLLECT "marker at a port head after the barrier closed";
    slot_clear(port[p]);
  end;
end;

-- allocator and crossbar

-- any requesting port may win, which covers the round-robin order
ruleset s: slice_t; p: producer_t do
  rule "allocator sends a record on a link"
    !spine_reset & link_credit[s] > 0 &
    port[p].full & port[p].message.kind = VALUE_CHANGE & port[p].message.cluster = s
  ==>
  begin
    assert phase = COLLECT "record sent while the barrier drains";
    link_send(s, port[p].message);
    link_credit[s] := link_credit[s] - 1;
    slot_clear(port[p]);
  end;
end;

-- barrier

rule "barrier closes the step"
  !spine_reset & phase = COLLECT &
  (forall p: producer_t do marker_taken[p] & !port[p].full end)
==>
begin
  if record_seen then
    phase := DRAIN;
  else
    end_step(true);
  end;
end;

ruleset s: slice_t do
  rule "barrier sends a marker on a link"
    !spine_reset & phase = DRAIN & !marker_sent[s] & link_credit[s] > 0
  ==>
  begin
    link_send(s, marker());
    link_credit[s] := link_credit[s] - 1;
    marker_sent[s] := true;
  end;

  rule "barrier receives bar_done"
    !spine_reset & bar_message[s]
  ==>
  begin
    if phase != DRAIN | !marker_sent[s] | bar_seen[s] then
      error "bar_done that the barrier does not expect";
    end;
    bar_seen[s] := true;
    bar_message[s] := false;
  end;
end;

rule "barrier raises step_done"
  !spine_reset & phase = DRAIN &
  (forall s: slice_t do marker_sent[s] & bar_seen[s] end)
==>
begin
  end_step(false);
end;

-- slice links

ruleset s: slice_t do
  rule "link credit reaches the spine"
    !slice_reset & credit_return[s] > 0
  ==>
  begin
    credit_return[s] := credit_return[s] - 1;
    if !spine_reset then
      if link_credit[s] = LINK_CREDITS then
        error "link credit returned to a full counter";
      end;
      link_credit[s] := link_credit[s] + 1;
    end;
  end;
end;

-- slices

ruleset s: slice_t do
  rule "slice takes a record into its lane"
    !slice_reset & fifo[s].count > 0 & fifo[s].entry[0].kind = VALUE_CHANGE & !lane[s].full
  ==>
  begin
    lane[s].full := true;
    lane[s].message := fifo[s].entry[0];
    queue_pop(fifo[s]);
    credit_return[s] := credit_return[s] + 1;
  end;

  rule "slice pops the marker"
    !slice_reset & fifo[s].count > 0 & fifo[s].entry[0].kind = END_OF_STEP
  ==>
  begin
    queue_pop(fifo[s]);
    credit_return[s] := credit_return[s] + 1;
    bar_pending[s] := true;
  end;

  rule "slice sends a beat"
    !slice_reset & lane[s].full & cluster_credit[s] > 0
  ==>
  var m: message_t;
  begin
    m := lane[s].message;
    if m.cluster != s then
      error "record delivered by the wrong slice port";
    end;
    if occupied[s] = CLUSTER_CREDITS then
      error "cluster port overrun";
    end;
    if m.sequence != delivered[m.producer][s] then
      error "record out of order, repeated or corrupted";
    end;
    delivered[m.producer][s] := delivered[m.producer][s] + 1;
    occupied[s] := occupied[s] + 1;
    cluster_credit[s] := cluster_credit[s] - 1;
    slot_clear(lane[s]);
  end;

  rule "slice reports bar_done"
    !slice_reset & bar_pending[s] & !lane[s].full & fifo[s].count = 0 & !bar_message[s]
  ==>
  begin
    bar_pending[s] := false;
    bar_message[s] := true;
  end;
end;

-- clusters

ruleset c: slice_t do
  rule "cluster consumes a beat"
    (!slice_reset | !CLUSTERS_RESET_WITH_CORE) & occupied[c] > 0
  ==>
  begin
    occupied[c] := occupied[c] - 1;
    to_return[c] := to_return[c] + 1;
  end;

  rule "cluster returns a credit"
    (!slice_reset | !CLUSTERS_RESET_WITH_CORE) & to_return[c] > 0
  ==>
  begin
    to_return[c] := to_return[c] - 1;
    if !slice_reset then
      if cluster_credit[c] = CLUSTER_CREDITS then
        credit_error[c] := true;
      else
        cluster_credit[c] := cluster_credit[c] + 1;
      end;
    end;
  end;
end;

-- core reset

rule "core reset asserts"
  SAME_CYCLE_RESET & !spine_reset & core_resets_used < CORE_RESETS
==>
begin
  core_resets_used := core_resets_used + 1;
  spine_reset := true;
  slice_reset := true;
  clear_spine();
  clear_slices();
  clear_core_handshake();
end;

rule "core reset releases"
  SAME_CYCLE_RESET & spine_reset &
  (!RESET_OUTLASTS_AXI_ACCESS | axi_state != A_REQUEST)
==>
begin
  spine_reset := false;
  slice_reset := false;
  release_core_handshake();
end;

-- a skewed reset asserts and releases each side on its own, within one reset event
rule "spine reset asserts alone"
  !SAME_CYCLE_RESET & !spine_reset & (slice_reset | core_resets_used < CORE_RESETS)
==>
begin
  if !slice_reset then
    core_resets_used := core_resets_used + 1;
  end;
  spine_reset := true;
  clear_spine();
  clear_core_handshake();
end;

rule "slice reset asserts alone"
  !SAME_CYCLE_RESET & !slice_reset & (spine_reset | core_resets_used < CORE_RESETS)
==>
begin
  if !spine_reset then
    core_resets_used := core_resets_used + 1;
  end;
  slice_reset := true;
  clear_slices();
end;

rule "spine reset releases alone"
  !SAME_CYCLE_RESET & spine_reset & (slice_reset | core_resets_used = CORE_RESETS) &
  (!RESET_OUTLASTS_AXI_ACCESS | axi_state != A_REQUEST)
==>
begin
  spine_reset := false;
  release_core_handshake();
end;

rule "slice reset releases alone"
  !SAME_CYCLE_RESET & slice_reset
==>
begin
  slice_reset := false;
end;

-- axi side of the handshake

rule "axi starts an access"
  exchange_at_rest() & !axi_reset & axi_state = A_IDLE &
  (!AXI_WAITS_FOR_CORE_IDLE | (!core_busy() & !acknowledge))
==>
begin
  if spine_reset then
    -- slverr at once, the core is not asked
    request_tag := 1 - request_tag;
  else
    request_tag := 1 - request_tag;
    served[request_tag] := 0;
    request := true;
    axi_state := A_REQUEST;
  end;
end;

rule "axi takes the response"
  !axi_reset & axi_state = A_REQUEST & acknowledge & !spine_reset
==>
begin
  if core_tag != request_tag then
    error "response belongs to another access";
  end;
  assert served[request_tag] = 1 "okay response without exactly one service";
  request := false;
  axi_state := A_RELEASE;
end;

rule "axi completes with slverr in core reset"
  !axi_reset & axi_state = A_REQUEST & spine_reset
==>
begin
  request := false;
  axi_state := A_IDLE;
end;

rule "axi sees acknowledge low"
  !axi_reset & axi_state = A_RELEASE & !acknowledge
==>
begin
  axi_state := A_IDLE;
end;

rule "axi waits for the core after its reset"
  !axi_reset & axi_state = A_WAIT_CORE & !core_busy() & !acknowledge
==>
begin
  axi_state := A_IDLE;
end;

rule "axi reset asserts"
  exchange_at_rest() & !axi_reset & axi_resets_used < AXI_RESETS
==>
begin
  axi_resets_used := axi_resets_used + 1;
  axi_reset := true;
  request := false;
  axi_state := A_IDLE;
end;

rule "axi reset releases"
  axi_reset
==>
begin
  axi_reset := false;
  if AXI_WAITS_FOR_CORE_IDLE then
    axi_state := A_WAIT_CORE;
  else
    axi_state := A_IDLE;
  end;
end;

-- core side of the handshake

rule "core arms after seeing the request low"
  !spine_reset & !armed & !request
==>
begin
  armed := true;
end;

rule "core takes a request"
  !spine_reset & core_state = C_IDLE & request & !acknowledge &
  (armed | !CORE_WAITS_FOR_REQUEST_LOW)
==>
begin
  core_state := C_BUSY;
  core_tag := request_tag;
end;

rule "core serves the access"
  !spine_reset & core_state = C_BUSY
==>
begin
  if served[core_tag] = 1 then
    error "access served twice";
  end;
  served[core_tag] := served[core_tag] + 1;
  acknowledge := true;
  core_state := C_ACK;
end;

rule "core drops acknowledge"
  !spine_reset & core_state = C_ACK & !request
==>
begin
  acknowledge := false;
  core_state := C_IDLE;
  undefine core_tag;
end;

-- properties

invariant "credit error only from a late credit"
  CLUSTERS_RESET_WITH_CORE -> forall c: slice_t do !credit_error[c] end;

invariant "link credits are conserved"
  (SAME_CYCLE_RESET & !spine_reset) ->
  forall s: slice_t do
    link_credit[s] + fifo[s].count + credit_return[s] = LINK_CREDITS
  end;

liveness "every step ends with step_done"
  step_done;

liveness "every access ends"
  !axi_reset & axi_state = A_IDLE & core_state = C_IDLE & !acknowledge;
